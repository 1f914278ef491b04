fill-01: density fill
=====================

The layout of commit 041ea08 was built again with ``make gds`` from a clean
clone, and the kit's density deck was run on ``build/pnr/tulear_rx.gds`` with
``run_drc.py --density_only --density_thr=4 --mp=4``. The fill of commit
be56722 was then added to the same routed layout, and the deck was run again.

The GDS as the flow wrote it failed 13 density rules, with every routing layer
low and TopMetal2 at 19.78%. KLayout had not applied the platform's layer map,
because ``gds.py`` set a property that the reader does not have
(``map_files`` for ``map_file``). The DEF's wires, vias and fill were numbered
by the reader instead, onto layers such as 9/0 (Passiv) and 13/0, so the wires
stood on layers of the kit that they do not belong to. With the map in place,
the metal figures below were read, and the deck still failed six rules:

.. code-block:: text

   Violated rules are : {'M2Fil.h', 'M3Fil.h', 'M1.j', 'GFil.g', 'AFil.g', 'M2.j'}
   M2Fil.h  window (800,800)-(1600,1600)  ratio_percent 16.527  limit 25.000 (min)
   M3Fil.h  window (800,800)-(1600,1600)  ratio_percent 20.431  limit 25.000 (min)

Activ and GatPoly were short because no step drew their fill, and Metal1 and
Metal2 because the router fills only the core, between wires. The windows
under 25% lay over the core as well as at its edges, so fill outside the core
alone could not pass them. A first version filled Metal1 to Metal5 with 5 um
squares on a raster outside the core cells, and bars of 1.0 um on a raster
between the wires added only 2.6% of the die in Metal2. The fill now cuts the
free room of each layer into pieces by a grid of lanes, which took the centre
window of Metal2 from 16.5% to 37.9% and that of Metal3 from 20.4% to 36.8%.
Metal4 and Metal5 are left to the router, and Metal3 is filled over the core
cells only, to keep every layer well under the 60% maximum.

=============  ===============  ============  ==========
rule           flow as written  map applied   with fill
=============  ===============  ============  ==========
AFil.g         31.36%           31.36%        38.08%
GFil.g         11.50%           11.50%        17.11%
M1.j           27.80%           29.19%        51.11%
M2.j           13.83%           20.40%        54.94%
M3.j           30.22%           39.14%        44.30%
M4.j           30.74%           41.86%        41.86%
M5.j           26.10%           44.20%        44.20%
TM1.c          26.10%           44.99%        44.99%
TM2.c          19.78%           43.08%        43.08%
MnFil.h        74 windows       26 windows    pass
rules failed   13               6             0
=============  ===============  ============  ==========

.. code-block:: text

   fill: 150228 cells kept clear, 1.303 mm2 free of 5.158 mm2 inside the seal ring
   fill: 1/22 0.369 mm2, 6.72% of the die
   fill: 5/22 0.308 mm2, 5.60% of the die
   fill: 8/22 1.204 mm2, 21.92% of the die
   fill: 10/22 1.898 mm2, 34.54% of the die
   fill: 30/22 0.283 mm2, 5.16% of the die
   KLayout DRC Check Passed: No DRC violations detected in the layout.

The whole layout run, synthesis to GDS, took 70 s on four threads, and the
fill adds 47 to 77 s to the ``gds`` stage. The density deck took 1,100 s on the
GDS as written and 1,879 s with fill, on a loaded machine.

The kit's full deck (``run_drc.py --mp=4 --density_thr=1 --no_density``) was
run on the filled GDS of be56722. Its main rules took about 85 minutes on the
loaded machine, and the extra rules, which run on one core, had not ended after
95 minutes. The main rules gave these markers:

=====================  =======  ==================================================
rule                   markers  cause
=====================  =======  ==================================================
M1Fil.c                90       fill 0.3 um from wires just outside the room that
                                it filled, which it had not read
M2Fil.c                228      as M1Fil.c
M3Fil.c                12       as M1Fil.c
metal1_filler_Offgrid  1,328    Metal1 fill cut from cell shapes off the grid
M1.e                   2        drawn Metal1 in the core near x = 1,580 um
metal1_pin_Offgrid     6,912    pin shapes of the kit's memories and seal ring
Pad.fR (M2 to TM2)     829      exit metal of the bond pads, a recommended rule
=====================  =======  ==================================================

The fill now reads drawn metal and other fill 1 um beyond the room it fills,
and snaps the room to the 5 nm grid. Pieces with a slanted edge, which sizing
puts off the grid, are left out (0.4% of the Metal1 fill). The last three rows
do not come from the fill, which is on datatype 22 only. On the layout of
commit ea05d72 with the fill of 7ed0051, the kit's Activ:filler,
GatPoly:filler and Metal:filler tables end without a marker, every fill shape
is on the 5 nm grid, and the density deck passes in 1,043 s:

.. code-block:: text

   Activ      Density % = 38.10%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 17.08%  [Min = 15.00%]
   Metal1     Density % = 51.06%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 54.92%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 44.19%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC Check Passed: No DRC violations detected in the layout.

What failed or was not checked:

* The runs above applied the layer map by hand in ``gds.py``, as commit
  ea05d72 then did. The fill is only right on a GDS with mapped layers,
  because it keeps its distance from drawn metal by layer number.
* The full deck was not run again after the two fixes, and its extra rules
  (the filler widths and spaces among them) did not finish.
* The timing does not see the fill. Metal2 and Metal3 fill stands 0.5 um from
  signal wires in the core, and no extraction was made with it.
* LVS was not run on the filled GDS.
