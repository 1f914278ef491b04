Floorplan, power grid and scan
==============================

``tulear_rx`` is laid out flat with its pad ring. The flow in ``flow/`` builds it
in stages, each a Tcl script that reads the checkpoint of the stage before and
writes its own (``build/pnr/<stage>.odb`` with a DEF and a netlist beside it).
``flow/settings.tcl`` holds every figure below. The tools that run the scripts
are named in ``tools/README.rst``.

=================  ==============================================================
stage              work
=================  ==============================================================
``floorplan``      die and core from the synthesized area, pad ring, tracks
``macros``         the ten memories, their keep-outs, the ``adc_frontend`` region
``scan_replace``   every flip-flop becomes its scan twin
``power_grid``     core ring, mesh and memory straps
``global_place``   timing-driven global placement
``scan_stitch``    four chains in placement order, lockup latches
``place``          design repair, legal placement, setup repair, congestion
=================  ==============================================================

Scan replacement runs before the power grid, because the router crashes on it
once the grid of this kit is built. A stage is run again only when the content
of one of its inputs changes (``flow/flow.mk`` keeps a hash of them).

Die and core
------------

The die is square. Its side is the core's plus 355 um on each edge: 35 um for
the core ring, 180 um for the I/O cells, 70 um for the bond pads and 70 um to the
seal ring. The core holds the standard cells and the ten macros at 52%
utilization. Before RTL freeze its side came from the synthesized area:

.. math::

   s_{core} = \sqrt{(1.30 \, A_{synth} + A_{macro}) / 0.52}

where ``A_synth`` is the synthesized standard-cell area and the factor 1.30
allows for scan flip-flops, the clock tree and repair. ``A_macro`` is
562,909 um\ :sup:`2`. The side was rounded up to a multiple of 30.24 um, the least
common multiple of the row height (3.78 um) and the site width (0.48 um).

At RTL freeze the outline is written into ``core_width`` and ``core_height``.
The routed run at the freeze had 765,735 um\ :sup:`2` of standard cells, so 52%
asks for a core of 2,555,085 um\ :sup:`2`. The nearest outline of whole sites
and rows at or above that area is 3,330 sites by 423 rows, a core of 1,598.40 by
1,598.94 um (2,555,736 um\ :sup:`2`). The core edges start 355.20 um and
355.32 um from the die edge, on the site and row grids, so the die is 2,310 um
square (5,336,100 um\ :sup:`2`). The macros sit flush with the core edges, so the
widest macro row, ``u_chstate`` and ``u_hist_lo`` (784.48 um each, 20 um apart),
needs 1,588.96 um and fits.

Pad ring
--------

Each edge carries 15 pads, spread evenly between the corner cells. A row is
1,670 um long on a die of 2,310 um, so the pitch is 111.3 um and I/O fillers
close the 31 um or so between neighbouring pads. No two supply pads abut. Inputs
are ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, each with a 70 um
bond pad outside it. West and east rows are listed from south to north, north
and south rows from west to east.

=====  ==========================================================================
edge   pads in order
=====  ==========================================================================
west   vdd, adc_data[0:5], adc_clk, adc_data[6:11], vss
north  adc_ovr, scan_en, test_mode, iovdd, scan_in[0:1], vdd, scan_in[2:3], vss,
       scan_out[0:1], iovss, scan_out[2:3]
east   vdd, iovss, vss, iovdd, vdd, spi_sclk, spi_cs_n, spi_mosi, spi_miso,
       host_irq, vss, iovdd, vdd, iovss, vss
south  vdd, iovss, vss, rst_n, bist_en, iovdd, vdd, clk_core, vss, bist_done,
       bist_fail, iovss, vdd, iovdd, vss
=====  ==========================================================================

``adc_clk`` and ``clk_core`` are the eighth of 15 pads on their edges. The
supply pads are found by instance name (``u_pad_vdd_w0`` and so on), the signal
pads by the port on their ``pad`` pin. The synthesized netlist must keep the
``scan_en`` and ``scan_in`` pads, which drive nothing until the chains are
stitched.

Macros
------

