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
under `runs/`). Partition figures are from commit 2e47a3a and top figures
from commit 9ff9c07, both on the RTL of the freeze (commit ab17e40). SRAM
timing rests on its typical-only model, so paths through the SRAMs are
estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sample clock, partition | 13.333 ns at ss_100C_1v60, 5% OCV, 400 ps setup uncertainty | setup +0.780 ns extracted, both modes at three corners | corr_signoff_2 |
| Sample clock, top | as above | +0.196 ns on the partition's views; flat -1.035 ns (TNS -89.156 ns, 233 endpoints, open) | trg_signoff_1 |
| Hold | 50 ps uncertainty, also at ff_n40C_1v95 | partition +0.052 ns; top +0.002 ns on the views, +0.027 ns flat | corr_signoff_2, trg_signoff_1 |
| Port budgets | 65% in, 45% out, 40% on AHB-Lite | pass at both levels | corr_signoff_2, trg_signoff_1 |
| Partition utilization | 50% at 2.5:1 | 50.30% routed, core 427.80 x 1,068.96 um (aspect 2.4987), die 437.00 x 1,079.84 um | corr_route_9 |
| Routing layers | partition met1 to met4, top met1 to met5 | both levels routed with 0 router violations; the top has 210 antenna nets (open) | corr_route_9, trg_route_3 |
| Channels between partitions | at most 30 um | 10.12 um | trg_signoff_1 |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.012%; top passes with ideal supplies on its met5 pins | corr_signoff_2, trg_signoff_1 |
| DRC and LVS | none | partition 0 DRC, LVS clean; top fails both (12 cells, the SRAMs among them, off their positions in the merged GDS, and rule errors where the misplaced SRAM shapes overlap cells; open) | corr_signoff_2, trg_signoff_1 |
| Trigger latency | at most 14 cycles | 13 cycles | trg_signoff_1 |
| Throughput | four normalized scores per cycle, no stalls | 4.0 scores per cycle | trg_signoff_1 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 100% and 99.6% | CI, commit 1682373 |
| Mutants | 85% of all, 70% of control | partition 30/30 and 13/20 (open); top 27/30 and 19/20 | CI, corr_signoff_2 |
| Template length | 24 to 32 taps, size-driven | 24 taps | first synthesis |
| Partition size | about 19,000 cells | 26,354 logic cells at synthesis, 30,852 placed | corr_signoff_2 |
| Top's own size | about 15,000 cells | 41,801 logic cells at synthesis, 54,619 placed | trg_place_4, trg_signoff_1 |
| All levels | about 91,000 cells placed | 178,027 placed (223,942 with taps) | trg_signoff_1 |

The design is not signed off. `signoff run` in full gives SIGNOFF OPEN on
the partition (26 checks pass; electrical and mutants stand in
`signoff/pending`). On the top the first full run (trg_signoff_1) passes
timing, bench, coverage, mutants, equivalence, placement, routing, grid,
power and static drop, and ends in SIGNOFF FAIL. Each failed check is now
listed in `signoff/pending`, and the unread `htrans[0]` is allowed with its
reason, but the run has not been repeated with them.
The RTL is frozen (specification, section 9). What is open:

- flat timing of both levels misses setup by 1.035 ns at ss_100C_1v60 on
  the partitions' result registers into the normalizers' first stage: flat
  timing clocks `u_corr2` and `u_corr3` about 0.9 ns later than `u_corr0`
  and `u_corr1`, which the abstract views do not show ("Top sign-off runs");
- the top's crossing entries, which name RTL paths that the final netlist
  renames (92 crossings unlisted);
- the top's GDS places 12 cells, the mirrored SRAMs among them, away from
  their database positions, so LVS does not compare and DRC finds rule
  errors where the misplaced SRAM shapes overlap cells;
- 210 antenna nets at the top, left by the route stage to the ECO stage;
- slew at the top (SRAM port 1 address pins tied by one `conb_1` each, nets
  with several diodes), 48 input ports without a buffer, and clock skew
  (0.805 ns) and clock slew at tt (646 ps) on the load bus registers;
- the gate-level bench on the synthesized top fails 9 of 12 runs from seed
  3, with equivalence to the RTL proved; the cause has not been analysed;
- the partition's slew at ss_100C_1v60 (22 pins, worst 0.873 ns against
  0.75 ns); the ECO stage (`flow/eco.tcl`) repairs it in a scratch run
  (corr_eco_1) but is not yet a stage of the build;
- the partition's control mutants (13 of 20 against a bar of 14), whose seven
  survivors are not reached from the pins;
- `+test=bypass_reset` fails: with `test_mode` high, a 3 ns `rst_n` between
  two `clk` edges resets the partitions but not the loader's tag, which
  breaks the interface's reset rule. The specification gives no shortest
  pulse in test mode, and the run is kept out of the sign-off list
  ("Pastor-TRG verification plan", section 6);
- the partition's result budget of the n+7 normalizer stage (11.26 ns against
  9.77 ns), and the cell counts, which exceed the estimates at both levels.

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
16 minutes in a clean clone with an empty HOME.

Each level is built by stage with `make DESIGN=pastor_corr gds` and
`make DESIGN=pastor_trg gds` (floorplan, scan, grid, placement, clock tree,
global route with antenna repair, detailed route, fill, GDS). Each stage
writes a checkpoint under `build/<level>/`, runs on a pinned thread count (8
for the partition, 7 for the top), and is run again only when the content of
its inputs changes. The top reads the
partition's views (`make DESIGN=pastor_corr views`: LEF, and Liberty for each
corner written in a session of its own from the routed partition).

`make handoff` gathers GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
in `build/handoff/`. `make signoff` rebuilds both levels to GDS, runs
`signoff` on each and then the project's own scripts (flat timing across both
levels, the measurement script, the scan shift and four-state runs, each with
its bad input), and writes each verdict and result to
`build/signoff/summary.txt`. It takes hours and runs outside CI. Its steps
have each been run on the routed levels (trg_signoff_1), but the target has
not yet been run end to end.
