# Sonora-EMR pen scanner engine

Sonora-EMR is the pen scanner engine of a large-format display digitizer, in
IHP SG13G2 at 144 MHz. Every 48 `clk_dsp` cycles it takes a set of ten 12-bit
channels from the coil front end, cancels display and mains noise with four
LMS lanes fed by two idle reference coils, demodulates the pen's ring-down on
each coil, and at the end of every scan reports the pen position on both axes
to the MCU. A byte-wide configuration ring sets it up and reads its tables.
The block has seven SRAMs, about 31,000 cells, full scan in eight chains and a
clock controller on each fast clock for at-speed capture.

![Placed design](runs/layout.png)

The picture shows the placed design (run `place-4`): the two-port tap banks
of the four lanes at the west and east edges with each lane fenced between
its pair, the baseline and amplitude SRAMs on the north edge and the noise
table at the south-east.

## Status

The design is **not signed off**. The RTL is frozen (commit `bf3f2f8`) and
the whole flow runs from RTL to the signed-off GDS in about 30 minutes on 8
threads. The last whole sign-off run (`signoff-2`, on the ECO's layout)
passed 27 checks, DRC, LVS, setup and hold in all three modes at every
corner among them, and failed only `electrical`: one load of 307 fF
against 300 fF, one SRAM input slew of 0.65 ns against 0.60 ns, and the
scan clock and scan outputs without port buffers. Of the project's own
checks the clock tree check fails (`clk_dsp` skew and capture insertion).
The open items and their figures are in `signoff/pending`, and the runs in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one set per 48 `clk_dsp` cycles | 48 cycles a set | bench `test=workload` |
| Cells | about 31,000 | 30,615 at synthesis, 39,276 placed and routed | `synth-1`, `signoff-2` |
| Utilization at the start | 53% | 52.9% | `synth-1` |
| Placed setup slack, `clk_dsp` | -0.35 ns or better | -0.049 ns | `place-4` |
| Setup slack, all modes, slow corner | 0 or better | +0.036 ns | `signoff-2` |
| Hold slack, all modes, all corners | 0 or better | +0.034 ns | `signoff-2` |
| Insertion delay `clk_dsp` | 2.7 ns at most | 2.58 ns func, 3.03 ns capture | `signoff-2`, own check |
| Insertion delay `clk_afe` | 2.7 ns at most | 1.27 ns func, 1.73 ns capture | `signoff-2`, own check |
| Skew `clk_dsp` / `clk_afe` | 0.6 ns / 0.8 ns | 1.42 ns / 0.17 ns | `signoff-2`, own check |
| Static IR drop | 3% per rail | 0.13% | `signoff-2` |
| DRC, LVS | clean | clean | `signoff-2` |
| Controller check | exact pulses, no partial pulse | pass | `signoff-2`, own check |
| Scan chains | eight, every flop but the controllers' | 8 chains, 6,135 flops, shift passes | `signoff-2`, own check |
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
and netlist (`build/flow/8_final.gds`, `8_final.v`). The views of
`signoff-2`'s layout were written by the same script in its five sessions,
while `make handoff` itself has not yet run from a clean build. The
integration notes in `doc/` describe the views, and the Liberty models have
not been checked against the block's own timing.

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
