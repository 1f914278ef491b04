eco-01: the overrange interrupt of release 1.1 on the routed layout of 1.0.1
============================================================================

``make eco`` at commit 3b97212 took the final database of release 1.0.1
(``build/pnr/finish.odb``, whose DEF is byte for byte that of signoff-08) and
the synthesis of the patched copy under ``build/eco/src``, and wrote the layout
of release 1.1 in 72 s on eight threads, in the clean clone of signoff-09.
The stage's code is that of commit a2d3b52. The
figures below are those of the stage's log and of the frozen check of the
sign-off command on its layout.

Patch
-----

Resynthesis of the patched RTL renumbers and restructures the netlist far from
the change, so comparing cones by their structure marked 7,397 register and
memory inputs as changed. ``flow/eco_cones.py`` therefore simulates both
synthesized netlists on 32,768 random patterns, with the same random word on
each register output, memory output and port of both, and takes an input as
changed where its word differs.

.. code-block:: text

   eco_cones: 2 changed endpoints, 1 new registers, 13 new cells, 27 nets reused from the layout
   eco_cones: changed u_core.u_host_regs.ret_data[4]$_DFFE_PN0P_/D
   eco_cones: changed u_core.u_host_regs.host_irq$_DFF_PN0_/D
   eco_cones: new register u_core.u_host_regs.ovr_irq_enable$_DFFE_PN0P_ (sg13g2_dfrbpq_1)

The cones are copied down to nets whose word the layout already computes, so
the patch is 13 gates and one register. The equivalence check of sign-off
proves the result against the patched synthesis. Eight gates that only the old
cones read are swept.

Layout
------

.. code-block:: text

   eco: 2 endpoints moved to new cones, 14 cells added, 8 cells swept
   eco: u_core.u_host_regs.ovr_irq_enable$_DFFE_PN0P_/CLK on clknet_6_20__f__00494_, 6 loads
   eco: u_core.u_host_regs.ovr_irq_enable$_DFFE_PN0P_ joins chain 1 before u_core.u_host_regs.frame_spare_valid$_DFFE_PN0P_, 27.7 um from its neighbours
   eco: 49 nets to route
   eco: 527 fill shapes taken out of 462 corridors
   eco: router markers: 0
   eco: 126 fill shapes taken out beside the new wires

The stage times the start and the result with sign-off's Liberty and with
OpenROAD's extraction of the written DEF, as sign-off extracts it. On the start
that gives sign-off's figures of signoff-08 (setup 0.4493 ns, hold 0.0519 ns)
within 0.2 ps.

========================  ==========  ==========
worst slack (ns)          1.0.1       ECO
========================  ==========  ==========
setup, slow corner        0.4494      0.4494
hold, slow corner         0.1479      0.1481
setup, fast corner        2.8292      2.8292
hold, fast corner         0.0521      0.0523
========================  ==========  ==========

The sign-off command's frozen check on the result: ports, pins, pin order,
outline and the place of every start cell held, with the 8 swept gates listed
as exceptions; cells_added 14, cells_removed 8, cells_moved 0, cells_resized 0,
nets_rerouted 66, router violations 0. Its timing gave setup 0.449276 ns and
hold 0.052045 ns, against 0.449277 ns and 0.051916 ns in signoff-08. The
project's checks on the ECO's layout passed: chain 1 traced with 1,501 flops in
placement order as the new order file gives it, the scan shift through all
four chains, memory BIST on planted faults in the patched synthesis and the
ECO's netlist, the four-state check of the patched RTL, the clock reports
(clk_core skew 0.267 ns, see below), utilization, the pad list and the output
pads' antennas.

How the stage came to be
------------------------

Each of these was a run of the stage or of a partial sign-off on its layout
that failed, and the change that followed.

- The new register on the clock leaf of a register that shares its clock and
  reset: that leaf then drove 9 flops, and sign-off's electrical check failed
  on the fanout limit of 8. Every clk_core leaf near ``host_regs`` drives 8.
