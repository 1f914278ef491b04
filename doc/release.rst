##################
Tulear-RX releases
##################

Release 2.0
===========

Release 2.0 is a new implementation of the function of release 1.3, from
synthesis, for lower power, with five faults of 1.x mended and the core ring
drawn to the kit's rule TM2.bR. Clock gates stop
the clock of each register group in the cycles in which it does not load, and
the scan outputs are held low outside test mode. The pads, their bond pads and
order, the pins, the outline, the macro placement, the power grid but for the
space between the core ring's two nets, and every target of the requirements
are those of 1.x.

Changes
-------

=====================================  =============================================================
item                                   in 2.0
=====================================  =============================================================
power on the workload                  43.50 mW against 66.52 mW for 1.3 (signoff-18, power-02),
                                       under the goal of 56.5 mW
clock gates                            75 new, behind the ``clock_gate`` wrapper, with the four
                                       decoder gates of 1.3: 79 gates; every gate opens under
                                       ``test_mode``
scan outputs                           low while ``test_mode`` is low (an and gate at each chain's
                                       end); the chains and their shift budget as before in test
``CONTROL[4]``, ``CONTROL[5]``         as in 1.1 and 1.3, now RTL and scan flops (review finding P1
                                       of 1.3 closed for 2.0)
offset estimate                        restarted at a signal's onset, 15 dB above the channel's
                                       level, bounded to 50 kHz from the channel centre and
                                       settling in 32 samples, so that a T meter with the shortest
                                       preamble is received after a nearby meter and while a
                                       stronger one two channels away still sends
decoder ownership                      a flag inside a decoder's ownership period goes to that
                                       decoder before any takeover, so a C frame is read once
``CONTROL.soft_reset_adc``             through a synchronizer in clk_adc, one or two ``adc_clk``
                                       cycles later than in 1.x; the last sample crosses whole
``scan_en``                            timed in the shift mode at every corner and repaired
RTL and constraints                    ``rtl2/`` and ``constraints2/``; compared with 1.3 at every
                                       unit port in every cycle of the bench's runs, but the signals
                                       that the mends change
layout                                 new placement, clock trees, chains and routing on the
                                       floorplan of 1.x; the spare clusters of 1.2 on the same
                                       lattice, with 7 gap clusters (38 in all)
core ring                              its two nets 5 um apart on TopMetal2 (1.x: 3 um), as the
                                       kit's rule TM2.bR asks beside a line wider than 5 um
hand-off                               new netlist, Liberty, SPEF and spare list; pins and pads as 1.x
=====================================  =============================================================

Verdicts
--------

==========================  ===============================================================
run                         verdict
==========================  ===============================================================
signoff-18                  SIGNOFF OPEN: 27 passed, open routing and exceptions (tool rows,
                            as in 1.3); goal ``power_mw`` met at 43.50 mW; project checks,
                            the TopMetal2 spacing among them, and antenna decks pass
handoff-10                  18 views built and read back in 181 s; timing models within
                            0.1 ps of flat timing
==========================  ===============================================================

Setup +0.965 ns in the functional and BIST modes and +0.882 ns in shift
(``scan_en``), hold +0.069 ns, clk_core skew 0.209 ns and insertion 2.250 ns,
utilization 52.03%, coverage 99.41% of lines and 98.47% of branches, mutants
26 of 30 (with the extra bench) and 19 of 20, every cell within 241.0 um of a
spare of each type, ``rst_n`` to ``host_irq`` at most 10.557 ns against
14.284 ns, no TM2.bR marker (signoff-18). signoff-18 ran on commit c220c2a
from start to end in one clean clone. The first run of the offset bound,
signoff-16, failed on mutants, which the extra bench's ``edge`` case mends.
The sign-off command's drc check does not report the kit's rule TM2.bR
between two wide TopMetal2 lines, and the project check ``make
top-metal-spacing`` stands in (pnr-15).

Open in 2.0
-----------

