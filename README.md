# Sonora-EMR pen scanner engine

Sonora-EMR is the pen scanner engine of a large-format display digitizer, in
IHP SG13G2. Every 48 `clk_dsp` cycles it takes a set of ten 12-bit channels
from the coil front end, cancels display and mains noise with four LMS lanes
fed by two idle reference coils, demodulates the pen's ring-down on each
coil, and at the end of every scan reports the pen position on both axes to
the MCU. While every coil's amplitude is zero it sends a report that no pen
is present once rather than at every scan. A byte-wide configuration ring
sets it up and reads its tables. The block has seven SRAMs, about 29,500
cells, full scan in eight chains, a clock controller on each fast clock for at-speed capture, and clock gates on
every large register group that seldom loads. It comes in two speed grades
from one layout: `clk_dsp` at 144 MHz for the 3 MS/s panel and at 160 MHz
for the 3.33 MS/s panel.

![Routed layout](runs/layout.png)

The picture shows the routed layout of release 1.4 (run `release-1.4`,
Metal1 to Metal5 and the TopMetal1 straps): the two-port tap banks of the
four lanes at the west and east edges with each lane between its pair, the
baseline and amplitude SRAMs on the north edge and the noise table at the
south-east.

## Targets

Each grade has its own sign-off configuration with the specification's
limits, `signoff/sonora.toml` for 144 MHz and `signoff/sonora_160.toml` for
160 MHz, and both judge the one layout of release 1.4, which is built and
closed at 160 MHz. The 160 MHz grade keeps the ring and scan clocks, the port
budgets and every limit of 144 MHz that the table doesn't give otherwise.
Every figure is from run `release-1.4` (run record Release 1.4), with
release 1.3's at 144 MHz beside it.

| Target | Limit, 144 MHz | Limit, 160 MHz | Release 1.4 at 144 MHz | Release 1.4 at 160 MHz | Release 1.3 at 144 MHz |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | SIGNOFF PASS |
| Periods `clk_dsp` / `clk_afe` | 6.944 / 20.833 ns | 6.25 / 18.75 ns | | | |
| Setup uncertainty | 0.21 / 0.625 ns | 0.19 / 0.565 ns (3% of each period) | | | |
| Throughput | one set per 48 `clk_dsp` cycles | same | 48 cycles a set | 48 cycles a set | 48 |
| Setup slack, all modes and corners | 0 or better | same | +0.681 ns (func and capture, slow) | +0.007 ns (func and capture, slow) | +0.221 ns |
| Hold slack, all modes and corners | 0 or better | same | +0.050 ns (func, capture and shift, fast) | +0.050 ns (func, capture and shift, fast) | +0.051 ns |
| Power, workload | 36.0 mW at most (goal) | recorded | 33.71 mW, 7.75 mW of it clock | 37.34 mW, 8.58 mW of it clock | 33.31 mW, 7.54 clock |
| Cells | about 31,000 | same | 29,475 at synthesis, 39,111 placed and routed, 1,340 of them spares | same layout | 28,878 and 38,117 |
| Utilization at the start | 53% | same | 52.3% at the floorplan; at placement 54.2% without spares and 54.9% with them (`ci-14`); 56.3% routed without spares, 57.0% with them | same layout | 52.0% at the floorplan |
| Insertion delay `clk_dsp` / `clk_afe`, func and capture | 2.7 ns at most | same | 2.44 / 1.33 ns slow, 1.04 / 0.57 ns fast | same tree | 2.43 / 1.35, 1.08 / 0.58 |
| Skew `clk_dsp` / `clk_afe`, func and capture | 0.6 / 0.8 ns | same | 0.38 / 0.06 ns slow, 0.16 / 0.04 ns fast | same tree | 0.44 / 0.17, 0.23 / 0.08 |
| Clock-path transition, every tree, mode and corner | 0.4 ns, clock pins 150 ps at typical | same | 0.307 ns worst (slow), clock pins 91 ps | same tree | 0.279 ns, 94 ps |
| Gate enables and gated links | setup and hold met | same | checked at 160 MHz, whose periods are shorter | enable slack +1.33 ns (slow), hold across gated links +0.060 ns (fast, every mode) | +1.41 ns, hold +0.052 ns |
| Static IR drop | 3% per rail | same | 0.08% (0.81 mV) | 0.08% (0.90 mV) | 0.09% |
| DRC, LVS | clean | same | clean, 12 of 12 LVS items | clean, 12 of 12 | clean |
| Equivalence, gate simulation, mutants | pass | same | pass, mutants 27 of 30 and 18 of 20 in control logic | same | pass, 29 of 30 |
| Controller check | exact pulses, no partial pulse | same | pass, both domains, both counts (clocks at 144 MHz) | | pass |
| Scan chains | eight, every flop but the controllers' and the unused spares | same | 8 chains, 6,207 flops, shift passes | same | 8 chains, 6,136 flops |
| Spare cells | every flip-flop within the reach of an eighth of the `clk_dsp` period (197 um), a leaf of each tree with room | the same rule (172 um) | 67 clusters, worst flip-flop 164.0 of 172 um, a `clk_dsp`, reset and scan enable leaf with room at every cluster | | 57 clusters, 189.0 of 195 um |
| Die, abstract and pin order | 1,899.45 x 1,266.30 um, pins and pin order of release 1.2 | same | 1,899.45 x 1,266.30 um, pin order equal (`rebuilt`), LEF header, 314 pins and obstructions equal to release 1.2's | | equal |
| Hand-off views | match the block | same | LEF check and Liberty check of ten models pass, constraints of both grades | | pass |