- The nearest leaf with room: 773 um away, and in one variant the leaf of the
  coefficient memory, whose clock the long branch delayed, so that hold at its
  inputs read -0.07 ns. The stage's comparison refused it.
- The leaf chosen by clock arrival alone: the same. The register now takes the
  net one buffer above its chain neighbour's leaf, 6 loads before it.
- Fill: removing all of it and filling the die again moved the hold slack of
  the history memory's inputs by 0.5 to 0.7 ps, through the coupling of a clock
  trunk net that passes the change (its load went from 0.22 to 0.21 pF). The
  stage now clears fill only in the routing corridors of the changed nets.
- The router's own extraction read 0.346 ns of setup slack on the start, where
  sign-off reads 0.449 ns. The stage now extracts the written DEF with OpenROAD,
  as sign-off does.
- A cone input taken from the register ``u_mbist.bist_fail`` itself added a
  branch of about 700 um to the net that drives the ``bist_fail`` pad through two
  inverters: its load went from 11.9 to 110 fF and the pad's path lost 1.0 ns,
  which made it the worst setup path of the chip at 0.379 ns in a partial
  sign-off run. A reused signal is now taken from its buffered copy nearest to
  the changed registers, and never from a copy that leads to an output pad
  while another exists.
- The nearest copy of one signal was a net at the fanout limit, and sign-off's
  electrical check failed again. Copies at the limit now come last, and the
  stage itself fails on a changed net over the limit. On that run's choice of
  copy it stopped with ``eco: error: net5949 drives 9 loads, over the limit
  of 8``.
- The kit's deck, in a partial sign-off run on the layout of commit c2b1d07,
  found 25 markers of 0.42 um from fill to metal (M3Fil.c, M4Fil.c, M5Fil.c)
  beside new wires: the router had left its guides beside old fill, and fill
  made again inside a corridor did not see the wires beside it. The stage now
  takes out the fill within 1 um of each new wire or via after routing and
  does not fill the corridors again; the GDS step fills Metal1 to Metal4
  wherever the rules allow. The deck's metal rules on a 500 by 700 um window
  of the new GDS around the change found no fill marker.
- In one variant the setup slack at the fast corner, on the shift path from
  ``scan_in[1]``, read 0.9 ps less, since a new wire coupled to that pad's net.
  The stage holds the checks that the specification's targets make (setup at
  the slow corner, hold at both) to the start within 0.5 ps, and reports setup
  at the fast corner beside them. In the final layout it is equal.

The goals of the ECO's sign-off configuration (cells added at most 14, cells
moved 0, nets rerouted at most 94) were written from the cone extraction's
count of the patch, 13 gates, one register and the 47 nets that they join,
before the first sign-off run of that configuration. The stage had been run
during its development before then. They were not changed afterwards.

Not done
--------

The clock skew of clk_core in the ECO's clock report is 0.267 ns against 0.163
ns for release 1.0.1: the new register is clocked one buffer above the leaves
(1.583 ns from the pad, the earliest sink), and the report of the ECO reads an
extraction of the filled layout, where that of 1.0.1 read the route stage's,
before fill. It is within the 0.6 ns limit. A leaf buffer of its own would
have kept the register at the leaves' latency for one more cell. The ECO's
timing session loads both corners at once, as the flow's route stage does; the
sign-off command times each corner alone.

.. image:: eco-01.png
   :width: 600
   :alt: whole die of the ECO's layout with the change highlighted

*The whole die with its layout dimmed, a red square on each of the 14 added
cells, the nets with new or changed wiring in yellow and the area of the close
view outlined in cyan.*

.. image:: eco-01-detail.png
   :width: 600
   :alt: close view of the change with added cells, removed gates and rerouted nets

*The close view from 745 to 1009 um across and 904 to 1167 um up, with the
added cells in red, the places of the 8 swept gates in magenta and the nets
with new or changed wiring in yellow over the dimmed cells and wires.*
