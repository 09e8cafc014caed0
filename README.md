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

The picture shows the placed design (run `place-2`): the two-port tap banks
of the four lanes at the west and east edges with each lane fenced between
its pair, the baseline and amplitude SRAMs on the north edge and the noise
table at the south-east.

## Status

The design is **not signed off**. The RTL, testbench, constraints and flow
through placement are in place, and the clock tree, routing and the whole
sign-off run are the open work (see `signoff/pending` and `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one set per 48 `clk_dsp` cycles | 48.0 cycles a set | bench `test=workload` |
| Cells | about 31,000 | 30,615 (29,139 without buffers) | synthesis, `runs/sizing.rst` |
| Utilization at the start | 53% | 52.9% | floorplan, `runs/sizing.rst` |
| Placed setup slack, `clk_dsp`, slow corner | -0.35 ns or better | -0.045 ns | `place-2` |
| Placed setup slack, `clk_afe`, `clk_ring` | met | +5.67 ns, +5.66 ns | `place-2` |
| Insertion delay `clk_dsp`, `clk_afe` | 2.7 ns at most | not yet met | `runs/` |
| Skew `clk_dsp` / `clk_afe` | 0.6 ns / 0.8 ns | not yet met | `runs/` |
| Static IR drop | 3% per rail | not yet run | |
| Sign-off | SIGNOFF PASS | not yet run whole | |

## Tests

The test command, which CI runs on every landing, is

    signoff run signoff/sonora.toml --only lock,design,bench

and `bash .ci/run` adds coverage and mutants, the flow through placement
with the floorplan and scan check, and the early sign-off on the placed
database. `make signoff` will rebuild everything from a clean checkout to
GDS and run the whole sign-off and the project's own checks.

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
| `flow/`, `scripts/` | synthesis, scan, floorplan, power grid, placement and later stages |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | inputs and benches of the project's own checks |
