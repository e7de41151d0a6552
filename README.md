# Pastor-TRG

Pastor-TRG is the waveform template-match trigger of one analog channel of an
oscilloscope acquisition ASIC, in sky130 (sky130hd cells and the kit's SRAM
macros) at 75 MHz. It takes four 8-bit samples per cycle, correlates every
window of 24 samples with a stored template, normalizes the correlation by the
window and template energies without a divider, tests the window against the
template's tolerance envelopes, and issues one trigger per peak with its
phase, template ID and score, 13 cycles after the last sample of the window.
A library of 128 templates sits in six 512x32 SRAMs, written over AHB-Lite on
the 50 MHz fabric clock, and a template loads into a shadow set in four cycles
while the live set runs.

The block is built on two levels: four identical hardened correlator
partitions (`pastor_corr`, one per sample phase) and the top (`pastor_trg`)
with the sample window, normalizers, peak picker, loader, SRAMs and the
AHB-Lite slave.

![Routed top](runs/pastor_trg_route.png)

## Status

The table below gives each target of the requirements against its measured
figure and the run that measured it (runs are listed in "Pastor-TRG run list"
under `runs/`). The partition figures come from its rebuild at commit
5aa7e48 (corr_signoff_5, rebuilt unchanged as corr_signoff_6 and, at commit
1af71fd, as corr_signoff_7). The top's come from its build by `make` at
commit 1af71fd on those views (route trg_route_15, ECO stage trg_eco_10,
clock leaf stage trg_clock_1) and the result stage of commit 32bbd67
(trg_result_3), on the RTL of the freeze (commit ab17e40) with the LINK
read repair of commit 1af71fd. They were judged by trg_signoff_14, the whole
run on that layout, with flat timing on its parasitics. SRAM timing rests on its typical-only model,
so paths through the SRAMs are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample clock, partition | 13.333 ns at ss_100C_1v60, 5% OCV, 400 ps setup uncertainty | setup +0.506 ns extracted (func, ss); +1.378 ns tt, +1.727 ns ff | corr_signoff_5 |
| Sample clock, top | as above | +0.413 ns on the partition's views (func, ss); flat +0.388 ns | trg_signoff_14, flat on it |
| Hold | 50 ps uncertainty, also at ff_n40C_1v95 | partition +0.051 ns; top +0.012 ns on the views; flat +0.294 ns at ss, +0.012 ns at ff | corr_signoff_7, trg_signoff_14, flat on it |
| Port budgets | 65% in, 45% out, 40% on AHB-Lite | pass at both levels | corr_signoff_7, trg_signoff_14 |
| Partition port budgets | one set for all four instances | every group holds in all four but the results: top side up to 11.043 ns against 10.666 ns, and up to 0.338 ns below the -min of 0 ns (open after three attempts) | flat on trg_signoff_14, trg_budget_1 |
| Partition utilization | 50% at 2.5:1 | 50.42% routed, core 427.80 x 1,068.96 um, die 437.00 x 1,079.84 um | corr_signoff_7 |
| Routing layers | partition met1 to met4, top met1 to met5 | both levels routed with 0 router violations and 0 antenna nets | corr_signoff_7, trg_signoff_14 |
| Channels between partitions | at most 30 um | 10.12 um | trg_signoff_2 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.020%; top 0.866% at the partition pins fed at its met5 strap ends, sum 0.886% (VPWR) and 0.870% (VGND) | corr_signoff_7, make measure on trg_signoff_14 |
| DRC and LVS | none | 0 DRC and LVS clean at both levels | corr_signoff_7, trg_signoff_14 |
| Trigger latency | at most 14 cycles | 13 cycles | trg_signoff_14 |
| Throughput | four normalized scores per cycle, no stalls | 4.0 scores per cycle | trg_signoff_14 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.6% | corr_signoff_7, trg_signoff_14 |
| Mutants | 85% of all, 70% of control | partition's own bench 30/30 and 20/20; top 27/30 and 19/20 | corr_signoff_7, trg_signoff_14 |
| Template length | 24 to 32 taps, size-driven | 24 taps | first synthesis |
| Partition size | about 19,000 cells | 26,354 logic cells at synthesis, 31,024 placed | corr_signoff_7 |
| Top's own size | about 15,000 cells | 41,686 logic cells at synthesis, 57,495 placed | trg_signoff_14 |

