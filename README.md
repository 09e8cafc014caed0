# Sonora-EMR pen scanner engine

Sonora-EMR is the pen scanner engine of a large-format display digitizer, in
IHP SG13G2. Every 48 `clk_dsp` cycles it takes a set of ten 12-bit channels
from the coil front end, cancels display and mains noise with four LMS lanes
fed by two idle reference coils, demodulates the pen's ring-down on each
coil, and at the end of every scan reports the pen position on both axes to
the MCU, sending a report that no pen is present once rather than at every
scan. A byte-wide configuration ring sets it up and reads its tables. The
block has seven SRAMs, about 29,000 cells, full scan in eight chains, a
clock controller on each fast clock for at-speed capture, and clock gates on
every large register group that seldom loads. Releases 1.0 to 1.3 run
`clk_dsp` at 144 MHz. Release 1.4, not yet built, adds a 160 MHz speed
grade, with one layout built and closed at 160 MHz and signed off under the
limits of both grades.

![Routed layout](runs/layout.png)

The picture shows the routed layout of release 1.3 (run `release-1.3`,
Metal1 to Metal5 and the TopMetal1 straps): the two-port tap banks of the
four lanes at the west and east edges with each lane between its pair, the
baseline and amplitude SRAMs on the north edge and the noise table at the
south-east.

## Targets

Each grade has its own sign-off configuration with the specification's
limits, `signoff/sonora.toml` for 144 MHz and `signoff/sonora_160.toml` for
160 MHz. The 160 MHz grade keeps the ring and scan clocks, the port budgets
and every limit of 144 MHz that the table doesn't give otherwise. The
measured figures are those of the current release, 1.3, at 144 MHz (run
record Release 1.3).

