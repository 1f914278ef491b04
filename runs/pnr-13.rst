pnr-13: the layout of release 2.0 with the four mends
=====================================================

The flow of pnr-12 ran from synthesis on the RTL and constraints of the mends
(mends-01), on 8 threads, with no setting changed. Synthesis counts 37,463
cells and 6,023 registers (37,351 and 6,015 in pnr-12): the two flops of the
soft-reset synchronizer, the level track's compare and the decoder pool's
owner-first choice. The stages take 0 to 28 s each.

The shift mode now times ``scan_en``. The clock-tree stage repairs the shift
scenes with the functional ones, and the router's result needs no further
repair:

==============================  =====================  =====================  ===================
flow's timing at route          d360098, its own       d360098, ``scan_en``   mends
                                constraints            free
==============================  =====================  =====================  ===================
func, slow, clk_core setup      +0.718 ns              +0.718 ns              +0.921 ns
func, fast, clk_core hold       +0.062 ns              +0.062 ns              +0.061 ns
shift, slow, clk_spi setup      +2.869 ns              -0.731 ns              +0.469 ns
shift, slow, clk_core hold      +0.180 ns              -0.956 ns              +0.135 ns
shift, fast, clk_core hold      +0.062 ns              -0.467 ns              +0.061 ns
==============================  =====================  =====================  ===================

With ``scan_en`` free, the routed layout of ``d360098`` missed hold on 145
scan-enable pins at the slow corner and 192 at the fast one, and setup on
three falling-edge SPI flops, whose capture edge comes 4 ns after the tester's
latest ``scan_en`` change. The worst shift setup of the new layout is still
that path, at +0.469 ns.

Global route ends with no overflow, detailed route with no marker, and
utilization reads 52% by the flow's count. The spare stage passes with 33
clusters. The picture is that of the routed layout of signoff-15's build,
which keeps the placement of pnr-12 in outline:

.. image:: pnr-13.png
   :width: 480

signoff-14 found that the stitch had taken the synchronizers from the
hierarchy of ``rtl/``, so the new one of ``soft_reset_adc`` was stitched apart
from its second stage. With the stitch reading ``rtl2/`` (commit ``e12c8cc``)
it pairs 13 synchronizers instead of 12, and the layout from the stitch on
reads, at route, clk_core setup +0.945 ns (func, slow), hold +0.070 ns (fast)
and clk_spi setup +0.464 ns (shift, slow), with no overflow and no router
marker. signoff-15 judged that layout.

Not judged here: sign-off's timing, the clock reports and the other project
checks, which signoff-14 and signoff-15 run on rebuilds of these layouts.
