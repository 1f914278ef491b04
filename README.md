# Tulear-RX

Tulear-RX is a 32-channel Wireless M-Bus receiver chip in IHP SG13G2. It takes a
12-bit real IF from an external ADC at 51.2 Msps, mixes it down and splits
3.2 MHz of the 868 MHz band into 32 channels of 100 kHz with a polyphase
channelizer, finds mode S, T and C frames on every channel with four correlation
trees over four timing phases, checks each block's CRC in a pool of four frame
decoders and holds the frames, with channel, mode, RSSI and timestamp, for a host
that reads them over SPI. The chip is one flat level, `tulear_rx`, with its 60
pads, about 39,000 standard cells and ten single-port SRAMs, on three
asynchronous clocks (core 140 MHz, ADC 51.2 MHz, SPI 12.5 MHz).

<img src="runs/pnr-10.png" width="320" alt="tulear_rx routed">

*Routed layout (the picture of pnr-10, whose placement and routing the final
layout keeps): SRAMs along the north, east and south edges, the history pair
facing across its channel in the south-east, the frame-store column above it on
the east edge, the front-end region along the west edge, and the pad ring.*

## Status

The design is not signed off. Release 2.0, the power-recovery respin, is in
work and not yet cut. It keeps the function of release 1.3 and every pad, pin,
the outline and the macro placement of 1.x, and stops the clock of each
register group in the cycles in which it does not load: 75 clock gates behind
the `clock_gate` wrapper, with the four decoder gates of 1.3, clock 4,829 of
the 6,083 registers in pnr-12, and the scan outputs are held low outside test
mode. Its RTL is in `rtl2/` and its constraints in `constraints2/`, so that every module
of 2.0 reads as a file while `rtl/`, frozen at `f7fd5b3`, and the patches in
`eco/` still rebuild the layouts of 1.0.1 to 1.3 unchanged. It is a new
implementation from synthesis on the floorplan of 1.x (`flow/low_power.mk`,
run records pnr-12 and pnr-13), with the spare clusters of 1.2 on its routed
database.

Four faults of 2.0 as laid out at `d360098` are mended in `rtl2/`,
`constraints2/`, the reference model and the specification (run record
mends-01): the discriminator restarts a channel's offset estimate at a
signal's onset, so that a T meter with the shortest preamble that follows a
nearby meter is no longer lost; a flag inside a decoder's ownership period goes
to that decoder before any takeover, so that no mode C frame is read twice;
`CONTROL.soft_reset_adc` passes a synchronizer in clk_adc before it clears the
front end, so that no torn sample crosses to the core; and the shift mode
times `scan_en` at both corners, and the layout repairs its paths. A fifth
fault, a T meter with the shortest preamble lost while a stronger meter two
channels away is still sending, is mended after the layout of `c19dd75` (run
record mends-02): the offset estimate is bounded to 50 kHz from the channel
centre and settles with a time constant of 32 samples. Each fault has a test
that fails before its mend and passes now: the extra bench's `neighbour` and
`overlap` cases, the decoder unit testbench's `double_c` case, the unit
testbench `tests/unit/adc_reset` and the shift mode's timing. The expected
outputs of the test cases are those of the corrected model; releases 1.0.1 to
1.3 carry the five faults, and their chain runs at `d360098` (release note).

The flow of 2.0 draws the core ring's two nets 5 um apart on TopMetal2, as
the kit's rule TM2.bR asks beside a line wider than 5 um over a run of more
than 50 um (commit `c220c2a`, layout pnr-15). The sign-off command's drc check
does not report that rule between two wide lines, and the project check `make
top-metal-spacing`, which reads it on the whole GDS and refuses the 3 um pair,
stands in there. The layouts of 1.0.1 to 1.3 hold the ring's nets 3 um apart
and break the rule twice (release note).

