pnr-01 and pnr-02: first runs on the whole design
=================================================

Both runs took the RTL at its first complete wiring of ``rx_core``, synthesized
with ``tools/synth.tcl`` and the committed ``constraints/func.sdc``. Neither got
past the floorplan.

In pnr-01 the floorplan stopped while it placed the pad ring::

    error: no pad for scan_en

Synthesis removes ``u_pad_scan_en`` and ``u_pad_scan_in_0`` to ``_3``, since
nothing reads their outputs until the chains are stitched after global
placement. The pads need ``(* keep *)`` in ``rtl/tulear_rx.sv``, as the supply
pads have. For the runs that followed the attribute was added to a copy of the
RTL outside the repository.

In pnr-02, with the pads kept, the floorplan stopped on its endpoint check::

    Warning: There is 1 unconstrained endpoint.
      u_core.u_sync_bist_en.stage1$_DFF_PP0_/D
    error: 1 unconstrained endpoints

``bist_en`` is bounded only by ``set_max_delay -ignore_clock_latency``, and a
port without an input delay leaves the first synchronizer stage without a
constrained arrival. Once the chains are stitched the same holds for the four
``scan_in`` ports, which feed the first flop of each chain. An input delay of
zero against clk_core on ``rst_n``, ``bist_en`` and ``scan_in[*]``, beside the
existing bound, cleared both in a copy of the constraints (pnr-03 onwards).

Synthesis now keeps every pad and the constraints give the three inputs their
zero delay. pnr-06 ran the committed RTL and constraints unchanged through
placement, with clk_core at 0.438 ns of setup slack and the floorplan check
passing.
