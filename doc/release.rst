#####################
Tulear-RX release 1.0
#####################

Release 1.0 is the first hand-off of Tulear-RX to chip integration. It is cut
from commit 5bf1d71, whose build the whole sign-off run signoff-06 judged and
from which the hand-off views were built. Later commits change documents and
run records only.

Contents
========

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
========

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
===========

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
