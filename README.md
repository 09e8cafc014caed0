# Sonora-EMR pen scanner engine

Sonora-EMR is the pen scanner engine of a large-format display digitizer, in
IHP SG13G2. Every 48 `clk_dsp` cycles it takes a set of ten 12-bit channels
from the coil front end, cancels display and mains noise with four LMS lanes
fed by two idle reference coils, demodulates the pen's ring-down on each
coil, and at the end of every scan reports the pen position on both axes to
the MCU. While every coil's amplitude is zero it sends a report that no pen
is present once rather than at every scan. A byte-wide configuration ring
sets it up and reads its tables. The block has seven SRAMs, about 29,500
cells, full scan in eight chains, a clock controller on each fast clock for
at-speed capture, and clock gates on every large register group that seldom
loads. It comes in two speed grades from one layout: `clk_dsp` at 144 MHz
for the 3 MS/s panel and at 160 MHz for the 3.33 MS/s panel.

![Routed layout](runs/layout.png)

The picture shows the routed layout of release 1.5 (run `release-1.5`,
Metal1 to Metal5 and the TopMetal1 straps): the two-port tap banks of the
four lanes at the west and east edges with each lane between its pair, the
baseline and amplitude SRAMs on the north edge and the noise table at the
south-east.

## Targets

Each grade has its own sign-off configuration with the specification's
limits, `signoff/sonora.toml` for 144 MHz and `signoff/sonora_160.toml` for
160 MHz, and both judge the one layout of release 1.5, which is built and
closed at 160 MHz. The 160 MHz grade keeps the ring and scan clocks, the port
budgets and every limit of 144 MHz that the table doesn't give otherwise.
Every figure is from run `release-1.5` (run record Release 1.5), with
release 1.4's at 144 MHz beside it.