Every macro has its pins on its lower edge. It is never turned by 90 degrees:
one on the north edge is R0, one on the south edge is MX, and the pins face the
logic that uses them. Positions are computed from the core outline.

=============  ======  =========================================================
instance       orient  place
=============  ======  =========================================================
u_dline        R0      north edge, at the west corner
u_coef         R0      north edge, 20 um east of u_dline
u_fftbuf       R0      north edge, 20 um east of u_coef
u_chstate      MX      south edge, at the west corner
u_hist_lo      MX      south edge, at the east corner
u_hist_hi      R0      above u_hist_lo, across a 300 um channel
u_fstore0, 2   MX      east edge column, lower macro of each pair
u_fstore1, 3   R0      east edge column, 140 um above its partner
=============  ======  =========================================================

The frame-store column is four macros of 118.78 um in two facing pairs, 140 um
apart across each pair's pin edges and 20 um apart between the pairs, 775.12 um
in all. It stands 40 um above the top of ``u_hist_hi``, its margin, and leaves
the rest of the room, about 42 um, below the line 140 um under the pin edge of
``u_fftbuf``. The FFT pass logic that fills that channel routes its wide buses
round the column's upper corner, and with the column centred one edge of the
global routing grid there overflowed.

Every pin edge keeps a 40 um halo free of standard cells, so a 140 um channel
between facing pin edges keeps 60 um of rows for the read registers, within the
300 um that ``A_DOUT`` may drive. The history channel keeps 220 um of rows
along its 784 um length, 172,600 um\ :sup:`2` for the read registers and the four
correlation trees (about 120,000 um\ :sup:`2` of cells). The other edges keep
10 um. Rows are cut 10 um
around every macro.

``adc_frontend`` sits in an inclusive region at the west edge, from the top of
the ``u_chstate`` halo to the bottom of the ``u_dline`` halo. Its width is the
front end's cell area, grown by the factor 1.30, at the placement density of
60%, and at least 60 um (75 um for about 49,500 um\ :sup:`2` of cells). The capture flop
of each ``adc_data`` bit is fixed in the row beside its pad, at the west edge
of the core and inside the region, so it lies within 150 um of the pad whatever
the logic behind it pulls. The hold delay on the bus then goes between pad and
flop.

Power grid
----------

================  ===========  ==========  =========  ===========================
shape             layer        width (um)  pitch      joins
================  ===========  ==========  =========  ===========================
core ring         TopMetal1/2  10          5 apart    the 8 core supply pairs
rails             Metal1       0.44        rows       standard cells
stripes           TopMetal1    2.2         75.6 um    rails, by via stacks
stripes           TopMetal2    5.0         75.6 um    TopMetal1 stripes
macro straps      Metal5       2.8         20 um      VDD!, VDDARRAY!, VSS! on Metal4,
                                                      and TopMetal1
================  ===========  ==========  =========  ===========================

The ring sits 4 um outside the core. Its two nets stand 5 um apart, since the
kit's rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over a
run of more than 50 um, and the ring's TopMetal2 sides are 10 um wide along the
whole south and north of the core; the layouts of 1.0.1 to 1.3 hold them 3 um
apart (release note). The space is ``$ring_spacing`` in ``flow/settings.tcl``,
3 um unless the environment variable ``FLOW_RING_SPACING`` sets it, which the
flow of release 2.0 does (``flow/low_power.mk``), so that the layouts of 1.x
build unchanged; the hash that decides whether a stage runs again covers the
variable's value where it is set. ``VDDARRAY!`` joins ``VDD``. The mesh is
fed only from the pads through the ring. With about 150 mA spread over the core
and TopMetal2 stripes of 0.011 ohm per square, the drop across the mesh is
about 3 mV, and along a Metal1 rail between two via stacks under 0.1 mV, well
inside the 3% budget. Signals use Metal2 to Metal5 in the router and Metal1
only inside cells.

Scan
----

Each flip-flop is replaced by its scan twin (``sg13g2_dfrbp_1`` by
``sg13g2_sdfrbp_1``, ``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``, and so on), with
``SCE`` on the ``scan_en`` pad's net. Until the chains are stitched each scan
flop shifts into itself, so that no scan input is left open.

