Clock trees, routing and finishing
==================================

After placement the flow in ``flow/`` builds the clock trees, routes the design
and finishes it for the mask. These stages read and write checkpoints like the
earlier ones. Every stage from the clock tree on times two modes, each at the
slow and the fast corner, so that each repair sees all four scenes:

=============  ==========================  ====================================
mode           constraints                 scenes
=============  ==========================  ====================================
``func``       ``constraints/func.sdc``    ``func_slow``, ``func_fast``
``shift``      ``constraints/shift.sdc``   ``shift_slow``, ``shift_fast``
=============  ==========================  ====================================

The Liberty files of each corner are the Makefile's ``LIB_SLOW`` and
``LIB_FAST``: the cells, the pads and the four memory types. The make variables
``FLOW_SDC`` and ``FLOW_SHIFT_SDC`` name the two constraint files. Commands that
name no scene take ``func_slow``. The trees are built with the functional mode
alone, and shift joins it once they stand. A tree built with both modes loaded
left 0.3 ns less functional setup after the repair that follows.

================  ==================================================================
stage             work
================  ==================================================================
``cts``           three clock trees, both modes read, setup and hold repair
``global_route``  global routing, repair on the routes, antenna diodes
``route``         filler cells, detailed routing, extraction, timing
``finish``        metal fill
``gds``           layout merged with the kit's cells, pads, memories and a seal ring, then fill
================  ==================================================================

``make cts``, ``make global-route``, ``make route`` and ``make finish`` run a
stage and those before it. ``make gds`` writes ``build/pnr/tulear_rx.gds`` from
``build/pnr/finish.def``, which is the layout that sign-off reads.

Clock trees
-----------

Each clock gets its own tree from its pad, built by the tree builder from the
placed registers: clk_core from the middle of the south edge, clk_adc from the
middle of the ADC group on the west edge into the front-end region, and clk_spi
from the east edge. The ten memories are sinks of the clk_core tree and are
balanced against the flip-flops. The builder takes buffers only (``sg13g2_buf_2``
to ``sg13g2_buf_16``), drives at most eight sinks from a leaf, because the cells'
Liberty limits every net to a fanout of eight, and aims at a skew of 0.2 ns
within a tree.

Once the trees stand, the constraints of both modes are read with
``clock_tree_built`` set, so that port budgets can follow the tree, and the
clocks are propagated in both. Setup is then repaired, and hold is repaired in
every scene with 0.1 ns kept in hand. That margin covers the hold of the
memories' write data and address (about -0.47 ns with ideal clocks). The
memory read paths met setup with the trees balanced, so no memory clock is
advanced. In release 2.0 the shift mode leaves ``scan_en`` free, so its paths
to every scan enable are timed at both corners against the tester's budget and
repaired with the rest, and so are the capture paths that it opens. In 1.x the
shift mode holds ``scan_en`` high, and its buffer tree stays as placement built
it.

The functional mode holds ``scan_en`` low and leaves the scan inputs without a
hold check, so only the shift mode shows the hold of the chains. There the
scan inputs have a minimum input delay of 0 ns against ``clk_core`` at its
pad, while the first flop of each chain sees its clock up to 1.9 ns later at
the slow corner, behind the tree. Shift also times the three clocks together,
so the crossings into the synchronizers and the hold registers are checked for
hold as well, because the cell library checks hold at a scan flop's data input
even while ``scan_en`` selects the scan input. The delay cells for these paths
go on the scan inputs and on crossing paths, which the functional mode bounds
only by a maximum delay, so they cost no functional setup.

Routing
-------

Signals are routed on Metal2 to Metal5; Metal1 is used inside cells and to reach
pins. The detailed router draws no Metal1 wire, because it kept such wires
0.2 um from a memory's Metal1 blockage, the spacing of a narrow line, while the
drawn Metal1 at the memory's edge is wide and needs 0.22 um (M1.e). The global router derates the capacity of Metal2
by 40%, Metal3 by 30% and Metal4 and Metal5 by 15%, to leave the detailed router
room at the pins. At 50% on Metal2 the core of the frozen outline left one track
of overflow beside the west edge of ``u_fstore3``, where the FFT pass logic
passes the frame-store column, on an edge where the detailed router still had
free tracks.
The stage stops on any overflow. On the global routes the design is repaired
again for slew, setup and hold, and an antenna diode (``sg13g2_antennanp``) goes
on every net that comes within 10% of the kit's antenna ratio.

