# Sonora-EMR pen scanner engine

Sonora-EMR is the pen scanner engine of a large-format display digitizer, in
IHP SG13G2 at 144 MHz. Every 48 `clk_dsp` cycles it takes a set of ten 12-bit
channels from the coil front end, cancels display and mains noise with four
LMS lanes fed by two idle reference coils, demodulates the pen's ring-down on
each coil, and at the end of every scan reports the pen position on both axes
to the MCU, sending a report that no pen is present once rather than at every
scan (from release 1.2). A byte-wide configuration ring sets it up and reads
its tables.
The block has seven SRAMs, about 29,000 cells, full scan in eight chains, a
clock controller on each fast clock for at-speed capture, and from release
1.3 clock gates on every large register group that seldom loads.

![Routed layout](runs/layout.png)

The picture shows the routed layout of release 1.3 (run `release-1.3`,
Metal1 to Metal5 and the TopMetal1 straps): the two-port tap banks of the
four lanes at the west and east edges with each lane between its pair, the
baseline and amplitude SRAMs on the north edge and the noise table at the
south-east.

## Releases

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.3 | `78017a1` | `release-1.3` | power recovery: release 1.2's function on a new layout, with sixteen register groups clock-gated and the clock tree sized to its loads (every mask new) |
| 1.2 | `8ee998a` | `release-1.2` | release 1.1 with repeated no-pen reports dropped, a metal-only change on Metal1 to Metal3 with spare cells |
| 1.1 | `56e42b3` | `release-1.1` | the base for metal-only fixes: spare cells, designed reset and scan-enable trees, a clock-path transition limit, early and shift-mode timing models |
| 1.0 | `5e7bc80` | `release-1` | the first signed-off layout |

`make signoff` on the current commit builds release 1.3. Each earlier
release builds from its own commit: `git checkout 8ee998a && make signoff`
builds release 1.1 and then release 1.2's change on it, and `56e42b3` and
`5e7bc80` build releases 1.1 and 1.0. Their sign-off compares today's lock,
which from release 1.3 holds release 1.2's reference model and testbench.
Releases 1.0 and 1.1, and the base of release 1.2, ran release 1.1's bench,
so their `lock` item now fails, and nothing else should. Release 1.2's gate
list, patches and mutants stay under `eco/release12/` as its record, and its
abstract is committed as `doc/sonora_release12.lef`, from the hand-off views
of run `release-1.2`.

## Release 1.3

Release 1.3 is commit `78017a1`, release 1.2's function, interface,
outline, pins and targets on a new layout with less power on the same
workload. It is a full mask set. Release 1.2 drew 43.95 mW on the workload,
12.94 mW of it in the clock network, and every `clk_dsp` register outside
the lanes and the noise estimator was clocked at every edge whether it
loaded or not. Our power report (`make power-report`) and the register load
report (`make load-report`) measured where it went (run record Release 1.3
steps), and two changes followed, in this order:

1. Clock gates in the RTL. Sixteen register groups of 16 bits and more,
   1,334 flip-flops in the correlator and its integrator, the lane
   controller, the reference histories, the centroid and its divider and
   the table port, load on 0.0001 to 0.164 of the edges. Each now has the
   project's `clock_gate` (`sg13g2_slgcp_1`, test enable `scan_en`) in
   place of its hold multiplexer, with its load condition, and its reset
   where it has one, as the enable (specification, section RTL freeze;
   Floorplan and clocking, section Clock gating). The report interface
   keeps its multiplexers, since its condition holds the port `rpt_ready`.
   No gate went inside a lane or the noise estimator. At the clock tree,
   before routing, this took the estimate from 43.33 to 35.51 mW.