`signoff run` gives SIGNOFF PASS on both levels with the LINK read repair:
the partition (corr_signoff_7, 28 checks, with the figures of corr_signoff_5,
whose `signoff run --release` passed 29) and the top (trg_signoff_14, 30
checks, with 200.36 mW on the workload), with no pending row in use for
either. `signoff run --release` passed on the partition (corr_signoff_5,
29 checks) and on the top of trg_signoff_14 (trg_release_4, 31 checks).
The top's layout passes once
a last stage (`flow/pastor_trg/clock_leaf.tcl`) has moved one leaf buffer
of the result capture tree, which the tree builder had left 217 um from its
registers, to them: the clock slew at tt_025C_1v80 fell from 150.48 ps
(trg_signoff_12a, against 150 ps) to 131.83 ps, and setup and hold did not
move. The top's ECO stage (`flow/pastor_trg/eco.tcl`) runs three passes on the routed
top: it balances the port taps, resizes in place the driver of every net
over the slew limit (the long load bus nets that the route's diodes had
loaded), and repairs the clk inputs' hold 0.15 ns below their budget for
flat timing; 393 slew pins went to 0 (trg_eco_10), after the antenna rounds
of the route stage had taken 166 nets over the ratio to 0. The result stage
(`flow/pastor_trg/result_drive.tcl`) then resizes in place the buffer that
drove the worst result path's wire at 0.56 ns (`place18593` on
`u_corr0/res_tag`, buf_4 to buf_12), which took the result budget's top
side from 11.199 ns (trg_signoff_13) to 11.043 ns and setup at ss from
+0.272 to +0.413 ns. On this layout
flat timing meets setup and hold in both modes at ss_100C_1v60 and
ff_n40C_1v95 and fails on the result budget alone, and its bad inputs,
`make flat-slack-bad` among them, fail as they must. The scan shift and
four-state runs pass, and the measurement is listed in the run record "Top
sign-off runs". What is open:

- the partition's result budget: flat timing fails on it (a row of
  `signoff/pending`). The top side of the results group takes up to
  11.043 ns against the 10.666 ns of its share, the partition side
  2.161 ns, 13.204 ns together against the 13.333 ns period, and the top's
  late result capture clock breaks the -min of 0 at the result pins by up
  to 0.338 ns ("Pastor-TRG timing budgets",
  section 4). Three attempts have missed it: 85% outside on the partition
  (its result ports missed setup by 0.371 ns), the top's 0.60 ns result
  skew, and later result branches with hold repair against the -min on the
  routed top (trg_budget_1, top side 11.931 ns after repair, run record
  "Top result budget"). It stays open, and would close with a spare
  pipeline cycle in stage n+7, which the frozen RTL does not have;
- the worst slew of the top is 0.7493 ns against 0.75 ns, so its margin is
  thin; resizing every result buffer over 0.45 ns (trg_result_1) put two
  pins at 0.7507 ns;
- the partition's power at sign-off is that of its own testbench (28.57 mW
  of random windows and loads), a stress case rather than the workload's
  15.18 mW, and the top counts each partition at that figure;
- the cell counts, which exceed the estimates at both levels.

Both ECO levels are made by `make eco` on the frozen levels with the LINK
read repair, which the envelope patch carries too. `make DESIGN=pastor_corr
eco-partition` ran end to end on the partition of corr_signoff_7
(corr_feco_10) and gave every figure of corr_feco_9, the ECO partition made
before the repair. With the bench's probe windows (commit 2e237bb) the same
layout catches 30 of 30 mutants (corr_feco_11). `make DESIGN=pastor_trg
eco-top` ran end to end, with the incremental route of that commit, on the
frozen top of trg_clock_1 and the views of corr_feco_10 (trg_feco_17, at
commit 1196c02 with the revised sources of commit 1af71fd, whose RTL is that
of the head). The frozen top has since taken the result stage
(trg_result_3), so trg_feco_17 is not an ECO of the frozen top of record. The partition's sign-off
was run again from the tree (corr_feco_12) once the top's first sign-off
(trg_feco_17a) had failed levels and LVS on a partition configuration that
named the files by the paths of a copy of the tree.

The table below gives the targets of the envelope ECO against the sign-off
of each ECO level: the partition's corr_feco_12 (SIGNOFF PASS, and
`--release` in corr_feco_release_4) and the top's trg_feco_17 (SIGNOFF
FAIL).