| Target | Limit, 144 MHz | Limit, 160 MHz | Release 1.5 at 144 MHz | Release 1.5 at 160 MHz | Release 1.4 at 144 MHz |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | SIGNOFF PASS |
| Periods `clk_dsp` / `clk_afe` | 6.944 / 20.833 ns | 6.25 / 18.75 ns | | | |
| Setup uncertainty | 0.21 / 0.625 ns | 0.19 / 0.565 ns (3% of each period) | | | |
| Throughput | one set per 48 `clk_dsp` cycles | same | 48 cycles a set | 48 cycles a set | 48 |
| Setup slack, all modes and corners | 0 or better | same | +0.721 ns (func and capture, slow) | +0.047 ns (func and capture, slow) | +0.681 ns |
| Hold slack, all modes and corners | 0 or better | same | +0.048 ns (shift, fast) | +0.048 ns (shift, fast) | +0.050 ns |
| Power, workload | 36.0 mW at most (goal) | recorded | 33.89 mW, 7.91 mW of it clock | 37.55 mW, 8.76 mW of it clock | 33.71 mW, 7.75 clock |
| Cells | about 31,000 (the sign-off's size check allows 46,500 logic cells at synthesis) | same | 29,481 at synthesis (28,153 logic cells), 39,182 placed and routed, 1,340 of them spares | same layout | 29,475 and 39,111 |
| Utilization at the start | 53% | same | 52.4% at the floorplan; at placement 54.3% without spares and 54.9% with them (`ci-15`); 57.1% routed with spares | same layout | 52.3% at the floorplan |
| Insertion delay `clk_dsp` / `clk_afe`, func and capture | 2.7 ns at most | same | 2.46 / 1.34 ns slow, 1.08 / 0.57 ns fast | same tree | 2.44 / 1.33, 1.04 / 0.57 |
| Skew `clk_dsp` / `clk_afe`, func and capture | 0.6 / 0.8 ns | same | 0.44 / 0.17 ns slow, 0.21 / 0.09 ns fast | same tree | 0.38 / 0.06, 0.16 / 0.04 |
| Clock-path transition, every tree, mode and corner | 0.4 ns, clock pins 150 ps at typical | same | 0.318 ns worst (slow), clock pins 90 ps | same tree | 0.307 ns, 91 ps |
| Gate enables and gated links | setup and hold met | same | checked at 160 MHz, whose periods are shorter | enable slack +1.13 ns (slow), hold across gated links +0.090 ns (fast, every mode) | +1.33 ns, hold +0.060 ns |
| Static IR drop | 3% per rail | same | 0.09% (0.97 mV) | 0.10% (1.08 mV) | 0.08% |
| DRC, LVS | clean | same | clean, 12 of 12 LVS items | clean, 12 of 12 | clean |
| Equivalence, gate simulation, mutants | pass | same | pass, mutants 26 of 30 and 18 of 20 in control logic | same | pass, 27 of 30 |
| Controller check | exact pulses, no partial pulse | same | pass, both domains, both counts (clocks at 144 MHz) | | pass |
| Scan chains | eight, every flop but the controllers' and the unused spares | same | 8 chains, 6,219 flops, shift passes | same | 8 chains, 6,207 flops |
| Spare cells | every flip-flop within the reach of an eighth of the `clk_dsp` period (197 um), a leaf of each tree with room | the same rule (172 um) | 67 clusters, worst flip-flop 163.5 of 172 um, a `clk_dsp`, reset and scan enable leaf with room at every cluster | | 67 clusters, 164.0 of 172 um |
| Die, abstract and pin order | 1,899.45 x 1,266.30 um, pins and pin order of release 1.2 | same | 1,899.45 x 1,266.30 um, pin order equal (`rebuilt`), LEF header, 314 pins and obstructions equal to release 1.2's | | equal |
| Hand-off views | match the block | same | LEF check and Liberty check of ten models pass, constraints of both grades | | pass |

## Releases

| Release | Commit | Run | What it changed |
|---|---|---|---|
| 1.5 | `6806991` | `release-1.5` | release 1.4's function with three repairs at the ring node and the table port: a ring reset during a table request or a settings transfer no longer changes what the other domain captures, and the status word's epoch bit is that of the set that `sets` counts. One new layout (every mask new), built and closed at 160 MHz and signed off under both grades' limits. |
| 1.4 | `162abc1` | `release-1.4` | a 160 MHz speed grade of release 1.3's function: the long paths cut at their cause in the RTL without an added stage, a clock tree whose gated and ungated sinks see the same stages with the SRAMs clocked early, and one new layout (every mask new) built and closed at 160 MHz and signed off under both grades' limits. Run `release-1.4` built `9011bc0`, whose power report stopped `make checks-fault` on an antenna diode on a clock net. `162abc1` changes only that report and the records, every flow stage of the run's build is up to date at it, and `make checks-fault` passed there on the same build. |
| 1.3 | `78017a1` | `release-1.3` | power recovery: release 1.2's function on a new layout, with sixteen register groups clock-gated and the clock tree sized to its loads (every mask new). At `78017a1` the control-net report (`make control-nets`) fails on the layout that the commit builds, and `make checks-fault` stops at that report's faults. `bb83bec` fixed it and changed only that report, which then passed on the same build with its faults. |
| 1.2 | `8ee998a` | `release-1.2` | release 1.1 with repeated no-pen reports dropped, a metal-only change on Metal1 to Metal3 with spare cells |
| 1.1 | `56e42b3` | `release-1.1` | the base for metal-only fixes: spare cells, designed reset and scan-enable trees, a clock-path transition limit, early and shift-mode timing models |
| 1.0 | `5e7bc80` | `release-1` | the first signed-off layout |

From release 1.4 on, a release names the commit at which a clean build
passes every own check and planted fault. Later commits may add records
only. Each release is described in its run record (Release 1.0 to Release
1.5, with Release 1.3 steps), and the table Runs beside them lists every
run.

Each release builds from its own commit. `git checkout 6806991 && make
signoff` builds release 1.5, `162abc1` release 1.4, `78017a1` release 1.3
(or `bb83bec` with the fixed control-net report), and `8ee998a` release 1.1
and then release 1.2's change on it, and `56e42b3` and `5e7bc80` build
releases 1.1 and 1.0. Their sign-off compares today's lock, which holds the
160 MHz limits from release 1.4 on and plans 31,000 cells from release 1.5
on, so the older commits' `lock` item now fails, and nothing else should.
Release 1.2's gate list, patches and mutants stay under `eco/release12/` as
its record, and its abstract is committed as `doc/sonora_release12.lef`,
from the hand-off views of run `release-1.2`.

## Building and testing

The project needs the machine's installed tools: the `signoff` command,
which is the project's sign-off, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`,
with make, Python 3, Tcl and patch. The flow is our own Yosys and OpenROAD
Tcl in `flow/`, one script a stage, driven by the `Makefile`. Build results
go to `build/`, which may be a link to a cache.

`make` builds at the grade `GRADE_MHZ` (160 by default) and exports it as
`SONORA_MHZ`, which every constraint file and flow script reads. A script
run outside make needs `SONORA_MHZ` set to 144 or 160. The flow runs at
`THREADS=8` and gives the same results on every run (the stage stamps hold
the thread count, so another count rebuilds from synthesis).

| Target | What it does |
|---|---|
| `make` | the flow from synthesis to the signed-off GDS, ECO included |
| `make handoff` | the hand-off views in `build/flow/handoff`: GDS (`sonora.gds`), LEF abstract, late and early Liberty models (`func` at the slow, typical and fast corners, `shift` at slow and fast), Verilog netlist, SPEF a corner, SDC of `func`, `shift` and `capture` for each grade, scan chain list and pin order (committed as `doc/sonora_pins.txt`) |
| `make signoff` | every stage and the hand-off views from a clean checkout, the sign-off under the 160 MHz and then the 144 MHz configuration on the one layout, then `make checks`; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make checks` | the own checks: scan shift through every chain, four-state reset, clock controllers, insertion, skew and clock-path transition of every tree, gate enables and gated links, TopMetal2 spacing, the floorplan check on the signed-off layout, the LEF against the layout and against release 1.2's abstract, the Liberty models, the report tests, the gating tests, the lane test, the speed-grade tests, the ring-reset test and the latency record |
| `make checks-fault` | every own check on a planted fault, on which it must fail |
| `make control-nets`, `make spare-reach` | the reset and scan enable trees, and the spare clusters' reach and leaves |
| `make power-report`, `make power-estimate STAGE_DB=...` | the sign-off's power by group, unit and part of the clock network, and an estimate for a stage before routing |
| `make load-report` | how often each register group loads on the workload |
| `make report-test`, `make nopen-mutants`, `make gating-test` | the own report tests, the 16 no-pen mutants, the gating tests (on a full clone) |
| `make lane-test` | the lane against release 1.3's lane in lock step, about 30 s (on a full clone) |
| `make grade-test`, `make grade-equiv`, `make grade-lane-schedule`, `make grade-rpt-equiv`, `make grade-noise-access`, `make grade-handoff` | the speed-grade tests: both grades' constraints, lock step with release 1.3, one lane's bank accesses, the report interface, ring reads of the noise table, the hand-off's constraint views (each with a `-fault` target) |
| `make ring-reset-test` | a status read, a `GAIN0` write and status reads around scan starts with `rst_ring_n` falling across each request, at both grades, about 30 s (with a `-fault` target on release 1.4's ring node) |
| `make latency-test` | the locked bench's tests with a monitor, the specification's latencies and settings transfer time held at both grades, about 4 min (with a `-fault` target) |
| `make step-record` | cells, area, worst slack at both corners and the failing endpoint classes of every stage database |
| `make ci-flow`, `make picture-routed` | the flow through placement with the floorplan check, and the routed layout drawn from the GDS |

The test command, which CI runs on every landing, is

    signoff run signoff/sonora.toml --only lock,design,bench

and CI's `.ci/run` adds coverage and mutants, the own report tests, the
ring-reset test, the no-pen mutants, the flow through placement with the
floorplan check (macros, pins, layers, chains, the spare cells and their
leaves), and the early sign-off of the placed database under both grades'
configurations.
The integration notes in `doc/` describe the views and how they were made,
and Clock controller programming is the test team's note.

## Status

Release 1.5 is **signed off** at both grades on one layout: SIGNOFF PASS
under `signoff/sonora_160.toml` and under `signoff/sonora.toml` in run
`release-1.5`, with every own check passing, and the pending lists are
empty. It repairs release 1.4's handling of a ring reset during a table or
settings transfer and the status word's epoch bit, and its layout draws
33.89 mW at 144 MHz against the goal of 36.0 mW.

These are open, each explained in the run record named:

- Setup at 160 MHz is +0.047 ns, on the report port's input budget from `rpt_ready` to the report register (Release 1.5).
- The registers' `clk_dsp` skew is 0.309 ns at the slow corner against the design target of 0.25 ns, and `clk_afe` skew is back to 0.17 ns from release 1.4's 0.06 ns, within its 0.8 ns limit (Release 1.5).
- The sign-off counts 26 of 30 mutants: release 1.4's two lane mutants, which the lane test kills, and one of the table port that the repair makes equivalent (Release 1.5; Mutants).
- The locked bench's noise test fails when run at 160 MHz clocks, or with `clk_afe` at 2.65 `clk_dsp` periods, on release 1.4 and 1.5 alike: its frame after a ring reset starts before the release that the ring node takes (Release 1.5).
- The ring-reset test is a zero-delay simulation. The reset-tree races that the change review found were modelled, not measured on the layout, and a dsp reset as the table port answers has the same shape in release 1.4's code (design review, Change review: release 1.5).
- The controller check simulates the clocks at 144 MHz only (Release 1.4).
- Power was budgeted before the layout and measured at sign-off, not estimated at each stage (Release 1.4).
- The lanes and the noise estimator have no nested gates, worth at most about 0.1 mW a lane and 0.2 mW (Release 1.3).
- A gate held open is found only by the gating test's bound, and the gate report leaves some hold links to the sign-off (Release 1.3).
- Register clock-pin slew at the typical corner is measured by the sign-off's `clocks`, not by our clock check (Release 1.3).
- The gating, lane and speed-grade lock-step tests need a full clone, so they do not run in CI (Release 1.3, Release 1.4).
- With noise on any coil a pen-free scan still reports a pen (Release 1.3; design review, Change review: release 1.2, F1).
- Early models come from our own script without the 5% derate, and there is no capture or typical `shift` model (Release 1.3).
- Control-tree leaf groups can straddle a bank, and a leaf net with antenna diodes can drive more than eight pins (Release 1.3).
- The hand-off SPEF and the SRAM paths rest on the kit's scaled extraction rules and macro models, and the noise table's read-ahead on the macro keeping `A_DOUT` through a write, as its datasheet's timing diagram shows (Release 1.3, Release 1.4).
- The bank clock antenna of `elec-1` was not fixed at its cause (Release 1.3).
- The spares' reach rests on lumped wire estimates (Spare cells).
- In a metal-only change the global router ignores the held wires, so its congestion map says nothing (Release 1.2).
