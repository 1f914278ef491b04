signoff-04: fill and mutants again
==================================

A clean clone of commit 370d1e2, which holds the fill of 9e79ceb and the edge
meter of case ``r2``, was built with ``make gds`` on four threads and run with
``signoff run signoff/tulear_rx.toml -j 6 --only
lock,design,bench,coverage,mutants,gatesim,drc``. It took 51 minutes, most of
it in the kit's FEOL rules, which run on one core.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        13 of 13 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  gatesim      16 of 16 items passed, 2458 s
   OPEN  mutants      1 of 2 items passed, 2909 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   FAIL  drc          3 of 4 items passed, 3038 s
           fail pending/*: nothing fails under the pending row tulear_rx:drc: remove the row
           note: not counted: 829 markers inside black boxes, where a bond pad meets its I/O cell

DRC now finds no marker that counts, in the main, density and extra rules,
so its pending row is gone. The gds stage dropped 1,957 Metal2, 810 Metal3 and
419 Metal4 fill pieces that its own width and space checks flagged, and the
Metal4 fill over the core cells (0.334 mm2) lifted the two windows that had
failed M4Fil.h.

===========================  ==============  ==============
rule                         signoff-03      signoff-04
===========================  ==============  ==============
M2Fil.a1, M2Fil.b            1,149 and 860   0
M3Fil.a1, M3Fil.b            490 and 310     0
M4Fil.h (windows)            2               0
Pad.fR (not counted)         829             829
mutants, all modules         23 of 30        25 of 30
coverage, lines, branches    99.07%, 98.61%  99.07%, 98.61%
===========================  ==============  ==============

The two mutants now caught change the CORDIC angle of one iteration and a
bit of a partial sum of the T tree. Both lose the single flag of the weak
meter on channel 13 that case ``r2`` holds at exactly the T threshold, so the
``phases`` run misses its frame. The five survivors left change nothing that
the pads show, and the testbench reference gives the reason for each. The bar
of 26 stays open.

The layout checks other than DRC were not run here; signoff-03 ran them on the
same layout, whose database the fill does not touch.