2. The clock tree sized to its loads. Every buffer below the tap is the
   smallest that keeps the slews (0.13 ns at the sinks and 0.12 ns at the
   tree's own pins on the placement estimate at the slow corner), where
   release 1.2 had `sg13g2_buf_16` at every level but the leaf. Each gate
   drives one buffer beside it and stands where a level buffer would, so
   gated and ungated sinks see alike stages. This took the estimate on to
   32.43 mW.

Also in this release:

- The sources take release 1.2's change (`rtl/rpt_if.sv` with the quiet
  bit), and the model and testbench are the locked copies that release
  1.2's change was signed off with. The 15 no-pen mutants and a 16th, the
  overrun without `!register_free`, run on the main sources in CI (`make
  nopen-mutants`); the 16th is killed by the own report tests
  (`tests/report/`), which the locked bench can't reach.
- Spare readiness. Every spare cluster keeps, within its reach, a `clk_dsp`
  leaf, a reset leaf and a scan enable leaf with room for two more loads at
  their size and slew, and the floorplan check counts them. The reach
  table comes from `make spare-reach`.
- The control-net report follows the scan enable and reset trees through
  inverter pairs. The macro keep-off is one procedure for both tree
  builders. The outline is the frozen one, no longer sized from the
  utilization target.
- The change was reviewed at its limits before the layout work (design
  review, Change review: release 1.3), with its tests (`make gating-test`:
  lock step against release 1.2's sources, resets while gated, a shift
  through every gate).