`make signoff` on one clean clone at commit `c220c2a` (signoff-18) built 2.0
from synthesis (layout pnr-15), judged it with
`signoff/tulear_rx_low_power.toml` and ran the project's checks on its layout.
It ends SIGNOFF OPEN with 27 checks passing and only the two tool rows of 1.3
open, as signoff-17 did: the routing check's top layer and the bound from
`rst_n` to `host_irq` (below). Setup is +0.965 ns in the functional and BIST
modes and +0.882 ns in shift (`scan_en`), hold +0.069 ns, the goal `power_mw`
passes at 43.50 mW against 56.5 mW, mutants reach 26 of 30 with the extra
bench (21 with the locked bench alone, which is what binds at a release), and
every project check, the TopMetal2 spacing among them, and the antenna decks
pass. The first whole run of the offset bound (signoff-16, at `0950744`)
failed on mutants (24 of 30): the offset bound moved the `r2` case's weak
meter off the sync threshold, and with it the catch of a CORDIC angle and a
partial sum of the T tree. The extra bench's `edge` case, a weak meter with
the T threshold set at its best score, catches both again (commit `bd19e51`).
Later commits change documents and run records, none of which changes what
`make signoff` builds or judges. The scores that the specification's Thresholds
part (correlator section) gives come from the reference model: those of clean
frames as the chip runs, with the decoders raising flags and holding the
offset estimate, at `a58f2b9` (scores-02), and those of a preamble and of noise
alone at `e2a1034` (scores-01); the model is the same at both. The views of the layout are
handoff-10 (18 views read back on signoff-18's build).

Release 1.3 is cut from commit `68258ac` and stays as recorded in signoff-11,
handoff-06 and release-1.3 (below). `make signoff` builds and judges 2.0;
`make signoff-1x`, at `d360098`, is the chain of 1.0.1 to 1.3. The ECO stage
of 1.1 and the metal-only stage of 1.3 with their patches and plan (`eco/`,
`flow/eco.tcl`, `flow/metal_eco.tcl`), which the layout of 2.0 does not need,
stay in the tree outside `make signoff` and CI and run in that chain at
`d360098`.

## Targets

### Release 2.0

Every figure comes from signoff-18, the whole sign-off of 2.0 with the core
ring's nets 5 um apart from one clean clone at commit `c220c2a`, and from the
project's checks that `make signoff` ran on the same layout.

| target (requirements) | specification | measured | run |
|---|---|---|---|
| power on the workload | at most 56.5 mW (goal of 2.0) | 43.50 mW (1.3: 66.52 mW); clock 7.68, sequential 16.00, combinational 6.44, memories 13.34, pads 0.03 | signoff-18 |
| function | that of 1.3, with the five mends | the locked bench's ten runs and the extra bench's five pass on the RTL and netlists; every port of every unit equal to 1.3's in every cycle of the ten runs but the 212 signals, each in its named runs, that the mends change | signoff-18; `make compare-releases` on the same RTL (at `bd19e51`) |
| a T meter with the shortest preamble after a nearby meter, and while a stronger one two channels away sends | received | the second meters of the `neighbour` and `overlap` cases received | signoff-18 (extra bench) |
| clock gates | closed while their unit idles | 79 gates, each within the specification's share open on the workload and closed through its unit's idle stretch | `make gate-idle` (CI rehearsal at `c220c2a`) |
| block period, latency | 349.5 to 350.5 cycles; at most 20, constant | 350.12; 18, spread 0 | signoff-18 |
| standard cells | limit 62,000 | 37,389 synthesized, 35,815 logic cells | signoff-18 (`size`) |
| clk_core 140 MHz, setup, every mode and corner | met | +0.965 ns (func and bist, slow); +0.882 ns in shift (`scan_en`, slow) | signoff-18 |
| hold, every mode and corner | met | +0.069 ns (func, bist and shift, fast) | signoff-18 |
| scan pins, 40% of the shift period | met | `scan_en` setup +0.882 ns, hold +0.855 ns (slow), +1.998 and +0.339 ns (fast); `scan_in` hold +0.152 ns (fast) | signoff-18 (`make port-margins`) |
| skew in each domain, SRAM clock pins included | 0.6 ns | clk_core 0.209 ns, clk_adc 0.180, clk_spi 0.205 (slow) | signoff-18 (`clock-report`) |
| clock insertion from the pad | clk_core 3.5 ns | clk_core 2.250 ns (slow) | signoff-18 (`clock-report`) |
| hold buffers | under 8% of cell area | 2.39% | signoff-18 (`clock-report`) |
| utilization | 52% | 52.03% | signoff-18 (`utilization`) |
| spares | every cell within 250 um of each type | 38 clusters (31 on the lattice of 1.2, 7 in its gaps); at most 241.0 um | signoff-18 (`spare-reach`) |
| scan | four chains in placement order, lockup latches | 1,505 to 1,506 flops, one latch in chains 0 and 1, 13 synchronizers with their second stages, each chain ending through its and gate on `test_mode` | signoff-18 (`check-chains`, `scan-shift`) |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30 with the extra bench (21 with the locked bench alone), 19 of 20 | signoff-18 |
| coverage, lines and branches | 90% | 99.41% and 98.47% | signoff-18 |
| `rst_n` to `host_irq` | 14.284 ns | 10.557 ns (slow), 6.245 (typical), 4.081 (fast) at worst | signoff-18 (`low-power-irq-delay`) |
| static IR drop, current density | 3%; the technology LEF | 0.35%; pass | signoff-18, `em-check` |
| antennas, DRC, LVS | clean | kit deck and stricter reading 0 markers; DRC no marker that counts; TM2.bR 0 markers (`top-metal-spacing`, which stands in for the command's deck there); LVS 26 of 26 | signoff-18 |

### Releases 1.0.1 to 1.3

Every figure comes from signoff-11, the whole sign-off of the four
configurations from one clean clone at one commit, and from the project's
checks that `make signoff` (now `make signoff-1x`) ran on each layout of the same build. Where one
figure is given, 1.0.1, 1.1, 1.2 and 1.3 read the same. The spares are counted
apart from the function's cells.

| target (requirements) | specification | measured | run |
|---|---|---|---|
| block period, mean core cycles | 349.5 to 350.5 | 350.12 | signoff-11 (bench `workload`) |
| channelizer output to sync flag | at most 20 cycles, constant | 18, spread 0 | signoff-11 (bench `workload`) |
| standard cells, buffers and ties aside | about 31,000 (limit 62,000) | 38,923 with `NUM_DECODERS` = 4 at RTL freeze; the size check counts 41,053 with buffers and ties for 1.0.1, 41,205 for the patched synthesis of 1.1 and 1.2 and 41,094 for that of 1.3 | rtl-freeze, signoff-11 (`size`) |
| spare cells (1.2) | about 0.8% of the cell area, every cell within 250 um of each type | 35 clusters, 280 spares (6,985 um2, 0.91%) and 105 ties; at most 243.0 um | signoff-11 (`spare-reach`), spares-01 |
| free spares (1.3) | reported, no bar | 275 free; a free `mux2`, `a22oi` and inverter within 451 um of every cell, the other types within 246 um | signoff-11 (`spare-reach --used`) |
| clk_core 140 MHz, setup, every mode and corner | met | +0.449 ns (func and bist, slow) | signoff-11 |
| clk_adc 51.2 MHz, setup | met | +4.835 ns (func, slow) | signoff-11 |
| clk_spi 12.5 MHz, setup | met | +2.037 ns (func, slow) | signoff-11 |
| hold, every mode and corner, 50 ps uncertainty | met | +0.052 ns beyond the uncertainty (clk_core, fast); clk_adc +0.132, clk_spi +0.169 | signoff-11 |
| scan shift at 25 MHz on the three clock pads | met | setup +2.788 ns, hold +0.052 ns | signoff-11 |
| memory BIST at 140 MHz | met | as func (+0.449 ns, +0.052 ns) | signoff-11 |
| ADC bus, 12.7 ns max and 1.0 ns min at the pin | met | setup +5.316 ns, hold +0.664 ns (slow); +5.880 and +0.840 (fast) | signoff-11 |
| SPI, MOSI and MISO 28 ns at the pin | met | MOSI and CS setup +6.948 ns, MISO setup +2.037 ns (slow); MISO hold 1 ns after the falling edge +1.408 ns (fast) | signoff-11 |
| scan pins, 40% of the shift period | met | scan inputs hold +0.064 ns (fast), outputs setup +15.320 ns | signoff-11 |
| skew in each domain, SRAM clock pins included | 0.6 ns | clk_core 0.177 ns in 1.0.1, 0.286 ns in 1.1 and 1.2 and 0.285 ns in 1.3, whose overrange and polarity flops are clocked one buffer above the leaves; clk_adc 0.097, clk_spi 0.161 ns (slow); each on its final, filled layout with sign-off's extraction | signoff-11 (`clock-report`) |
| clock insertion from the pad | clk_core 3.5 ns | clk_core 1.925 ns, clk_adc 1.414, clk_spi 1.443 ns (slow) | signoff-11 (`clock-report`) |
| hold buffers | under 8% of cell area | 1.82% (clk_core 1.79%, clk_adc 0.04%, clk_spi none) | signoff-11 (`clock-report`) |
| utilization | 52% | 52.18% (1.1: 52.19%, 1.2 and 1.3: 52.49% with the spares) | signoff-11 (`utilization`) |
| die, square, seal ring and fill | fixed at RTL freeze | 2,310 um (5,336,100 um2), goal `die_area_um2` met | signoff-11 |
| signals on Metal1 to Metal5 | only | wires on Metal2 to Metal5; the check's fault on the bond-pad pins stays open | signoff-11 (`routing`, `check-chains`) |
| static IR drop | 3% per rail | 0.47% | signoff-11 |
| DC current density | within the technology LEF | 0.378 of the limit at worst | signoff-11 (`em-check`) |
| scan | four chains in placement order, lockup latches | 1,500 to 1,502 flops (chain 1 holds 1,501 from 1.1), one latch in chains 0 and 1, traced on the final layout of each release; the 70 spare flops of 1.2 are in no chain, nor is the spare flop that takes the polarity bit in 1.3 | signoff-11 (`check-chains`, `scan-shift`) |
| antennas | the kit's rules | sign-off check passes; kit deck and its stricter reading: no marker on 1.1, 1.2 and 1.3 (signoff-11) nor on 1.0.1 (antenna-01); pad inputs at most 27.5 of 200 | signoff-11 (`antenna-decks`), antenna-01 |
| power on the workload | none set | 66.5 mW in each release | signoff-11 |
| DRC | clean, no waiver | no marker that counts; 829 Pad.fR markers where the kit's bond pad meets its I/O cell, which the command notes and does not count; missed: the core ring breaks TM2.bR with two markers, which the command's deck does not report (`top-metal-spacing` on the GDS of 1.0.1 rebuilt at `d360098`; the later releases keep its ring) | signoff-11, pnr-15 |
| LVS | clean | 26 of 26 | signoff-11 |
| equivalence of the final netlist | proved | proved against the synthesized netlist, and for 1.1, 1.2 and 1.3 against their patched synthesis; against the RTL all but 246 of 20,125 points (1.1 and 1.2: 242 of 20,128; 1.3: 241 of 20,131), all of them bits of multiplier products, on 20,000 random cycles | signoff-11, equiv-01 |
| testbench, RTL and netlists | BENCH PASS | eight runs for 1.0.1, nine for 1.1 and 1.2 (`ovr_irq` with the cases of review findings V6 and V11) and ten for 1.3 (`irq_polarity`), pass in Verilator and in gate-level simulation from four starts | signoff-11 |
| coverage, lines and branches | 90% | 99.07% and 98.61% in each configuration | signoff-11 |
| mutants, all modules and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20, in each | signoff-11 |
| ECO of 1.1: cells added, moved, nets rerouted | at most 14, 0, at most 94 (goals set from the patch) | 14, 0, 66; frozen ports, pins, pin order, outline and placement held | signoff-11 (`frozen`, `goals`), eco-01 |
| spares of 1.2: cells added, moved, nets rerouted | 385, 0, 106 (goals from the spare plan) | 385, 0, 106 (the 105 tie nets and the metal fill); frozen ports, pins, pin order, outline, placement, clock tree and logic held, the spare flops excepted | signoff-11 (`frozen`, `goals`), spares-01 |
| metal-only ECO of 1.3: cells added, removed, resized, moved, nets rerouted | 0, 0, 0, 0, at most 18 (goals from the plan, before its first run) | 0, 0, 0, 0, 18 (the plan's 17 nets and the metal fill); frozen ports, pins, pin order, outline, placement, base layers, the two top metals and the clock tree held, the polarity flop excepted | signoff-11 (`frozen`, `goals`), metal-eco-01 |
| masks of 1.3 against 1.2 | metal and via layers only | changed: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; no layer below Metal1 and no top metal | signoff-11 (`mask-layers`) |
| `rst_n` to `host_irq` low at the pads | 14.284 ns (1.3, interface manual) | 1.3: 8.330 to 9.268 ns (slow), 4.941 to 5.501 ns (typical), 3.243 to 3.614 ns (fast), 10 pF; 1.1: 8.326 to 9.264 ns (slow), 3.242 to 3.613 ns (fast) | signoff-11 (`polarity-irq-delay`), irq-delay-02, irq-delay-01 |

## Closed and open

For release 2.0, closed: the lock of 2.0 (its limits, the bench and cases of
1.3); the analysis of where 1.3's power goes (power-01, `make power-units`);
the Power section of the specification and its review (L1 to L11,
review-02); the RTL in `rtl2/`, with `CONTROL[4]` and `CONTROL[5]` as RTL and
scanned, which closes review finding P1 for 2.0; its constraints; the flow
from synthesis to the GDS with spares; the power estimate before routing
(`make power-estimate`); the idle-gate check, the comparison with 1.3 and the
extra bench; the picture of the gates (pnr-12); the four faults of mends-01,
each with its test (the extra bench's `neighbour` and `mirror` cases, the
decoder unit testbench's `double_c` case, `tests/unit/adc_reset`), and
`scan_en` timed in the shift mode; the fifth fault of mends-02, the offset
bound, with the extra bench's `overlap` case, and the `edge` case that puts a
weak meter at the T threshold again; the core ring's nets 5 um apart on
TopMetal2, as the kit's rule TM2.bR asks, with the check that reads the rule
(pnr-15); the layout pnr-15 and the whole sign-off of 2.0 from a clean clone
with its project checks (signoff-18); the hand-off read-back of the SPI timing
models (handoff-10). Open for 2.0: the run of the 1.x chain
from the same clone as 2.0's sign-off (the chain runs at `d360098` and did
not run here); review findings L7 (enables not observed by scan) and the proof
and enable mutants of L2 and the four-state netlist run of L10 are not done;
an extra bench does not count at a release, where the locked bench alone
catches 21 of 30 mutants, under the bar of 26; the `r2` case's weak
meter no longer sits at the sync threshold (its stimulus is locked), which the
case generator lists as a miss; and the release run has not run on the build
of the mends (release-2.0 judged that of `b4ada4d`).

For releases 1.0.1 to 1.3, closed: the specification, interface manual and
review table; the reference model and its generated cases; the full RTL, frozen at `f7fd5b3`; the
self-checking testbench with coverage and the mutants bar (26 of 30 and 19 of
20); the constraints of the three modes and the sign-off configuration; the flow
from synthesis to the filled GDS with scan, clock trees, routing, fill and seal
ring; timing in every mode and corner, LVS, DRC, IR drop and the other layout
checks of the sign-off command; the project's own checks (four-state reset,
scan shift, memory BIST on planted faults, the chain trace on the final layout,
per-domain clock reports on each final, filled layout, current density,
utilization, the pad and bonding list, the antennas at the output pads);
`NUM_DECODERS` from the cell count; the outline at 52% utilization; the
hand-off views, with timing models that carry the 5% derates and agree with
flat timing at every ADC and SPI port within 10 ps; the pin figures of the
interface manual; the correlation of the flow's timing with sign-off's
(correlation-01). For release 1.1, the overrange interrupt with its review
(V1 to V15), reference model, testbench run and patches, the ECO stage and its
configuration, the testbench cases of findings V6 and V11 and the delay of
finding V7. For release 1.2, the spare plan with its review (S1 to S13), the
spare stage, its configuration with the frozen table and goals, the spare
reach check, the spare list view, and the pictures of each ECO that show its
change. For release 1.3, the polarity bit with its patches, testbench run and
reference model, the metal-only plan with its review (P1 to P6), the
metal-only stage and its configuration with base layers frozen and goals set
before its first run, the mask comparison, the limit on the delay from
`rst_n` to `host_irq` and its check, and the antenna decks on the layouts of
1.1, 1.2 and 1.3.

Open, in `signoff/pending`, each with a row that starts with `tool:`:

- The routing check's top layer, in all five configurations (1.0.1 to 1.3
  and 2.0). It counts the 34
  signal ports, whose pins lie on the bond pads in TopMetal2 as a pad
  requires, as routing above Metal5. It was tried again with the command's
  version 1.6d in signoff-11, and for 2.0 in signoff-17, in a routing and
  exceptions run on signoff-17's build on 2026-12-24, in signoff-18 on
  2026-12-25 and in a routing and exceptions run on the layout built at
  `2746214` on 2026-12-26, with the same 34 nets. The routing-layer count of the project's
  floorplan check (`scripts/check_floorplan.tcl`, run on the final layout by
  `make check-chains`) stands in for it and finds no routed net with wires off
  Metal1 to Metal5.
- The exceptions check of 1.3 and of 2.0, whose full and early runs meet the
  same limit. The functional constraints of 1.3 bound the
  delay from `rst_n` to `host_irq` at the interface manual's 14.284 ns, but
  the path runs through the asynchronous clears of the reset synchronizer and
  of the `host_irq` register, and the sign-off timer follows no clear arc, so
  the bound matches no path. `make irq-delay` times the path with the clear
  arcs enabled at every corner against the figure in those constraints and
  stands in (9.268 ns at worst, slow). This row keeps 1.3 from ending OPEN on
  the routing row alone. For 2.0 it was tried again on signoff-17's build on
  2026-12-24, in signoff-18 on 2026-12-25 and on the layout built at
  `2746214` on 2026-12-26 with the same result (10.557 ns
  at worst by `make low-power-irq-delay`, slow).

Not in `signoff/pending`, since the command passes it: the kit's rule TM2.bR
(5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um).
The command's drc check runs the kit's deck, which takes the space between the
layer and its wide part and so reports a narrow line beside a wide one but not
two wide lines facing each other; it passes the layouts of 1.0.1 to 1.3, whose
ring breaks the rule twice. `make top-metal-spacing` reads the rule on the
whole GDS and stands in (pnr-15); it passes on 2.0 (signoff-18) and finds the
two markers on the GDS of 1.0.1, a known fault of 1.0.1 to 1.3.

Not checked: the compare points of the RTL equivalence that rest on random
cycles, 246 in 1.0.1, 242 in 1.1 and 1.2 and 241 in 1.3, are all bits of
multiplier products: the front end's mixers, the channelizer's tap products,
the FFT pass's product with 11585 and the FFT output's twiddle products. The
sine table, the accumulator and the correlator's adder trees, which signoff-10
also left to random cycles, are proved since the configurations give the
check three times its time (equiv-01); the hold slack at the fast corner, +0.052 ns,
already counts the 50 ps hold uncertainty, so the path holds 52 ps beyond it,
and the hold repair after routing that would widen it is not written (run
record pnr-11); the timing models' arcs of the ports that the constraints
bound by a maximum delay alone are not compared with flat timing
(handoff-03); the correlation covers the worst setup path at the slow corner
and the worst hold path at the fast one; the new bit of 1.3 is not in a scan
chain, so a scan test program for 1.3 must be generated on its own netlist,
and the project makes none (review finding P1); the kit's antenna decks were
not run on the layout of 1.0.1 in signoff-11 (antenna-01 ran them on the
same layout as signoff-05's); the bench runs of the patched copies took 44 s
(1.1), 47 s (1.2) and 49 s (1.3) together under the load of signoff-11, over
the 40 s at which the bench check calls gatesim and mutants slow.

## Release 1.3

Release 1.3 is cut from commit `68258ac`. It adds `CONTROL[5]`
`irq_active_low` (reset 0), which inverts the level of `host_irq` ahead of
its register, for hosts with an active-low interrupt input, as a metal-only
ECO on the routed layout of release 1.2 (run record metal-eco-01):
`make polarity-src` applies the patches of 1.1 and 1.3 in `eco/` to a copy of
the frozen sources, `make metal-eco` synthesizes the copy, holds the plan in
`eco/irq_polarity_spares.tcl` to the cones of the changed registers, joins
five spares and routes the 17 changed nets with every other net held, and
`make metal-eco-gds` writes the GDS. The configuration
`signoff/tulear_rx_irq_polarity.toml` freezes the base layers and the top
metals of 1.2, and its goals of no cell added, removed, resized or moved and
18 nets rerouted were written from the plan before its first run. The
specification's Spare cells section gives the plan, `doc/design_review.rst`
its review (P1 to P6, run record review-01), and the interface manual the
function, the pad's level under each reset and the probe that tells 1.3 from
1.2. The masks that change are Via1 to Metal5; nothing below Metal1 changes.
`make handoff` builds the views of 1.3 with the spare list, whose used spares
are marked, and the mask list; `make handoff RELEASE=1.2`, `1.1` and `1.0.1`
those of the earlier releases. The release note is `doc/release.rst`.

## Release 1.2

Release 1.2 is cut from commit `a96dc1b`. It adds spare cells to the routed
layout of release 1.1 (run record spares-01): `make spares` places 30 clusters
on a diagonal grid of 225 um and 5 gap clusters beside the memories, each of
two reset scan flops, a two-way select, `nand2`, `nor2`, an AND-OR-invert, an
inverter and a `buf_8` with three tie-low cells, and routes their tie nets
alone; `make spares-gds` writes the GDS. The specification's Spare cells
section gives the plan and the procedure of a later metal-only ECO, and
`doc/design_review.rst` its review. `make handoff` builds the views of 1.2
with the spare list; `make handoff RELEASE=1.1` and `RELEASE=1.0.1` those of
the earlier releases. The release note is `doc/release.rst`. The nets_rerouted
goal of the configuration was raised from 105 to 106 after its first run, which
showed that the frozen check counts the metal fill that the stage clears as
one net; the spare flops became the frozen check's exceptions after the same
run.

## Release 1.1

Release 1.1 is cut from commit `3b97212`. It adds `CONTROL[4]`
`ovr_irq_enable`, with which `host_irq` also follows `STATUS.adc_ovr`, as an
ECO on the routed layout of release 1.0.1 (run record eco-01): `make eco-src`
applies the patches in `eco/` to a copy of the frozen sources, `make eco`
synthesizes the copy and puts the cones of the two changed registers and the
new one into 1.0.1's database, and `make eco-gds` writes the GDS. The layout
keeps every pad, pin and start cell in place. `make handoff RELEASE=1.1`
builds the views of 1.1 into `build/handoff_1.1/`. The release note is
`doc/release.rst`. The bench check of the ECO configuration noted in
signoff-09 that its nine runs took 43 s, over the 40 s at which it calls
gatesim and mutants slow; in signoff-10, with the cases of findings V6 and V11
added to the testbench patch of 1.1 and its early `CONTROL` write corrected,
it gave no such note. Release 1.2 keeps the RTL and the patches of 1.1.

## Release 1.0.1

Release 1.0.1 is cut from commit `56fc84b`, which signoff-08 judged and from
which `make handoff` built the views (handoff-03). It corrects three things of
release 1.0 on the same RTL, flow and layout: the timing models carry the 5%
derates of sign-off, where they were up to 0.34 ns optimistic; the interface
manual and the constraints give the same pin figures, the SPI chip-select lead
now 12 ns in both and the `spi_miso` hold of 1 ns now timed; and the flow's
timing is correlated with sign-off's on the final layout (run record
correlation-01: the kit's cell Liberty costs 0.19 ns through its pin
capacitance ranges, and the flow's nominal parasitics give back 0.29 ns). The
release run ends SIGNOFF FAIL on the routing check's top layer alone (run
record release-1.0.1). The release is not signed off. Later commits add the
hold path to `make correlation`, documents and run records. The release note is
`doc/release.rst`.

## Release 1.0

Release 1.0 is cut from commit `5bf1d71`, which signoff-06 judged and from
which `make handoff` built the views. The commits up to `ffe98f0` left the
design, constraints and flow alone: they added the memory BIST check on planted
faults, the two faults of the sign-off configuration, a bad input of the
hand-off check, documents and run records, and signoff-07 judged the same layout
with them. The release run of the sign-off command on the same build ends
SIGNOFF FAIL on the routing check's top layer alone, the one row that the
pending list holds open, with 29 checks passing (run record release-1.0). The
release is not signed off. The release note is `doc/release.rst`.

## Outline at RTL freeze

The core is 1,598.40 by 1,598.94 um (3,330 sites by 423 rows) and the die
2,310 um square (die area 5,336,100 um2). At 52% the routed standard-cell area
at RTL freeze (765,735 um2) and the macros (562,909 um2) need 2,555,085 um2 of
core, and this is the nearest outline of whole sites and rows at or above it.
The outline stands in `flow/settings.tcl`, and the locked limits hold the die
area as a goal. The derivation is in the specification's floorplan section.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL of 1.x, one module per file, frozen at `f7fd5b3`; `tulear_rx` holds the pads and `rx_core` |
| `rtl2/` | the RTL of release 2.0, every module as a file, the function of 1.3 with its clock gates |
| `tb/` | the top-level testbench |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/` | generated cases, unit testbenches, model self-tests, and the project checks' bad inputs |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` of 1.x |
| `constraints2/` | the SDC of release 2.0: those of 1.3 without the scan outputs' functional bounds, and a shift mode that leaves `scan_en` free |
| `flow/` | the layout stages from floorplan to GDS, and the hand-off views |
| `scripts/` | the project's own checks and the timing summary |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | the specification, the interface manual, the design review, the integration notes and the release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

Release 2.0 keeps its sources beside those of 1.x rather than as patches:
2.0 changes 18 of the 31 modules, and a patch of that size would leave no
module of 2.0 readable as a file, while `rtl/` and `eco/` must stay as they
are so that the layouts of 1.0.1 to 1.3 rebuild unchanged. `make
low-power-src` copies `rtl2/` beside the locked bench of 1.3 with both
testbench patches, and every 2.0 target (`low-power-*`) builds in
`build/low_power`.

The bench's `seconds` in `design.json` is read by no check of the sign-off
command's version 1.6d. The note at 40 s is the bench check's own fixed aim on
processor time, and the limits that a loaded machine could reach are the
command's time-outs: 10 minutes a run on the RTL, 20 on a netlist, and for a
mutant 10 s plus five times the unmutated run's processor time. The ten runs
took 49 s under the load of signoff-11 and 68 s in signoff-13, where the clock
gates of 2.0 make each run slower, so 2.0's copy states 60 s and 1.x keep 40.

The test command is `.ci/run`. For release 2.0 it runs the sign-off
command's lock, design, bench, coverage and mutants checks (`make
low-power-signoff-function`, with the extra bench) beside its synthesis,
placement, equivalence proof, early sign-off, floorplan check and idle-gate
check. Beside them it runs the flow of 1.0.1 (synthesis, memory BIST on
planted faults in the RTL and the synthesized netlist with its refusal of a
blind BIST, placement, the equivalence proof, the early sign-off on the placed
DEF, the floorplan check and the refusal of a bad floorplan and a skewed clock
tree), and the TopMetal2 spacing check's refusal of two wide lines 3 um apart,
and it fails if any step fails or cannot run. The expected outputs of
the test cases are those of the reference model of 2.0, so the function checks
of 1.0.1 to 1.3, whose RTL carries the faults that 2.0 mends, run at commit
`d360098`, where the cases hold the outputs of the model of 1.x (`python3 -m
model.generate --release 1.x` writes them again).

`make signoff` builds release 2.0 from a clean checkout to its GDS with
spares, judges it with `signoff/tulear_rx_low_power.toml` beside the kit's
antenna deck and its stricter reading on its GDS, and then runs the project's
checks on its layout (`make low-power-project-checks`: the four-state check
of `rtl2/`, BIST on planted faults, the scan shift, clock reports per domain
with the gates, current density, utilization, the pad list, the pad antennas,
the chain trace, spare reach, power by unit, the delay from `rst_n` to
`host_irq` and the TopMetal2 spacing of the kit's rule TM2.bR). `make signoff-1x`, at commit `d360098` (`make cases-1x` stops it
where the test cases hold the outputs of 2.0), rebuilds everything from a
clean checkout to the GDS of release 1.0.1, runs the ECO of release 1.1 on that layout, the spare stage of 1.2 on
the ECO's and the metal-only stage of 1.3 on the spares', then judges the four
layouts two side by side, each with `ECO_SIGNOFF_CORES` (1.0.1 then 1.2 beside
1.1 then 1.3), while the kit's antenna deck and its stricter reading run on
the GDS of 1.1, 1.2 and 1.3, and then runs the project's checks on each
layout (`make project-checks`, `eco-project-checks`, `spares-project-checks`,
which adds the spare reach, and `polarity-project-checks`, which adds the
reach of the free spares, the delay from `rst_n` to `host_irq` against its
limit and the mask comparison with 1.2), and fails if any of them fails;
`SIGNOFF_FLAGS=--record` writes each run's figures to `runs/signoff.csv`.
`make handoff` builds the hand-off views of release 2.0 into
`build/handoff/` and reads each back (the integration notes list them), and
`make handoff RELEASE=1.3` (into `build/handoff_1.3/`), `1.2`, `1.1` or
`1.0.1` those of an earlier release. For 2.0 also: `make power-estimate`
(power on the workload at a stage before routing), `make gate-idle`, `make
compare-releases`, `make power-units`, `make gates-picture`, `make
low-power-pictures` and `make port-margins` (the worst slack at each group of
pins, from the sign-off run's endpoint tables, for the integration notes).
The unit testbenches run by hand: `python3 tests/unit/decoder/run.py`,
`tests/unit/sync/run.py` and `tests/unit/adc_reset/run.py`, each with `--rtl`
(`rtl2` by default, `rtl` for 1.x), and the model's self-tests in
`tests/model/`.
Other
targets: `make synth`, `make place`, `make gds` and each stage by name,
`make equivalence`, `make sim` (four-state testbench runs), `make pictures`,
`make antenna-decks` (the kit's antenna deck and its stricter reading, each
about 40 minutes on `ANTENNA_THREADS` of 2 to 4, best with `make -j 2`), `make correlation` (sign-off's worst path
timed in the flow's session and in sessions that change one view at a time,
after `make handoff`) and `make test-checks` (each project check refusing its
bad input). Build results go to `build/`, which may be a link to a
cache folder.

The project's own checks cover the targets that the sign-off command does not
measure:

| check | target | holds | refuses |
|---|---|---|---|
| `make xcheck` | no control output unknown after reset | four-state simulation of the RTL | a toggle register without its reset |
| `make scan-shift` | four working chains | shift patterns through every chain of the final netlist at 25 MHz | a chain that skips one flop |
| `make bist-fault` | BIST finds a failing memory | a stuck bit in each of the ten memories, and none, on the RTL and the synthesized and final netlists: `bist_fail` before `bist_done` at its 5,129th edge, and low on good memories | a BIST write enable stuck at 1 |
| `make check-chains` | four chains in placement order, within 1%, lockup latches | the final DEF, each chain traced through the buffers and delay cells of routing, and through an and gate only where `test_mode` is its other input, and held to the stitch's order | a missing lockup latch, two flops swapped, an inverted scan input, a scan output held by `bist_en` |
| `make clock-report` | skew 0.6 ns, clk_core insertion 3.5 ns, hold cells under 8% | each domain in every mode at slow and fast, SRAM clock pins included, one report per domain | a skewed tree with too many hold cells |
| `make em-check` | DC current density | every supply segment and cut against the technology LEF | a grid over its limit, a garbled or missing report |
| `make eco` | release 1.1 no worse than 1.0.1 | setup at the slow corner and hold at both, with sign-off's Liberty and extraction, against the start within 0.5 ps; no changed net over the fanout limit | a choice of signal copies that put 9 loads on one net (eco-01) |
| `make spares` | release 1.2 adds only the spares | no start cell moved, no net but the tie nets rerouted, setup at the slow corner and hold at both within 0.5 ps of the start | a lattice of one point more than the plan's clusters (seen in the development of 1.2 and on the first layout of pnr-14), a spare pushed 40 um from its point, a start cell turned (each seen once in development) |
| `make spare-reach` | every cell within 250 um of a spare of each type | the final DEF, centre to centre, with the ties of every spare input and the open outputs; after an ECO (`--used`) the free spares, without a bar | a cluster taken out, a spare input off its tie, a missing or cut-short DEF, a used spare that the layout lacks |
| `make metal-eco` | release 1.3 changes metal and vias only | the plan against the cones of the patched synthesis, no cell changed, no net but the plan's rerouted, no antenna left, every mode and corner timed against the start with each endpoint that moved by over 0.5 ps listed, no new violation, no changed net over the fanout limit | a plan that misses a changed endpoint, a plan that puts a ninth sink on a clock leaf (`make test-metal-eco`) |
| `make mask-layers` | a metal-only revision | the XOR of every layer of the GDS of 1.2 and 1.3, the changed masks, nothing below Metal1 changed | one Activ shape moved, a missing GDS |
| `make irq-delay` | `rst_n` to `host_irq` low within 14.284 ns (1.3) | the path at the pads at each corner, each in its own session, with sign-off's Liberty and extraction and the clear arcs enabled, against the limit read from 1.3's constraints | a 5 ns limit, constraints without the limit, a pad path cut, an unwritable report folder, a missing extraction (the last three seen once in development) |
| `make utilization` | 52% | cells and macros over the core, within half a point | a crowded and a sparse core |
| `make pad-list` | pad ring and bonding as planned | every pad, its edge, order, bond pad and package pin, against `doc/bonding_list.rst` | `adc_clk` out of the middle, two bond pads swapped |
| `make pad-antenna` | antennas at the output pads | the router's ratio on every net into an output pad, with the pad's input gate | a pad input with almost no gate |
| `make top-metal-spacing` | the kit's rule TM2.bR: 5 um beside a TopMetal2 line wider than 5 um over more than 50 um | every space on the GDS's merged TopMetal2 under 5 um with a projection over 50 um that has an edge on a part wider than 5 um, whole die at once | two 10 um lines 3 um apart over 200 um (`make test-top-metal-spacing`, in CI), and the GDS of the layouts up to `427e6da` (pnr-15) |
| `make check-floorplan` | floorplan and scan targets | the placed DEF, as the specification's floorplan section lists | a macro turned by 90 degrees |
| `make gate-idle` | 2.0: clock gates closed while their unit idles | every `clock_gate` instance on the workload, found by a monitor bound into the wrapper, against the specification's share open and a closed stretch of its unit's idle time | a gate tied open, a gate missing from the table, a cut log, a garbled limit |
| `make compare-releases` | 2.0: the function of 1.3 | the RTL of 1.3 and of 2.0 in the ten bench runs, every port of every unit and memory wrapper and the macro pins in every cycle, but the signals that the onset restart, the offset bound and the synchronized soft_reset_adc of 2.0 change, in the runs where they change them | an enable that misses one term, which the locked bench passes in two runs |
| `make port-margins` | pin figures of the integration notes | the worst setup and hold slack of the endpoints whose worst path starts or ends at each group of pins, at three corners, from sign-off's endpoint tables | a missing table, a slack that is not a number (`make test-port-margins`) |
| `make power-units` | where the power goes | sign-off's per-instance power table by unit, memory, clock domain and clock branch, every instance placed | an instance that reaches no unit, a row that the netlist lacks, a cut row, a power that is not a number, a missing netlist |
| `make power-estimate` | 2.0: power judged before routing | a stage's netlist simulated over the workload's traffic window, then power with placement parasitics (within 2.7% of sign-off on 1.0.1) | a window past the run, an activity file of another design |
| `make handoff` | every view built and read back | slack of the read-back netlist within 1% of sign-off's; each timing model, with the derates, within 10 ps of flat timing with the derates at every ADC and SPI port at its own corner; the spare list against the netlist view | a wrong sign-off figure, a report without it, an empty view, a fast model with the slow corner's delays, a slow model without the derates, a spare list with a missing spare and a wrong tie net |

The project needs the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, the
OpenROAD flow scripts' IHP platform at `$FLOW_HOME`, Verilator, OpenROAD,
KLayout, the tools listed in `tools/README.rst`, and the installed `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.
