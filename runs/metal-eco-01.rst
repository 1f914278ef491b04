metal-eco-01: the metal-only ECO of release 1.3 on the spares of 1.2
====================================================================

``make metal-eco`` at commit f642d73 took the routed database of release 1.2
(``build/spares/spares.odb``) and made ``CONTROL[5]`` (``irq_active_low``)
from five of its spares in 60 s on eight threads. ``make metal-eco-gds`` then
streamed and filled the layout as the earlier releases'. The figures below are
those of the stage's log, of the reach and delay checks on its DEF and of the
frozen check of the sign-off command.

Cones and spares
----------------

The synthesis of the patched RTL against that of release 1.1 gave the cones
that the plan in the specification's Release 1.3 section maps, and the stage
refuses a plan that does not cover them:

.. code-block:: text

   eco_cones: 2 changed endpoints, 1 new registers, 68 new cells, 44 nets reused from the layout
   eco_cones: changed u_core.u_host_regs.ret_data[5]$_DFFE_PN0P_/D
   eco_cones: changed u_core.u_host_regs.host_irq$_DFF_PN0_/D
   eco_cones: new register u_core.u_host_regs.irq_active_low$_DFFE_PN0P_ (sg13g2_dfrbpq_1), clock and reset of u_core.u_host_regs.adc_config[0]$_DFFE_PN0P_
   metal_eco: the plan covers the cones' 2 changed endpoints and 1 new register
   metal_eco: 5 spares used, 17 nets changed, 16 pins joined

Synthesis gives the new cones 68 cells, since it rebuilds the whole read
multiplexer of bit 5. The plan needs five spares, because the layout already
holds the request of ``host_irq`` and its complement, the write strobe of
``CONTROL`` and the address decode.

=====================  ==========================  ============================================
spare                  takes                       new nets
=====================  ==========================  ============================================
``spare_c14_dff0``     ``irq_active_low``          ``irq_active_low`` (3 loads)
``spare_c14_mux``      its load enable             ``irq_active_low_next``
``spare_c18_mux``      exclusive OR of the request  ``irq_polarity_level`` into ``host_irq``
``spare_c14_inv``      read-back, other sources    ``irq_polarity_read_other``
``spare_c14_aoi``      read-back of bit 5          ``irq_polarity_read_n`` into ``_37274_``
=====================  ==========================  ============================================

The first try hung the bit on ``clknet_6_20__f__00494_``, the net above the
leaves that also clocks ``ovr_irq_enable``, 104 um away, and its reset on
``net5519``, the reset of ``irq_enable``. That net also drives the buffer
``rebuffer5520``, so its new load moved the recovery and removal slack of
reset pins beyond it by 4 to 8 ps. The bit now takes ``net10220``, a leaf of
the core reset tree whose five loads are read-data flops, and the net above
the leaves nearest to the flop, ``clknet_6_22__f__00494_``, 16 um away, as
the review's finding P5 asked.

Routing
-------

.. code-block:: text

   metal_eco: net clknet_6_22__f__00494_ drives 8 loads
   metal_eco: net _02105_ drives 7 loads
   metal_eco: 366 fill shapes taken out of 197 corridors
   metal_eco: antenna round 1: 0 nets
   metal_eco: router markers: 0
   metal_eco: nets rerouted 17 (changed nets 17, other 0)
   metal_eco: 172 fill shapes taken out beside the new wires
   metal_eco: 144481 cells of the start, 0 changed or gone, 0 added

No net broke an antenna rule, so no jumper was needed, and the router changed
no net outside the plan. No cell of the start changed master, place or
orientation, fillers included. The GDS step filled Metal1 to Metal4 again.

Timing
------

The start and the result were timed with sign-off's Liberty and its
extraction of each DEF in the func, shift and bist modes at the slow, typical
and fast corners. The worst slack of each corner, over the modes:

==========================  ==========  ==========
worst slack (ns)            start       1.3
==========================  ==========  ==========
setup, slow corner          0.4494      0.4494
hold, slow corner           0.1481      0.1481
setup, typical corner       2.8144      2.8143
hold, typical corner        0.0876      0.0876
setup, fast corner          2.8292      2.8291
hold, fast corner           0.0522      0.0522
==========================  ==========  ==========

