equiv-01: the RTL equivalence points that rest on random cycles
================================================================

In signoff-10 the sign-off command's ``rtl`` check left 455 of 20,125 compare
points of release 1.0.1 undecided, and 453 of 20,128 of releases 1.1 and 1.2.
They rest on 64 random runs of 20,000 cycles, which found no difference. This
record reads the points lists, the check's ABC files and logs in each
configuration's ``rtl`` folder of that run, the registers record of synthesis
and the RTL, and it proves the final netlists of the three releases against
their RTL with the project's equivalence check.

Classes
-------

Every undecided point is the next state of a datapath register in the receive
chain. ``scripts/equiv_classes.py`` sorts each points list by unit and
register and fails on a line or a register that it does not know. A copy of
1.0.1's list with ``u_core.u_host_regs.irq_enable[0]`` added failed so.
Units are under ``u_core``, and the correlator's rows hold its six
``corr_tree`` instances:

=================================  ==========================  ========================================  =====  ========
unit                               registers                   cause                                     1.0.1  1.1, 1.2
=================================  ==========================  ========================================  =====  ========
``u_adc_frontend``                 ``mixed_i``, ``mixed_q``    12 by 12 bit mixer product                38     38
``u_channelizer``                  ``partial_i/q_high/low``    tap product, one byte of the coefficient  82     82
``u_channelizer.u_pass``           ``w8_*_product``            product with the constant 11585           49     49
``u_channelizer.u_output``         ``partial_*_high/low``      twiddle product, one byte of the factor   114    114
``u_adc_frontend``                 ``cos_value``,              sine table and sign                       4      4
                                   ``msin_value``
``u_channelizer.u_output``         ``accumulator_re``          three-operand accumulator                 30     28
``u_sync_correlator``              ``quarter``                 signed sum of four chips                  102    102
``u_sync_correlator``              ``sum``                     sum of the four quarters                  36     36
total                                                                                                    455    453
=================================  ==========================  ========================================  =====  ========

The first four rows, 283 points, are bits of multiplier products, which
synthesis restructures. The other 172 (170 in
1.1 and 1.2) are a table lookup with a negation and adder trees. No point lies
in control logic, memory read data or a port, and the check proved all 1,980
macro inputs. Synthesis kept 6,002 registers (6,003 in 1.1) by name and
polarity and removed 31 that nothing reads, so no register was retimed or
merged.

Between 1.0.1 and 1.1 three points were decided (``accumulator_re`` bits 6,
12 and 17) and one was not (bit 10), so the count fell by two. The ECO of 1.1
removed 8 gates and added 13 and one register, all in the cones of
``host_irq`` and ``ret_data[4]``, so the accumulator's logic is the same in
both final netlists. The result moves with the check's own effort on these
bits, not with the design. The three extra
compare points of 1.1 belong to the added register.

Why the check leaves them
-------------------------

The check hands the points that its first sweep leaves open to ABC as a
combinational miter (``abc.aig``) and runs::

   yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000;
   &w abc.rest.aig; &put; write_cex abc.cases'

The miter of 1.0.1 has 5,438 inputs and 4,425 outputs, of which 3,999 are
already constant and 426 open (424 in 1.1 and 1.2). In all three
configurations ABC's log is empty and neither ``abc.rest.aig`` nor a case was
written, where a finished run writes both. Every open output therefore went to
the random runs. The log of 1.0.1 was last written 0.5 s after ABC started,
that of 1.1 after 47 s and that of 1.2 after 6 min. The sign-off ran seven
checks at a time, and those of 1.1 and 1.2 ran side by side.

The miter holds no names. Its open outputs fall into index ranges whose sizes
match the classes (2 sine bits, the 38 mixer bits with the other 2 sine bits,
82, 30, 114, 49, 36 and 73). The number of inputs of each output fits its
register, for example 12, 16, 20 and then 24 quarter bits for bits 2 to 7 of a
correlator sum. The 102 quarter points come to 73 outputs. Quarters with the
same pattern nibble on the same chips (for example groups 1 to 3 of ``u_t_old``
and ``u_s_old``) compute the same sum, and the 102 points hold 74 such sums, so
the check most likely compares each sum once.

The same ABC command, run alone on a copy of each miter, finished in 2 min 13 s
(1.0.1) and 2 min 26 s (1.1) with no case. It decided every open output of
the sine table, the accumulator and the correlator, and few of the
multipliers:

====================================  =================  =================
class                                 1.0.1 left         1.1 left
====================================  =================  =================
mixer product                         34 of 38           34 of 38
tap product                           71 of 82           70 of 82
product with 11585                    37 of 49           36 of 49
twiddle product                       104 of 114         102 of 114
sine table and sign                   0 of 4             0 of 4
accumulator                           0 of 30            0 of 28
quarter sums (points)                 0 of 102           0 of 102
sums of quarters                      0 of 36            0 of 36
total                                 246 of 455         242 of 453
====================================  =================  =================