The design is not signed off. The two tool rows of 1.3 stand for 2.0 as well.
The locked bench alone catches 21 of 30 mutants, which is what binds at a
release; the extra bench that brings the figure to the bar does not count
there. The weak meter of the locked ``r2`` case no longer sits at the sync
threshold under the offset bound. The release run has not run on the build of
the mends (release-2.0 judged that of b4ada4d), and the chain of 1.x runs at
d360098 and did not run with it. The enables of the clock gates are not
observed by scan (review finding L7), a scan test program for 2.0 must be
generated on its own netlist, and 242 of 20,188 RTL equivalence points,
multiplier bits and the front end's mixer values, rest on random cycles.

Release 1.3
===========

Release 1.3 is cut from commit 68258ac. It adds an active-low option for
``host_irq``, made on the spare cells of release 1.2 in the metal and via
layers alone, so that a metal-only revision of the masks of 1.2 builds it.
Every cell, filler, pad and base-layer shape of 1.2, the outline, the pins,
the clocks and the scan chains are unchanged.

Changes
-------

=====================================  =============================================================
item                                   in 1.3
=====================================  =============================================================
``CONTROL[5]`` ``irq_active_low``      read and write, reset 0 by ``rst_n``, kept by the soft resets
                                       and BIST; 0 and ignoring writes in earlier releases
``host_irq``                           the request of 1.1, inverted while the bit is set, still a
                                       register output; low during and after ``rst_n`` until the host
                                       sets the bit, so an active-low host keeps its input masked
                                       until then (interface manual, Interrupt)
``rst_n`` to ``host_irq``              at most 14.284 ns, two core periods, with 10 pF: 9.268 ns at
                                       worst (slow), bounded in 1.3's functional constraints and
                                       checked by ``make irq-delay``
layout                                 five spares of clusters 14 and 18 used (the bit, its load
                                       enable, the exclusive OR, two read-back gates), 17 nets routed
                                       again, no cell added, removed, resized or moved (metal-eco-01)
masks                                  Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5
                                       changed, drawing and fill; Metal1, every layer below it and
                                       the two top metals as in 1.2
scan                                   the chains of 1.2; the new bit is a non-scan flop cleared by
                                       ``rst_n``, and a scan test program must be generated on the
                                       netlist of 1.3
hand-off                               ``mask_layers.txt``, and ``spare_list.txt`` with each used
                                       spare marked by what it takes
=====================================  =============================================================

``make metal-eco`` runs the stage (``flow/metal_eco.tcl``) on the database of
1.2 with the plan in ``eco/irq_polarity_spares.tcl``, ``make metal-eco-gds``
writes the GDS, and ``make handoff`` builds the views of 1.3. ``make handoff
RELEASE=1.2``, ``1.1`` and ``1.0.1`` still build the views of the earlier
releases, and ``make`` still builds their layouts.

Verdicts
--------

==========================  ===============================================================
run                         verdict
==========================  ===============================================================
signoff-11, 1.0.1           SIGNOFF OPEN: 29 passed, open routing (tool row); project checks pass
signoff-11, 1.1             SIGNOFF OPEN: 29 passed, open routing (tool row); frozen and goals
                            pass; project checks and antenna decks pass
signoff-11, 1.2             SIGNOFF OPEN: 29 passed, open routing (tool row); frozen and goals
                            pass; project checks, spare reach and antenna decks pass
signoff-11, 1.3             SIGNOFF OPEN: 28 passed, open routing and exceptions (tool rows);
                            frozen with base layers and goals pass; project checks, the
                            limit from ``rst_n`` to ``host_irq``, the mask comparison and the
                            antenna decks pass
handoff-06                  19 views of 1.3 built and read back in 154 s; test-handoff passes
release-1.3                 SIGNOFF FAIL on routing and exceptions alone (tool rows): 29
                            passed, record 20 of 20
==========================  ===============================================================

