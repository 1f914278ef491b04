gds-01: layers of the merged GDS
================================

The first whole sign-off run (signoff-01, a clean clone of commit 2b6a3eb)
failed LVS on the GDS. Its layout check found most of the routed database
missing from the GDS::

    lvs gds/wires: 764267 shapes of the database are missing from the GDS:
        Metal5 at (1277.28, 329.70), Metal5 at (1202.40, 508.20), ...

Its macro checks found cuts over every pad type, the I/O fillers and every
memory type whose metal was missing from the top cell::

    a Metal1-Metal2 cut over it has no Metal1 in the top cell at (300.00, 422.00)

Both had one cause. ``flow/gds.py`` set a list of layer maps on the LEF/DEF
reader, an option that KLayout does not have (its option is ``map_file``,
a single path). The assignment was taken without an error and the reader ran
without a map. It then numbered the DEF's layers by itself, from 7/0 upward,
and those numbers belong to other layers of the kit. Metal1 wires went to nSD
(7/0), Via1 cuts to Metal1 (8/0), Metal2 to Passiv (9/0) and so on, up to the
TopMetal2 straps from the core ring to the pads, which went to Via1 (19/0).
These straps were the Via1 cuts that the macro check found over the pads. The
metal fill went to datatype 5 of the same wrong layers, and the DEF's
blockages and region were written as layers 21 and 22.

The merge now sets ``map_file`` to the platform's ``sg13g2.map``. After the
DEF is read, every layer is held to the pairs of layer and datatype that the
map lists, and the step stops on any other. With the old setting this
refuses even a DEF that holds only a die area and three fill shapes::

    error: 2 layers of small.def are not in .../sg13g2.map, such as OUTLINE (20/0)

Shapes were counted in the top cell, its via cells and its fill cell, and
compared with the finished DEF of the same run. For the DEF, each wire
statement or patch counts as one shape, each via gives the shapes of its LEF
or DEF definition, and each fill rectangle and pin shape counts once. The
DEF's 1,480 TopMetal2 shapes are 1,420 wires and the 60 bond-pad pins, which
the map also puts on the drawing datatype. Every layer of the new GDS matches
the DEF exactly.

==========  =======  ===================  ==========  ==========
layer       DEF      before               layer then  after
==========  =======  ===================  ==========  ==========
Metal1      245,359  245,359              7/0         245,359
Via1        220,712  220,712              8/0         220,712
Metal2      551,782  551,782              9/0         551,782
Via2        188,176  188,176              10/0        188,176
Metal3      286,954  286,954              11/0        286,954
Via3        70,230   70,230               12/0        70,230
Metal4      66,286   66,286               13/0        66,286
Via4        207,750  207,750              14/0        207,750
Metal5      41,033   41,033               15/0        41,033
TopVia1     23,209   23,209               16/0        23,209
TopMetal1   9,551    9,551                17/0        9,551
TopVia2     8,372    8,372                18/0        8,372
TopMetal2   1,480    1,420                19/0        1,480
pins        60       60                   19/2        60
pin labels  60       60                   19/1        60
fill        214,822  214,822              n/5         214,822
==========  =======  ===================  ==========  ==========

After the change the layers are the kit's: drawing on datatype 0, pins also on
2, pin labels on 25 and fill on 22. The fill splits into 3,694 shapes on
Metal1, 20,460 on Metal2, 28,748 on Metal3, 51,256 on Metal4, 77,940 on
Metal5, 16,250 on TopMetal1 and 16,474 on TopMetal2. Every cut of the top
cell, its via cells included, now lies under metal of both its layers.

The power grid and the pad ring were left as they are. The cuts that lie over
a pad or filler are the router's 19 Via3 and 4 Via4 cuts at the inner edge of
the pads, where signal wires reach the pad pins, and 3,672 TopVia2 cuts where
the straps from the core ring meet the supply bars that run through every pad
and filler. The cuts over the memories belong to the Metal5 straps and to the
core mesh above them. The metal of both layers of each of these cuts is in the
via's own cell.

LVS alone was run again on the new GDS of the same layout (``signoff run
signoff/tulear_rx.toml -j 4 --only lvs``)::

    PASS  lvs          26 of 26 items passed, 1388 s

===========  ==================================  ==================
figure       before                              after
===========  ==================================  ==================
gds/wires    764,267 shapes missing              pass
macro items  over 300 cuts without their metal   pass
lvs          fail                                pass, 26 of 26
===========  ==================================  ==================

What was not checked: the GDS of this run was merged before the front-end and
metal fill of ``flow/fill_front.py`` joined the ``gds`` stage, so LVS has not
seen that fill. DRC was not run on the new GDS. The memories, pads, fillers,
corners and bond pads are black boxes to LVS and were not checked inside.