Of 281,982 endpoint slacks (every endpoint in nine scenes, setup and hold),
40,911 moved by more than 0.5 ps, on 2,869 endpoints, and 33 are new (the
bit's own ``D`` and ``RESET_B``). The stage lists each in its log. Most are
the recovery and removal checks of the 2,258 registers that the datapath's
reset clears: its synchronizer, ``u_core.u_rst_dsp``, is clocked by
``clknet_leaf_141__00494_`` under the same clock net as the bit, whose new
branch delays it by some 14 ps at the slow corner, so their recovery slack
reads 13 to 15 ps less and their removal slack more, against margins of
1.5 ns and more. The largest losses are on the changed paths and on the loads
of the ``CONTROL`` write strobe ``_35051_``, whose net grew by some 250 um to
the bit's load enable:

.. code-block:: text

   metal_eco: endpoint func_slow setup u_core.u_host_regs.ret_data[5]$_DFFE_PN0P_/D moved from 2.8722 to 2.0057 ns
   metal_eco: endpoint func_slow setup u_core.u_host_regs.host_irq$_DFF_PN0_/D moved from 3.5280 to 2.7346 ns
   metal_eco: endpoint func_slow setup u_core.u_host_regs.coef_valid$_DFFE_PN0P_/D moved from 3.7880 to 3.1048 ns

No moved slack ends below 0.1 ns. The new paths, from the report of the
stage's log:

.. code-block:: text

   Startpoint: spare_c14_dff0 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_host_regs.host_irq$_DFF_PN0_
   Path Type: min   Corner: func_fast
      0.61    0.61   clock network delay (propagated)
      0.23    0.84 v spare_c14_dff0/Q (sg13g2_sdfrbpq_1)
      0.14    0.97 ^ spare_c18_mux/X (sg13g2_mux2_1)
      0.79 ^ u_core.u_host_regs.host_irq$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
              0.29   slack (MET)

   spare_c14_dff0/RESET_B (sg13g2_sdfrbpq_1)    8.27    4.34    3.94 (MET)
   spare_c14_dff0/D (sg13g2_sdfrbpq_1)     8.20    5.16    3.04 (MET)

The bit is clocked 0.18 ns ahead of ``host_irq`` at the fast corner, one leaf
buffer, which the 0.29 ns of hold slack covers.

Checks on the layout
--------------------

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 64 s
           note: clock_tree: frozen.except allows 1 changes
   pass cells_added: 0 (at most 0)
   pass cells_removed: 0 (at most 0)
   pass cells_resized: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass nets_rerouted: 18 (at most 18)
   irq_delay: slow rst_n to host_irq low max 9.268 ns min 8.330 ns
   irq_delay: typ rst_n to host_irq low max 5.501 ns min 4.941 ns
   irq_delay: fast rst_n to host_irq low max 3.614 ns min 3.243 ns

The frozen check held ports, pins, pin order, outline, placement, the base
layers and the two top metals with their vias, and the clock tree with the
bit as its one exception. Its first run listed ``layers`` as Metal1 to Metal5,
which the check reads as layers to hold, and failed them; the table now holds
the layers above Metal5, and the goals were left as the plan set them. The
spare list of 1.3 marks the five spares with what each takes, the hand-off's
read-back found it equal to the netlist, and the reach check on the free
spares reports the nearest free ``mux2``, ``a22oi`` and inverter up to 451 um
from the cells round cluster 14, with no bar. ``make test-irq-delay`` refused
constraints with a 5 ns limit and constraints without one, and ``make
test-metal-eco``, run after signoff-11, saw the stage refuse a plan without
the endpoint of ``ret_data[5]`` and a plan that hangs the bit on
``clknet_leaf_180__00494_``:

.. code-block:: text

   metal_eco: error: the cones change {u_core.u_host_regs.host_irq$_DFF_PN0_/D} {u_core.u_host_regs.ret_data[5]$_DFFE_PN0P_/D}, the plan {u_core.u_host_regs.host_irq$_DFF_PN0_/D}
   metal_eco: error: clknet_leaf_180__00494_ drives 9 loads, over the limit of 8

Not done here: the kit's antenna decks and the mask comparison, which run
among the project checks of the whole sign-off.

.. image:: metal-eco-01.png
   :width: 600
   :alt: whole die with the 17 changed nets highlighted

*The whole die dimmed, with the 17 changed nets in yellow and the close view
round cluster 14 marked.*

.. image:: metal-eco-01-detail.png
   :width: 600
   :alt: close view of cluster 14

*Cluster 14: the bit, its load enable, the read-back gates and the nets that
reach the write strobe, the address decode, the clock and the reset.*