Setup +0.449 ns and hold +0.052 ns as in 1.2, 66.5 mW, coverage 99.07% of
lines and 98.61% of branches, mutants 26 of 30 and 19 of 20, no cell added,
removed, resized or moved, 18 nets rerouted (the plan's 17 and the metal
fill), ``rst_n`` to ``host_irq`` at most 9.268 ns against 14.284 ns, no
antenna marker from the kit's deck or its stricter reading (signoff-11). The
goals were written from the plan before the configuration's first run and
were not changed after it. signoff-11 ran on commit 2fce117 from start to
end.

Open in 1.3
-----------

The design is not signed off. The routing check counts the pin shapes of the
34 signal ports on the TopMetal2 bond pads as routing above Metal5, a fault of
the check, for the layouts of all four releases. In 1.3 the exceptions check
also finds that the bound from ``rst_n`` to ``host_irq`` matches no path,
since the sign-off timer follows no asynchronous clear; ``make irq-delay``
times it instead. The release bars allow nothing open. Also not covered: the
new bit is in no scan chain, so a scan test program for 1.3 must be generated
on its own netlist, and the project makes none; 241 of the 20,131 compare
points of the RTL equivalence, all bits of multiplier products, rest on random
cycles; the bench's ten runs take over 40 s together.

Faults of releases 1.0.1 to 1.3
-------------------------------

Releases 1.0.1, 1.1, 1.2 and 1.3 share the RTL frozen at ``f7fd5b3`` and the
constraints in ``constraints/``, and carry five faults of function and test
and one of layout that release 2.0 mends.
No release of 1.x is planned to mend them.

=====================================  =============================================================
fault                                  effect in 1.0.1 to 1.3
=====================================  =============================================================
offset estimate of an idle channel     the estimate follows a meter on a neighbour channel or the
                                       noise near the band edge, and takes about 48 chips to settle
                                       on a new meter; a T meter with the shortest preamble (19 chip
                                       pairs) that starts shortly after a meter one or two channels
                                       away can be lost
a T meter beside a sending meter       a T meter with the shortest preamble that starts while a
                                       stronger meter two channels away is still sending is lost:
                                       22 of 24 such pairs 10 dB apart in the model, none with 40
                                       chip pairs of preamble or with the other meter 800 kHz away
a C frame taken by two decoders        a holding T decoder numbered below the decoder that owns a
                                       mode C frame can take over a copy of it on a neighbour channel
                                       and then move onto the owner's channel, and the host reads the
                                       frame twice; the unit testbench reproduces it with 8 and 12
                                       decoders
``CONTROL.soft_reset_adc``             asserts the front end's reset at a moment set by clk_core,
                                       which can tear the last sample that crosses to the core and
                                       give a false block count and timestamps after the soft reset
``scan_en``                            timed in no mode, so the setup and hold of the scan enable of
                                       each scan flop were never checked; the integration notes'
                                       scan figures of 1.x are those of ``scan_in``
core ring, ``drc:rule/TM2.bR``         the ring's two nets 3 um apart on TopMetal2, 10 um wide along
                                       the core's south and north, where the kit's rule asks for
                                       5 um: two markers, centres (1154.40, 339.82) and (1154.40,
                                       1969.76), on the GDS of 1.0.1 rebuilt at d360098 (pnr-15);
                                       1.1 to 1.3 are built on that layout and keep its power grid
                                       (their GDS was not read). The sign-off command's drc check
                                       passed each of them, since the kit's deck does not report two
                                       wide lines facing each other
=====================================  =============================================================

The bench of 1.x compares with the expected outputs of the reference model of
1.x (``python3 -m model.generate --release 1.x``), which stand in the test
cases at commit ``d360098``. ``make signoff-1x`` runs there and refuses to run
where the test cases hold the outputs of 2.0.

Release 1.2
===========

Release 1.2 is cut from commit a96dc1b. It adds spare cells to the routed
layout of release 1.1 as a base-layer ECO, so that a later fix or small
feature costs only metal masks. The function, pads, pins, outline, clocks,
constraints and the place of every cell of 1.1 are unchanged.

