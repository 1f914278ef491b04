spares-01: the spare cells of release 1.2 on the routed layout of 1.1
=====================================================================

``make spares`` at commit 6821bf2 took the final database of release 1.1
(``build/eco/eco.odb``, built by the ECO stage of eco-01, whose DEF the
refactored stage wrote byte for byte as before) and added 35 clusters of spare
cells in 92 s on eight threads. ``make spares-gds`` then streamed and filled
the layout as the ECO's. The figures below are those of the stage's log, of
``make spare-reach`` and ``make utilization`` on its DEF, and of the frozen
check of the sign-off command on it.

Placement
---------

The diagonal grid of the specification's Spare cells section gave the 30
points of the plan from the 48,313 standard cells of 1.1. Twelve of them lay
in a memory's keep-out or outside the rows and went to the middle of the
nearest free row, and the four in the front end's region put their clusters
into that region's group. Eight points moved on by 3.7 to 37.8 um, because the
rows along the history memories and the frame-store column had no free sites
within 30 um that no Metal1 wire crosses.

.. code-block:: text

   spares: spare_c25 lattice point 1707.4 1401.0, moved out of the keep-outs to 1707.4 1491.2
   spares: spare_c12 point moved on from 1032.4 463.1 to 1032.4 500.9, where its cells fit within 29.5 um
   spares: spare_c30 for 42 cells over 248 um from a spare, at 1518.5 1183.1
   spares: spare_c31 for 25 cells over 248 um from a spare, at 1861.4 1740.7
   spares: spare_c32 for 8 cells over 248 um from a spare, at 1525.9 1485.4
   spares: spare_c33 for 4 cells over 248 um from a spare, at 1481.8 1846.5
   spares: spare_c34 for 1 cells over 248 um from a spare, at 1153.2 461.0
   spares: 35 clusters, 385 cells added, 105 tie nets
   spares: 48639 cells of the start, 0 moved or gone

The moved points left cells on the far side of the memories beyond reach: the
first try with the grid alone (30 clusters) failed the reach check at 274.7
um, beside the frame-store column and the upper history memory. The five gap
clusters of the review's finding S1 close those gaps, and a sixth would have
taken utilization over its range.

Routing and timing
------------------

The first try placed the spares on the nearest free sites, and the router
moved 75 other nets by short Metal2 jogs round the new pins. The stage now
takes only sites that no Metal1 wire crosses and where no Metal2 wire comes
within 0.25 um of a tied pin, and the router then changed no net but the tie
nets.

.. code-block:: text

   spares: 1874 fill shapes taken out of 1255 corridors
   spares: antenna round 1: 0 nets
   spares: router markers: 0
   spares: nets rerouted 105 (tie nets 105, other 0)
   spares: 7 fill shapes taken out beside the new wires

The start and the result were timed with sign-off's Liberty and its
extraction of each DEF:

==========================  ==========  ==========
worst slack (ns)            start       spares
==========================  ==========  ==========
setup, slow corner          0.4494      0.4494
hold, slow corner           0.1481      0.1481
setup, fast corner          2.8292      2.8292
hold, fast corner           0.0523      0.0522
==========================  ==========  ==========

The fast hold moved by 0.1 ps, within the stage's 0.5 ps.

Reach and area
--------------

.. code-block:: text

   type               count  area um2  worst um  farthest cell
   sg13g2_sdfrbpq_1      70    4445.3    238.38  _43847_ at (1015.44, 950.67)
   sg13g2_mux2_1         35     635.0    238.44  _35673_ at (1712.88, 1147.23)
   sg13g2_nand2_1        35     254.0    243.00  u_core.u_fstore0.u_sram_7866 at (1761.60, 1094.31)
   sg13g2_nor2_1         35     254.0    237.48  _45495_ at (825.60, 1192.59)
   sg13g2_a22oi_1        35     381.0    243.00  _43150_ at (1493.28, 943.11)
   sg13g2_inv_1          35     190.5    240.06  u_core.u_decoder_pool.store_data\[17\]$_DFF_PN0_ at (1146.00, 1064.07)
   sg13g2_buf_8          35     825.6    242.22  _43148_ at (1499.04, 943.11)
   ties: 105 tie cells, 805 spare inputs tied, 280 spare outputs open
   spare_reach: PASS
   utilization: 52.49% of a core of 2555746 um2 (cells 778648 um2, macros 562909 um2), target 52%

The spares take 6,985 um2 and 7,748 um2 with their ties, 0.91% of the
standard-cell area that the utilization check counts. ``make test-spares``
refused the layout with ``spare_c14`` taken out (over 439 um) and with one
input of ``spare_c03_nand`` off its tie.

Frozen check
------------

The first run of ``signoff/tulear_rx_spares.toml`` on this layout found the
70 spare flops as changes of clock tree and logic, since the check takes each
for a new register and clock sink, and counted 106 rerouted nets against the
goal of 105: the 105 tie nets and the metal fill, which the check counts as one
net. Release 1.1's ECO had likewise read 66, against 57 changed and 8 removed
nets. The spare flops became the frozen table's exceptions and the goal 106,
after that run.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 62 s
           note: clock_tree: frozen.except allows 70 changes
           note: logic: frozen.except allows 70 changes

.. image:: spares-01.png
   :width: 600
   :alt: whole die with the 35 spare clusters highlighted

*The whole die dimmed, with the 385 spare and tie cells in red and the 105 tie
nets in yellow.*

.. image:: spares-01-detail.png
   :width: 600
   :alt: close view of the cluster spare_c18

*The close view of ``spare_c18`` (1222 to 1292 um across, 1381 to 1451 um
up): its two flops, six gates and three ties in red and the three tie nets in
yellow, among the unchanged cells and wires of 1.1.*

Not checked here: the goals and the rest of sign-off, which signoff-10 ran.
