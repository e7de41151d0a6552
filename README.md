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
5aa7e48 (corr_signoff_5, rebuilt unchanged as corr_signoff_6), and the top's
from its build at commit 767625e on those views (route trg_route_14, ECO
stage trg_eco_7, judged by trg_signoff_8), both on the RTL of the freeze
(commit ab17e40). SRAM timing rests on its
typical-only model, so paths through the SRAMs are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample clock, partition | 13.333 ns at ss_100C_1v60, 5% OCV, 400 ps setup uncertainty | setup +0.506 ns extracted (func, ss); +1.378 ns tt, +1.727 ns ff | corr_signoff_5 |
| Sample clock, top | as above | +0.183 ns on the partition's views (func, ss); flat +0.159 ns | trg_signoff_8, flat |
| Hold | 50 ps uncertainty, also at ff_n40C_1v95 | partition +0.051 ns; top +0.010 ns on the views; flat +0.002 ns at ss, -0.063 ns at ff on two `hresetn` removal paths (open) | corr_signoff_5, trg_signoff_8, flat |
| Port budgets | 65% in, 45% out, 40% on AHB-Lite | pass at both levels | corr_signoff_5, trg_signoff_8 |
| Partition port budgets | one set for all four instances | every group holds in all four but the results: top side up to 11.149 ns against 10.666 ns, and up to 0.532 ns below the -min of 0 ns (open) | trg_signoff_8, flat |
| Partition utilization | 50% at 2.5:1 | 50.42% routed, core 427.80 x 1,068.96 um, die 437.00 x 1,079.84 um | corr_signoff_5 |
| Routing layers | partition met1 to met4, top met1 to met5 | both levels routed with 0 router violations; the top has 1 antenna net (open) | corr_signoff_5, trg_signoff_8 |
| Channels between partitions | at most 30 um | 10.12 um | trg_signoff_2 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.020%; top 0.866% at the partition pins fed at its met5 strap ends, sum 0.886% (VPWR) and 0.870% (VGND) | corr_signoff_5, make measure on trg_signoff_8 |
| DRC and LVS | none | 0 DRC and LVS clean at both levels | corr_signoff_5, trg_signoff_8 |
| Trigger latency | at most 14 cycles | 13 cycles | trg_signoff_8 |
| Throughput | four normalized scores per cycle, no stalls | 4.0 scores per cycle | trg_signoff_8 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.6% | corr_signoff_5, trg_signoff_8 |
| Mutants | 85% of all, 70% of control | partition's own bench 30/30 and 20/20; top 27/30 and 19/20 | corr_signoff_5, trg_signoff_8 |
| Template length | 24 to 32 taps, size-driven | 24 taps | first synthesis |
| Partition size | about 19,000 cells | 26,354 logic cells at synthesis, 31,024 placed | corr_signoff_5 |
| Top's own size | about 15,000 cells | 41,801 logic cells at synthesis, 57,398 placed | trg_signoff_8 |

`signoff run` gives SIGNOFF PASS on the partition (corr_signoff_5, 28
checks), and `signoff run --release` passes on it too (29 checks). The top is
not signed off. Its build at commit 767625e (trg_route_14 and the ECO stage
trg_eco_7) passes 27 checks in trg_signoff_8, slack, clocks (port skew
0.322 ns against 0.5 ns), crossings, gatesim, DRC and LVS among them, and
with the rows of `signoff/pending` as committed after it, antenna and
electrical are the classes left open. On this layout the project's own
measurement, scan shift and four-state runs pass, and each fails on its bad
input as it must. Flat timing meets setup in both modes at ss_100C_1v60 and
ff_n40C_1v95, and fails on the result budget and on hold at two input port
paths at ff_n40C_1v95. What is open:

- slew at the top: 432 pins over 0.75 ns at ss_100C_1v60, none at the other
  corners (worst 1.070 ns), on 77 load bus nets between partitions, each
  driven by a repeater from placement over a long route with 2 to 33 diodes
  into a partition pin. A slew repair on the routed top changed 408 nets,
  and its detailed route held 454 violations after 40 minutes (trg_eco_6),
  so the ECO stage balances the port taps and repairs hold only (run record
  "Top ECO route", section 5);