Changes
-------

=====================================  =============================================================
item                                   in 1.2
=====================================  =============================================================
spare cells                            35 clusters, each of two ``sdfrbpq_1``, ``mux2``, ``nand2``,
                                       ``nor2``, ``a22oi``, ``inv_1`` and ``buf_8``, inputs on three
                                       tie-low cells, outputs open: 280 spares (6,985 um2) and 105
                                       ties; every standard cell within 243.0 um of each type
layout                                 385 cells added, none moved, only the 105 tie nets routed,
                                       slacks as 1.1 (spares-01); utilization 52.49%
scan                                   the chains of 1.1; the 70 spare flops are in no chain
hand-off                               ``spare_list.txt`` with each spare's instance, cell, place
                                       and tie nets, read back against the netlist view
clock reports                          every release's report reads its final, filled layout with
                                       sign-off's extraction: clk_core skew 0.177 ns in 1.0.1 and
                                       0.286 ns in 1.1 and 1.2 (0.163 and 0.267 ns as reported
                                       before, on other extractions)
interface manual                       the delay from ``rst_n`` to ``host_irq`` low at the pads,
                                       8.326 to 9.264 ns slow and 3.242 to 3.613 ns fast
                                       (irq-delay-01)
testbench patch of 1.1                 cases for review findings V6 and V11, both passing
=====================================  =============================================================

``make spares`` runs the spare stage (``flow/spares.tcl``) on the database of
1.1, ``make spares-gds`` writes the GDS, and ``make handoff`` builds the views
of 1.2. ``make handoff RELEASE=1.1`` and ``RELEASE=1.0.1`` still build the
views of the earlier releases, and ``make`` still builds their layouts.

Verdicts
--------

==========================  ===============================================================
run                         verdict
==========================  ===============================================================
signoff-10, 1.0.1           SIGNOFF OPEN: 29 passed, open routing (tool row); project checks pass
signoff-10, 1.1             SIGNOFF OPEN: 29 passed, open routing (tool row); frozen and goals
                            pass; project checks pass on the ECO's layout
signoff-10, 1.2             SIGNOFF OPEN: 29 passed, open routing (tool row); frozen and goals
                            pass; project checks and the spare reach pass on the spares'
                            layout
handoff-05                  18 views of 1.2 built and read back in 166 s; test-handoff passes
release-1.2                 SIGNOFF FAIL on routing alone (tool row): 30 passed, record 20
                            of 20
==========================  ===============================================================

Setup +0.449 ns and hold +0.052 ns as in 1.1, 66.5 mW, coverage 99.07% of
lines and 98.61% of branches, mutants 26 of 30 and 19 of 20, 385 cells added,
none moved, 106 nets rerouted (the 105 tie nets and the metal fill), every
standard cell within 243.0 um of a spare of each type (signoff-10). The goal on
rerouted nets was raised from 105 to 106 after the configuration's first run,
which showed that the frozen check counts the cleared metal fill as one net.

Open in 1.2
-----------

The design is not signed off. The routing check counts the pin shapes of the
34 signal ports on the TopMetal2 bond pads as routing above Metal5, a fault of
the check, for the layouts of all three releases; the release bars allow
nothing open. Also not covered: no metal-only ECO has yet been made on the
spares, so their procedure is untried; the kit's antenna deck was not run on
the layouts of 1.1 and 1.2; 453 of the 20,128 compare points of the RTL
equivalence rest on random cycles. The fast hold slack of +0.052 ns counts the
50 ps hold uncertainty already, so the path holds 52 ps beyond it, where the
README had said that it had no margin beyond the uncertainty.

Release 1.1
===========

Release 1.1 is cut from commit 3b97212. It adds the overrange interrupt, made
as an ECO on the routed layout of release 1.0.1, so that the host hears of an
ADC overrange without polling ``STATUS``. Pads, pins, outline, clocks,
constraints and the layout of every other cell are those of 1.0.1.

