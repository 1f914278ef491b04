logic-01: equivalence, crossings and structure of the first placed netlist
==========================================================================

These checks took the placed netlist of commit d445a66 (scan stitched, timing
repaired, the flow of pnr-06).

Equivalence
-----------

The first proof of the placed netlist against the RTL ended without an answer.
The scan pads of the netlist had no partner in the RTL, where nothing reads
them, and once they were kept on both sides the proof found 6,670 differing
points. ``scan_en`` is held at 0 on its port, but the pad between port and
flops is a box whose output the checker leaves free, so every scan multiplexer
was open. The proof now runs on a copy of the netlist without the nine scan
pads, with what they drove tied to 0, and passes in 15 s. The same netlist with
one AND gate turned into an OR gate fails, at ``u_core.u_chstate`` write data.

The sign-off command's own checks agree. ``equiv`` (synthesized against placed
netlist) passes in 20 s and ``rtl`` in 334 s, with 456 of 22,219 points in the
front end's multipliers resting on random runs.

Crossings and structure
-----------------------

The first crossings run found 5,534 unlisted crossings in func, nearly all from
``rst_n`` to ordinary registers of every domain::

    fail unlisted/func: 5534 crossings with no [[crossing]] entry: bist_en
    (asynchronous) to u_core.u_sync_bist_en.stage1 (clk_core), rst_n
    (asynchronous) to u_core.u_rst_cfg.stage2 (clk_adc) ...

Synthesis builds the test bypass of ``reset_sync`` (``test_mode ? rst_in_n :
stage2``) free of glitches, with a consensus term ``rst_in_n & stage2``. With
``test_mode`` at 0 that term changes nothing, but it keeps the raw reset
structurally on the path to every reset pin. With ``sg13g2_mux2_1`` instantiated
for the bypass in a copy of ``reset_sync``, the unlisted crossings fell to 241,
all of the kinds that the specification lists. Listed in the configuration,
they pass:

===================  ==========  =========================================
check                result      note
===================  ==========  =========================================
crossings            12 of 12    with the multiplexer cell in reset_sync
structure            7 of 7      two lockup latches listed
crossings (as is)    fails       5,534 unlisted while the bypass is gates
===================  ==========  =========================================

The ``spi_armed`` level and the raw ``rst_n`` into the SPI domain are listed
with reasons and are not verified by the check.

Gate-level runs
---------------

At commit 1cad797 the testbench passed on the synthesized and on the placed
netlist from three random starts and from all ones (gatesim, 16 of 16 items, 24
minutes on four cores). A first attempt that paired a newer testbench with older
RTL failed in six runs on the RTL as well, and was discarded.

Not run: crossings in shift, which the check does not search.
