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

<img src="runs/pnr-10.png" width="320" alt="tulear_rx routed (pnr-10)">

*Routed layout of run pnr-10: SRAMs along the north, east and south edges, the
history pair facing across its channel in the south-east, the frame-store
column above it on the east edge, the front-end region along the west edge,
and the pad ring.*

## Status

The design is not signed off. The last whole sign-off run, signoff-05 on
commit `aa2d75c`, ends SIGNOFF OPEN: 27 checks pass, DRC and LVS among them,
and only the two pending items stay open, the mutants bar and the routing
check's top layer (a fault of the check, see below). Its figures equal those
of signoff-03 on commit `4cf54d3`, and the design, constraints and flow have
not changed since commit `370d1e2`. The figures below come from signoff-05;
the run records in `runs/` give the report lines, `runs/runs.csv` lists every
run, and `runs/signoff.csv` holds the figures that the sign-off command
recorded, unchanged from signoff-03 to signoff-05. The RTL is frozen at commit `f7fd5b3`.

| target | specification | measured | run |
|---|---|---|---|
| block period, mean core cycles | 349.5 to 350.5 | 350.12 | signoff-05 (bench `workload`) |
| channel output to sync flag, cycles | at most 20, constant | 18, spread 0 | signoff-05 (bench `workload`) |
| standard cells (buffers and ties aside) | about 31,000 (limit 62,000) | 38,923 with `NUM_DECODERS` = 4 | signoff-05 |
| clk_core setup slack after placement, slow corner, scan in | -0.36 ns or better | +0.330 ns | pnr-10 |
| setup slack, every mode and corner, extracted | met | +0.449 ns worst (func and bist, slow) | signoff-05 |
| hold slack, every mode and corner, extracted | met | +0.052 ns worst (func and bist, fast) | signoff-05 |
| skew within a domain, SRAM clock pins included | 0.6 ns | 0.163 ns (clk_core, slow) | signoff-05 (`clock_report`) |
| clk_core insertion from its pad | 3.5 ns | 1.820 ns (slow) | signoff-05 (`clock_report`) |
| hold buffers | under 8% of standard-cell area | 1.81% | signoff-05 (`clock_report`) |
| utilization | 52% | 52.18% | signoff-05 (`utilization`) |
| power, workload | none set | 66.5 mW | signoff-05 |
| static IR drop | 3% per rail | 0.47% | signoff-05 |
| DC current density | within the technology LEF | 0.378 of the limit at worst | signoff-05 (`em_check`) |
| signals on Metal1 to Metal5 | only | routing wires on Metal2 to Metal5; port pins on the bond pads | signoff-05 |
| scan chains | four, in placement order, within 1%, lockup latches | 1,500 to 1,502 flops, one lockup latch in two chains; shift simulation passes | signoff-05 |
| equivalence, final netlist | proved | proved against the synthesized netlist; against the RTL all but 455 of 20,125 points proved, those on 20,000 random cycles | signoff-05 |
| testbench, eight runs, RTL and netlists | BENCH PASS | pass in Verilator, the four-state simulator and gate-level simulation | signoff-05 |
| coverage, lines and branches | 90% | 99.1% and 98.6% | signoff-05 |
| mutants, all modules and control | 26 of 30, 14 of 20 | 25 of 30, 19 of 20 | signoff-05 |
| LVS | clean | 26 of 26 | signoff-05 |
| DRC | clean | no marker that counts; 829 Pad.fR markers where the kit's bond pad meets its I/O cell, which the command notes and does not count | signoff-05 |

Closed: the specification, interface manual and review table; the reference
model and its generated cases; the full RTL, frozen; the self-checking
testbench with coverage in CI; the constraints of the three modes and the
sign-off configuration; the flow from synthesis to the filled GDS with scan,
clock trees, routing, fill and seal ring; timing, LVS, IR drop and the other
layout checks of the sign-off command; the project's own checks (four-state
reset, scan shift, clock report, current density, utilization, pad list);
`NUM_DECODERS` from the cell count; the outline at 52% utilization.

Open, with each item and its figure in `signoff/pending`: the mutants bar on
all modules (25 of 30 caught, 26 needed, with five survivors that change
nothing the pads show) and the routing check's top layer.

The routing check counts the 34 signal ports, whose pins lie on the bond pads
in TopMetal2 as a pad requires, as routing above Metal5. Its pending row
starts with `tool:`. The routing-layer count of the project's floorplan check
(`scripts/check_floorplan.tcl`) stands in for it: on the routed DEF of
signoff-05 it finds 48,758 routed nets and none with wires off Metal1 to Metal5.
The same script's chain trace is meant for the placed DEF and fails on the
routed one, since it does not follow the hold buffers that routing adds on the
scan inputs; the scan shift simulation of the final netlist covers the chains
there.

## Outline at RTL freeze

The core is 1,598.40 by 1,598.94 um (3,330 sites by 423 rows) and the die
2,310 um square (die area 5,336,100 um2). At 52% the routed standard-cell area
at RTL freeze (765,735 um2) and the macros (562,909 um2) need 2,555,085 um2 of
core, and this is the nearest outline of whole sites and rows at or above it.
The outline stands in `flow/settings.tcl`. It was first given as 1,632.96 um
square, held there by a floor that counted three gaps in the south row of
macros where one is needed, and was corrected in pnr-10. The derivation is in
the specification's floorplan section.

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

The project's own checks cover the targets that the sign-off command does not
measure:

| check | target | holds |
|---|---|---|
| `make xcheck` | no control output unknown after reset | four-state simulation of the RTL |
| `make scan-shift` | four working chains | shift patterns through every chain of the final netlist at 25 MHz |
| `make clock-report` | skew 0.6 ns, clk_core insertion 3.5 ns, hold cells under 8% | each domain at slow and fast, SRAM clock pins included |
| `make em-check` | DC current density | every supply segment and cut against the technology LEF |
| `make utilization` | 52% | cells and macros over the core, within half a point |
| `make pad-list` | pad ring as planned | every pad, its edge, order and bond pad |
| `make check-floorplan` | floorplan and scan targets | the placed DEF, as the specification's floorplan section lists |

The project needs the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, the
OpenROAD flow scripts' IHP platform at `$FLOW_HOME`, Verilator, OpenROAD,
KLayout, the tools listed in `tools/README.rst`, and the installed `signoff`
command, which is the project's sign-off: only its SIGNOFF PASS counts as signed
off.
