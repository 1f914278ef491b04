RTL freeze
==========

The RTL is frozen at commit f7fd5b3. The last changes before it came from the
runs of this record's neighbours: the reset bypass as a mux cell (crossings,
logic-01), the soft resets kept out of the reset requests in test mode (the scan
shift simulation, scan-01), zero taps until ``coef_valid`` (the four-state
testbench runs) and the clock gates of idle decoders. A later change of
``rtl/`` needs a reason from a report, a review or a failing test, and is
recorded here.

At the freeze the bench passes on the RTL in Verilator and the four-state
simulator and on the synthesized and final netlists (signoff-01), with 99.1% of
lines and 98.6% of branches covered, and coverage runs in CI.

=====================  ==============  =========================================
figure                 value           source
=====================  ==============  =========================================
routed cell area       765,735 um2     signoff-01
macro area             562,909 um2     ten SRAMs
core for 52%           1,598 um side   from the two areas above
core as laid out       1,632.96 um     south row of macros with its gaps
die side               2,344 um        core plus 355 um at each edge
die_area_um2           5,494,336       signoff-01
utilization            49.83%          signoff-01
=====================  ==============  =========================================

The south row (``u_chstate`` and ``u_hist_lo``, 784.48 um each) sets the core
side, so the outline of 2,344 um is the one to freeze, with utilization below
the specification's 52% until the macros are arranged anew.