Changes
-------

=====================================  =============================================================
item                                   in 1.1
=====================================  =============================================================
``CONTROL[4]`` ``ovr_irq_enable``      read and write, reset 0; 0 and ignoring writes in 1.0.1
``host_irq``                           a level, high while ``irq_enable`` and ``frame_ready`` or
                                       ``ovr_irq_enable`` and ``adc_ovr`` are set; the rule, the W1C
                                       against a new overrange and each reset are in the interface
                                       manual's Interrupt section
bits not listed in a register          must be written as zero; a host of 1.0.1 that wrote
                                       ``CONTROL[4]`` as 1 sees the overrange source
layout                                 14 cells added (13 gates, 1 scan flop), 8 dead gates removed,
                                       no cell moved, 66 nets routed again (eco-01)
scan chain 1                           1,501 flops, the new flop before ``frame_spare_valid``
=====================================  =============================================================

``rtl/`` and ``tb/`` are those of 1.0.1, and ``make`` still builds 1.0.1's
layout. The change is the pair of patches in ``eco/``, and the ECO stage
(``flow/eco.tcl``) puts it into 1.0.1's routed database. ``make handoff``
builds the views of 1.1, and ``make handoff RELEASE=1.0.1`` those of 1.0.1.

Verdicts
--------

==========================  ===============================================================
run                         verdict
==========================  ===============================================================
signoff-09, 1.0.1           SIGNOFF OPEN: 29 passed, open routing (tool row); project checks pass
signoff-09, 1.1             SIGNOFF OPEN: 29 passed, open routing (tool row); frozen and goals
                            pass; project checks pass on the ECO's layout
handoff-04                  17 views of 1.1 built and read back in 270 s; test-handoff passes
release-1.1                 SIGNOFF FAIL on routing alone (tool row): 30 passed, record 20
                            of 20
==========================  ===============================================================

Setup +0.449 ns and hold +0.052 ns as in 1.0.1, 66.5 mW, coverage 99.07% of
lines and 98.61% of branches, mutants 26 of 30 and 19 of 20, 14 cells added,
none moved, 66 nets routed again (signoff-09).

Open in 1.1
-----------

The design is not signed off. As in 1.0.1, the routing check counts the pin
shapes of the 34 signal ports on the TopMetal2 bond pads as routing above
Metal5, a fault of the check, for the layout of 1.0.1 and for that of 1.1; the
release bars allow nothing open. Also not covered: the clk_core skew of the ECO's
layout reads 0.267 ns against 0.163 ns, since the new flop is clocked one
buffer above the leaves (within the 0.6 ns limit); an overrange with
``ADC_CONFIG.adc_enable`` clear and the BIST row of the Interrupt section have
no testbench case; the delay from ``rst_n`` to ``host_irq`` low is not bounded.

Release 1.0.1
=============

Release 1.0.1 is cut from commit 56fc84b, whose build the whole sign-off run
signoff-08 judged and from which the hand-off views were built (handoff-03). It
keeps the RTL, the flow and the layout of release 1.0, whose routed DEF it
reproduces byte for byte, and corrects three things that a chip or board
integrator would not accept in 1.0. Later commits add the hold path to
``make correlation``, documents and run records.

Corrections
-----------

=====================================  =======================================  =======================================
item                                   in 1.0                                   in 1.0.1
=====================================  =======================================  =======================================
timing models                          no on-chip-variation derate, up to       the 5% derates of sign-off, carried in
                                       0.34 ns optimistic at ``spi_miso``       annotated delays; every ADC and SPI
                                                                                port within 3.8 ps of flat timing with
                                                                                the derates at both corners
SPI pin figures                        manual: chip-select lead 40 ns,          one source, the interface manual: lead
                                       ``spi_miso`` hold 1 ns; constraints:     12 ns, as the locked 28 ns budget
                                       12 ns, and no hold check at              fixes, and the 1 ns hold timed against
                                       ``spi_miso``                             the falling edge (+1.408 ns, fast)
