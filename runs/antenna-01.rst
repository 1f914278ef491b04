antenna-01: antennas at the output pads and the kit's decks
===========================================================

The pad abstracts carry no antenna data, so the router's antenna repair and the
sign-off antenna check both pass over the nets from the core into the eight
output pads (``sg13g2_IOPadOut16mA``, whose only input is ``c2p``). The
sign-off check says so in a note::

   PASS  antenna      1 of 1 items passed
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA

Three readings were made on the layout of commit 70cbc88, which equals that of
signoff-05.

Router's ratios at the pad inputs
---------------------------------

``make pad-antenna`` gives each ``c2p`` the 1.95 um2 of thin-oxide gate of the
pad's two input inverters in a run-time copy of the pad LEF, and reads the
router's cumulative area ratio on each net from the final DEF. The layer given
is the one nearest its limit. Every net reaches the pad on Metal4 or Metal5
from a buffer placed near it, and the driver's diffusion joins each net below
the layer that carries its long wire.

=====================  ========  ==========  ===============  ==============
pad input              net       layer       ratio            required
=====================  ========  ==========  ===============  ==============
``u_pad_bist_done``    net3133   Metal4      3.63             200
``u_pad_bist_fail``    net3136   Metal4      0.87             200
``u_pad_host_irq``     net6350   Metal3      2.57             200
``u_pad_scan_out_0``   net8191   Metal5      78.02            28,272
``u_pad_scan_out_1``   net8204   Metal5      57.36            56,544
``u_pad_scan_out_2``   net8201   Metal4      14.00            200
``u_pad_scan_out_3``   net8196   Metal4      27.45            200
``u_pad_spi_miso``     net3681   Metal4      10.89            200
=====================  ========  ==========  ===============  ==============

No pad input needs a diode. The check refuses the same layout with a pad gate of
0.01 um2 (``make test-antenna``), where five of the eight nets go over 200.

The kit's decks on the GDS
--------------------------

``make antenna-decks`` runs the kit's antenna deck and the stricter reading of
it that treats a driver's diffusion as protecting only the metal from the layer
that joins it upward. The two took 72 and 68 minutes side by side.

.. code-block:: text

   kit deck:     18 markers: Ant.e_TopMetal1 6, Ant.e_TopMetal2 6, Ant.f_TopVia2 6
   strict deck:  0 markers
   antenna_markers: PASS, no marker at the 8 output pads

The 18 markers lie on the gates of three ``sg13g2_decap_4`` cells
(``FILLER_ANT_1``, ``_3`` and ``_6``), each beside one of the three diodes
(``ANTENNA_3`` to ``_5``) that the router's own antenna repair put in during
detailed routing. The router refilled the rows round its diodes with decap cells,
which the flow keeps out elsewhere because they break the kit's Metal1 rule
M1.b. A decap's gates lie on the supply grid, so the deck reads the whole grid
as their antenna: a cumulative ratio of 89,000 to 126,000 against 20,000 with a
diode present. Commit 0eb820b makes the route stage turn every decap cell into
the plain filler of the same width (``sg13g2_fill_4``) after detailed routing.
Timing, area and the routed wires are unchanged, since a filler has no pins but
its rails.

Second run, on the final layout
-------------------------------

On the layout of commit 5bf1d71, whose DEF equals that of signoff-06 and whose
GDS equals it record for record but for the dates, ``make -j 2 antenna-decks``
took 71 minutes:

.. code-block:: text

   antenna_markers: build/antenna/kit/tulear_rx_tulear_rx_antenna.lyrdb: 0 markers
   antenna_markers: build/antenna/strict.lyrdb: 0 markers
   antenna_markers: PASS, no marker at the 8 output pads

``make pad-antenna`` in signoff-06 gives the ratios of the table above, since the
routed nets are unchanged. The sign-off antenna check still passes with its note
on the pad inputs.

===============================  ============  ============
figure                           70cbc88       5bf1d71
===============================  ============  ============
kit deck, markers                18            0
stricter reading, markers        0             0
decap cells in the final DEF     3             0
worst pad-input ratio on Metal4  27.45 of 200  27.45 of 200
===============================  ============  ============
