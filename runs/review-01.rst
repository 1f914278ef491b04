review-01: the metal-only plan of release 1.3
=============================================

The plan of release 1.3 (the specification's Spare cells section, its
Metal-only ECO and Release 1.3 parts, and the interface manual's Registers,
Interrupt and Resets sections) was reviewed as first written, with the clock
and reset of the first try of metal-eco-01, before the first sign-off run of
``signoff/tulear_rx_irq_polarity.toml``, by a reviewer with no part in it who
had the requirements and the plan. Commit b3be9fd holds the plan with the
fixes. The
review worked the plan's nets through the routed netlist and DEF of release
1.2 (``build/spares/spares.v`` and ``spares.def``) and the kit's Liberty, and
ran one timing session of the 1.2 netlist with a trial maximum delay from
``rst_n`` to ``host_irq``. It wrote nothing into the repository.

It found six faults, rows P1 to P6 of ``doc/design_review.rst``:

====  ========  ==================================================================
row   severity  fault
====  ========  ==================================================================
P1    serious   the unscanned bit loads in capture cycles, so 1.2's scan
                patterns would not serve 1.3, against the plan's claim
P2    moderate  an active-low board sees a requested interrupt from ``rst_n``
                until the host sets the bit, and neither document said so
P3    moderate  the interface manual had nothing of 1.3
P4    minor     no probe to tell 1.3 from 1.2, and the probe of 1.1 raises a
                spurious interrupt on an active-high board
P5    minor     the bit's clock net was not the nearest net above the leaves
                with room, against the plan's own rule
P6    minor     the new maximum delay in the constraints times nothing in
                sign-off, and the stage kept a second copy of the figure
====  ========  ==================================================================

Found sound, with the working shown in the review: the exclusive OR from one
select on the request and its complement, the load enable on the write strobe
``_35051_``, the read-back through ``_02105_`` and ``_02261_`` into the ``A2``
input of ``_37274_``, the count of 17 nets and the goals, the fanouts, the
hold margin of a bit clocked one leaf buffer early (the fast leaf adds 0.082
to 0.085 ns, against 0.321 ns of hold slack into ``ret_data[5]``), keeping a
used spare's name under the frozen check, jumpers in place of diodes, and the
fill.

The fixes are in the plan, the interface manual, the plan's data
(``eco/irq_polarity_spares.tcl``), ``scripts/reset_irq_delay.tcl`` and the
configuration. P1 is fixed by withdrawing the claim: the bit stays out of the
chains, and a scan test program for 1.3 must be generated on its own netlist,
which the project does not do. Holding the bit in test mode would need a branch
of ``test_mode`` from 850 um away and two more spares, and was not taken. P5
was fixed in the stage together with the choice of a leaf of the reset tree
(metal-eco-01).
