pnr-09: synchronizers in the chains and hold in shift
=====================================================

The first whole sign-off run, on a clean clone of commit 2b6a3eb, failed two
checks that the layout flow decides. The crossings check refused a
synchronizer whose first stage fed a lockup latch::

    fail synchroniser/bist_en: u_core.u_host_regs.ret_toggle to u_core.u_spi_slave.u_sync_ret.stage1:
    stage 1 of 2 (u_core.u_spi_slave.u_sync_ret.stage1) must feed one flip-flop of its own clock and
    nothing else, and feeds scan_lockup_1_0, u_core.u_spi_slave.u_sync_ret.q

The slack check found hold misses in the shift mode at every corner::

    fail hold/shift/slow_1p08V_125C: -1.2428 ns, scan_in[3] to u_core.u_fftbuf.rdata[29]$_DFF_P_/SCD;
    5 of 12528 endpoints miss

Cause
-----

The stitch only kept a chain from ending on a first stage. Elsewhere in a
chain the serpentine order could put a first stage last in its domain, so that
the lockup latch of the domain change sat on its output, as it did in chain 1.

The flow repaired hold with the functional constraints alone. They hold
``scan_en`` low, take the hold check off the scan inputs and leave the
crossings to a maximum delay. Shift times all of these. Its scan inputs have a
minimum input delay of 0 ns at the ``clk_core`` pad, while the first flop of a
chain is clocked about 1.9 ns later at the slow corner. Shift also times the
three clocks together, and the library checks hold at a scan flop's data input
even while ``scan_en`` selects the scan input, so the crossings into the
synchronizers and the hold registers missed by up to 61 ps. At the fast corner
28 endpoints missed, most of them ``cmd_wdata`` and ``cmd_addr`` behind the SPI
request.

Fix
---

The stitch now places each synchronizer's second stage directly behind its
first stage. The synchronizers are found as the ``sync_2ff`` and ``reset_sync``
instances of the RTL hierarchy (twelve in this design), and each second stage as
the flop that its first stage drives. One second stage (``u_sync_bist_en.q``)
moved from chain 3 to chain 1, so the chains hold 1501, 1502, 1500 and 1499
flops.

The clock tree, global routing and routing stages now time two modes, each at
the slow and the fast corner, and every repair sees all four scenes. The tree
is still built with the functional mode alone. A first run that loaded both
modes before the tree ended the tree stage with 0.535 ns of functional setup at
the slow corner, against 0.866 ns with the functional mode alone, and its
sign-off setup was 0.606 ns.

Results
-------

The flow ran from commit d6ddf2d with ``make gds clock-report`` on eight
threads. The stages took 59 s and the GDS 18 s. Sign-off ran with
``--only crossings,slack``.

===============================  ============  ============
figure                           before        after
===============================  ============  ============
crossings                        fail          pass, 12 of 12
func setup, slow (ns)            0.709         0.936
func hold, fast (ns)             0.053         0.059
shift hold, slow (ns)            -1.243        0.176
shift hold, typical (ns)         -0.816        0.086
shift hold, fast (ns)            -0.562        0.059
shift hold misses, fast          28            0
lockup latch hold, fast (ns)     0.136         0.134
hold cells                       892           1001
hold-cell area, slow report      not run       1.82%
===============================  ============  ============

Shift setup stays about 2.83 ns at every corner, and the bist mode has the
functional figures. The scan inputs now reach their first flops through two to
four hold cells, apart from chain 1, which opens on falling-edge flops. Every
first stage drives only its own second stage, at the data and the scan input.

The clock report passes at both corners (clk_core skew 0.180 ns and insertion
1.858 ns at slow), the floorplan check passes, and ``make test-flow`` and
``make scan-shift`` on the routed netlist pass.

What was not checked: the other sign-off checks were not run on this layout,
and the floorplan check still finds a chain that ends on a first stage by the
register name ``stage1``.
