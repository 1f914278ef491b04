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
``gds``           layout merged with the kit's cells, pads, memories and a seal ring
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
advanced. The ``scan_en`` buffer tree built at placement is kept.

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
pins. The global router derates the capacity of Metal2 by 50%, Metal3 by 30% and
Metal4 and Metal5 by 15%, to leave the detailed router room at the pins. Higher
derates on Metal2 and Metal3 left a few tracks of overflow beside the north-west
corner of ``u_fstore3``, where the FFT pass logic passes the frame-store column.
The stage stops on any overflow. On the global routes the design is repaired
again for slew, setup and hold, and an antenna diode (``sg13g2_antennanp``) goes
on every net that comes within 10% of the kit's antenna ratio.

Filler cells fill the rows before detailed routing. They are plain fillers
(``sg13g2_fill_1`` to ``sg13g2_fill_8``), because the kit's decap cells break its
Metal1 spacing rule M1.b. The detailed router must end without markers and with
no antenna violation.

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
without a layout stops the step. The seal ring is made by the kit's
``sealring.py`` for the whole die and placed at its origin.

Clock report
------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on the routed DEF and
its extracted parasitics, once at the slow and once at the fast corner, each in
a session with only that corner's Liberty loaded. It prints a PASS or FAIL line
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
timing repair gives them (``hold`` and a number), and each is counted in the
domain of the first registers it leads to. ``make test-flow`` shows the report
refusing ``tests/flow/skewed_clock.def``, in which one clk_core register sits
behind ten small buffers and two delay cells make a tenth of the cell area.
