pnr-10: the frozen outline at 52%
=================================

Until this run the core side came from the synthesized area, grown by 1.30,
and from a floor set by the south row of macros. That floor counted three
20 um gaps, one at each core edge and one between ``u_chstate`` and
``u_hist_lo``, although both macros sit flush with the core edges. Both terms
gave 1,632.96 um, so the routed layout of signoff-01 stood at 49.83% against
the specification's 52%.

Fix
---

The outline is now written into ``flow/settings.tcl`` as the specification asks
at RTL freeze. The routed standard-cell area of that run (765,735 um2) and the
macros (562,909 um2) at 52% need 2,555,085 um2. The nearest outline of whole
sites and rows at or above that is 3,330 sites by 423 rows, a core of 1,598.40
by 1,598.94 um, on a die of 2,310 um (5,336,100 um2, 2.9% less than before).
The floor now counts one gap, so the south row needs 1,588.96 um.

The first run of the smaller core overflowed by one track in global routing,
beside the west edge of ``u_fstore3``::

    violation type: Vertical congestion
      srcs: ... u_core.u_channelizer.u_pass.value_re[5][19] ... value_re[7][22]
      comment: capacity:14 usage:15 congestion:1
    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The frame-store column, centred between the history pair and the channel
below the FFT buffer, had 21 um left at its upper end, where the FFT pass logic
routes its buses round the column. Moving the column down onto the history
pair's 40 um margin doubled that room and moved the overflow to the column's
west edge, again a single track on Metal2 that the detailed router had free.
Metal2 is now derated by 40% instead of 50% in global routing.

The routed run of signoff-02's layout also showed the two M1.e markers of
signoff-01 to be router wires on Metal1, 0.2 um from the drawn Metal1 at the
pin edge of a frame-store macro. The router took the macro's Metal1 blockage at
the 0.18 um spacing of a narrow line, while the drawn metal there is wide and
needs 0.22 um. The detailed router now starts on Metal2, as the global router
already did and as the specification states.

Results
-------

The flow ran in a clone of commit 20752e4 with the changes of commit 3b37ec8
applied, with ``make gds`` on four threads, and ``make clock-report`` and
``make utilization`` read the routed DEF. The stages from global routing to the
GDS took 134 s.

=================================  ==============  ==============
figure                             pnr-09          pnr-10
=================================  ==============  ==============
core (um)                          1,632.96 sq.    1,598.40 x 1,598.94
die (um)                           2,344           2,310
global-route overflow              0               0
tightest global-route area         94%             97%
router markers                     0               0
antenna violations after routing   0               0
clk_core setup, slow (ns)          0.921           0.554
hold, fast (ns)                    0.064           0.059
cell area (um2)                    772,365         770,788
utilization                        50.07%          52.18%
clk_core skew, slow (ns)           0.180           0.163
clk_core insertion, slow (ns)      1.858           1.820
hold cells, share of cell area     1.82%           1.81%
=================================  ==============  ==============

Setup at the slow corner lost 0.37 ns with the denser core, and stays positive.
The utilization check now holds the figure within half a point of 52%, since
each layout moves the cell area by about 1%.

.. image:: pnr-10.png
   :width: 400
   :alt: routed layout of pnr-10

The routed layout: the frame-store column now stands on the history pair's
margin, with the wider gap below the FFT buffer's channel above it.
