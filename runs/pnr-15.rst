pnr-15: the layout of release 2.0 with the core ring's nets 5 um apart
======================================================================

The kit's rule TM2.bR asks for 5 um of space beside a TopMetal2 line wider
than 5 um where the two run side by side over more than 50 um. The core ring's
TopMetal2 sides are 10 um wide and, in every layout up to pnr-14, held the two
nets 3 um apart along the whole south and north of the core.

The breach, read on the GDS of the layout of ``427e6da`` (the same flow and
settings as pnr-14, rebuilt here from synthesis on 8 threads):

.. code-block:: text

   $ python3 scripts/top_metal_spacing.py tulear_rx.gds --cell tulear_rx
   top_metal_spacing: ... 259 TopMetal2 polygons, 152 parts wider than 5.0 um, 2 spaces under 5.0 um over a run of more than 50.0 um
   top_metal_spacing: TM2.bR space 3.000 um from (337.20, 338.32) to (1971.60, 341.32), centre (1154.40, 339.82)
   top_metal_spacing: TM2.bR space 3.000 um from (337.20, 1968.26) to (1971.60, 1971.26), centre (1154.40, 1969.76)
   top_metal_spacing: FAIL, 2 markers of TM2.bR

The kit's own deck did not report it. Its topmetal1 and topmetal2 tables,
run by the kit's runner on that layout before fill (``--table``, deep mode;
topmetal2 alone also in flat mode, 6.7 minutes), gave no marker, and so did
its topmetal2 table on two lines 10 um wide, 3 um apart over 200 um (the
check's bad input), in both modes. The deck takes the space between the layer
and its part wider than 5 um (``sep`` with a projection limit); that
expression, run alone in a short KLayout script, gave one marker for a 2 um
line 3 um from a 10 um one and none for two 10 um lines, also with unequal
widths or offset ends. The project check ``top-metal-spacing``
(``scripts/top_metal_spacing.py``) takes every space on the merged layer under
5.0 um with a projection over 50.0 um and keeps those with an edge on a part
wider than 5.0 um; ``make test-top-metal-spacing`` holds it to its bad and
good inputs.

The same check on the GDS of release 1.0.1, rebuilt by ``make gds`` in a
clone at ``d360098`` (4 threads, 2 minutes 15 s), gives the same two markers
at the same places; 1.1 to 1.3 are built on that layout and keep its power
grid, and their GDS was not read.

The mend (commit ``c220c2a``): ``FLOW_RING_SPACING=5.0`` for release 2.0; the
ring's width (10 um), its place (4 um outside the core) and the stripes are
unchanged, and the outer net's side lies 2 um farther out, 29 um from the core
of the 35 um before the pads. The layouts of 1.0.1 to 1.3 keep the default,
3 um.

The stages up to the clock tree write the same placement as before. The pad
straps of the ring change the router's capacity in the pad ring (Metal2
836,129 resources against 836,528 with the ring 3 um apart), and the hold
repair after global route then names and places 9 of its buffers differently; no other cell of the 139,150
differs in the finished placement, and the wires differ where those buffers
and the router's choices do. Global route ends with no overflow and the
detailed route with no marker, at 52% utilization by the flow's count:

==============================  =====================  =====================
flow's timing at route          ring 3 um apart        pnr-15
                                (``427e6da``)
==============================  =====================  =====================
func, slow, clk_core setup      +0.891 ns              +0.890 ns
func, fast, clk_core hold       +0.073 ns              +0.067 ns
shift, slow, clk_spi setup      +0.831 ns              +0.830 ns
==============================  =====================  =====================

The spare stage then stopped: two lattice clusters (c11 and c22) step aside
from wires to points a little off their earlier ones, c22 by 38 um, and the
cells that no lattice cluster reaches within 248 um took more gap clusters
than the stage's bound of five (``3 standard cells lie over 248.0 um from a
spare after 5 gap clusters``; with six, one cell was left). The bound is now
the setting ``SPARES_GAP_CLUSTERS``, 7 for 2.0 (1.2 keeps 5), and the stage
passes with 38 clusters (31 on the lattice, 7 in the gaps), 418 cells and 114
tie nets added, 115 nets rerouted (the tie nets and one other), and the
slacks of its start (slow setup +0.882 ns, fast hold +0.070 ns, flow's
timing). The check passes on the new GDS:

.. code-block:: text

   top_metal_spacing: ... 259 TopMetal2 polygons, 152 parts wider than 5.0 um, 0 spaces under 5.0 um over a run of more than 50.0 um
   top_metal_spacing: PASS, no marker of TM2.bR

The routed layout before the spares (``make low-power-pictures``), and a close
view of the ring's south-west corner in the GDS, 80 um square, TopMetal2
orange, TopMetal1 outlined in blue (``klayout -zz -r flow/ring_picture.py
-rd input=build/low_power/spares/tulear_rx.gds -rd output=pnr-15-ring.png
-rd area="310 310 390 390"``): the two horizontal bands at the foot are the
ring's TopMetal2 sides, 10 um wide and 5 um apart.

.. image:: pnr-15.png
   :width: 480

.. image:: pnr-15-ring.png
   :width: 320

Not judged here: sign-off's timing and the project's checks, which signoff-18
runs on this layout.
