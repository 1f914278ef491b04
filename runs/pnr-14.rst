pnr-14: the layout of release 2.0 with the offset bound
=======================================================

The flow of pnr-13 ran from synthesis on the RTL of mends-02 (commit
``9fbaf10``), on 8 threads, as the first stage of signoff-16's clean clone at
``0950744``, with no setting of the stages up to routing changed. Synthesis
counts 37,425 cells and 6,023 registers (37,463 and 6,023 in pnr-13). The
stages take 0 to 19 s each.

==============================  =====================  =====================
flow's timing at route          pnr-13 (stitch of      pnr-14
                                ``e12c8cc``)
==============================  =====================  =====================
func, slow, clk_core setup      +0.945 ns              +0.891 ns
func, fast, clk_core hold       +0.070 ns              +0.073 ns
shift, slow, clk_spi setup      +0.464 ns              +0.831 ns
==============================  =====================  =====================

Global route ends with no overflow and detailed route with no marker, at 52%
utilization by the flow's count.

The spare stage refused the first try of the layout::

   spares: error: 31 lattice points hold standard cells, the plan has 30 clusters

A hold buffer on ``u_hist_lo``'s ``A_DIN[63]`` (``hold11175``, at 1951.7
519.8 um) now sits at the core's right edge, nearest the lattice point
(8, 0), which no cell of the earlier layouts reached. The stage's count is now
a setting, 31 for 2.0 (commit ``a832c7b``), and the new cluster stands at the
core's edge, 1953.6 519.8 um. The stage then passes with 36 clusters (31 on
the lattice and 5 for cells over 248 um from a spare), 396 cells and 108 tie
nets added, 109 nets rerouted, no cell of the start moved, and every slack
within 1.3 ps of the start's.

The picture is that of the routed layout before the spares:

.. image:: pnr-14.png
   :width: 480

Not judged here: sign-off's timing and the project's checks, which signoff-16
runs on this layout.