Filler cells fill the rows before detailed routing. They are plain fillers
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), because the kit's decap cells break its
Metal1 spacing rule M1.b. The detailed router must end without markers and with
no antenna violation.

The pad abstracts carry no antenna data, so neither the router nor the sign-off
antenna check counts a gate at an output pad's ``c2p`` input. The input is two
level-shifting inverters whose thin-oxide gates make 1.95 um2 in the kit's
netlist. ``make pad-antenna`` gives each output pad's ``c2p`` and ``c2p_en``
that gate area in a run-time copy of the pad LEF, reads the final DEF and
reports the router's cumulative area ratio on every net into an output pad,
against the ratio that the technology LEF requires. The thick-oxide gates on the
same input are left out, so that the ratio comes out higher. ``make
antenna-decks`` runs the kit's antenna deck on the GDS, and then a stricter
reading of it in which a driver's diffusion protects only the metal from the
layer that joins it upward, and lists the markers that lie on an output pad.
A ratio over the limit would be met by an ``sg13g2_antennanp`` beside the pad
input.

The routed wires are extracted with the platform's rules into
``build/pnr/route.spef``. A port net only joins a pad to its bond pad by
abutment and has no wire, yet the extraction takes the pad's large pin for wire
(about 1.5 pF), so the port nets are left out of the file. The pad's own pin
capacitance stays in its Liberty.

Finishing
---------

Metal fill is placed on Metal1 to Metal5 and on TopMetal1 and TopMetal2 from the
platform's fill rules, clear of wires, pins and obstructions. KLayout then
builds the GDS from the finished DEF: every standard cell, pad, bond pad and
memory is taken from the kit's own GDS, read in place from the PDK, and a cell
without a layout stops the step. The wires, vias, pins and fill of the DEF
are written to the kit's GDS layers through the platform's layer map
(``sg13g2.map``). Wires and vias are on datatype 0, pins also on 2 with their
labels on 25, and metal fill on 22. The reader gives a layer that the map lacks
a number of its own, which can be that of another of the kit's layers, so a DEF
layer outside the map also stops the step. The seal ring is made by the kit's
``sealring.py`` for the whole die and placed at its origin.

Fill
----

The kit's density rules count the whole die inside the seal ring, while the
router fills metal in the core only and no step draws Activ or GatPoly. The
``gds`` stage therefore runs ``flow/fill_front.py`` on the merged GDS, which adds
fill on the kit's fill datatype (22) in the top cell, so that the database and
the LVS netlist are unchanged.

Activ and GatPoly fill is placed only where no cell lies, since a device layer
must never cover a cell. Every cell that contains a front-end layer is kept
clear by its outline grown by 1.5 um, the largest space that the kit asks of
this fill from drawn front-end layers (AFil.i), and the seal ring by 4.9 um
(Seal.b). Because filler cells close every row, the fill lies in the 10 um cut
around each memory, between the core and the pads, between the bond pads and
in the band out to the seal ring, 1.30 mm\ :sup:`2` in all. It is drawn in
tiles of 8.8 by 4.6 um on a raster from the die origin. Each tile holds an
Activ square of 3.6 um and a GatPoly bar of 3.0 by 3.6 um, 1.1 um apart as
GFil.d asks of GatPoly fill beside drawn Activ.

Metal fill is cut from the room that is 0.5 um from drawn metal, 0.6 um from
other fill and 1.0 um from TRANS. A grid of 0.6 um lanes at a 5 um pitch keeps
every piece within the 5 um maximum width (MFil.a2). The room is snapped to
the 5 nm grid, because some cells draw Metal1 off it, and opened to the 1.0 um
minimum width (MFil.a1). Pieces with a slanted edge are left out, since sizing
puts their corners off the grid. Two wide bars can still meet corner to corner
in a narrow neck, and the snap leaves jogs of 5 nm, so every piece that a width
check at 1.0 um or a space check at 0.42 um flags is dropped (MFil.a1, MFil.b).
Metal1 is filled outside the core cells and memories, over the pad ring too.
Metal2 is filled everywhere but over the memories, because the router's fill
leaves its windows inside the core at 16% to 24%. Metal3 and Metal4 are filled
over the core cells only, since their windows there stood at 20% to 25% while
the whole die was near 40%. Metal5 and the top metals keep the router's fill
alone.

