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

The picture shows the signed-off layout of run `signoff-5` (Metal1 to Metal5
and the TopMetal1 straps): the two-port tap banks of the four lanes at the
west and east edges with each lane between its pair, the baseline and
amplitude SRAMs on the north edge and the noise table at the south-east.

## Status

The design is **signed off**: run `signoff-5` gave SIGNOFF PASS with 29
checks passed (none failing, the lock compared), and every one of the
project's own checks passed on the same layout (scan shift, four-state
reset, clock controllers, clock insertion and skew, TopMetal2). The pending
list is empty. `signoff-3` was `make signoff` as one command from a clean
checkout and failed only `slack` (-0.053 ns) and `electrical` (one SRAM
output at 68.4 fF against 64 fF). The ECO fix for both (commit `5a324cd`)
was then rerun on `signoff-3`'s build, whose earlier stages were up to date
by content hash, and `signoff-5` signed that layout off. So the signed-off
layout has not itself come out of one command from an empty build folder;
a fresh `make signoff` at the same commit and 8 threads repeats those
stages. Setup at the slow corner keeps only 13 ps. The RTL changed once
after the freeze, in the clock controller (specification, section RTL
freeze). The runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one set per 48 `clk_dsp` cycles | 48 cycles a set | bench `test=workload` |
| Cells | about 31,000 | 30,611 at synthesis, 38,873 placed and routed | `signoff-5` |
| Utilization at the start | 53% | 52.9% | `synth-1` |
| Setup slack, all modes, all corners | 0 or better | +0.013 ns (func and capture, slow) | `signoff-5` |
| Hold slack, all modes, all corners | 0 or better | +0.050 ns (fast) | `signoff-5` |
| Insertion delay `clk_dsp`, slow corner | 2.7 ns at most | 2.18 ns in func and capture (fast 1.00 ns) | `signoff-5`, own check |
| Insertion delay `clk_afe`, slow corner | 2.7 ns at most | 1.38 ns in func and capture (fast 0.59 ns) | `signoff-5`, own check |
| Skew `clk_dsp` / `clk_afe`, slow corner | 0.6 ns / 0.8 ns | 0.23 ns / 0.17 ns (fast 0.16 / 0.08) | `signoff-5`, own check |
| Static IR drop | 3% per rail | 0.12% (1.31 mV) | `signoff-5` |
| Power, workload | none | 43.9 mW, 12.9 mW of it clock | `signoff-5` |
| DRC, LVS | clean | clean / clean | `signoff-5` |
| Controller check | exact pulses, no partial pulse | pass, both domains, both counts | `signoff-5`, own check |
| Scan chains | eight, every flop but the controllers' | 8 chains, 6,135 flops, shift passes | `signoff-5`, own check |
| Die | 3:2, fixed at RTL freeze | 1,899.45 x 1,266.30 um | `synth-1` |

## Tests

The test command, which CI runs on every landing, is

    signoff run signoff/sonora.toml --only lock,design,bench

and `bash .ci/run` adds coverage and mutants, the flow through placement
with the floorplan and scan check, and the early sign-off on the placed
database. `make signoff` rebuilds everything from a clean checkout to GDS,
runs the whole sign-off and then the project's own checks (`make checks`:
scan shift through every chain, four-state reset, clock controllers, clock
insertion and skew, TopMetal2 spacing). `make checks-fault` shows each own
check failing on a planted fault. `make handoff` writes the hand-off views
of the signed-off layout (LEF abstract, Liberty at three corners, SDC for
each mode, SPEF and the pin order) to `build/flow/handoff`, beside its GDS
and netlist (`build/flow/8_final.gds`, `8_final.v`). `make signoff` ran as
one command from a clean checkout for `signoff-3`, the hand-off views
included. The integration notes in `doc/` describe the views, and the
Liberty models have not been checked against the block's own timing.
`make picture-routed` draws the routed layout from the GDS.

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
