pnr-11: a wider hold margin, not kept
=====================================

The worst hold slack of the sign-off timing sits at +0.052 ns, in the
functional and BIST modes at the fast corner. The path runs from a history
write-data register into the data input of the upper history macro::

   startpoint  u_core.u_sync_correlator.hist_wdata[119]$_DFFE_PP_
   endpoint    u_core.u_hist_hi.u_sram/A_DIN[55]
   arrival     1.1941 ns (clock 0.6605, flop 0.1669, hold9311 dlygate4sd3 0.2536, ...)
   required    1.1422 ns (macro clock 0.7579, uncertainty 0.0500,
               pessimism removal -0.0517, library hold time 0.3860)
   slack       0.0519 ns

The macro's hold time at the fast corner (0.386 ns) is what the delay cell on
the path pays for. The fourteen tightest hold paths of the design all end on
history-macro data inputs. The same pins have 2.5 ns of setup slack at the slow
corner, and the read data of the same macros 1.01 ns, so neither setup nor the
clock balance stops more delay here.

The flow repairs hold on global-route parasitics with a margin of 0.1 ns. At
global routing these paths read 0.150 ns at the fast corner, and the routed
extraction takes about 0.08 ns off them. This run raised the margin to 0.15 ns
in a scratch copy of the flow to see how much of it reaches the routed layout.

=================================  ===========  ===========
figure (the flow's extraction)     pnr-10       pnr-11
=================================  ===========  ===========
hold margin of the repair (ns)     0.10         0.15
clk_core hold, fast (ns)           0.059        0.069
clk_core setup, slow (ns)          0.554        0.524
hold cells                         987          1,347
cell and macro area (um2)          1,333,724    1,342,237
=================================  ===========  ===========

The wider margin bought 0.01 ns of routed hold for 360 more delay cells and
0.03 ns of setup, because the repair aims at global-route delays that the
detailed routes do not keep on these pins. The margin stays at 0.1 ns. A hold
repair on the routed database with extracted parasitics, as an ECO stage, is
the way to more margin on these paths; it is not written. The run was not
given to the sign-off command.