The densities below are those of the kit's density deck (``run_drc.py
--density_only``) on ``build/pnr/tulear_rx.gds`` of the layout before the
outline was frozen, over its whole die of 5.494 mm\ :sup:`2` (fill-01), when
Metal4 was not yet filled. The last two rows are the windowed rules, in windows of
800 um at a 400 um step. Before fill, 20 windows of Metal2 and 6 of Metal3
were under 25%, inside the core as well as at its edges.

===========  =============  ============  ===========  =========
layer        rule           limit         before fill  with fill
===========  =============  ============  ===========  =========
Activ        AFil.g, g1     35% to 55%    31.36%       38.08%
GatPoly      GFil.g         15% or more   11.50%       17.11%
Metal1       M1.j, k        35% to 60%    29.19%       51.11%
Metal2       M2.j, k        35% to 60%    20.40%       54.94%
Metal3       M3.j, k        35% to 60%    39.14%       44.30%
Metal4       M4.j, k        35% to 60%    41.86%       41.86%
Metal5       M5.j, k        35% to 60%    44.20%       44.20%
TopMetal1    TM1.c, d       25% to 70%    44.99%       44.99%
TopMetal2    TM2.c, d       25% to 70%    43.08%       43.08%
Activ        AFil.g2, g3    25% to 65%    pass         pass
Metal1 to 5  MnFil.h, k     25% to 75%    26 windows   pass
===========  =============  ============  ===========  =========

Clock report
------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the routed DEF and
its extracted parasitics, in the ``func``, ``bist`` and ``shift`` modes at the
slow and the fast corner, each in a session with only that corner's Liberty
loaded. It writes one report for each domain (``clk_core.rpt``,
``clk_adc.rpt`` and ``clk_spi.rpt`` in ``build/clock/``, or in the folder that
``CLOCK_DIR`` names) with the skew, the lowest and highest insertion delay from
the pad, the tree's buffers, clock gates and levels, and the domain's hold
cells. It prints a PASS or FAIL line
for each figure and exits with an error on any miss, and also when a figure
cannot be read (a missing file, a domain without registers, a clock pin without
an arrival or a hold cell that leads to no register).

===============  =====================================================================================================  ============================
figure           measured as                                                                                            limit
===============  =====================================================================================================  ============================
skew             spread of the arrival of the clock's rising edge at every register and memory clock pin of the domain  0.6 ns in each domain
insertion delay  latest of those arrivals, from the clock port                                                          3.5 ns for clk_core
hold-cell area   area of the cells that hold repair added, over the area of all standard cells but fillers              8% of the standard-cell area
===============  =====================================================================================================  ============================

The arrivals are those of the timer with the constraints' 5% derates, late
values. A register behind an inverter sees the rising edge as a fall, which is
the arrival taken for it. The pads rise and fall at different speeds (the fall
through the ``spi_sclk`` pad is 0.58 ns slower at the slow corner), which
changes the duty cycle that falling-edge registers see but is not skew of the
tree, so the falling edge is left out. Hold cells are found by the names that
timing repair gives them (``hold`` and a number) and by the delay-cell
masters, and each is counted in the domain of the first registers or memories
it leads to. ``make test-flow`` shows the report
refusing ``tests/flow/skewed_clock.def``, in which one clk_core register sits
behind ten small buffers and two delay cells make a tenth of the cell area.

Spare cells
-----------

From release 1.2 the layout carries spare cells, so that a later fix or a
small feature can be made in the metal and via layers alone. They are added
to the routed layout of release 1.1 by the spare stage (``make spares``,
``flow/spares.tcl``), which moves no cell of that layout and routes no net
but the spares' own, and are judged by their own sign-off configuration,
``signoff/tulear_rx_spares.toml``. Its frozen table keeps the ports, pins,
pin order, outline, placement, clock tree and logic of release 1.1, with the
70 spare flops as its exceptions, since the check takes each for a new
register and a new clock sink. Its goals are the plan's figures below: 385
cells added, none moved, and 106 nets rerouted, which are the 105 tie nets
and the metal fill that the stage clears, counted by the check as one net.

