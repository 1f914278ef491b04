signoff-15: the whole sign-off of 2.0 with the four mends
==========================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record PNR_THREADS=8`` ran in a
clean clone at commit ``e12c8cc`` from synthesis to the project checks and
ended with exit 0 after 97 minutes, on a machine that ran a CI rehearsal
beside it for its first 40. The clone was not pulled while it ran, and its
``--record`` rows are those of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 793 s
   OPEN  routing      5 of 6 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 4698 s
   SIGNOFF OPEN tulear_rx_low_power (not signed off): 27 passed; open: routing, exceptions; not applicable: frozen, rebuilt, levels, faults, record

The verdict is that of signoff-13: only the two tool rows of 1.3 stay open, on
the same faults of the command (tried again here).

======================================  ==================  ==================
figure                                  signoff-13          signoff-15
======================================  ==================  ==================
setup, worst (mode, corner)             +0.736 ns (func)    +0.495 ns (shift)
setup, functional and BIST, slow        +0.736 ns           +0.978 ns
hold, worst (fast)                      +0.053 ns           +0.070 ns
``scan_en`` setup and hold, slow        not timed           +0.495, +0.743 ns
``scan_en`` setup and hold, fast        not timed           +1.843, +0.261 ns
power on the workload                   42.47 mW            43.77 mW
synthesized cells, registers            37,315, 6,015       37,427, 6,023
mutants, all and control                26 of 30, 19 of 20  26 of 30, 19 of 20
mutants, the locked bench alone         25 of 30            23 of 30
coverage, lines and branches            99.21%, 98.27%      99.41%, 98.47%
RTL points on random cycles             239                 487
clk_core skew, insertion (slow)         0.225, 2.113 ns     0.187, 2.209 ns
hold buffers                            2.41%               2.69%
utilization                             51.65%              52.00%
spare reach                             245.6 um            246.7 um
``rst_n`` to ``host_irq`` (slow)        9.731 ns            8.980 ns
======================================  ==================  ==================

The worst setup is now that of ``scan_en`` into the falling-edge SPI flops at
the head of chain 1, which capture 4 ns after the tester's latest change of
``scan_en``. Power rises by 1.30 mW, all of it in the clock group (7.93
against 6.64 mW; sequential 16.07 against 15.97, combinational 6.37 against
6.45, memories 13.37 against 13.38); the cause was not analysed here. The
extra bench's ``neighbour`` and ``mirror`` cases bring
the mutants to 26 of 30; the locked bench alone catches 23, since its expected
outputs moved with the mends and two new mutants lie beyond its cases
(signoff-14). The bench's runs took 113 s of processor time under load.

The RTL check left 487 of 20,188 compare points to 20,000 random cycles, the
multiplier bits of before and the front end's mixer and sine values, where
signoff-13 left 239: its solver time is fixed (patience 3), and the machine was
loaded. No point failed.

Every project check passed: the four-state check of ``rtl2/``, BIST on planted
faults, the scan shift of the four chains (1,505 to 1,507 flops), the clock
reports, current density, utilization, the pad list and pad antennas, the
chain trace with 13 synchronizers paired and every scan enable reached, spare
reach, power by unit (43.774 mW in 28 units) and ``rst_n`` to ``host_irq`` at
three corners (8.980, 5.288 and 3.455 ns at worst). The kit's antenna deck and
its stricter reading found no marker.

Not run on this build: the release bars and the hand-off of 2.0, which
release-2.0 and handoff-07 ran on the build of ``b4ada4d``; the chain of 1.x,
which runs at ``d360098``.
