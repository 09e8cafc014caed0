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

The picture shows the routed layout of release 1.0 (run `release-1`, Metal1
to Metal5 and the TopMetal1 straps): the two-port tap banks of the four
lanes at the west and east edges with each lane between its pair, the
baseline and amplitude SRAMs on the north edge and the noise table at the
south-east.

## Release 1.0

Release 1.0 is commit `5e7bc80`. In a fresh clone of that commit with an
empty build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built
the design from RTL to the signed-off GDS, ECO included, wrote the hand-off
views, ran the whole sign-off and then the project's own checks, in 55
minutes. The sign-off gave SIGNOFF PASS with 30 checks passed and none
failing, the lock compared, and every own check passed. `signoff run
signoff/sonora.toml --release` on the same build then gave SIGNOFF PASS with
31 checks passed, the record of figures included, and the release bars
met. `make checks-fault` showed every own check failing on its planted fault
(`runs/checks_fault.rst`). The figures that `--record` wrote are committed in
`runs/signoff.csv`, and the run is described in `runs/release1.rst`.
The commits after `5e7bc80` add the run's records and figures to `runs/`,
`doc/` and this file, and change no RTL, flow, constraint or check.

The design is **signed off**, and the pending list is empty. The RTL changed
once after the freeze, in the clock controller (specification, section RTL
freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one set per 48 `clk_dsp` cycles | 48 cycles a set | `release-1`, bench `test=workload` |
| Cells | about 31,000 | 30,611 at synthesis, 38,767 placed and routed | `release-1` |
| Utilization at the start | 53% | 52.9% at the floorplan, 57.1% routed | `synth-1`, `release-1` |
| Setup slack, all modes, all corners | 0 or better | +0.159 ns (func and capture, slow) | `release-1` |
| Hold slack, all modes, all corners | 0 or better | +0.050 ns (shift, slow) | `release-1` |
| Insertion delay `clk_dsp`, func and capture | 2.7 ns at most | 2.23 ns slow, 1.02 ns fast | `release-1`, own check |
| Insertion delay `clk_afe`, func and capture | 2.7 ns at most | 1.34 ns slow, 0.57 ns fast | `release-1`, own check |
| Skew `clk_dsp` / `clk_afe`, func and capture | 0.6 ns / 0.8 ns | 0.31 / 0.18 ns slow, 0.17 / 0.09 ns fast | `release-1`, own check |
| Static IR drop | 3% per rail | 0.17% (1.86 mV) | `release-1` |
| Power, workload | none | 44.0 mW, 13.0 mW of it clock | `release-1` |
| DRC, LVS | clean | clean, 12 of 12 LVS items | `release-1` |
| Controller check | exact pulses, no partial pulse | pass, both domains, both counts | `release-1`, own check |
| Scan chains | eight, every flop but the controllers' | 8 chains, 6,135 flops, shift passes | `release-1`, own check |
| Die | 1,899.45 x 1,266.30 um, fixed at RTL freeze | 1,899.45 x 1,266.30 um (goal holds) | `release-1` |
| Hand-off views | match the block | LEF check and Liberty check (slow, typical, fast) pass | `release-1`, own checks |

These are weak points rather than misses:

- The hand-off SPEF uses the kit's nominal extraction rules, scaled in
  capacitance only, and SRAM paths rest on the kit's macro models, so those
  timing figures are estimates (integration notes).
- The Liberty models carry one clock-to-output table an arc, from the late
  analysis, so hold at the chip against the block's outputs reads
  optimistic, and their check does not compare early arrivals.
- The bank clock antenna seen in `elec-1` was not fixed at its cause; it
  went away with the rebuilt clock tree.

## Tests

The test command, which CI runs on every landing, is

    signoff run signoff/sonora.toml --only lock,design,bench

and `bash .ci/run` adds coverage and mutants, the flow through placement
with the floorplan and scan check, and the early sign-off on the placed
database. `make signoff` rebuilds everything from a clean checkout to GDS,
runs the whole sign-off and then the project's own checks (`make checks`:
scan shift through every chain, four-state reset, clock controllers, clock
insertion and skew of every tree, TopMetal2 spacing, and the hand-off LEF
and Liberty against the layout). `make checks-fault` shows each own check
failing on a planted fault.

## Rebuilding and the hand-off views

`make signoff` from a clean checkout repeats release 1.0. The flow runs at
`THREADS=8` and gives the same results on every run: a second build of
`5e7bc80` from an empty folder (`rep-2`, through `make handoff`) matched
`release-1` byte for byte in the netlists, every database up to the
signed-off one, the DEF, the LEF, the Liberty models and the pin order. Its
GDS had the same geometry by KLayout's layout comparison, and its SPEF and
SDC files differed only in their date lines. `make handoff` writes the hand-off views of the
signed-off layout to `build/flow/handoff`: GDS (`sonora.gds`), LEF abstract,
Liberty at the slow, typical and fast corners, the Verilog netlist, SPEF a
corner, the SDC of `func`, `shift` and `capture`, the scan chain list and
the pin order, which is also committed as `doc/sonora_pins.txt`. The
integration notes in `doc/` describe the views and how they were made, and
Clock controller programming is the test team's note. `make picture-routed`
draws the routed layout from the GDS.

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
