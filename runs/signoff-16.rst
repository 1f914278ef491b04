signoff-16: the whole sign-off of the offset bound, failed on mutants
=====================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record PNR_THREADS=8`` ran in a
clean clone at commit ``0950744`` (layout pnr-14) and ended with exit 2 after
82 minutes:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   OPEN  routing      5 of 6 items passed, 675 s
   OPEN  exceptions   2 of 3 items passed, 807 s
   FAIL  mutants      1 of 2 items passed, 4025 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
           note: survivor 15 (all): disc_cordic.sv:68: bit 0 of a constant inverted in '6'b001000: angle = 12'd41;'
           note: survivor 24 (all): corr_tree.sv:26: u_core.u_sync_correlator.u_t_old.quarter[19] stuck at 0
   SIGNOFF FAIL tulear_rx_low_power (not signed off): 25 passed; failed: mutants; open: routing, exceptions

Two faults of the run:

- The clone stood in a folder beside which the sign-off command finds no
  locked limits, so the lock check did not run. The next run's clone stands
  beside them, as signoff-15's did.
- The two new survivors are the changes that the ``r2`` edge meter caught, a
  CORDIC angle and a partial sum of the older T half, each of which lowers a
  score by a step. With the offset bound that meter scores 221 and no longer
  sits at the threshold (mends-02). The extra bench's ``edge`` case (commit
  ``bd19e51``) now stands at the threshold and fails on copies of the RTL with
  either change. The other four survivors (8, 16, 17, 28) and control's 97 are
  the five changes that the extra bench's notes argue out of reach at the pads.

Every other check of the command passed, and every project check passed on the
layout:

======================================  ==================  ==================
figure                                  signoff-15          signoff-16
======================================  ==================  ==================
setup, worst (slow)                     +0.495 ns (shift)   +0.884 ns
hold, worst (fast)                      +0.070 ns           +0.073 ns
power on the workload                   43.77 mW            43.50 mW
synthesized cells (size check)          37,427              37,389
mutants, all                            26 of 30            24 of 30
mutants, the locked bench alone         23 of 30            21 of 30
clk_core skew, insertion (slow)         0.187, 2.209 ns     0.208, 2.255 ns
hold buffers                            2.69%               2.39%
``rst_n`` to ``host_irq`` (slow)        8.980 ns            10.550 ns
======================================  ==================  ==================

The project checks: the four-state check of ``rtl2/``, BIST on planted faults
on the RTL, the synthesized and the final netlists, the scan shift of the four
chains (1,505 and 1,506 flops), the clock reports, current density,
utilization, the pad list and pad antennas, the chain trace, spare reach,
power by unit (43.498 mW in 28 units) and ``rst_n`` to ``host_irq`` at three
corners (10.550, 6.242 and 4.080 ns at worst, within 14.284 ns). The kit's
antenna deck and its stricter reading found no marker. The RTL check left 242
of 20,188 compare points to random cycles.
