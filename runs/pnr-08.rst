pnr-08: clock trees, routing and GDS
====================================

The flow ran from a clean clone of commit 151578e with ``make gds``,
``make clock-report`` and ``make test-flow`` and nothing set by hand. Synthesis
gave 41,089 cells. Every stage after placement ran at both corners, and the
whole run from synthesis to the GDS took 83 s on eight threads.

=================  ======  =====================================================
stage              time    result
=================  ======  =====================================================
``cts``            10 s    1,001 clock buffers in three trees, 758 hold cells
``global_route``   7 s     no overflow, 146 more hold cells, one antenna diode
``route``          21 s    no router marker, 75 antenna jumpers, 2,564 mm of wire
``finish``         2 s     metal fill on seven layers
``gds``            17 s    die 2,344 um square with seal ring
=================  ======  =====================================================

Slack by stage, in ns, at the slow corner for setup and the fast one for hold
(estimates after the tree, the router's extraction after routing)::

    place         clk_core: setup 0.303 ns, hold -0.479 ns (ideal clocks)
    cts           slack slow clk_core: setup 0.728 ns    slack fast clk_core: hold 0.101 ns
    global_route  slack slow clk_core: setup 0.692 ns    slack fast clk_core: hold 0.101 ns
    route         slack slow clk_core: setup 0.633 ns    slack fast clk_core: hold 0.053 ns

==================  ======  ======  ============  =====
figure              cts     global  route         limit
==================  ======  ======  ============  =====
clk_core setup      0.728   0.692   0.633         0
clk_adc setup       5.111   4.771   5.004         0
clk_spi setup       2.406   2.556   2.646         0
worst hold, slow    0.101   0.223   0.173         0
worst hold, fast    0.101   0.101   0.053         0
overflow            -       0       -             0
router markers      -       -       0             0
==================  ======  ======  ============  =====

The memory write-data hold of about -0.47 ns with ideal clocks was repaired by
the tree stage. The hold margin of 0.1 ns shrank to 0.053 ns at the fast
corner once the wires were extracted, and no endpoint failed.

Clock report on the routed layout with its extracted parasitics::

    clk_core slow: skew 0.186 ns over 4920 pins, limit 0.600 ns: PASS
    clk_core slow: insertion 1.907 ns from the pad, limit 3.500 ns: PASS
    clk_adc slow: skew 0.078 ns over 1016 pins, limit 0.600 ns: PASS
    clk_spi slow: skew 0.106 ns over 78 pins, limit 0.600 ns: PASS
    all slow: hold cells 12550 um2 of 765967 um2, 1.64%, limit 8.0%: PASS
    clk_core fast: skew 0.066 ns over 4920 pins, limit 0.600 ns: PASS
    clk_core fast: insertion 0.802 ns from the pad, limit 3.500 ns: PASS

Two findings of earlier runs, on the RTL of commit c5cf265, shaped the stages.
The extraction first gave each port net about 1.5 pF, taken from the large pin
of the pad, although such a net only joins the pad to its bond pad by
abutment. That slowed the ``spi_sclk`` edge by 2 ns and put ``spi_miso`` 0.97 ns
short, so the port nets are now left out of the SPEF. The global router also
left 6 tracks of overflow beside the north-west corner of ``u_fstore3`` with
derates of 0.65 on Metal2 and 0.5 on Metal3, and 3 tracks with 0.55 and 0.4. At
0.5 and 0.3 it ends clean, and the detailed router still ends without markers.

==================================  =========  =========
figure                              before     after
==================================  =========  =========
port nets in the SPEF               yes        no
``spi_miso`` setup at route (ns)    -0.974     2.380
Metal2 and Metal3 derates           0.65, 0.5  0.5, 0.3
global-route overflow (tracks)      6          0
==================================  =========  =========

What failed or was not checked:

* The removal check of the SPI clear at the 16 falling-edge ``miso_shift``
  flops misses by 29.8 ns at the fast corner, as in pnr-07. It is a matter of
  the ``spi_cs_n`` constraints, and the hold repair leaves it alone.
* The timing above uses one extraction for both corners, not the sign-off's
  maximum and minimum RC.
* The shift and bist modes were not timed by the flow, and no sign-off run was
  made on this layout.
* DRC and LVS of the GDS were not run. The kit's density rules were started on
  it and had not finished when this record was written.

.. image:: pnr-08.png
   :width: 400
