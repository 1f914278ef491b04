signoff-01: first whole sign-off
================================

``make signoff`` ran on a clean clone of commit 2b6a3eb, with the RTL of commit
f7fd5b3, and rebuilt everything from synthesis to the GDS (pnr-08) before the
sign-off command's whole run in the modes ``func``, ``shift`` and ``bist`` at the
slow, typical and fast corners, followed by the project's own checks. The run
took 83 minutes on six cores, most of it in DRC (83 minutes), mutants (74) and
gate-level simulation (67).

Verdict and checks
------------------

::

    SIGNOFF FAIL tulear_rx (not signed off): 22 passed; failed: crossings, routing,
    drc, lvs, slack, record; open: mutants; not applicable: lock, frozen, rebuilt,
    levels, faults

=================================  ======  ===================================================================
check                              result  figure or first failing item
=================================  ======  ===================================================================
design, size, structure            pass    41,053 synthesized cells, 38,923 logic cells
bench, coverage                    pass    lines 99.1%, branches 98.6%
gatesim                            pass    16 of 16 on the synthesized and final netlists
mutants                            open    23 of 30 on all modules, 19 of 20 on control
equiv, rtl                         pass    454 of 20,125 points of rtl rest on random cycles
crossings                          fail    ``u_sync_ret.stage1`` feeds a lockup latch
placement, macros, grid            pass    utilization 49.83%
routing                            fail    34 signal nets above Metal5: the ports' pin shapes on the bond pads
antenna                            pass
power, ir                          pass    68.4 mW on the workload, drop 0.67%
corners, parasitics                pass
slack                              fail    hold in ``shift`` -1.243 ns (slow), -0.562 ns (fast), scan inputs
clocks, electrical                 pass    clk_core skew 0.571 ns, latency 1.771 ns
sdc, constrained, exceptions       pass
goals                              pass    block period 350.12, sync latency 18, spread 0
drc                                fail    43 of 45 items, see below
lvs                                fail    16 of 26 items, see below
record                             error   no ``runs/signoff.csv`` yet
=================================  ======  ===================================================================

Setup was met in every mode and corner (worst 0.709 ns, ``func`` at slow).

DRC and LVS
-----------

Both decks read a GDS whose routing layers had been numbered by the DEF reader
onto other kit layers, because the merge set the layer map where the reader
ignores it::

    fail gds/wires: 764267 shapes of the database are missing from the GDS: Metal5 at (1277.28, 329.70) ...
    fail rule/forbidden.pemwind: 73214 of 'pemwind is forbidden ...' at (1176.24, 506.94) ...
    fail rule/pSD.b: 74066 of 'Min. pSD space or notch ...' ...

Most of the 43 failing DRC items (pSD, Cnt, Pas, forbidden layers, Metal1 and
Metal2 widths and areas) and the LVS opens, shorts and port labels follow from
that. The density rules also failed, since only metal fill was drawn. LVS also
reported cuts at the edges of pads, fillers and SRAMs with no metal in the top
cell.

Fixes after the run
-------------------

=======  ==============================================================================================
commit   change
=======  ==============================================================================================
d6ddf2d  synchronizer stages kept together in the scan chains; hold repaired in ``shift`` too (pnr-09)
be56722  Activ and GatPoly fill, and Metal1 to Metal3 fill where the router leaves them short (fill-01)
ea05d72  the merge reads the DEF through the platform's layer map
=======  ==============================================================================================

On the layout of pnr-09 a partial run (``--only crossings,slack``) passed both
checks, with ``shift`` hold at 0.176 ns (slow) and 0.059 ns (fast). The kit's
density deck passed every rule on the filled GDS (fill-01). DRC and LVS were not
run whole again in this record.

Project checks
--------------

::

    xcheck: pass
    scan shift: pass after 3 s
    em_check: PASS
    utilization: 49.83% of a core of 2666558 um2 (cells 765735 um2, macros 562909 um2), target 52%
    pad_list: PASS

The current density was judged from the command's own ``ir`` current files
(worst ratio 0.785 of the limit, a VDD Metal1 rail segment).