In a fresh clone of `78017a1` inside the work folder, with an empty build
folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built release 1.3
from RTL to the signed-off GDS, ECO included, wrote the hand-off views, ran
the whole sign-off and then the project's own checks, in 68 minutes. The
sign-off gave SIGNOFF PASS with 30 checks passed and none failing, the lock
compared, the power goals met, and every own check passed. `signoff run
signoff/sonora.toml --release` on the same build then gave SIGNOFF PASS with 31 checks passed, the record of figures included (16 of 16), and the release bars met; release mode skipped the kit's extra DRC rules (over 10,000 cells), which the run before had checked, and density is not checked. `make
checks-fault` showed every own check failing on its planted fault, the new ones included (run record Own checks on planted faults). The control-net report (`make
control-nets`, not part of `make checks`) stopped on the empty leaves kept
for spare cells, whose nets have no wire to extract, and so did `make
checks-fault` when it reached the report's faults, after every fault before
them had failed as required. Commit `bb83bec` changes only that report; on
the same build the report then passed, and its two faults and the reach
table's fault, the part of `make checks-fault` that had not run, failed as
required (every flow stage up to date at the new commit). The flow,
RTL and constraints of the commits after `78017a1` are unchanged, so their
build is the one described here. The figures that `--record` wrote are
committed in `runs/signoff.csv`, and the steps and trials are described in
the run record Release 1.3 steps. CI (`.ci/run` with an empty home folder
and an empty build folder) passed on `78017a1` in 24 minutes (`ci-9`),
beside the release run.

The design is **signed off** in release 1.3, and the pending list is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power, workload (goal of this release) | 37.5 mW at most | 33.31 mW (release 1.2: 43.95 mW), 24% less | `release-1.3` |
| Clock network power (goal of this release) | 11.0 mW at most | 7.54 mW (12.94 mW) | `release-1.3` |
| Throughput | one set per 48 `clk_dsp` cycles | 48 cycles a set | `release-1.3`, bench `test=workload` |
| Cells | about 31,000 | 28,878 at synthesis, 38,117 placed and routed, 1,140 of them spares | `release-1.3` |
| Utilization at the start | 53% | 52.0% at the floorplan with the frozen outline; at placement 53.8% without spares and 54.4% with them (floorplan check); 56.5% routed | `release-1.3`, `ci-9` |
| Setup slack, all modes, all corners | 0 or better | +0.221 ns (func and capture, slow) | `release-1.3` |
| Hold slack, all modes, all corners | 0 or better | +0.051 ns (func, capture and shift, fast) | `release-1.3` |
| Insertion delay `clk_dsp`, func and capture | 2.7 ns at most | 2.43 ns slow, 1.08 ns fast | `release-1.3`, own check |
| Insertion delay `clk_afe`, func and capture | 2.7 ns at most | 1.35 ns slow, 0.58 ns fast | `release-1.3`, own check |
| Skew `clk_dsp` / `clk_afe`, func and capture | 0.6 ns / 0.8 ns | 0.44 / 0.17 ns slow, 0.23 / 0.08 ns fast | `release-1.3`, own check |
| Clock-path transition, every tree, mode and corner | 0.4 ns (constraints) | 0.279 ns worst (slow); clock pins 94 ps at typical (150 ps) | `release-1.3`, own check, sign-off `clocks` |
| Gate enables and gated links | setup and hold met | enable slack +1.41 ns worst (slow), hold across gated links +0.052 ns worst (fast, every mode) | `release-1.3`, `make check-gates` |
| Static IR drop | 3% per rail | 0.09% (1.02 mV) | `release-1.3` |
| DRC, LVS | clean | clean, 12 of 12 LVS items | `release-1.3` |
| Equivalence, gate simulation, mutants | pass | pass; mutants 29 of 30 and 18 of 20 in control logic | `release-1.3` |
| Controller check | exact pulses, no partial pulse | pass, both domains, both counts | `release-1.3`, own check |
| Scan chains | eight, every flop but the controllers' and the unused spares | 8 chains, 6,136 flops, shift passes | `release-1.3`, own check |
| Spare cells | every flip-flop within reach, and a leaf of each tree with room | 57 clusters, worst flip-flop 189.0 um of 195 um, every cluster with a `clk_dsp`, reset and scan enable leaf with room | `release-1.3`, own check |
| No-pen mutants | each killed | 16 of 16 | `ci-9`, `make nopen-mutants` |
| Die and abstract | 1,899.45 x 1,266.30 um, pins and pin order of release 1.2 | 1,899.45 x 1,266.30 um (goal holds); pin order equal (`rebuilt`); LEF size, pins and shapes equal to release 1.2's | `release-1.3` |
| Hand-off views | match the block | LEF check and Liberty check of ten models pass | `release-1.3`, own checks |

Power by group, from the sign-off (release 1.2 from its run, `release-1.2`,
release 1.3 from `release-1.3`), in mW:

| Group | 1.2 | 1.3 | Change |
|---|---|---|---|
| Total | 43.95 | 33.31 | -10.64 |
| Clock network | 12.94 | 7.54 | -5.40 |
| Sequential | 20.20 | 15.03 | -5.17 |
| Combinational | 3.72 | 3.65 | -0.07 |
| Macro (SRAMs) | 7.10 | 7.10 | 0 |
| Leakage (in the groups above) | 0.050 | 0.048 | -0.002 |

The clock network by part (`make power-report`), in mW:

| Part | 1.2 | 1.3 |
|---|---|---|
| Controllers | 0.03 | 0.03 |
| Trunk | 0.13 | 0.11 |
| Drive buffers | 0.17 | 0.20 |
| Gates and the ungated branch's gate buffer | 0.05 | 0.11 |
| Roots | 0.18 | 0.09 |
| Level 3 | 0.65 | 0.48 |
| Level 2 | 2.49 | 1.24 |
| Leaves | 7.08 | 3.10 |
| Trees of `clk_afe`, `clk_ring`, `scan_clk` | 2.16 | 2.19 |
| Clock wires (in the parts above) | 2.58 | 2.03 |
| Register clock pins (in sequential) | 16.60 | 11.39 |
| SRAM clock pins (in macro) | 6.84 | 6.84 |

By step, estimated after the clock tree on the placement's wires (run
record Release 1.3 steps): release 1.2 43.33 mW, clock gates 35.51 mW
(-7.8), tree sizing 32.43 mW (-3.1). The sign-off's figure on the routed
layout is 33.31 mW.

Against release 1.2 (`release-1.2`):

| Figure | `release-1.2` | `release-1.3` |
|---|---|---|
| Cells at synthesis | 30,623 | 28,878 |
| Cells placed and routed | 39,524 | 38,117 |
| Standard-cell area | 767,894 um2 | 744,220 um2 |
| Utilization, routed | 57.6% | 56.5% |
| Wire length | 1,982,546 um | 1,956,816 um |
| Setup / hold, worst | +0.078 / +0.051 ns | +0.221 / +0.051 ns |
| `clk_dsp` insertion / skew, slow | 2.16 / 0.22 ns | 2.43 / 0.44 ns |
| `clk_dsp` insertion / skew, fast | 0.95 / 0.12 ns | 1.08 / 0.23 ns |
| Static IR drop | 0.13% | 0.09% |

Closed in release 1.3: the report interface's cases that the locked bench
can't reach have own tests, and the overrun mutant without
`!register_free` is killed by them; the control-net report follows
inverter pairs; the spares' reach table comes from a committed script and
every cluster keeps leaves with room; `flow/control_trees.tcl` and
`flow/cts.tcl` share one macro keep-off.

These are open:

- The second-level gates put one stage more on their sinks' path than the
  ungated sinks see, which is most of the `clk_dsp` skew (0.44 ns of the
  0.6 ns allowed, 0.22 ns in release 1.2). Every branch keeps a root and
  three levels below its gate, so small branches carry chains of single
  buffers; the levels are not cut to what the fanout and spans need. The
  trunk keeps its four `sg13g2_buf_16` repeaters (0.11 mW).
- Inside the lanes and the noise estimator, 24 of each lane's 426
  flip-flops and 225 of the noise estimator's 963 hold on more than three
  quarters of their own clock's edges. A nested gate would save at most
  about 0.1 mW a lane and 0.2 mW in the noise estimator, against a second
  gate stage on those branches; it is not done.
- A gate held open changes no output, so no functional test finds it; the
  gating test fails a gate that never closes or is open on more than half
  the cycles (design review, Change review: release 1.3, G7). The gate
  report's hold columns leave out the links into SRAM data pins and the
  gates' own enables, which the sign-off's slack covers (G5).
- The own clock check holds the clock path to the constraints' 0.4 ns but
  not the register clock pins to 150 ps at the typical corner; the
  sign-off's `clocks` check does (94 ps).
- The power estimate at placement, before the tree, can't judge gating
  (ideal clocks); steps were judged after the tree. The load report counts
  the whole workload run, bring-up and calibration included.
- The gating test takes release 1.2's sources from git (`cc28927`), so it
  runs in `make checks` on a full clone and not in CI.
- A no-pen report needs all amplitudes of both axes at zero (specification,
  section Centroid), so with noise on any coil a pen-free scan still reports
  a pen (design review, Change review: release 1.2, F1).
- Early models are derived by our own script from the layout's earliest
  arrivals, neither model holds the 5% derate, and at the fast corner the
  check can't tell early from late. There is no capture model and no
  typical `shift` model.
- The control trees' leaf groups are cut by position and can straddle a
  bank, and a leaf net with antenna diodes can drive more than eight pins,
  which the sign-off leaves aside.
- The hand-off SPEF uses the kit's nominal extraction rules scaled in
  capacitance, and SRAM paths rest on the kit's macro models.
- The bank clock antenna of `elec-1` was not fixed at its cause.
## Release 1.2

Release 1.2 is commit `8ee998a`, a metal-only change on release 1.1. The
make targets, scripts and configurations named in this section are those of
that commit. A
valid report with neither pen bit is now sent once and then dropped until a
pen report, an overrun or a `clk_dsp` reset, so the MCU is no longer woken at
every scan by a report that only says that no pen is present (specification,
section Reports; interface document, section Reports). The change can't be
turned off.

Only Metal1, Via1, Metal2, Via2 and Metal3 change, so release 1.2 needs
those five new masks and keeps every other mask of release 1.1. Every cell,
its place and orientation, the fill, the pins, the outline, and every wire
on Via3 and above are release 1.1's, which the change's sign-off holds
against release 1.1's signed-off database (`[frozen]`).

- Release 1.1's RTL, testbench and flow scripts are unchanged, and `make`
  rebuilds release 1.1 first. Its GDS must then match, layer by layer, the
  committed fingerprint of the GDS that was signed off
  (`runs/release11_gds.txt`, taken from the `release-1.1` build), or the
  change stops (`make change-base`).
- The RTL, model and bench changes are patches under `eco/release12/`,
  which make applies to a copy in the build folder. The copy is synthesized
  only to find what changed (one register, `u_rpt.quiet_reg`) and as the
  reference for equivalence.
- The gate list `eco/release12/gates.txt` maps the change onto eleven spare
  cells of cluster 7, between the report header and the report interface,
  and moves ten pins of placed cells. The new flip-flop is
  `spare_7_sdfrbpq_1_0`. Its clock comes from a `clk_dsp` leaf that had
  room, its reset and scan enable from leaves split with the cluster's
  buffer and inverter pair, and it sits on chain 5, so 6,136 flip-flops are
  on chains.
- The 26 changed nets are routed on Metal1 to Metal3 with every other wire
  held, and spliced back into the patched layout (Floorplan and clocking,
  section Using a spare; run record Release 1.2).
- `signoff/sonora_change.toml` signs the change off with the same locked
  limits, the resynthesized copy as `files.synth`, the changed copy as the
  design and bench, the frozen section, and `cells_added`, `cells_removed`,
  `cells_resized` and `cells_moved` at 0 as goals. The frozen section lists
  under `layers` the layers that must stay as they were (Via3 to
  TopMetal2), since the sign-off compares what it names.

In a fresh clone of `8ee998a` with an empty build folder, `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` rebuilt release 1.1 from RTL and signed it
off as before (SIGNOFF PASS with 30 checks passed, its recorded figures
unchanged, its GDS equal to the signed-off one on every layer, every own
check passing), then built the change on it. The change's sign-off gave
SIGNOFF PASS with 31 checks passed and none failing, the lock compared, and
every own check passed on the changed layout, in 2 hours 6 minutes for the
whole command. `signoff run signoff/sonora_change.toml --release` on the same build then gave SIGNOFF PASS with 32 checks passed, the record of figures included (16 of 16), and the release bars met; release mode skipped the kit's extra DRC rules (over 10,000 cells), which the run before had checked, and density is not checked. `make checks-fault` then showed every own check failing on its planted fault, the change's new ones included (run record Own checks on planted faults). The figures that `--record`
wrote are committed in `runs/signoff.csv` (the rows of `sonora_change`;
release 1.1's rows did not move), and the run is described in the run
record Release 1.2. The commits after `8ee998a` add the run's records and
figures to `runs/`, `doc/` and this file, and change no RTL, flow,
constraint or check. CI (`.ci/run` with an empty home folder and an empty
build folder) passed on `8ee998a` in 20 minutes (`ci-7`), beside the
release run.

The design is **signed off** in release 1.2, and the pending list is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one set per 48 `clk_dsp` cycles | 48 cycles a set | `release-1.2`, bench `test=workload` |
| Cells | about 31,000 | 30,623 at synthesis of the changed copy, 39,524 placed and routed (as release 1.1), 11 of the 1,160 spares used | `release-1.2` |
| Change | metal only, no cell added, removed, resized or moved | `cells_added`, `cells_removed`, `cells_resized`, `cells_moved` 0, 26 nets rerouted, layers Metal1 to Metal3 and Via1 to Via2 | `release-1.2`, frozen check |
| Setup slack, all modes, all corners | 0 or better | +0.078 ns (func and capture, slow) | `release-1.2` |
| Hold slack, all modes, all corners | 0 or better | +0.051 ns (func and shift, fast) | `release-1.2` |
| Insertion delay `clk_dsp`, func and capture | 2.7 ns at most | 2.16 ns slow, 0.95 ns fast | `release-1.2`, own check |
| Insertion delay `clk_afe`, func and capture | 2.7 ns at most | 1.35 ns slow, 0.57 ns fast | `release-1.2`, own check |
| Skew `clk_dsp` / `clk_afe`, func and capture | 0.6 ns / 0.8 ns | 0.22 / 0.16 ns slow, 0.12 / 0.07 ns fast | `release-1.2`, own check |
| Clock-path transition, every tree, mode and corner | 0.4 ns (constraints) | 0.233 ns worst (slow) | `release-1.2`, own check |
| Static IR drop | 3% per rail | 0.13% (1.39 mV) | `release-1.2` |
| Power, workload | none | 43.95 mW, 12.94 mW of it clock | `release-1.2` |
| DRC, LVS | clean | clean, 12 of 12 LVS items | `release-1.2` |
| Controller check | exact pulses, no partial pulse | pass, both domains, both counts | `release-1.2`, own check |
| Scan chains | eight, every flop but the controllers' and the unused spares | 8 chains, 6,136 flops, shift passes | `release-1.2`, own check |
| Spare cells | every flip-flop within the reach of the spares left | 57 clusters untouched and 9 spares left in cluster 7, worst flip-flop 186.0 um of 195 um | `release-1.2`, own check |
| Mutants of the new logic | each killed | 15 of 15 | `release-1.2`, `make change-mutants` |
| Die | 1,899.45 x 1,266.30 um, fixed at RTL freeze | 1,899.45 x 1,266.30 um (goal holds) | `release-1.2` |
| Hand-off views | match the block | LEF and pin order equal to release 1.1's; Liberty check of ten models passes | `release-1.2`, own checks |

Against release 1.1 (`release-1.1`):

| Figure | `release-1.1` | `release-1.2` |
|---|---|---|
| Cells placed and routed | 39,524 | 39,524 |
| Registers | 6,151 | 6,152 |
| Wire length | 1,981,780 um | 1,982,546 um |
| Setup / hold, worst | +0.078 / +0.051 ns | +0.078 / +0.051 ns |
| Recovery `clk_dsp` reset, worst | +2.558 ns | +2.558 ns |
| Power, workload | 43.94 mW | 43.95 mW |
| `clk_dsp` insertion / skew, slow | 2.16 / 0.22 ns | 2.16 / 0.22 ns |
| `clk_dsp` insertion / skew, fast | 0.95 / 0.12 ns | 0.95 / 0.12 ns |

Closed in release 1.2: the model check now holds early and late times to
2 ps and fails on the late model handed over as the early one (it could not
tell them apart at 3% or 10 ps), and the clock and control-net reports share
one scaled extraction (`scripts/parasitics.tcl`). The spares have now been
used for a metal-only change.

These are open:

- A no-pen report needs all amplitudes of both axes at zero (specification,
  section Centroid), so with noise on any coil a pen-free scan still reports
  a pen and is sent at every scan. The change therefore saves wake-ups only
  while the front end delivers no signal above the baseline. The request
  defines a no-pen report by the pen bits, so this was not changed (design
  review, Change review: release 1.2, F1).
- The bench does not take a report in the cycle where the report register
  is taken with both places full, with no-pen or invalid reports, nor reset
  `clk_afe` or `clk_ring` with quiet set (findings F4 and F5).
- The new logic sits on cluster 7, next to the pins that it connects
  (`report_valid`, the report header and the report interface's gates 80 to
  100 um away), not on cluster 8 in the middle of the report interface's
  flip-flops, 145 to 190 um from those pins. For the same reason its clock
  comes from leaf `clk_dsp_regs_l1_189`, 40 um away, which clocks the
  centroid's flip-flops and the chain neighbour `u_cent.peak[6]_reg`; the
  nearest leaf of the report interface with room (`clk_dsp_regs_l1_207`) is
  115 um away. Its setup and hold against the report interface keep +0.97
  and +0.28 ns.
- The global router does not count the held wires against its capacity, so
  its congestion map of the change says nothing; five routing runs found
  the router's markers at held neighbours one at a time (run record
  Release 1.2).
- The final database of the change is read back from the spliced DEF, not
  edited in place. The cell, pin and layer figures match release 1.1's, and
  the hand-off models differ from release 1.1's by 0.1 ps at most.
- Early models are derived by our own script from the layout's earliest
  arrivals, neither model holds the 5% derate, and at the fast corner the
  check can't tell early from late (the gap is within its 2 ps). There is
  no capture model and no typical `shift` model.
- The control trees' leaf groups are cut by position and can straddle a
  bank, a leaf with an antenna diode drives nine pins, and the control-net
  report follows the scan enable tree only through buffers.
- The hand-off SPEF uses the kit's nominal extraction rules scaled in
  capacitance, and SRAM paths rest on the kit's macro models.
- The bank clock antenna of `elec-1` was not fixed at its cause.
- `flow/control_trees.tcl` repeats the macro keep-off of `flow/cts.tcl`,
  left so because release 1.1's flow scripts stay as they were built.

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

and `bash .ci/run` adds coverage and mutants, the own report tests (`make
report-test`), the 16 no-pen mutants (`make nopen-mutants`, each killed by
a bench run or an own report test), the flow through placement with the
floorplan check (macros, pins, layers, chains, the spare cells and their
leaves), and the early sign-off on the placed database.

`make signoff` rebuilds everything from a clean checkout: release 1.3 to
GDS, ECO included, the hand-off views, the whole sign-off and the project's
own checks (`make checks`): scan shift through every chain, four-state
reset, clock controllers, clock insertion, skew and clock-path transition of
every tree, the register groups' gates (enable slack and hold across gated
links, `make check-gates`), TopMetal2 spacing, the floorplan check on the
signed-off layout, the hand-off LEF against the layout and against release
1.2's abstract, the Liberty models, the report tests and the gating tests.
`make checks-fault` shows each own check failing on a planted fault.
`make power-report` breaks the sign-off's power down by group, unit and
part of the clock network, and `make power-estimate STAGE_DB=...` estimates
it on a stage before routing. `make load-report` counts how often each
register group loads on the workload, `make control-nets` reports the reset
and scan enable trees, and `make spare-reach` the spare clusters' reach and
leaves.

## Rebuilding and the hand-off views

`make signoff` from a clean checkout repeats release 1.3. The flow runs at
`THREADS=8` and gives the same results on every run (the stage stamps hold
the thread count, so another count rebuilds from synthesis). `make
handoff` writes the hand-off views to `build/flow/handoff`: GDS
(`sonora.gds`), LEF abstract, late Liberty models at the slow, typical and
fast corners and early ones beside them, `shift` models (late and early) at
the slow and fast corners, the Verilog netlist, SPEF a corner, the SDC of
`func`, `shift` and `capture`, the scan chain list and the pin order, which
is also committed as `doc/sonora_pins.txt`. The abstract equals release 1.2's in size,
pins, pin shapes and obstructions, which cover the whole block on Metal1 to
Metal5 (`scripts/lef_compare.py`). The integration notes in
`doc/` describe the views and how they were made, and Clock controller
programming is the test team's note. `make picture-routed` draws the routed
layout from the GDS.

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
| `flow/`, `scripts/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO, GDS, views, power estimate and own checks |
| `eco/` | release 1.2's record: its RTL, model and bench patches, its gate list and the mutants of its new logic |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | benches and inputs of the project's own checks and tests, the no-pen mutants |
