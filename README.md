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

<img src="runs/pnr-08.png" width="320" alt="tulear_rx routed (pnr-08)">

*Routed layout of run pnr-08: SRAMs along the north, east and south edges, the
history pair facing across its channel in the south-east, the front-end region
along the west edge, and the pad ring.*

## Status

The design is not signed off. It has been taken from RTL through routing to a
merged GDS, one whole sign-off run (signoff-01) has been made on it, and the
checks that failed there for reasons of the flow were run again on the
corrected layout (signoff-02). The runs and their commits: pnr-07 at
`fa7ed45`, pnr-09 at `d6ddf2d`, signoff-01 at `2b6a3eb`, signoff-02 at
`a8eea61`; `runs/runs.csv` lists every run. The
figures come from the commits and runs named in the table; the run records in
`runs/` give the report lines. The RTL is frozen at commit `f7fd5b3`.

| target | specification | measured | run |
|---|---|---|---|
| block period, mean core cycles | 349.5 to 350.5 | 350.12 | signoff-01 (bench `workload`) |
| channel output to sync flag, cycles | at most 20, constant | 18, spread 0 | signoff-01 (bench `workload`) |
| standard cells (buffers and ties aside) | about 31,000 (limit 62,000) | 38,923 with `NUM_DECODERS` = 4 | signoff-01 |
| clk_core setup slack after placement, slow corner, scan in | -0.36 ns or better | +0.546 ns | pnr-07 |
| setup slack, every mode and corner, extracted | met | +0.709 ns worst (func, slow) | signoff-01 |
| hold slack, every mode and corner, extracted | met | met in every mode and corner, +0.059 ns worst (shift, fast, pnr-09); -1.243 ns in shift before that fix | signoff-02, pnr-09, signoff-01 |
| skew within a domain, SRAM clock pins included | 0.6 ns | 0.180 ns (clk_core, slow) | pnr-09 |
| clk_core insertion from its pad | 3.5 ns | 1.858 ns (slow) | pnr-09 |
| hold buffers | under 8% of standard-cell area | 1.82% | pnr-09 |
| utilization | 52% | 49.83% | signoff-01 |
| static IR drop | 3% per rail | 0.67% | signoff-01 |
| DC current density | within the technology LEF | 0.785 of the limit at worst | signoff-01 (`em_check`) |
| signals on Metal1 to Metal5 | only | routing wires on Metal1 to Metal5; port pins on the bond pads | signoff-01 |
| scan chains | four, in placement order, within 1%, lockup latches | 1,499 to 1,502 flops, one lockup latch in two chains; shift simulation passes | pnr-09, signoff-01 |
| equivalence, final netlist | proved | proved against the synthesized netlist; against the RTL all but 454 of 20,125 points proved, those on 20,000 random cycles | signoff-01 |
| testbench, eight runs, RTL and netlists | BENCH PASS | pass in Verilator, the four-state simulator and gate-level simulation | signoff-01 |
| coverage, lines and branches | 90% | 99.1% and 98.6% | signoff-01 |
| mutants, all modules and control | 26 of 30, 14 of 20 | 23 of 30, 19 of 20 | signoff-01 |
| LVS | clean | 26 of 26 on the corrected, filled GDS (16 of 26 failed on the misnumbered GDS of signoff-01) | signoff-02 |
| DRC | clean | 43 of 45 items failed on the misnumbered GDS; on the corrected GDS the density rules pass and fill-rule markers, 2 M1.e and the bond pads' Pad.fR remain, with one extra deck unfinished | signoff-01, signoff-02, fill-01 |

Closed: the specification, interface manual and review table; the reference
model and its generated cases; the full RTL, frozen; the self-checking
testbench with coverage in CI; the constraints of the three modes and the
sign-off configuration; the flow from synthesis to the merged GDS with scan,
clock trees, routing, fill and seal ring; the project's own checks (four-state
reset, scan shift, clock report, current density, utilization, pad list);
`NUM_DECODERS` from the cell count.

Open, with each item and its figure in `signoff/pending`: DRC on the corrected
GDS, the mutants bar on all modules, the routing check's count of the bond-pad
port pins, utilization below 52%, and the recorded figures of a passing run.

## Outline at RTL freeze

The core is 1,632.96 um square and the die 2,344 um square (die area
5,494,336 um2). At 52% the routed standard-cell area (765,735 um2) and the
macros (562,909 um2) would need a core of 1,598 um, but the south row of macros
(`u_chstate` and `u_hist_lo`, 784.48 um each with their gaps) holds the core at
1,632.96 um, so utilization is 49.83%. The derivation is in the specification's
floorplan section.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `tulear_rx` holds the pads and `rx_core` |
| `tb/` | the top-level testbench |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/` | generated cases, unit testbenches, model self-tests, and the project checks' bad inputs |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | the layout stages from floorplan to GDS |
| `scripts/` | the project's own checks |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | the specification, the interface manual and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `.ci/run`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks beside synthesis, placement, the equivalence
proof, the early sign-off on the placed DEF and the floorplan check, and fails if
any step fails or cannot run.

`make signoff` rebuilds everything from a clean checkout to the GDS, runs the
whole sign-off and then the project's own checks (`make project-checks`), and
fails if any of them fails. Other targets: `make synth`, `make place`, `make gds`
and each stage by name, `make equivalence`, `make clock-report`,
`make scan-shift`, `make xcheck`, `make sim` (four-state testbench runs) and
`make test-checks` (each project check refusing its bad input). Build results go
to `build/`, which may be a link to a cache folder.

The project needs the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, the
OpenROAD flow scripts' IHP platform at `$FLOW_HOME`, Verilator, OpenROAD,
KLayout, the tools listed in `tools/README.rst`, and the installed `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.