- one antenna net at the top (838.29 against 400 on met3 at
  `u_corr1/ld_data[25]`): each diode round routes the nets with new diodes
  again, and some come back over their ratio on a longer route;
- flat hold at ff_n40C_1v95 on two input port paths, where flat timing
  counts the input delay from a partition register's clock ("Pastor-TRG
  timing budgets", section 8): -0.063 ns from `scan_in[24]` into
  `ld_data[134]_reg`, a load bus register whose port tap the ECO stage made
  later, and -0.005 ns from `smp_data[29]` into `capture_data[29]_reg`;
- the diode rounds of the route stage each run in a session of their own
  (commit c60bbdd), since a retry inside a session that the router stopped
  on DRT-1231 kept 1,742 violations (trg_route_13); the retry from the
  round's input routed to 0 (trg_route_14). The partition was rebuilt on
  this machine from the committed files and gives SIGNOFF PASS with the
  figures of corr_signoff_5 (corr_signoff_6);
- the partition's result budget: stage n+7 needs 13.325 ns of the 13.333 ns
  period over both sides, and meets flat setup only through the late clock of
  the top's result capture registers, which also breaks the -min of 0 at the
  result pins by up to 0.121 ns ("Pastor-TRG timing budgets", section 4);
- the partition's power at sign-off is now that of its own testbench (28.57
  mW of random windows and loads), a stress case rather than the workload's
  15.18 mW, and the top counts each partition at that figure;
- the cell counts, which exceed the estimates at both levels.

The envelope revision (ENV_ALLOW) is specified in "Pastor-TRG envelope
revision" and kept as a patch in `eco/`, with its model, cases and benches
(`make eco-test` passes). Its functional ECO on the signed partition
(`make DESIGN=pastor_corr eco-partition`, about 3 hours on 3 threads) ran
end to end in corr_feco_4 at commit 188597f: equiv, frozen, antenna, DRC and
LVS pass, with 475 instances changed (goal: under 1,000), setup +0.040 ns at
ss_100C_1v60 and hold +0.046 ns at ff_n40C_1v95. Its sign-off
(`signoff/pastor_corr_eco.toml`) gave SIGNOFF FAIL, and its misses now stand
in `signoff/pending`: 72 slew pins, 3 capacitance pins, clock slew at tt_025C_1v80 and 0.303 ns of
port skew, all at `load_data[171]_reg`, which the last repair pass resized
and moved 69.9 um with no pass after it (run record "Partition envelope
ECO"). A last pass that keeps the registers in place (corr_feco_5, a scratch
run) passed port skew but missed setup by 0.328 ns, so it was taken back.
The last pass at commit fb086b8 keeps the registers in place, sizes on
estimates only for the nets that it changes, and routes again the nets
still over slew and the slow clock nets. On a scratch copy of corr_feco_4's
pass-2 database (corr_feco_6) it gave setup +0.520 ns and port skew
0.194 ns, but still SIGNOFF FAIL on 29 slew pins and 93 clock pins over
150 ps at tt_025C_1v80, since the fresh routes came back as long. `make`
now builds that last pass, which has not been run end to end, so the
pending rows of `pastor_corr_eco` still give corr_feco_4's figures.
The top's envelope ECO, the hand-off and release 1.0 have not been done.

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
the top's ECO stage balances its port taps and repairs hold). Each stage
writes a checkpoint under `build/<level>/`, runs on a pinned thread count (8
for the partition, 12 for the top, which is built after it), and is run
again only when the content of its inputs changes. The top reads the
partition's views (`make DESIGN=pastor_corr views`: LEF, and Liberty for each
corner written in a session of its own from the routed partition).

`make handoff` gathers GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
in `build/handoff/`. `make signoff` rebuilds both levels to GDS, runs
`signoff` on each and then the project's own scripts (flat timing across both
levels, the measurement script, the scan shift and four-state runs, each with
its bad input), and writes each verdict and result to
`build/signoff/summary.txt`. It takes hours and runs outside CI. Its last
run end to end from a clean checkout was at commit 4a260c3 (trg_signoff_2),
with SIGNOFF PASS for the partition, SIGNOFF FAIL for the top, and a pass
from every script and its bad input. The figures of the status table come
from the stage builds and sign-off runs that it names, not from one
`make signoff` of a clean checkout.
