# Sonora-EMR pen scanner engine

Sonora-EMR is the pen scanner engine of a large-format display digitizer, in
IHP SG13G2 at 144 MHz. Every 48 `clk_dsp` cycles it takes a set of ten 12-bit
channels from the coil front end, cancels display and mains noise with four
LMS lanes fed by two idle reference coils, demodulates the pen's ring-down on
each coil, and at the end of every scan reports the pen position on both axes
to the MCU. A byte-wide configuration ring sets it up and reads its tables.
The block has seven SRAMs, about 31,000 cells, full scan in eight chains and a
clock controller on each fast clock for at-speed capture.

![Routed layout](runs/layout.png)

The picture shows the routed layout of release 1.1 (run `release-1.1`,
Metal1 to Metal5 and the TopMetal1 straps): the two-port tap banks of the
four lanes at the west and east edges with each lane between its pair, the
baseline and amplitude SRAMs on the north edge and the noise table at the
south-east.

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.1 | `56e42b3` | `release-1.1` | the base for metal-only fixes: spare cells, designed reset and scan-enable trees, a clock-path transition limit, early and shift-mode timing models |
| 1.0 | `5e7bc80` | `release-1` | the first signed-off layout |

Both build from their own commit with `make signoff`. Release 1.1 keeps the
RTL, the outline, the pins and every target of 1.0, and changes this:

- Spare cells. 58 clusters of 20 cells (1,160 cells, 13,891 um2, 1.8% of
  the standard-cell area) are placed after global placement, so that every
  flip-flop lies within 186 um of one, against a reach of 195 um derived
  from an eighth of the `clk_dsp` period at the slow corner. Inputs are tied
  low, outputs open, and the spare flip-flops are on no chain and no clock
  tree (run record Spare cells; Floorplan and clocking, section Spare
  cells).
- Control nets. `scan_en` and the three synchronized resets are built by
  script as balanced trees of at most eight loads a buffer, in place of the
  repair step's strings of `sg13g2_buf_1`. On the routed layout the worst
  slew of each net fell from between 0.62 and 1.03 ns to between 0.45 and
  0.49 ns, and the worst `clk_dsp` reset recovery rose from +1.84 to
  +2.56 ns
  (run record Control-net trees).
- Clock-path slew. The constraints hold every clock pin to 0.4 ns
  (`set_max_transition -clock_path`), and the clock check measures it at
  every pin of every tree in each mode and corner. The ring mux and the
  `scan_clk` entry, at 0.87 ns in release 1.0, now reach 0.15 and 0.23 ns
  (run record Clock-path transition on the release-1 layout).
- Timing models. Early models a corner, and `shift` models at the slow and
  fast corners, beside the late functional ones, and a model check that
  covers early arrivals and output slews (run record Timing models: early
  arrivals and shift mode; integration notes).
- ECO. The routed rounds size cells only and leave the control trees to
  their own sizing (run record Release 1.1).

## Release 1.1

Release 1.1 is commit `56e42b3`. In a fresh clone of that commit with an
empty build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built
the design from RTL to the signed-off GDS, ECO included, wrote the hand-off
views, ran the whole sign-off and then the project's own checks, in 69
minutes. The sign-off gave SIGNOFF PASS with 30 checks passed and none
failing, the lock compared, and every own check passed. `signoff run
signoff/sonora.toml --release` on the same build then gave SIGNOFF PASS
with 31 checks passed, the record of figures included, and the release bars
met. `make checks-fault` showed every own check failing on its planted
fault, the new ones included (run record Own checks on planted faults). The
figures that `--record` wrote are committed in `runs/signoff.csv`, and the
run is described in the run record Release 1.1. The commits after `56e42b3`
add the run's records and figures to `runs/`, `doc/` and this file, and
change no RTL, flow, constraint or check. CI (`.ci/run` with an empty home
folder and an empty build folder) passed on `56e42b3` in 7 minutes (`ci-5`).

The design is **signed off**, and the pending list is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one set per 48 `clk_dsp` cycles | 48 cycles a set | `release-1.1`, bench `test=workload` |
| Cells | about 31,000 | 30,611 at synthesis, 39,524 placed and routed, 1,160 of them spares | `release-1.1` |
| Utilization at the start | 53% | 52.9% at the floorplan, 57.6% routed | `synth-1`, `release-1.1` |
| Setup slack, all modes, all corners | 0 or better | +0.078 ns (func and capture, slow) | `release-1.1` |
| Hold slack, all modes, all corners | 0 or better | +0.051 ns (func and shift, fast) | `release-1.1` |
| Insertion delay `clk_dsp`, func and capture | 2.7 ns at most | 2.16 ns slow, 0.95 ns fast | `release-1.1`, own check |
| Insertion delay `clk_afe`, func and capture | 2.7 ns at most | 1.35 ns slow, 0.57 ns fast | `release-1.1`, own check |
| Skew `clk_dsp` / `clk_afe`, func and capture | 0.6 ns / 0.8 ns | 0.22 / 0.16 ns slow, 0.12 / 0.07 ns fast | `release-1.1`, own check |
| Clock-path transition, every tree, mode and corner | 0.4 ns (constraints) | 0.233 ns worst (slow) | `release-1.1`, own check |
| Static IR drop | 3% per rail | 0.13% (1.38 mV) | `release-1.1` |
| Power, workload | none | 43.9 mW, 12.9 mW of it clock | `release-1.1` |
| DRC, LVS | clean | clean, 12 of 12 LVS items | `release-1.1` |
| Controller check | exact pulses, no partial pulse | pass, both domains, both counts | `release-1.1`, own check |
| Scan chains | eight, every flop but the controllers' and the spares | 8 chains, 6,135 flops, shift passes | `release-1.1`, own check |
| Spare cells | every flip-flop within the reach | 58 clusters, worst flip-flop 186.0 um of 195 um | `release-1.1`, own check |
| Die | 1,899.45 x 1,266.30 um, fixed at RTL freeze | 1,899.45 x 1,266.30 um (goal holds) | `release-1.1` |
| Hand-off views | match the block | LEF check, and Liberty check of ten models (late and early, func and shift) pass | `release-1.1`, own checks |