## Releases

| Release | Commit | Run | What it changed |
|---|---|---|---|
| 1.4 | `162abc1` | `release-1.4` | a 160 MHz speed grade of release 1.3's function: the long paths cut at their cause in the RTL without an added stage, a clock tree whose gated and ungated sinks see the same stages with the SRAMs clocked early, and one new layout (every mask new) built and closed at 160 MHz and signed off under both grades' limits. Run `release-1.4` built `9011bc0`, whose power report stopped `make checks-fault` on an antenna diode on a clock net. `162abc1` changes only that report and the records, every flow stage of the run's build is up to date at it, and `make checks-fault` passed there on the same build. |
| 1.3 | `78017a1` | `release-1.3` | power recovery: release 1.2's function on a new layout, with sixteen register groups clock-gated and the clock tree sized to its loads (every mask new). At `78017a1` the control-net report (`make control-nets`) fails on the layout that the commit builds, and `make checks-fault` stops at that report's faults. `bb83bec` fixed it and changed only that report, which then passed on the same build with its faults. |
| 1.2 | `8ee998a` | `release-1.2` | release 1.1 with repeated no-pen reports dropped, a metal-only change on Metal1 to Metal3 with spare cells |
| 1.1 | `56e42b3` | `release-1.1` | the base for metal-only fixes: spare cells, designed reset and scan-enable trees, a clock-path transition limit, early and shift-mode timing models |
| 1.0 | `5e7bc80` | `release-1` | the first signed-off layout |

From release 1.4 on, a release names the commit at which a clean build
passes every own check and planted fault. Later commits may add records
only. Each release is described in its run record (Release 1.0 to Release
1.4, with Release 1.3 steps), and the table Runs beside them lists every
run.

Each release builds from its own commit. `git checkout 162abc1 && make
signoff` builds release 1.4, `78017a1` release 1.3 (or `bb83bec` with the
fixed control-net report), and `8ee998a` release 1.1 and then release 1.2's
change on it, and `56e42b3` and `5e7bc80` build releases 1.1 and 1.0. Their
sign-off compares today's lock, which from release 1.4 also holds the
160 MHz limits, so the older commits' `lock` item now fails, and nothing else
should. Release 1.2's gate list, patches and mutants stay under
`eco/release12/` as its record, and its abstract is committed as
`doc/sonora_release12.lef`, from the hand-off views of run `release-1.2`.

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
| `make checks` | the own checks: scan shift through every chain, four-state reset, clock controllers, insertion, skew and clock-path transition of every tree, gate enables and gated links, TopMetal2 spacing, the floorplan check on the signed-off layout, the LEF against the layout and against release 1.2's abstract, the Liberty models, the report tests, the gating tests, the lane test and the speed-grade tests |
| `make checks-fault` | every own check on a planted fault, on which it must fail |
| `make control-nets`, `make spare-reach` | the reset and scan enable trees, and the spare clusters' reach and leaves |
| `make power-report`, `make power-estimate STAGE_DB=...` | the sign-off's power by group, unit and part of the clock network, and an estimate for a stage before routing |
| `make load-report` | how often each register group loads on the workload |
| `make report-test`, `make nopen-mutants`, `make gating-test` | the own report tests, the 16 no-pen mutants, the gating tests (on a full clone) |
| `make lane-test` | the lane against release 1.3's lane in lock step, about 30 s (on a full clone) |
| `make grade-test`, `make grade-equiv`, `make grade-lane-schedule`, `make grade-rpt-equiv`, `make grade-noise-access`, `make grade-handoff` | the speed-grade tests: both grades' constraints, lock step with release 1.3, one lane's bank accesses, the report interface, ring reads of the noise table, the hand-off's constraint views (each with a `-fault` target) |
| `make step-record` | cells, area, worst slack at both corners and the failing endpoint classes of every stage database |
| `make ci-flow`, `make picture-routed` | the flow through placement with the floorplan check, and the routed layout drawn from the GDS |

The test command, which CI runs on every landing, is

    signoff run signoff/sonora.toml --only lock,design,bench

and CI's `.ci/run` adds coverage and mutants, the own report tests, the
no-pen mutants, the flow through placement with the floorplan check
(macros, pins, layers, chains, the spare cells and their leaves), and the
early sign-off of the placed database under both grades' configurations.
The integration notes in `doc/` describe the views and how they were made,
and Clock controller programming is the test team's note.

## Status

Release 1.4 is **signed off** at both grades on one layout: SIGNOFF PASS
under `signoff/sonora_160.toml` and under `signoff/sonora.toml` in run
`release-1.4`, with every own check passing, and the pending lists are
empty. The long paths of release 1.3 at 160 MHz were cut at their cause in
the RTL without an added stage, the clock tree gives gated and ungated sinks
the same stages and clocks the SRAMs early, and the layout draws 33.71 mW at
144 MHz against the goal of 36.0 mW.

These are open, each explained in the run record named:

- Setup at 160 MHz is +0.007 ns, on one path through two `sg13g2_buf_1` repair buffers at a 1.45 ns slew that the ECO read 0.17 ns better than the sign-off does (Release 1.4).
- The registers' `clk_dsp` skew is 0.298 ns at the slow corner against the design target of 0.25 ns; the ungated branch spans the block (Release 1.4).
- Two lane mutants of the sign-off's draw survive the locked bench; the lane test kills both, but the sign-off counts 27 of 30 (Release 1.4).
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