| Target | 144 MHz | 160 MHz | Release 1.3 at 144 MHz | Run |
|---|---|---|---|---|
| **Release 1.4, both grades** | | | **release 1.4: not yet built** | |
| Periods `clk_dsp` / `clk_afe`, setup uncertainty 3% of each | 6.944 / 20.833 ns, 0.21 / 0.625 ns | 6.25 / 18.75 ns, 0.1875 / 0.5625 ns | built and closed at 144 MHz | `release-1.3` |
| Power, workload | 36.0 mW at most (release 1.3's goal: 37.5 mW) | recorded | 33.31 mW (release 1.2: 43.95 mW) | `release-1.3` |
| Clock network power | recorded (release 1.3's goal: 11.0 mW at most) | recorded | 7.54 mW (release 1.2: 12.94 mW) | `release-1.3` |
| Throughput | one set per 48 `clk_dsp` cycles | same | 48 cycles a set | `release-1.3`, bench `test=workload` |
| Cells | about 31,000 | same | 28,878 at synthesis, 38,117 placed and routed, 1,140 of them spares | `release-1.3` |
| Utilization at the start | 53% | same | 52.0% at the floorplan, 53.8% placed without spares and 54.4% with them, 56.5% routed | `release-1.3`, `ci-9` |
| Setup slack, all modes and corners | 0 or better | same | +0.221 ns (func and capture, slow) | `release-1.3` |
| Hold slack, all modes and corners | 0 or better | same | +0.051 ns (func, capture and shift, fast) | `release-1.3` |
| Insertion delay `clk_dsp` / `clk_afe`, func and capture | 2.7 ns at most | same | 2.43 / 1.35 ns slow, 1.08 / 0.58 ns fast | `release-1.3`, own check |
| Skew `clk_dsp` / `clk_afe`, func and capture | 0.6 / 0.8 ns | same | 0.44 / 0.17 ns slow, 0.23 / 0.08 ns fast | `release-1.3`, own check |
| Clock-path transition, every tree, mode and corner | 0.4 ns (constraints), clock pins 150 ps at typical | same | 0.279 ns worst (slow), clock pins 94 ps | `release-1.3`, own check, sign-off `clocks` |
| Gate enables and gated links | setup and hold met | same | enable slack +1.41 ns (slow), hold +0.052 ns (fast, every mode) | `release-1.3`, `make check-gates` |
| Static IR drop | 3% per rail | same | 0.09% (1.02 mV) | `release-1.3` |
| DRC, LVS | clean | same | clean, 12 of 12 LVS items | `release-1.3` |
| Equivalence, gate simulation, mutants | pass | same | pass, mutants 29 of 30 and 18 of 20 in control logic | `release-1.3` |
| Controller check | exact pulses, no partial pulse | same | pass, both domains, both counts | `release-1.3`, own check |
| Scan chains | eight, every flop but the controllers' and the unused spares | same | 8 chains, 6,136 flops, shift passes | `release-1.3`, own check |
| Spare cells | every flip-flop within the reach at which a fix costs an eighth of the `clk_dsp` period (195 um in release 1.3), a leaf of each tree with room | the same rule (172 um) | 57 clusters, worst flip-flop at 189.0 um, a `clk_dsp`, reset and scan enable leaf with room at every cluster | `release-1.3`, own check |
| No-pen mutants | each killed | same | 16 of 16 | `ci-9`, `make nopen-mutants` |
| Die, abstract and pin order | 1,899.45 x 1,266.30 um, pins and pin order of release 1.2 | same | 1,899.45 x 1,266.30 um, pin order and the LEF's size, pins and shapes equal to release 1.2's | `release-1.3` |
| Hand-off views | match the block | same | LEF check and Liberty check of ten models pass | `release-1.3`, own checks |

## Releases

| Release | Commit | Run | What it changed |
|---|---|---|---|
| 1.4 | not yet built | not yet built | a 160 MHz speed grade of release 1.3's function, one layout, built and closed at 160 MHz and signed off under both grades' limits |
| 1.3 | `78017a1` | `release-1.3` | power recovery: release 1.2's function on a new layout, with sixteen register groups clock-gated and the clock tree sized to its loads (every mask new). At `78017a1` the control-net report (`make control-nets`) fails on the layout that the commit builds, and `make checks-fault` stops at that report's faults. `bb83bec` fixed it and changed only that report, which then passed on the same build with its faults. |
| 1.2 | `8ee998a` | `release-1.2` | release 1.1 with repeated no-pen reports dropped, a metal-only change on Metal1 to Metal3 with spare cells |
| 1.1 | `56e42b3` | `release-1.1` | the base for metal-only fixes: spare cells, designed reset and scan-enable trees, a clock-path transition limit, early and shift-mode timing models |
| 1.0 | `5e7bc80` | `release-1` | the first signed-off layout |

From release 1.4 on, a release names the commit at which a clean build
passes every own check and planted fault. Later commits may add records
only. Each release is described in its run record (Release 1.0, Release
1.1, Release 1.2, and Release 1.3 with Release 1.3 steps), and the table
Runs beside them lists every run.

Each release builds from its own commit. `git checkout 8ee998a && make
signoff` builds release 1.1 and then release 1.2's change on it, and
`56e42b3` and `5e7bc80` build releases 1.1 and 1.0. Release 1.3 builds from
`78017a1`, or from `bb83bec` with the same flow, RTL and constraints and the
fixed control-net report. Their sign-off compares today's lock, which from
release 1.3 holds release 1.2's reference model and testbench. Releases 1.0
and 1.1, and the base of release 1.2, ran release 1.1's bench, so their
`lock` item now fails, and nothing else should. Release 1.2's gate list,
patches and mutants stay under `eco/release12/` as its record, and its
abstract is committed as `doc/sonora_release12.lef`, from the hand-off views
of run `release-1.2`.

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
| `make handoff` | the hand-off views in `build/flow/handoff`: GDS (`sonora.gds`), LEF abstract, late and early Liberty models (`func` at the slow, typical and fast corners, `shift` at slow and fast), Verilog netlist, SPEF a corner, SDC of `func`, `shift` and `capture`, scan chain list and pin order (committed as `doc/sonora_pins.txt`) |
| `make signoff` | every stage and the hand-off views from a clean checkout, the sign-off under the 160 MHz and then the 144 MHz configuration on the one layout, then `make checks`; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make checks` | the own checks: scan shift through every chain, four-state reset, clock controllers, insertion, skew and clock-path transition of every tree, gate enables and gated links, TopMetal2 spacing, the floorplan check on the signed-off layout, the LEF against the layout and against release 1.2's abstract, the Liberty models, the report tests, the gating tests and the lane test |
| `make checks-fault` | every own check on a planted fault, on which it must fail |
| `make control-nets`, `make spare-reach` | the reset and scan enable trees, and the spare clusters' reach and leaves |
| `make power-report`, `make power-estimate STAGE_DB=...` | the sign-off's power by group, unit and part of the clock network, and an estimate for a stage before routing |
| `make load-report` | how often each register group loads on the workload |
| `make report-test`, `make nopen-mutants`, `make gating-test` | the own report tests, the 16 no-pen mutants, the gating tests (on a full clone) |
| `make lane-test` | the lane against release 1.3's lane in lock step, about 30 s (on a full clone) |
| `make grade-test`, `make grade-equiv`, `make grade-lane-schedule`, `make grade-rpt-equiv`, `make grade-noise-access`, `make grade-handoff` | the speed-grade tests: both grades' constraints, lock step with release 1.3, one lane's bank accesses, the report interface, ring reads of the noise table, the hand-off's constraint views (each with a `-fault` target) |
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

Release 1.3 is **signed off** at 144 MHz, and the pending list is empty.
Release 1.4 is not yet built, so no layout of it is signed off at either
grade. In release 1.3 the report interface's cases that the locked bench
can't reach got own tests, which kill the overrun mutant without
`!register_free`. The control-net report now follows inverter pairs, the
spares' reach table comes from a committed script with leaves with room at
every cluster, and both tree builders share one macro keep-off.

These are open, each explained in the run record named:

- `clk_dsp` skew is 0.44 of 0.6 ns, mostly the second-level gates' extra stage, and the tree's levels are not cut to need (Release 1.3).
- The lanes and the noise estimator have no nested gates, worth at most about 0.1 mW a lane and 0.2 mW (Release 1.3).
- A gate held open is found only by the gating test's bound, and the gate report leaves some hold links to the sign-off (Release 1.3).
- Register clock-pin slew at the typical corner is measured by the sign-off's `clocks`, not by our clock check (Release 1.3).
- Gating was judged on estimates after the tree, and the load report counts the whole workload run (Release 1.3).
- The gating test needs a full clone, so it does not run in CI (Release 1.3).
- With noise on any coil a pen-free scan still reports a pen (Release 1.3; design review, Change review: release 1.2, F1).
- Early models come from our own script without the 5% derate, and there is no capture or typical `shift` model (Release 1.3).
- Control-tree leaf groups can straddle a bank, and a leaf net with antenna diodes can drive more than eight pins (Release 1.3).
- The hand-off SPEF and the SRAM paths rest on the kit's scaled extraction rules and macro models (Release 1.3).
- The bank clock antenna of `elec-1` was not fixed at its cause (Release 1.3).
- The spares' reach rests on lumped wire estimates (Spare cells).
- In a metal-only change the global router ignores the held wires, so its congestion map says nothing (Release 1.2).
- Release 1.2's new logic sits on cluster 7 with a centroid leaf, and its database is read back from the spliced DEF (Release 1.2).
