irq-delay-01: the delay from rst_n to host_irq at the pads of release 1.1
=========================================================================

Review finding V7 asked for the delay from the fall of ``rst_n`` to the fall of
``host_irq``, which no constraint bounds. ``make irq-delay`` extracts the final
layout with ``flow/eco_extract.tcl``, as sign-off and the ECO stage do, scales
the capacitance by 1.12 for the slow corner and 0.88 for the fast one, and
times each corner in an OpenROAD session of its own with sign-off's Liberty
(the platform's cell Liberty, the kit's pad and SRAM Liberty) and
``constraints/func.sdc``. The layout was the DEF that the ECO stage wrote for
release 1.1 (``build/eco/eco.def``, sha256 ``374b1e65``), whose stage log gives
the figures of eco-01. The whole run took 52 s on four threads.

``make -q`` found that DEF out of date in its build folder, and make would have
run the layout again, so the target was run with the DEF marked old and its
own folder beside the build::

   make -f Makefile -f flow/irq_delay.mk IRQ_DIR=<folder> PNR_THREADS=4 -o build/eco/eco.def irq-delay

The include is not yet in the Makefile, which is why it is named on the
command line.

Path
----

The netlist has no combinational gating of ``host_irq``. ``rst_n`` enters
through its pad and eight buffers to the clear of the second stage of the
core's reset synchronizer (``u_core.u_rst_core.stage2``). Its output passes the
test bypass multiplexer, held on the synchronizer by ``test_mode`` low, and
eleven buffers to the clear of the ``host_irq`` register, whose output reaches
the ``u_pad_host_irq`` output pad through one buffer. The timer leaves clear
arcs out of paths by default, so the script enables them
(``sta_preset_clear_arcs_enabled``). It also lifts the hold false paths on
``rst_n`` and ``host_irq`` in its session, which otherwise hide the shortest
path. The delay is taken from the fall of ``rst_n`` at its port to the fall of
``host_irq`` at its port, so the delay of the board driver that the constraints
model (``sg13g2_buf_4``) is left out and its slew kept. The figures include the
constraints' derates (1.05 late for the longest path, 0.95 early for the
shortest).

Slow corner, longest path:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        2    0.2328    0.3080    0.2463    0.2463 v rst_n (in)
        1    0.0675    0.2862    0.8872    1.1335 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
                       0.0420    0.0002    2.2419 v u_core.u_rst_core.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
        2    0.0083    0.0735    0.2087    2.4506 v u_core.u_rst_core.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0851    0.0045    4.2720 v u_core.u_host_regs.host_irq$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)
        2    0.1203    0.3344    0.5053    4.7773 v u_core.u_host_regs.host_irq$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        2   10.0000    3.5451    4.2682    9.5103 v u_pad_host_irq/pad (sg13g2_IOPadOut16mA)
                                           9.5103   data arrival time

Fast corner, shortest path:

.. code-block:: text

        2    0.1987    0.1112    0.0791    0.0791 v rst_n (in)
        1    0.0589    0.1177    0.3164    0.3954 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
                       0.0185    0.0002    0.8352 v u_core.u_rst_core.stage2$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
        2    0.0084    0.0300    0.0778    0.9130 v u_core.u_rst_core.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                       0.0333    0.0038    1.5646 v u_core.u_host_regs.host_irq$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)
        2    0.0963    0.1119    0.1631    1.7277 v u_core.u_host_regs.host_irq$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
        2   10.0000    1.6136    1.4279    3.3211 v u_pad_host_irq/pad (sg13g2_IOPadOut16mA)
                                           3.3211   data arrival time

Figures
-------

.. code-block:: text

   irq_delay: slow rst_n to host_irq low max 9.264 ns min 8.326 ns
   irq_delay: fast rst_n to host_irq low max 3.613 ns min 3.242 ns

The same path is the longest and the shortest at both corners. Its parts, in
ns:

=================================================  ==========  ==========  ==========  ==========
part of the path                                   slow max    slow min    fast max    fast min
=================================================  ==========  ==========  ==========  ==========
``rst_n`` input pad                                0.887       0.778       0.360       0.316
buffers to the synchronizer's clear                1.108       1.003       0.486       0.440
synchronizer clear to output                       0.209       0.189       0.086       0.078
multiplexer and buffers to the register's clear    1.821       1.642       0.722       0.652
``host_irq`` register clear to output              0.505       0.457       0.180       0.163
buffer to the output pad                           0.465       0.398       0.197       0.166
output pad into 10 pF                              4.268       3.858       1.581       1.428
total                                              9.264       8.326       3.613       3.242
=================================================  ==========  ==========  ==========  ==========

The output pad into the 10 pF board load is nearly half of the delay. The fall
of ``rst_n`` reaches the synchronizer's clear 2.0 ns after the pad at most,
within the one core period (7.142 ns) that the interface manual gives from the
pad to the first synchronizer stage.

The slow report of the longest path ends in ``-2.3683 slack (VIOLATED)``, and
the fast one in ``3.4290 slack (MET)``. With the clear arcs enabled the path
falls under the 7.142 ns maximum delays of ``constraints/functional.sdc`` on
``rst_n`` and on the status outputs, which are meant for the path to the first
synchronizer stage and for the paths from a clock edge. Sign-off leaves the
clear arcs disabled and does not time this path, so the slack is not a check.
The figures went into the interface manual's Interrupt section and row V7 of
the design review.

Not checked
-----------

The path with ``test_mode`` high, through the bypass multiplexer, was not
timed. After the rise of ``rst_n`` the register changes only at a clock edge,
which the status output delay covers. The figures hold for this layout
alone, since no constraint keeps a later layout within them.