| Target | Requirement | Partition, corr_feco_12 | Top, trg_feco_17 |
|---|---|---|---|
| Instances changed | under 1,000 | 589 | 250 |
| Outline and pins | unchanged | unchanged | unchanged |
| Equivalence to the revised RTL | proved | pass (2,654 registers) | pass |
| Setup, func, ss / tt / ff | met | +0.611 / +1.434 / +1.762 ns | -5.115 / +2.515 / +3.140 ns (8 endpoints miss at ss) |
| Hold, func, ss / tt / ff | met | +0.335 / +0.098 / +0.032 ns | +0.298 / +0.089 / +0.015 ns |
| Slew, capacitance, clock slew | within limits | pass | 182 slew pins and 9 capacitance pins at ss, clock slew 146.96 ps at tt (pass) |
| Antenna, DRC, LVS | none | 0, 0, clean | 3 antenna nets, 0 DRC errors, LVS clean |
| Bench, gatesim, coverage, mutants | pass | pass (mutants 30 of 30 and 20 of 20) | pass (mutants 27 of 30 and 19 of 20) |
| Power | | 29.16 mW (own bench, tt) | 202.86 mW (workload, tt; frozen 200.36 mW) |
| Static drop, both levels | 3% per rail | 0.021% inside the partition | 0.905% (VPWR), 0.888% (VGND) at the partition pins (eco_checks_4) |
| Partition LEF and the top's master | the same | | the same (macros passes) |
| Flat timing, four instances | clean | | setup -5.545 ns at ss, hold +0.015 ns at ff; load bus budget broken at `ld_data[4]` (eco_checks_4) |

The envelope revision (ENV_ALLOW) is specified in "Pastor-TRG envelope
revision" and kept as a patch in `eco/`, with its model, cases and benches
(`make eco-test` passes). Its functional ECO on the signed partition (patch,
three repair passes and four sizing passes on the routed parasitics) gives
SIGNOFF PASS with 589 instances changed against the goal of under 1,000,
setup +0.611 ns, hold +0.032 ns and worst slew 0.7385 ns (run record
"Partition envelope ECO"). Its last two sizing passes route each net over
the limit afresh on a global route without capacity, where the incremental
global route had sent them 3 to 11 times their pin box around the load bus
corner.

The top's envelope ECO (`eco/eco_top.mk`) compares the patched and frozen
netlists with the SRAMs and partitions as black boxes, copies the changed
cones into the signed top, and copies the cones of `hrdata[20:16]`, which
random patterns cannot tell apart, gate by gate. New cells take free sites
only, and a last session reads the finished layout back with the ECO
partition's LEF. The ECO top of record, trg_feco_17, was made on the frozen
top of trg_clock_1 with the touched nets routed incrementally. Its sign-off
(28 checks passed) passes equiv, rtl, bench, frozen, clocks, crossings,
routing, DRC, LVS, IR, levels and macros, and fails on the detours that the
incremental global route gives the touched load bus nets round the frozen
wires of the spine and the SRAM channel: setup -5.115 ns at ss_100C_1v60
(8 endpoints, `u_ctrl.loader_config_reg` to `u_corr3/ld_data[4]`), 182 slew
pins, 9 capacitance pins and 3 antenna nets. Flat timing with both ECO
levels (`make REVISION=eco flat`, eco_checks_4) fails as the top does, with
setup -5.545 ns at ss in func, and breaks the load bus budget at
`ld_data[4]` (a row of `signoff/pending`). The measurement, scan shift and
four-state runs pass on the ECO levels, and each bad input fails as it must
(eco_checks_4).