This decides the check's own miter with an open tool. It is not the
sign-off's verdict, and the points stay on random cycles there.

Proof with the project's check
------------------------------

``make equivalence`` ran on the final netlist of each release from signoff-10
against its RTL, with that release's synthesis stages as hints. The netlist of
1.0.1 was compared with ``rtl/``, and those of 1.1 and 1.2 with the RTL copy
that carries the patch of 1.1. Each proof passed in about 10 s on four
threads.

=======  ==============================  ==========  ==========
release  netlist                         result      macro pins
=======  ==============================  ==========  ==========
1.0.1    ``build/pnr/finish.v``          equivalent  2,005
1.1      ``build/eco/eco.v``             equivalent  2,005
1.2      ``build/spares/spares.v``       equivalent  2,005
=======  ==============================  ==========  ==========

The claim is the same as for the placed netlist in logic-01. Registers are not
paired, and each power-up of the netlist must act as some power-up of the RTL,
with ``scan_en`` held at 0 and no glitch looked for. The four outputs and the
macro pins are compared, and the filler cells and 26 power pads are dropped.
The 70 spare flops of 1.2 needed no setting, since nothing reads them. This
covers the function of all 455 registers as far as it reaches an output or a
memory pin, but it proves no register equal to its RTL register.

The netlist of 1.0.1 with the two inputs of one ``sg13g2_nor2b_1`` swapped, in
the cone of ``u_core.u_adc_frontend.cos_value[1]``, failed (exit 1) with the
difference at ``u_core.u_dline.u_sram.A_DIN[19]``.

A proof register by register, the kind of claim that the sign-off check makes,
was tried on the final netlist of 1.0.1. It ended without an answer before any
point was compared, because 30 RTL register bits and the two scan lockup
latches have no partner. The bits are ``w8_sum_product`` and
``w8_difference_product`` 0 to 12, which synthesis removed because the rounding
adds 8192 and shifts by 14, so they never reach the result, and bits 38 and 39
of both, which nothing reads. The 57 registers that synthesis holds inverted
could only be paired with plain clocks and clears. The clear of
``u_core.dsp_hold``, where that attempt stopped, comes through the test bypass
multiplexer of its reset synchronizer (``u_core.u_rst_core.u_bypass``), which
such a pairing refuses.

What stays on random cycles
---------------------------

In the sign-off all 455 points (453) still rest on random cycles. The proofs
above show that the final netlists behave as the RTL at every output and
memory pin. The 246 product bits (242) that ABC left even when it finished are
the part that no tool here proved register by register.

Commands
--------

.. code-block:: sh

   python3 scripts/equiv_classes.py <signoff-10>/tulear_rx/rtl/points.txt \
       --against <signoff-10>/tulear_rx_ovr_irq/rtl/points.txt
   make equivalence EQ_NETLIST=<build>/pnr/finish.v EQ_DIR=<folder> \
       SYNTH_DIR=<build>/synth CHECK_THREADS=4 -o <build>/synth/tulear_rx.v
   make equivalence EQ_NETLIST=<build>/eco/eco.v EQ_DIR=<folder> \
       SYNTH_DIR=<build>/eco/synth RTL="<build>/eco/src/rtl/*.sv" \
       CHECK_THREADS=4 -o <build>/eco/synth/tulear_rx.v

The run of 1.2 is that of 1.1 with ``EQ_NETLIST=<build>/spares/spares.v``.
The ``-o`` options keep make from rebuilding the synthesis of signoff-10's
build folder, and ``EQ_DIR`` is a folder of its own. ``tools/logs/equiv-01.txt``
holds the verdicts.

Not checked
-----------

The miter's outputs were matched to registers by index range, count and
support alone. The synthesized netlists were not proved on their own, since
the final netlists were.

A longer time-out
-----------------

The rtl check of the first whole run of release 1.3's configuration left 456
of 20,131 points, and its ABC log was empty again. A copy of that
configuration with ``patience = 3`` at its top, run with ``--only rtl`` on
three cores into a folder of its own on the same build, let the solver step
finish in under three minutes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 284 s
           note: not a full proof: 241 of 20131 compare points rest on 20000 random cycles
           (u_core.u_adc_frontend.mixed_i[10], u_core.u_adc_frontend.mixed_i[11], ... and 238 more)

``scripts/equiv_classes.py`` sorts the 241 into the four product classes
alone (mixers 34, tap products 70, the product with 11585 35, twiddle
products 102). The sine table, the accumulator and the correlator's trees are
proved. All four sign-off configurations now set ``patience = 3``, so that
the whole runs prove them too, and the copy was deleted.
