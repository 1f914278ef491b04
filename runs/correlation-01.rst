correlation-01: the flow's timing against sign-off's on the final layout
========================================================================

The flow's route stage reports +0.554 ns of ``func`` setup slack at the slow
corner, and sign-off +0.449 ns, on the same layout. ``make correlation`` times
sign-off's worst ``func`` setup path at the slow corner, and its worst ``func``
hold path at the fast corner, in sign-off's session, in the flow's own session
and in sessions that change one view at a time, and tabulates each session's
clock latencies, data path and stages. The figures below come from
``make correlation`` at commit 8fffb60, run on the build of signoff-08 from the
clean clone of commit 56fc84b, whose layout is that of signoff-06 and -07. It
took 102 s with four sessions side by side.

The sign-off session reads sign-off's views, the hand-off's maximum-RC SPEF
(minimum-RC for hold) and the ``func`` constraints in OpenSTA, as sign-off
does, and gives sign-off's figures. The flow's session is the route stage's on
the final database, with both corners and both modes loaded.

The setup path runs from ``u_channelizer.u_output.active`` through 18 cells
to ``u_channelizer.u_pass.value_im[5][20]`` on clk_core, with no SRAM on it.
The hold path runs from ``u_sync_correlator.hist_wdata[119]`` through two hold
cells and a multiplexer to ``A_DIN[55]`` of the history memory ``u_hist_hi``.

============  ==========================  ==========================  ========  =======  =======
session       cell Liberty                parasitics                  timer     setup    hold
============  ==========================  ==========================  ========  =======  =======
signoff       flow platform (0.1.3)       sign-off's, 1.12 / 0.88 C   OpenSTA   0.4493   0.0519
flow_liberty  kit (0.1.4)                 sign-off's, 1.12 / 0.88 C   OpenSTA   0.2610   0.0335
no_ranges     kit, without cap. ranges    sign-off's, 1.12 / 0.88 C   OpenSTA   0.4493   0.0519
sram_liberty  platform, kit's SRAM views  sign-off's, 1.12 / 0.88 C   OpenSTA   0.4493   0.0519
nominal_rc    flow platform               nominal extraction          OpenSTA   0.7713   0.0607
flow_rc       flow platform               the flow's route.spef       OpenSTA   0.7409   0.0744
flow_views    kit                         the flow's route.spef       OpenSTA   0.5543   0.0588
flow          kit                         the flow's route.spef       flow's    0.5539   0.0588
============  ==========================  ==========================  ========  =======  =======

.. code-block:: text

   session                   signoff flow_liberty  no_ranges nominal_rc    flow_rc       flow
   launch clock               1.8269     1.8413     1.8269     1.7776     1.7310     1.7439
   data cells                 6.0835     6.2537     6.0835     5.7597     5.7904     5.9608
   capture clock              1.6258     1.6116     1.6258     1.5770     1.5328     1.5196
   reconvergence              0.1513     0.1633     0.1513     0.1487     0.1464     0.1572
   library check             -0.3446    -0.3461    -0.3446    -0.3444    -0.3445    -0.3460
   slack                      0.4493     0.2610     0.4493     0.7713     0.7409     0.5539

   launch   rebuffer4697/Y ^        cell     0.5500     0.5668     0.5500     0.5060     0.5202     0.5368
   launch   rebuffer4698/Y v        cell     0.6309     0.6476     0.6309     0.5768     0.5725     0.5881

   hold, fast corner         signoff flow_liberty  no_ranges nominal_rc    flow_rc       flow
   launch clock               0.6605     0.6518     0.6605     0.6837     0.6374     0.6306
   data cells                 0.5332     0.5276     0.5332     0.5412     0.5430     0.5375
   capture clock              0.7579     0.7671     0.7579     0.7827     0.7226     0.7300
   library check              0.3860     0.3863     0.3860     0.3845     0.3845     0.3847
   slack                      0.0519     0.0335     0.0519     0.0607     0.0744     0.0588

Cause
-----

The flow's session and sign-off's part in two places, which pull in opposite
directions. The timers agree: the flow's views in OpenSTA give
0.5543 ns against the flow's 0.5539 ns.

The cell Liberty costs 0.188 ns. The delay tables of the cells on the path are
the same in both revisions, and only four flip-flop constraint tables
(``dfrbpq_1``, ``dfrbpq_2``, ``sdfrbp_1`` and ``sdfrbp_2``) differ by more than
0.5%. The kit's revision gives each input pin a capacitance range whose ends
differ, where the platform's ranges are single values, and the timer loads
every net with the upper end at the late corner. Every cell on the path is
0.3 to 5% slower for it, 0.170 ns in all on the data path, and the clock paths
and the reconvergence credit take 0.018 ns more. With the ranges deleted from
a run-time copy of the kit's file (``no_ranges``), the path gives 0.4493 ns, so
the ranges are the whole difference.

The parasitics give back 0.292 ns. The flow times its slow corner with its own
nominal extraction, and sign-off scales the capacitance by 1.12 at that
corner, which costs the path 0.322 ns (``nominal_rc`` against ``signoff``). The
flow's extraction of the routed database gives 0.030 ns less than the
nominal extraction of the final layout, with less clock latency on both sides
and more delay in the data cells.

The flow therefore reads 0.292 - 0.188 = 0.104 ns more setup slack than
sign-off on this path. With nominal parasitics the worst setup path is another
one, the frame store's read from ``u_fstore0.u_sram`` at 0.676 ns, so the two
sessions can rank paths differently.

Hold at the fast corner parts the same way, on a smaller scale. The timer takes
the lower end of each capacitance range there, so the kit's Liberty makes the
data faster and the capture clock slower, and costs 0.018 ns (0.0519 to
0.0335 ns); without the ranges it gives 0.0519 ns again. Sign-off's scaling of
the capacitance by 0.88 costs 0.009 ns against the nominal extraction, and the
flow's extraction of the routed database gives 0.014 ns more than the nominal
one. The flow reads 0.0588 ns, 0.007 ns more than sign-off.

The SRAM views, the derates and the clock latencies add nothing. The setup
path has no SRAM, and on the hold path into the history memory the kit's SRAM
view gives sign-off's figure to 0.1 ps (``sram_liberty``). Every session reads
the same constraints with the same derates and propagated clocks, and the
design has no generated clock whose latency a session with both corners could
mix.

For the ECO round
-----------------

A session with the flow platform's cell Liberty and sign-off's parasitics of
each corner gives sign-off's slack on both paths to 0.1 ps, as the hand-off
read-back does for the whole design. The flow's own figures are 0.10 ns
optimistic for setup at the slow corner, made of a 0.19 ns pessimism of the
Liberty and a 0.29 ns optimism of the parasitics, and 0.007 ns optimistic for
hold at the fast corner. The balance changes from path to path with each path's
share of wire load, so repairs should be judged in the first kind of session.

Not checked
-----------

Only the worst setup path at the slow corner and the worst hold path at the
fast corner were compared, with the sessions' own worst paths. Hold at the slow
corner, setup at the fast one, and the SRAM read paths at the slow corner, on
which the views of the 256x64 and 64x64 memories may differ, were not
correlated.