Mix
~~~

The spares stand in clusters of one mix. The mix follows the cells that
synthesis gives this design (the synthesized netlist of release 1.1 holds
5,974 reset flops, 5,670 ``a22oi``, 5,142 inverters, 3,522 ``nand2`` and 2,343
``nor2`` among 41,231 cells) and the changes that a receiver of this kind is
likely to need: a status or enable bit, a select between two sources, a gate
in a condition, an inverted polarity, and a long net driven again.

======================  =====  ==========  ===========================================
cell                    count  area, um2   use in a metal-only ECO
======================  =====  ==========  ===========================================
``sg13g2_sdfrbpq_1``    2      127.01      register bit, the design's own reset scan flop
``sg13g2_mux2_1``       1      18.14       two-way select, or XOR with the inverter
``sg13g2_nand2_1``      1      7.26        two-input gate, AND with the inverter
``sg13g2_nor2_1``       1      7.26        two-input gate, OR with the inverter
``sg13g2_a22oi_1``      1      10.89       AND-OR-invert, AOI21 with B1 and B2 joined
``sg13g2_inv_1``        1      5.44        inverter
``sg13g2_buf_8``        1      23.59       buffer for a long net
``sg13g2_tielo``        3      21.77       ties of the spares' inputs
======================  =====  ==========  ===========================================

A cluster holds 199.58 um2 of spares and 21.77 um2 of ties. One cluster can
give, for example, two register bits and one of each gate above, or two XOR
functions (the select with the inverter, and the AND-OR-invert with the
two-input gates as inverters). No XOR cell is in the mix, since the select
gives one and a ninth cell type would bring a fourth tie to every cluster. A
logic 1 comes from a free inverter, ``nand2`` or ``nor2`` of the cluster,
whose inputs are tied low, or from a ``sg13g2_tiehi`` of the design nearby. A
falling-edge bit takes its clock through the cluster's inverter.

Count and spread
~~~~~~~~~~~~~~~~

Each cluster is placed near a point of a diagonal grid with a pitch of 225 um,
at ``(x0 + 225 i, y0 + 140 + 225 j)`` um with ``i + j`` even, where ``(x0,
y0)`` is the lower left corner of the box around the centres of the standard
cells. Only points that are the nearest grid point of at least one standard
cell are used, which gives 30 points on the layout of release 1.1, and the
stage fails on another count. On such a grid every point of the plane lies
within 225 um (Manhattan) of a grid point. A point inside a memory, its
keep-out or outside the rows is first moved to the middle of the nearest
free row, and a point in the front end's region along the west edge keeps
its cluster in that region.

Every cell of a cluster goes to the free site nearest its point on which no
Metal1 wire crosses the cell and no Metal2 wire comes within 0.25 um of a
tied pin, so that the tie nets can be routed without moving any other wire.
Where the cluster does not fit within 30 um of its point so, the point moves
by one row height at a time, up to 60 um. The rows along the history
memories' keep-outs are full, and 8 of the 30 points move so.

A point moved out of a memory leaves standard cells on the memory's far side
beyond its reach. After the grid clusters stand, every standard cell whose
centre lies more than 248 um from the centre of the nearest spare of some
type gets a gap cluster: at the far cell, a point up to 150 um from it or the
midpoint of two far cells, whichever has the most far cells within 218 um
and room on clear sites. On the layout of release 1.1 this gives five gap
clusters, beside the frame-store column, beside the history memories and at
the south edge, and the stage fails if more than five would be needed.

The 35 clusters hold 6,985 um2 of spares and 7,748 um2 with the ties. The
spares are 0.91% of the 770,900 um2 of standard cells that the utilization
check counts in release 1.1 (ties, antenna diodes and hold cells included,
fillers not), and the utilization check reads 52.49%, within its range of
51.50% to 52.50%, which allows no sixth gap cluster. ``make spare-reach``
reads the final DEF and reports, for each spare type, the count, the area and
the farthest standard cell, centre to centre. It fails above 250 um, on a
spare input that is not on a tie net and on a spare output that drives
anything.

Tie-off and test
~~~~~~~~~~~~~~~~