`make eco-top` now routes the whole patched top again
(`ECO_TOP_GLOBAL=full`): every net loses its wires, and a global route of
every net with the top's own layer adjustments places the formerly
detoured nets within about 1.3 times their pin box with no overflow.
Antennas are repaired on that global route, as in the frozen flow, before
the detailed route. Its runs on the frozen top of record reached 0 router
violations (trg_feco_19 at pass 29, trg_feco_20 and trg_feco_21 at pass 28).
Without the repair on the global route the first diode round put in 909
diodes (trg_feco_19); with it 205 (trg_feco_20). Each round reroutes the
whole top for one to two hours, so the session now writes a checkpoint after
its first route and after each round, and a stopped run goes on from the
last one (`make ECO_TOP_RESUME=1 eco-top`). The first route of
trg_feco_21, finished without its rounds and timed (trg_feco_21r with flat
timing eco_checks_5), gives setup -0.086 ns at ss_100C_1v60 on one path,
flat setup -0.086 ns and a load bus budget of 7.797 ns of 9.333 ns, where
trg_feco_17 gave -5.115 ns, -5.545 ns and 16.374 ns; but 885 slew pins on
102 long repeater nets, whose new wires run up to three times the frozen
ones, 81 antenna nets before the rounds and a hold miss of 0.012 ns at
ff_n40C_1v95 remain. Of the slew repairs tried, only the frozen flow's,
a repair on the global route's estimate in a session of its own, helped
on the global route (299 slew pins to 91, trg_feco_27). The ECO top now
has that session, judged on the global route only (trg_feco_28: 72 slew
pins and setup -0.149 ns on the estimate); no detailed route after it
has finished (trg_feco_29 was stopped in its first, at 152 violations
after 15 passes). No ECO
top is signed off, and the figures above stay those of trg_feco_17 ("Top
envelope ECO", sections 9 to 11). The incremental
ways (`ECO_TOP_GLOBAL=guides`, `boxes`, `direct`) and the repair session
behind `ECO_TOP_SIZING=1` stay in the tree, outside the default target and
CI; `guides` last ran at commit 1196c02 (trg_feco_17), and the repair
session ran to its end at commit 4853b80 (trg_feco_15) and was stopped in
its route at commit 33b78e5 (trg_feco_21s).

The ECO record ("Envelope ECO record" in `runs/`) gives what changed at
each level, the instance counts and the figures before and after.

## Release

Release 1.0 is not named. Its bar is a clean-checkout `make signoff` with
SIGNOFF PASS on every configuration, frozen and ECO, and `signoff run
--release` on each. The partition passes `--release` (corr_signoff_5), as do
the top of record (trg_release_4, on the layout of trg_signoff_14) and the
ECO partition (corr_feco_release_4). The ECO top fails its sign-off on the detours above
(trg_feco_17), so `--release` was not run on it. No clean-checkout `make
signoff` has run since commit 4a260c3; it rebuilds every level and takes
over ten hours.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | test inputs written by the project (generated files name their generator) |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts, `pastor_corr/` and `pastor_trg/` floorplans |
| `scripts/` | the project's own checks and platform preparation |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | specification, interface, review, floorplan and timing documents |
| `runs/` | run table, run records, report excerpts and layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, and the sky130A PDK at `$PDK_ROOT`
with OpenROAD-flow-scripts' sky130hd platform at `$FLOW_HOME` (used in place).
Only `signoff` gives a sign-off verdict, and only SIGNOFF PASS is signed off.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's unit tests and the case check, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition flow
through global placement with the floorplan and scan target check (and its
deliberately bad input), `signoff run --early` on the placed partition and on
the synthesized top, and the SRAM input check (and its bad input). It took
10 minutes in a clean clone with an empty HOME at commit 9d324a5.

Each level is built by stage with `make DESIGN=pastor_corr gds` and
`make DESIGN=pastor_trg gds` (floorplan, scan, grid, placement, clock tree,
global route with antenna repair, detailed route, the ECO stage, fill, GDS;
the top's ECO stage balances its port taps and repairs hold, a later stage
moves far clock leaf drivers to their registers, and a last one resizes the
slow buffer of the worst result path). Each stage
writes a checkpoint under `build/<level>/`, runs on a pinned thread count (8
for the partition, 12 for the top, which is built after it), and is run
again only when the content of its inputs changes. The top reads the
partition's views (`make DESIGN=pastor_corr views`: LEF, and Liberty for each
corner written in a session of its own from the routed partition).

`make handoff` gathers what chip assembly receives from the envelope ECO
databases into `build/handoff/`: the top's GDS, netlist and SPEF, the
partition's LEF, Liberty for each corner, netlist, SPEF and budgets, the SDC
of each mode, the flat timing reports of the ECO levels and the ECO records,
with a manifest, and stops on any missing input ("Pastor-TRG integration
notes"). `make handoff-frozen` gathers the frozen design's views in
`build/handoff_frozen/`. `make eco` builds both ECO levels from the signed
databases. `make signoff` rebuilds both levels to GDS and both ECO levels,
runs `signoff` on each of the four configurations and then the project's own
scripts (flat timing across both levels, the measurement script, the scan
shift and four-state runs, each with its bad input) on the frozen and on the
ECO levels (`REVISION=eco`), then the hand-off, and writes each verdict and
result to `build/signoff/summary.txt`. It takes hours and runs outside CI.
Its last run end to end from a clean checkout was at commit 4a260c3
(trg_signoff_2), with SIGNOFF PASS for the partition, SIGNOFF FAIL for the
top, and a pass from every script and its bad input. The figures of the status table come
from the stage builds and sign-off runs that it names, not from one
`make signoff` of a clean checkout.
