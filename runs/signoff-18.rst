signoff-18: the whole sign-off of 2.0 with the core ring's nets 5 um apart
==========================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record PNR_THREADS=8`` ran in a
clean clone at commit ``c220c2a`` beside the locked limits, from synthesis
(layout pnr-15) to the project checks, and ended with exit 0 after 60
minutes, with a CI rehearsal of the same commit beside it for its first 26.
The clone was not pulled while it ran, and its ``--record`` rows are those of
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   OPEN  exceptions   2 of 3 items passed, 564 s
   OPEN  routing      5 of 6 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 2544 s
   PASS  drc          3 of 3 items passed, 3082 s
   SIGNOFF OPEN tulear_rx_low_power (not signed off): 27 passed; open: routing, exceptions; not applicable: frozen, rebuilt, levels, faults, record

The verdict is that of signoff-17: only the two tool rows stay open, on the
same faults of the command (the same 34 port nets and the same unmatched bound
from ``rst_n`` to ``host_irq``). The command's drc check passes here as it
did on the ring 3 um apart; the project check ``top-metal-spacing``, new in
``make low-power-project-checks``, is what reads TM2.bR (pnr-15):

.. code-block:: text

   top_metal_spacing: build/low_power/spares/tulear_rx.gds tulear_rx: 259 TopMetal2 polygons, 152 parts wider than 5.0 um, 0 spaces under 5.0 um over a run of more than 50.0 um
   top_metal_spacing: PASS, no marker of TM2.bR

======================================  ==================  ==================
figure                                  signoff-17          signoff-18
======================================  ==================  ==================
setup, worst (slow)                     +0.884 ns (shift)   +0.882 ns (shift)
setup, functional and BIST, slow        +0.961 ns           +0.965 ns
hold, worst (fast)                      +0.073 ns           +0.069 ns
power on the workload                   43.50 mW            43.50 mW (43.496)
synthesized cells (size check)          37,389              37,389
mutants, all and control                26 of 30, 19 of 20  26 of 30, 19 of 20
mutants, the locked bench alone         21 of 30            21 of 30
coverage, lines and branches            99.41%, 98.47%      99.41%, 98.47%
RTL points on random cycles             242                 242
clk_core skew, insertion (slow)         0.208, 2.255 ns     0.209, 2.250 ns
hold buffers                            2.39%               2.39%
utilization                             52.02%              52.03%
spare clusters, reach                   36, 247.3 um        38, 241.0 um
``rst_n`` to ``host_irq`` (slow)        10.550 ns           10.557 ns
TM2.bR markers (project check)          2 (not yet run)     0
======================================  ==================  ==================

The TM2.bR figure of signoff-17's layout is that of the layout of ``427e6da``
rebuilt in pnr-15 with the ring 3 um apart, from the same flow and settings;
the check did not exist when signoff-17 ran. The survivors of all modules are
8, 16, 17 and 28, and of control 97, as in signoff-17.

Every project check passed: the four-state check of ``rtl2/``, BIST on planted
faults, the scan shift of the four chains (1,505 to 1,506 flops, one lockup
latch in chains 0 and 1, each ending through its and gate on ``test_mode``),
the clock reports (clk_adc skew 0.180 ns, clk_spi 0.205 ns, slow), current
density, utilization, the pad list and pad antennas, the chain trace, spare
reach, power by unit (43.496 mW in 28 units), ``rst_n`` to ``host_irq`` at
three corners (10.557, 6.245 and 4.081 ns at worst) and the TopMetal2
spacing. The kit's antenna deck and its stricter reading found no marker.
``make port-margins`` on this build gave the pin margins of the integration
notes.

Not run on this build: the release bars (release-2.0 judged the build of
``b4ada4d``); the chain of 1.x, which runs at ``d360098``.