Every input of a spare is tied low by a ``sg13g2_tielo`` of its cluster, each
tie driving at most eight inputs under the fanout limit, and every output is
open. The flops therefore have their clock low and their reset asserted, never
toggle and draw leakage alone. Instances are named ``spare_cNN_ROLE``
(``NN`` from 00 to 34, ``ROLE`` one of ``dff0``, ``dff1``, ``mux``, ``nand``,
``nor``, ``aoi``, ``inv``, ``buf``, ``tie0`` to ``tie2``), and the tie nets
``spare_cNN_lo0`` to ``spare_cNN_lo2``. No spare flop is in a scan chain.
The chains keep the order of release 1.1. The chain trace on the layout of
1.2 counts the spare flops apart from the scan flops that the chains must
hold and prints them, and the scan shift simulation prints how many spare
flops it leaves out, since their scan inputs are tied. The spares are left
out of any fault list and test coverage figure, because none of their pins
can be controlled or observed.

Metal-only ECO
~~~~~~~~~~~~~~

A change made on the spares may alter the wires, vias and fill of Metal1 to
Metal5 and of Via1 to Via4 only. The cells, their places and orientations,
and the base layers with their fill stay as signed off, so the ECO's own
sign-off configuration keeps ``placement`` and ``base_layers`` in its frozen
table, and holds the layers above Metal5 by naming them under ``layers``. The spare list of the
hand-off views (``spare_list.txt``) gives each spare's instance, cell,
location and the tie net of each input.

The patch is found as for release 1.1: the patched RTL is synthesized, and
the fan-in cones of the registers whose next state changed are compared with
the release's netlist. The difference is then mapped by hand onto the mix's
cell types, reusing the nets of the layout that already carry a term, and
each new gate is taken from the cluster nearest to the loads that it joins
that still has one. A spare input is taken off its tie net and joined to its
new net, and an input that the function does not use stays tied. The final
netlist is proved equal to the patched synthesis by the ECO's own sign-off
configuration.

A used spare keeps its name. The frozen check matches cells by name, so a
renamed spare would read as one cell removed and one added, and fail the
placement keep and the goals of none added and none removed. The spare list
of the ECO marks each used spare with the register or function that it
takes, and the reach check reports the free spares, with no bar, since every
ECO uses up spares.

A spare flop takes its clock from a leaf of its domain's tree that has room
under the fanout limit of eight, or else from the nearest net above it in the
same tree that has room, as the new flop of release 1.1 did. Its reset comes
from the domain's reset net. It joins a chain only between two flops of its
own domain, with ``SCE`` on their scan enable net and ``SCD`` and ``Q`` in
the chain, and the ECO writes the new chain order, which the chain trace and
the scan shift simulation then read. A flop that stays out of the chains
keeps ``SCD`` and ``SCE`` tied, and the run record says so.

The changed nets are routed with every other net held, and the stage fails
if the router changes the wiring of any other net. A metal-only ECO cannot
add an antenna diode, so a new net that the router's antenna check refuses is
mended by a jumper, taking its last stretch to the gate up a layer, and the
stage fails if one remains. Fill is cleared beside the new wires on the metal
layers alone, and the GDS step fills Metal1 to Metal4 again wherever the
rules allow. A comparison of the GDS of the two releases, layer by layer,
fails when any layer below Metal1 differs, contacts included, and lists the
changed masks.

The ECO is accepted on its own sign-off configuration with the
specification's limits in every mode and corner. Beside that, its stage times
the start and the result with sign-off's Liberty and extraction in the
functional, shift and BIST modes at the slow, typical and fast corners,
reports every endpoint whose setup or hold slack moved by more than 0.5 ps,
and fails on a new setup or hold violation and on a changed net over the
fanout limit.

Release 1.3: interrupt polarity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds ``CONTROL[5]`` (``irq_active_low``, reset 0), which inverts
the level of ``host_irq``. The bit is a register of ``host_regs`` loaded by a
write of ``CONTROL``, and the exclusive OR stands ahead of the ``host_irq``
register, so the pad stays a register output that cannot glitch and the
path from ``rst_n`` to the pad keeps its cells. The patched synthesis
against that of release 1.1 gives two changed endpoints, the ``D`` inputs of
``u_core.u_host_regs.host_irq`` and of ``u_core.u_host_regs.ret_data[5]``
(the read-back), and one new register, ``irq_active_low``. The change takes
five spares from two clusters.

