signoff-17: the whole sign-off of 2.0 with the five mends
=========================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record PNR_THREADS=8`` ran in a
clean clone at commit ``bd19e51`` beside the locked limits, from synthesis
(layout pnr-14, the same as signoff-16's) to the project checks, and ended
with exit 0 after 100 minutes, with a CI rehearsal beside it for its first 49.
The clone was not pulled while it ran, and its ``--record`` rows are those of
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   OPEN  routing      5 of 6 items passed, 862 s
   OPEN  exceptions   2 of 3 items passed, 1115 s
   PASS  mutants      2 of 2 items passed, 4712 s
   SIGNOFF OPEN tulear_rx_low_power (not signed off): 27 passed; open: routing, exceptions; not applicable: frozen, rebuilt, levels, faults, record

The verdict is that of signoff-15: only the two tool rows of 1.3 stay open, on
the same faults of the command (tried again here).

======================================  ==================  ==================
figure                                  signoff-15          signoff-17
======================================  ==================  ==================
setup, worst (slow)                     +0.495 ns (shift)   +0.884 ns (shift)
setup, functional and BIST, slow        +0.978 ns           +0.961 ns
hold, worst (fast)                      +0.070 ns           +0.073 ns
power on the workload                   43.77 mW            43.50 mW
synthesized cells (size check)          37,427              37,389
mutants, all and control                26 of 30, 19 of 20  26 of 30, 19 of 20
mutants, the locked bench alone         23 of 30            21 of 30
coverage, lines and branches            99.41%, 98.47%      99.41%, 98.47%
RTL points on random cycles             487                 242
clk_core skew, insertion (slow)         0.187, 2.209 ns     0.208, 2.255 ns
hold buffers                            2.69%               2.39%
utilization                             52.00%              52.02%
spare reach                             246.7 um            247.3 um
``rst_n`` to ``host_irq`` (slow)        8.980 ns            10.550 ns
======================================  ==================  ==================

The survivors of all modules are 8, 16, 17 and 28, and of control 97, the
five changes that the extra bench's notes argue out of reach at the pads. The
``edge`` case catches the CORDIC angle and the T partial sum that survived
signoff-16. The locked bench alone catches 21 of 30, two fewer than in
signoff-15, since its ``r2`` meter left the threshold.

Every project check passed: the four-state check of ``rtl2/``, BIST on planted
faults, the scan shift of the four chains, the clock reports, current density,
utilization, the pad list and pad antennas, the chain trace, spare reach,
power by unit (43.498 mW in 28 units) and ``rst_n`` to ``host_irq`` at three
corners (10.550, 6.242 and 4.080 ns at worst). The kit's antenna deck and its
stricter reading found no marker. ``make port-margins`` on this build gave the
pin margins of the integration notes.

Not run on this build: the release bars, which release-2.0 ran on the build of
``b4ada4d``; the chain of 1.x, which runs at ``d360098``.