other pin figures                      in the constraints only                  in the interface manual's pin timing
                                                                                section, each constraint derived from
                                                                                its row
flow against sign-off                  one figure, 0.261 against 0.449 ns,      correlation-01: the kit's Liberty costs
                                       cause not known                          0.188 ns through its pin capacitance
                                                                                ranges, the flow's nominal parasitics
                                                                                give back 0.292 ns, the timers agree
=====================================  =======================================  =======================================

Verdicts
--------

=========================================  ==================================================  ==========
run                                        verdict                                             time
=========================================  ==================================================  ==========
``make signoff`` (signoff-08)              SIGNOFF OPEN, 29 checks passing, the routing        81 min
                                           check's top layer open; every project check
                                           passes
``make handoff`` (handoff-03)              17 views built and read back; ``test-handoff``      4 min
                                           refuses its five bad inputs
``signoff run --release`` (release-1.0.1)  SIGNOFF FAIL on the routing check's top layer       40 min
                                           alone; 30 checks pass, the record among them
=========================================  ==================================================  ==========

Open in 1.0.1
-------------

The design is not signed off. One item stays open, as in 1.0: the routing
check counts the pin shapes of the 34 signal ports on the TopMetal2 bond pads
as routing above Metal5, which is a fault of the check, and the release bars
allow nothing open. Also not covered: 455 of the 20,125 compare points of the
RTL equivalence rest on random cycles; the fast hold slack of 0.052 ns has no
repair on the routed parasitics behind it; the model arcs of the ports bound
by a maximum delay alone are not compared with flat timing; the correlation
covers the worst setup path at the slow corner and the worst hold path at the
fast one.

Release 1.0
===========

Release 1.0 is the first hand-off of Tulear-RX to chip integration. It is cut
from commit 5bf1d71, whose build the whole sign-off run signoff-06 judged and
from which the hand-off views were built. The commits after it, up to release
1.0.1, add checks, documents and run records, and then change the constraints
and the hand-off scripts for 1.0.1.

Contents
--------

=========================  ==================================================================
item                       state in 1.0
=========================  ==================================================================
RTL                        frozen at f7fd5b3, ``NUM_DECODERS`` = 4
testbench                  eight runs, passing on the RTL and on both netlists; 26 of 30
                           mutants and 19 of 20 in control logic caught
constraints                ``func``, ``shift`` and ``bist``, as signed off
layout                     flat, 2,310 um die with seal ring and fill, 52.18% utilization
hand-off views             built by ``make handoff`` and read back (integration notes,
                           section Hand-off views)
documents                  specification, interface manual, design review, integration
                           notes with the bonding list, run records
=========================  ==================================================================

Verdicts
--------

=========================================  ==================================================
run                                        verdict
=========================================  ==================================================
``make signoff`` (signoff-06)              SIGNOFF OPEN, 27 checks passing, the routing
                                           check's top layer open; every project check passes
``make handoff`` (handoff-01)              17 views built and read back, setup slack within
                                           0.01% of sign-off's
``signoff run --release`` (release-1.0)    SIGNOFF FAIL on the routing check's top layer
                                           alone; 29 checks pass
=========================================  ==================================================

Open in 1.0
-----------

The design is not signed off. One item stays open: the routing check counts the
pin shapes of the 34 signal ports on the TopMetal2 bond pads as routing above
Metal5, which is a fault of the check, and the release bars allow nothing open.
The project's floorplan check finds no routed net with wires off Metal1 to
Metal5 on the final layout.

Also not covered in 1.0: a memory fault seen by BIST was not simulated (the
planted-fault check ``make bist-fault``, added after 1.0 without a change to
the design, runs on the same RTL and netlists; signoff-07); 455 of the
20,125 compare points of the RTL equivalence rest on random cycles; the fast
hold slack of 0.052 ns has no repair on the routed parasitics behind it; the
timing models carry no on-chip-variation derate.