After global placement the flops are sorted by clock domain, which is traced
from each clock pin through buffers, inverters and clock gates to its port.
The four chains are cut to lengths that differ by one flop at most. Each
smaller domain (clk_adc, clk_spi) opens a chain of its own, and clk_core fills
every chain to its length, so no chain changes domain more than once. Within a domain the flops
are taken in a serpentine through 40 um wide upright strips that starts at the
north end, where the scan pads are, and the pieces of
clk_core go to the chains in the west-to-east order of their other domain.
Falling-edge flops come first in their domain's piece. A ``sg13g2_dllrq_1``
latch, with ``GATE_N`` on the clock of the flop before it and ``RESET_B`` tied
high, stands at each change of domain.

Where the environment variable ``SCAN_OUT_HOLD`` names an input port
(``test_mode`` from release 2.0 on), each chain reaches its ``scan_out`` pad
through an ``sg13g2_and2_1`` named ``scan_out_hold_<chain>``, whose other input
is the core-side net of that port's pad. A scan output then follows its chain
in shift and capture, when ``test_mode`` is high, and stays low in the
functional and BIST modes instead of driving the board load with every change
of the last flop. The gate is put beside the chain's last flop, as a lockup
latch is, and the place stage legalizes it. Beside the pad it would stand alone
in the core's top rows, and the spare lattice would take it for a region of
logic. Without the variable the stage writes the layout of
releases 1.0.1 to 1.3 unchanged. The hash that decides whether a stage runs
again covers the variable's value where it is set.

Each synchronizer's first stage is followed in its chain by its own second
stage. Its output then feeds that one flop alone, at the data and the scan
input, and never a lockup latch, a scan output or another flop, which the
crossing rules forbid. A chain therefore never ends on a first stage and never
changes domain after one. The synchronizers are the instances of ``sync_2ff``
and ``reset_sync``, found by their paths in the RTL hierarchy below
``tulear_rx``, and the first stage is the ``stage1`` register of each. Its
second stage is the flop whose data input it drives, and the stitch stops if
there is not exactly one. Moving a second stage next to its first can carry it
into another chain, so the finished chains can differ by a few flops, which
stays within 1% of their length. The order is written to
``build/pnr/scan_chains.txt``.

Checks
------

Each stage stops with an error on any of these:

=====================  ==========================================================
check                  stages
=====================  ==========================================================
a constraint that      every stage, as the constraints are read
matches nothing
unconstrained          floorplan, global_place, scan_stitch, place
endpoint
illegal macro          macros, global_place, place (unplaced, turned, outside the
                       core, off the 5 nm grid, overlapping)
unconnected supply     power_grid, global_place, scan_stitch, place (every supply
                       pin on a net, and the grid of VDD and VSS connected)
=====================  ==========================================================

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds the placed DEF to
this section: utilization between 42% and 53% before the clock tree, the macro
places, orientations and channels, no cell in a halo, the pads of every edge in
order, the capture flops near their pads, the ``adc_frontend`` region, four
chains traced from pad to pad through buffers, delay cells and inverters with
their balance, latches, domain changes, polarity and placement order, and signal
wires on Metal1 to Metal5 only. A chain may also pass an and gate whose other
input is ``test_mode`` from its pad, through buffers or pairs of inverters, and
the check names each such gate. An and gate on any other net is a fault.
Placement order means that every run of one domain and edge follows the
stitch's serpentine within half a strip, and that each chain holds its flops in
the order that the stitch recorded.
``make test-flow`` shows it refusing ``tests/flow/bad_floorplan.def``, in which
``u_hist_hi`` is turned by 90 degrees.

``make check-chains`` runs the same script on the final DEF, whose chains pass
through the delay cells that hold repair adds on the scan inputs.
``make test-chains`` shows it refusing four layouts made from the final DEF by
the scripts in ``tests/chains/``: chain 0 without its lockup latch, two flops of
chain 2 swapped, an inverter before a scan input of chain 3, and the scan output
of chain 0 held by an and gate on ``bist_en`` instead of ``test_mode`` (the gate
is added first where the layout has none).