Against release 1.0 (`release-1`):

| Figure | `release-1` | `release-1.1` |
|---|---|---|
| Cells placed and routed | 38,767 | 39,524 |
| Standard-cell area | 757,242 um2 | 767,894 um2 |
| Utilization, routed | 57.1% | 57.6% |
| Setup, worst | +0.159 ns | +0.078 ns |
| Hold, worst | +0.050 ns | +0.051 ns |
| Power, workload | 44.0 mW | 43.9 mW |
| `clk_dsp` insertion / skew, slow | 2.23 / 0.31 ns | 2.16 / 0.22 ns |
| `clk_dsp` insertion / skew, fast | 1.02 / 0.17 ns | 0.95 / 0.12 ns |
| `clk_afe` insertion / skew, slow | 1.34 / 0.18 ns | 1.35 / 0.16 ns |
| `clk_afe` insertion / skew, fast | 0.57 / 0.09 ns | 0.57 / 0.07 ns |

These are weak points rather than misses:

- The hand-off SPEF uses the kit's nominal extraction rules, scaled in
  capacitance only, and SRAM paths rest on the kit's macro models, so those
  timing figures are estimates (integration notes).
- OpenSTA writes only late arrivals, so the early models are derived from
  the late ones and the layout's earliest arrivals by our own script. The
  model check's tolerance (3% or 10 ps) is wider than the early-late
  gap without derates (at most 7.2 ps), so it cannot tell an early model from a
  late one, and neither model holds the 5% derate. There is no
  capture-mode model and no `shift` model at the typical corner.
- The control trees' leaf groups are cut by position alone, and a group can
  straddle a bank. The ECO sizes such a leaf up on its routed wires. A leaf
  net with an antenna diode drives nine pins, which the sign-off counts as
  eight, and the builder leaves no room for the diode.
- The spares' reach rests on lumped wire estimates, and no metal-only fix
  has been made with them yet. The floorplan check's utilization figure
  leaves the spares out (it prints both).
- The bank clock antenna seen in `elec-1` was not fixed at its cause; it
  went away with the rebuilt clock tree.
- Two helpers are written twice: `flow/control_trees.tcl` repeats the
  macro keep-off of `flow/cts.tcl`, and `scripts/control_nets.tcl` the
  scaled extraction of `scripts/clock_tree.tcl`. They are left so for this
  release, whose commit is the one that was built.

## Release 1.0

Release 1.0 is commit `5e7bc80` (run `release-1`, run record Release
1.0). In a fresh clone with an empty build folder,
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with 30
checks passed and every own check passing, in 55 minutes, and `signoff run
signoff/sonora.toml --release` passed the release bars. Its figures are in
the comparison table above.

## Tests

The test command, which CI runs on every landing, is

    signoff run signoff/sonora.toml --only lock,design,bench

and `bash .ci/run` adds coverage and mutants, the flow through placement
with the floorplan check (macros, pins, layers, chains and the spare cells),
and the early sign-off on the placed database. `make signoff` rebuilds
everything from a clean checkout to GDS, runs the whole sign-off and then
the project's own checks (`make checks`: scan shift through every chain,
four-state reset, clock controllers, clock insertion, skew and clock-path
transition of every tree, TopMetal2 spacing, the floorplan check on the
signed-off layout, and the hand-off LEF and Liberty models against the
layout). `make checks-fault` shows each own check failing on a planted
fault, the floorplan check's two included. `make control-nets` reports the
reset and scan-enable trees of the signed-off layout.

## Rebuilding and the hand-off views

`make signoff` from a clean checkout repeats release 1.1. The flow runs at
`THREADS=8` and gives the same results on every run: `release-1.1` and
`int-5`, two builds of the same sources in different folders, had
identical databases from synthesis to the signed-off layout, byte for
byte, as `release-1` and `rep-2` had for release 1.0.
`make handoff` writes the hand-off views of the signed-off layout to
`build/flow/handoff`: GDS (`sonora.gds`), LEF abstract, late Liberty models
at the slow, typical and fast corners and early ones beside them, `shift`
models (late and early) at the slow and fast corners, the Verilog netlist,
SPEF a corner, the SDC of `func`, `shift` and `capture`, the scan chain
list and the pin order, which is also committed as `doc/sonora_pins.txt`.
The integration notes in `doc/` describe the views and how they were made,
and Clock controller programming is the test team's note. `make
picture-routed` draws the routed layout from the GDS.

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. The flow is our own
Yosys and OpenROAD Tcl in `flow/`, one script a stage, driven by the
`Makefile`. Build results go to `build/`, which may be a link to a cache.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `sdc/` | constraints for `func`, `shift` and `capture` |
| `flow/`, `scripts/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, GDS, views and own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | inputs and benches of the project's own checks |