=====================  =====================  ==================================================================
spare                  takes                  connections
=====================  =====================  ==================================================================
``spare_c14_dff0``     ``irq_active_low``     ``CLK`` on ``clknet_6_22__f__00494_``, ``RESET_B`` on ``net10220``,
                                              ``D`` from the enable select, ``SCD`` and ``SCE`` stay tied
``spare_c14_mux``      load enable            ``S`` on ``_35051_`` (write of ``CONTROL``), ``A1`` on
                                              ``cmd_wdata[5]``, ``A0`` on the bit's own output
``spare_c18_mux``      exclusive OR           ``S`` on the bit, ``A0`` on ``eco_ovr_irq_net_25`` (the request),
                                              ``A1`` on ``eco_ovr_irq_net_26`` (its complement), output to
                                              ``host_irq``'s ``D``
``spare_c14_inv``      read-back              ``A`` on ``_02261_`` (the complement of the other sources of
                                              read bit 5)
``spare_c14_aoi``      read-back              ``A1`` on ``_02105_`` (address ``CONTROL``), ``A2`` on the bit,
                                              ``B1`` and ``B2`` on the inverter, output to the ``A2`` input
                                              of ``_37274_`` in place of ``_02261_``
=====================  =====================  ==================================================================

The exclusive OR takes one select, because the layout already carries the
request and its complement on the two nets of the inverter that release 1.1
put ahead of ``host_irq``. Every leaf of the core clock's tree near cluster
14 drives eight sinks, so the bit hangs on the nearest net above the leaves,
16 um from the flop, which then drives eight. The bit is clocked one leaf
buffer earlier than the registers that it feeds, which adds to its hold
margin and takes from the setup margin of its own load path, a single select
from a register of the same block. Its reset is the nearest leaf of the core
reset's tree (``net10220``, five read-data flops), so no buffer of the reset
tree gains load.

The bit stays out of the scan chains, so the chain order and lengths of
release 1.2 hold, and with them the chain description of its hand-off. It is
a non-scan flop that ``rst_n`` clears. Its scan inputs stay tied, and it
loads ``cmd_wdata[5]`` in any capture cycle whose shifted state is a write of
``CONTROL``, so the captures of ``host_irq`` and ``ret_data[5]`` depend on it.
A scan test program for release 1.3 must therefore be generated on its own
netlist, with the bit as a non-scan register, and one made for release 1.2
does not serve. The project makes no test program. The chain trace and the
scan shift simulation run on the layout of 1.3 with the chain order of 1.2.
Holding the bit at 0 in test mode would need ``test_mode``, whose only
branches lie at the reset synchronizers some 850 um away, and two more
spares.

The change touches 17 nets: the five new nets (the bit, its ``D``, the
exclusive OR's output, the inverter's and the AND-OR-invert's outputs), the
eight nets of the layout that gain or lose a pin (``_35051_``,
``cmd_wdata[5]``, ``_02105_``, ``_02261_``, ``eco_ovr_irq_net_25``,
``eco_ovr_irq_net_26``, the clock net and the reset net), and four tie nets
that lose pins (``spare_c14_lo0`` to ``spare_c14_lo2`` and
``spare_c18_lo1``). The clock net reaches eight loads, the address decode
``_02105_`` seven, and no other changed net has more than six. The frozen check counts the cleared metal fill as one more
net, so the configuration's goals are 0 cells added, removed, resized and
moved, and at most 18 nets rerouted. Its frozen table keeps the ports, pins,
pin order, outline, placement, base layers and clock tree of release 1.2,
with ``spare_c14_dff0`` as the clock tree's one exception, since the check
takes the bit for a new clock sink.

``host_irq`` falls within 14.284 ns, two core periods, of the fall of
``rst_n``, with 10 pF on the pad. A host sees every other change of the line
within two core cycles, so a reset must not be slower. The functional
constraints of release 1.3 state the figure once, as a maximum delay from
``rst_n`` to ``host_irq``. The sign-off timer finds no path there, because the
path crosses the clear arc of the ``host_irq`` register, so the check is
``make irq-delay``, which reads the figure from those constraints and times
the path at each corner with the clear arcs enabled.
