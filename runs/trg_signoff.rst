=================
Top sign-off runs
=================

Run trg_signoff_1 is the first full ``signoff run`` of ``pastor_trg``, on the
routed top of trg_route_3 and the partition of corr_route_9, at commit
9ff9c07 with the pending list and the unread-input entry for ``htrans[0]``
of the next commit. It ran with ``-j 8`` and ``--record``.

Results
=======

Timing on the partition's Liberty views passes every slack item in both
modes at all three corners. The worst slacks are listed below.

.. table:: Worst slack of trg_signoff_1 (abstract partition views)

   ======  ==============  ==========  ==========
   Mode    Corner          Setup ns    Hold ns
   ======  ==============  ==========  ==========
   func    ss_100C_1v60    +0.196      +0.186
   func    tt_025C_1v80    +2.748      +0.030
   func    ff_n40C_1v95    +3.300      +0.002
   shift   ss_100C_1v60    +9.942      +0.186
   shift   tt_025C_1v80    +11.549     +0.030
   shift   ff_n40C_1v95    +12.204     +0.002
   ======  ==============  ==========  ==========

No setup or hold endpoint fails, so TNS is zero in every mode and corner.
The checks below failed. Each stands in ``signoff/pending`` with its figure.

.. table:: Failed checks of trg_signoff_1

   ===========  ===================================  ===============================================
   Check        Item                                 Figure
   ===========  ===================================  ===============================================
   crossings    unlisted/func, two entries           92 crossings unlisted, entries name RTL paths
   lvs          gds/cells, compare                   12 cells off their database positions in the GDS
   antenna      nets                                 210 nets, worst ratio 4,146.55 against 400
   electrical   slew at three corners, both modes    2,008 pins at ss, worst 6.642 ns (SRAM addr1)
   electrical   port_buffers                         48 input ports without a buffer
   clocks       port_skew/func/ss_100C_1v60/clk      0.805 ns against 0.5 ns (ld_data registers)
   clocks       slew at tt_025C_1v80                 646 ps against 150 ps on 9 clock pins
   gatesim      synth, 9 of 12 runs                  fail from seed 3 (template 33 reported)
   drc          gds/cells, 17 rule items             li.3 23,251, m1.7 13,898, m1.2 13,235 and more
   ===========  ===================================  ===============================================

The first run also failed ``structure`` on the unread input ``htrans[0]``.
The AHB-Lite slave tells a transfer by ``htrans[1]`` alone, so the input is
now listed under ``[[allow]]`` with that reason, and a partial run passed
``structure`` with it. The SRAMs' port 1 address pins are driven by one
``conb_1`` for all nine pins of each SRAM, which gives the 6.6 ns slew, and
nets with several antenna diodes reach 2.99 ns. Bench, coverage, mutants,
equivalence, placement, routing, grid, power and static drop passed.

The drc check took 42 minutes. Its rule errors lie in the fabric strip
below the south SRAM row and along the north edges of the south SRAMs, where
the SRAM shapes that the merged GDS puts off their database positions
overlap the cells, so the GDS merge of the mirrored SRAMs is the first fix.
Read back with KLayout, the merged GDS holds each SRAM as a mirror about the
x axis at its DEF origin, without the macro's height of 416.54 um, so each
SRAM lies one height below its place in the database (``u_sram_c1`` spans
-300.8 to 115.8 um in y).
The run ended in SIGNOFF FAIL, with 21 checks passed, since the pending rows
and the ``[[allow]]`` entry were written after it. Its figures are recorded
in ``runs/signoff.csv`` by ``--record``. Levels stays open while the
partition's run is OPEN.

Flat timing
===========

``make flat FLAT_SOURCE=signoff`` reads the final netlists and the SPEF of
both levels that sign-off extracted, links the four partitions, and reads
each partition's SPEF with ``-path``. Every net is annotated.

.. table:: Flat timing against the abstract run

   ======  ==============  ==================  ==============  ==========
   Mode    Corner          Flat setup ns       Flat hold ns    Abstract
   ======  ==============  ==================  ==============  ==========
   func    ss_100C_1v60    -1.035 (TNS -89.2,  +0.190          +0.196
                           233 endpoints)
   func    ff_n40C_1v95    +3.107              +0.027          +0.002
   shift   ss_100C_1v60    +9.942              +0.190          +0.186
   shift   ff_n40C_1v95    +12.204             +0.027          +0.002
   ======  ==============  ==================  ==============  ==========

The flat misses are the partitions' result registers into the normalizers'
first stage (``u_corr2/res_corr[4]_reg`` to ``u_norm2.margin_sum[41]_reg``
is the worst). Flat timing clocks the registers of ``u_corr2`` and
``u_corr3`` at 6.39 ns on average at ss_100C_1v60, those of ``u_corr0`` and
``u_corr1`` at 5.46 ns and the top's own at 5.33 ns. On the worst path the
launch clock reaches the partition's register at 6.769 ns and the capture
clock the top's register at 5.169 ns, so 1.6 ns of the cycle is lost. The
abstract run takes the partition's side of the path from the Liberty's
clock-to-output, and does not show the east partitions late. Why the top's
tree reaches ``u_corr2`` and ``u_corr3`` about 0.9 ns later than the west
pair has not been traced. Hold is 25 ps better flat at ff_n40C_1v95 than on
the views.

Measurements
============

``make measure`` reads the final databases of both levels and the bench.

.. table:: Measured figures of trg_signoff_1

   ==============================  ==========================
   Figure                          Value
   ==============================  ==========================
   Partition utilization           50.30%, core 427.80 x 1,068.96 um
   Channels between partitions     10.12 um
   SRAM channels                   60.26 um in a row, 66.26 um between rows
   Top cells, taps                 54,619 and 22,215
   Cells of all levels             178,027 (223,942 with taps)
   Clock skew, top registers ss    1.650 ns over 2,518 registers (flat)
   Clock skew, each partition ss   0.319 ns
   Latency                         13 cycles
   Throughput                      4.0 scores per cycle
   ==============================  ==========================

The scan shift run passed on the final netlists: 32 chains of the top (its
own 8 and the 24 of the partitions) and the 6 of the partition, with no
mismatch, and the bypassed chain failed as it must. The four-state run
passed on the final top netlist (``trig_valid`` at 420 clk edges,
``hreadyout`` and ``hresp`` at 280 hclk edges), and failed with ``rst_n``
unknown, as it must.

Second run
==========

Run trg_signoff_2 is the top's part of the first ``make signoff`` from a
clean checkout, at commit 4a260c3, on the routed top of trg_route_4 and the
partition of corr_signoff_4. The partition's views now carry its wires, the
merged GDS reads the macros' LEFs, every non-clock input has a buffer and
every constant pin its own tie cell. Its last check, drc, ended 16 minutes
after the start on 8 cores.

crossings, gatesim, lvs, drc and port_buffers now pass. The renamed
crossing entries match all 95 crossings, the bench's power-on reset lets
every gate-level start pass, the SRAMs and partitions sit at their database
places in the GDS (LVS compared 262,058 instances and 52,868 nets), and DRC
ran its 236 rules clean. ``levels`` passes on the partition's SIGNOFF PASS.

.. table:: Worst slack of trg_signoff_2 (partition views with wires)

   ======  ==============  ==========  ==========
   Mode    Corner          Setup ns    Hold ns
   ======  ==============  ==========  ==========
   func    ss_100C_1v60    +0.387      +0.107
   func    tt_025C_1v80    +2.638      -0.005
   func    ff_n40C_1v95    +3.219      -0.012
   shift   ss_100C_1v60    +9.478      +0.107
   shift   tt_025C_1v80    +11.386     -0.005
   shift   ff_n40C_1v95    +12.103     -0.012
   ======  ==============  ==========  ==========

Setup TNS is zero everywhere. The hold miss is one endpoint,
``u_window1.samples[15]_reg`` to the scan input of
``u_ctrl.read_data[15]_reg``, which the route stage's extraction also shows
(-0.011 ns). The run ended in SIGNOFF FAIL, with 26 checks passed, because
that hold miss and one SRAM output over its capacitance limit had no
pending row. Both are for the ECO stage, which the top's build does not run
yet (record "Top clock tree and routing", section "Route on the corrected
views").

.. table:: Misses of trg_signoff_2, each listed in signoff/pending

   ===========  ===================================  ===============================================
   Check        Item                                 Figure
   ===========  ===================================  ===============================================
   slack        hold at tt and ff, both modes        1 endpoint, -0.012 ns at ff_n40C_1v95
   electrical   slew at ss and tt, both modes        1,778 pins at ss, 90 at tt, worst 1.508 ns
   electrical   capacitance at ss, both modes        u_sram_e1 dout0[11], 27.94 fF against 27.56 fF
   antenna      nets                                 185 nets, e.g. 1,637 against 400 (met3)
   clocks       port_skew/func/ss_100C_1v60/clk      0.519 ns against 0.5 ns (u_sram_e2.csb_reg)
   clocks       slew at tt_025C_1v80                 613.67 ps against 150 ps on 11 clock pins
   ===========  ===================================  ===============================================

Run trg_signoff_3 repeated the top's run at commit b8aa146, with these rows
in ``signoff/pending`` and the same layout, and gave SIGNOFF OPEN with 26
checks passed and antenna, slack, clocks and electrical open. Its figures
equal those of trg_signoff_2.

The slew misses are nets that the antenna repair at global route loaded
with diodes after the slew repair there (worst on ``place22881/A`` and
``ANTENNA_1167/DIODE``). The SRAM address ties that gave 6.6 ns before now
have one tie cell each.

Flat timing of trg_signoff_2
============================

``make flat`` on the final netlists and sign-off parasitics of both levels
now agrees with the abstract run. The east partitions are still clocked
0.43 ns after the west pair, but the views now show it, and the tree and
repair allowed for it.

.. table:: Flat timing against the abstract run of trg_signoff_2

   ======  ==============  ==============  ==============  ====================
   Mode    Corner          Flat setup ns   Flat hold ns    Abstract setup/hold
   ======  ==============  ==============  ==============  ====================
   func    ss_100C_1v60    +0.311          +0.107          +0.387 / +0.107
   func    ff_n40C_1v95    +3.277          -0.012          +3.219 / -0.012
   shift   ss_100C_1v60    +9.478          +0.107          +9.478 / +0.107
   shift   ff_n40C_1v95    +12.103         -0.012          +12.103 / -0.012
   ======  ==============  ==============  ==============  ====================

Setup TNS is zero in every flat session. The flat hold miss is the same
endpoint as on the views. Setup at ss is 76 ps worse flat than on the views,
on the partitions' result paths into the normalizers.

.. table:: Clock arrival in flat timing of trg_signoff_2 (min, mean, max ns)

   ==================  ====================  ====================
   Registers           ss_100C_1v60          ff_n40C_1v95
   ==================  ====================  ====================
   Top (2,518)         5.274, 5.819, 6.338   1.909, 2.124, 2.308
   SRAMs (12 pins)     5.593, 5.807, 6.196   2.082, 2.151, 2.257
   u_corr0             5.258, 5.427, 5.574   1.901, 1.972, 2.033
   u_corr2             5.684, 5.852, 6.000   2.068, 2.140, 2.201
   ==================  ====================  ====================

.. table:: Measured figures of trg_signoff_2

   ==============================  ==========================
   Figure                          Value
   ==============================  ==========================
   Partition utilization           50.30%, core 427.80 x 1,068.96 um
   Channels between partitions     10.12 um
   SRAM channels                   60.26 um in a row, 66.26 um between rows
   Top cells, taps                 55,904 and 22,215
   Cells of all levels             179,320 (225,235 with taps)
   Clock skew, top registers ss    1.064 ns over 2,518 registers (flat)
   Clock skew, each partition ss   0.316 ns
   Latency                         13 cycles
   Throughput                      4.0 scores per cycle
   ==============================  ==========================

Third run
=========

Runs trg_signoff_4 and trg_signoff_5 judge the top of trg_route_5, finished
from its route stage, on the views of corr_signoff_5, at commit 0c88880
with the pending rows of trg_signoff_3. trg_signoff_4 (3 jobs, its own output
folder) failed on three checks. Its
hold, capacitance and clock slew rows had nothing left to fail under them,
since the designed tree, the SRAM pin buffers and the route stage's hold
repair had removed those misses, and its port skew and slew had new figures.
With those rows removed and the others given the new figures, trg_signoff_5
(6 jobs, ``--record``) gave SIGNOFF OPEN with 27 checks passed and antenna,
clocks and electrical open.

.. table:: Top figures of trg_signoff_2/3 and trg_signoff_4/5

   ===================================  ====================  ====================
   Figure                               trg_signoff_2/3       trg_signoff_4/5
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.387 / +2.638 /     +0.075 / +2.595 /
                                        +3.219 ns             +3.185 ns
   Hold WNS func, ss / tt / ff          +0.107 / -0.005 /     +0.133 / +0.034 /
                                        -0.012 ns             +0.018 ns
   Setup WNS shift, ss / tt / ff        +9.478 / +11.386 /    +9.339 / +11.224 /
                                        +12.103 ns            +11.998 ns
   Setup and hold TNS                   hold -0.012 ns        0
   Slew pins over 0.75 ns, ss / tt      1,778 / 90            1,305 / 1
   Pins over capacitance                1                     0
   Antenna nets                         185                   182
   Clock slew at tt, worst              613.67 ps             125.16 ps
   Port skew at clk, ss                 0.519 ns              0.783 ns
   Clock insertion, top mean, ss        5.819 ns              5.611 ns
   Power (partitions at their own run)  146.51 mW             200.07 mW
   Static drop (sign-off, met5 pins)    \\-                    0.060%
   Placed cells of the top              55,904                55,007
   DRC, LVS, crossings, gatesim         pass                  pass
   ===================================  ====================  ====================

The power rose because each partition now counts at the 28.57 mW of its own
testbench's run (corr_signoff_5), where the system testbench had given 15.18
mW. The project's own scripts ran on these layouts afterwards (flat timing,
the measurement, the scan shift and four-state runs, each with its bad
input); their results are in the README.

Fourth run
==========

Run trg_signoff_6 judges the top of trg_route_8 (commit 907ef1a, finished
at commit 4806a69 on the views of corr_signoff_5) with 12 jobs and
``--record``, against the pending rows of trg_signoff_5. It gave SIGNOFF
OPEN with 27 checks passed and antenna, clocks and electrical open, the same
classes as before with smaller figures. ``signoff/pending`` now gives its
figures.

.. table:: Top figures of trg_signoff_4/5 and trg_signoff_6

   ===================================  ====================  ====================
   Figure                               trg_signoff_4/5       trg_signoff_6
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.075 / +2.595 /     +0.291 / +2.502 /
                                        +3.185 ns             +3.135 ns
   Hold WNS func, ss / tt / ff          +0.133 / +0.034 /     +0.220 / +0.091 /
                                        +0.018 ns             +0.046 ns
   Setup WNS shift, ss / tt / ff        +9.339 / +11.224 /    +9.518 / +11.341 /
                                        +11.998 ns            +12.063 ns
   Slew pins over 0.75 ns, ss / tt      1,305 / 1             1,010 / 9
   Antenna nets                         182                   6
   Port skew at clk, ss                 0.783 ns              0.715 ns
   Power (partitions at their own run)  200.07 mW             200.37 mW
   DRC, LVS, crossings, gatesim         pass                  pass
   ===================================  ====================  ====================

Flat timing, the measurement, scan shift and four-state runs were not run
on this layout.

Fifth run
=========

Run trg_signoff_7 judges the top of trg_route_14 (commit c60bbdd, finished
from the route stage) with 12 jobs and ``--record``, against the pending rows
of trg_signoff_6. It gave SIGNOFF FAIL with 27 checks passed: antenna and
clocks open, and electrical failed, since one capacitance pin is over and
no pending row covers it.

.. table:: Top figures of trg_signoff_6 and trg_signoff_7

   ===================================  ====================  ====================
   Figure                               trg_signoff_6         trg_signoff_7
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.291 / +2.502 /     +0.182 / +2.479 /
                                        +3.135 ns             +3.111 ns
   Hold WNS func, ss / tt / ff          +0.220 / +0.091 /     +0.250 / +0.063 /
                                        +0.046 ns             +0.011 ns
   Setup WNS shift, ss / tt / ff        +9.518 / +11.341 /    +8.909 / +10.958 /
                                        +12.063 ns            +11.817 ns
   Slew pins over 0.75 ns, ss / tt      1,010 / 9             425 / 5
   Capacitance pins over, ss            0                     1
   Antenna nets                         6                     2
   Port skew at clk, ss                 0.715 ns              0.727 ns
   Power (partitions at their own run)  200.37 mW             200.58 mW
   DRC, LVS, crossings, gatesim         pass                  pass
   ===================================  ====================  ====================

No endpoint fails setup or hold, so TNS is zero in every mode and corner.
The misses, as the tool gives them:

::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst place21848/X 366.8 fF (at most 353.4)
    fail slew/func/ss_100C_1v60: 425 pins over; worst ANTENNA_5054/DIODE 1.622 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 5 pins over; worst ANTENNA_5054/DIODE 0.9477 ns (at most 0.75)
    fail port_skew/func/ss_100C_1v60/clk: 0.72672 ns (at most 0.5), ld_data[155]_reg/CLK at 5.357, mean 6.084
    fail nets: 2 nets break an antenna rule: net21848 on met4 at u_corr1/ld_data[96] (ratio 4899.90, at most 3304.16)

The 425 slew pins lie on 77 nets, most of them load bus nets between
partitions with 2 to 33 diodes each, driven by a buf_2 to clkbuf_8 placed at
the placement stage. The port taps still leave the load bus registers of the
fabric taps early. On the signoff parasitics at ss_100C_1v60 their clock
arrives 0.37 ns later than on the global route at a spine port register
(``trig_score[3]_reg``, 5.654 against 5.283 ns), and the difference builds
up on the trunk nets, whose routed capacitance is 15 to 50% above the
global-route estimate (0.396 against 0.279 pF on the spine trunk). The spine
taps have more trunk levels than the fabric taps, so they fall behind. The
next stage (run record "Top ECO route") balances the taps on the routed
parasitics and repairs the slews on the routed database.
Flat timing, the measurement, scan shift and four-state runs were not run
on this layout.

Sixth run
=========

Run trg_signoff_8 judges the top of trg_eco_7 (commit 767625e, finished from
the ECO stage) with 12 jobs and ``--record``. It passed 27 checks. The port
skew check passed at 0.322 ns, so its pending row was reported as one under
which nothing fails, and it was removed. With that row gone the same layout
is SIGNOFF OPEN, with antenna and electrical open.

.. table:: Top figures of trg_signoff_7 and trg_signoff_8

   ===================================  ====================  ====================
   Figure                               trg_signoff_7         trg_signoff_8
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.182 / +2.479 /     +0.183 / +2.480 /
                                        +3.111 ns             +3.111 ns
   Hold WNS func, ss / tt / ff          +0.250 / +0.063 /     +0.250 / +0.060 /
                                        +0.011 ns             +0.010 ns
   Setup WNS shift, ss / tt / ff        +8.909 / +10.958 /    +8.908 / +10.958 /
                                        +11.817 ns            +11.816 ns
   Slew pins over 0.75 ns, ss / tt      425 / 5               432 / 0
   Worst slew, ss                       1.622 ns              1.070 ns
   Capacitance pins over, ss            1                     0
   Antenna nets                         2                     1
   Port skew at clk, ss                 0.727 ns              0.322 ns
   Power (partitions at their own run)  200.58 mW             200.59 mW
   DRC, LVS, crossings, gatesim         pass                  pass
   ===================================  ====================  ====================

No endpoint fails setup or hold on the views, so TNS is zero in every mode
and corner. The project's own runs on this layout (``FLAT_SOURCE=signoff``,
``SIM_STAGE=6_final``) gave these results.

.. table:: Project scripts on trg_signoff_8

   ================  ======  ==============================================
   Script            Result  Figures
   ================  ======  ==============================================
   flat              FAIL    setup +0.159 ns (func, ss), hold +0.002 ns at
                             ss and -0.063 ns at ff (2 endpoints), 7
                             budget breaks in the results group
   flat-bad          pass    fails on its bad input, as it must
   flat-budget-bad   pass    fails on its bad budget, as it must
   measure           pass    static drop 0.886% (VPWR), 0.870% (VGND)
   measure-bad       pass    fails on its bad input, as it must
   scan-shift        pass    32 chains, 1,322 cycles, 0 mismatches
   scan-shift-bad    pass    fails on its bad input, as it must
   four-state        pass    trig_valid at 420 clk edges
   four-state-bad    pass    fails on its bad input, as it must
   ================  ======  ==============================================

Flat timing in both modes, as the script gives it:

.. table:: Flat timing of trg_signoff_8, both levels placed and extracted

   ======  ==============  ==========  ==========  ===========
   Mode    Corner          Setup WNS   Hold WNS    Hold TNS
   ======  ==============  ==========  ==========  ===========
   func    ss_100C_1v60    +0.159      +0.002      0.000
   func    ff_n40C_1v95    +3.241      -0.063      -0.067
   shift   ss_100C_1v60    +8.908      +0.002      0.000
   shift   ff_n40C_1v95    +11.816     -0.063      -0.067
   ======  ==============  ==========  ==========  ===========

The hold misses are ``scan_in[24]`` into ``ld_data[134]_reg`` (-0.063 ns),
whose port tap the ECO stage made later, and ``smp_data[29]`` into
``capture_data[29]_reg`` (-0.005 ns). Both input delays are counted from
``u_corr0/tag_n4_reg/CLK`` in flat timing. The budget breaks are those of
the results group ("Pastor-TRG timing budgets", section 4): top side up to
11.149 ns against 10.666 ns, and up to 0.532 ns below the -min of 0 ns.

Seventh run
===========

Run trg_signoff_9 judges the top of trg_eco_8 (the one-pass slew repair by
driver size, scripts uncommitted; run record "Top ECO route", section 6)
with 6 jobs, in a folder of its own and without ``--record``. It passed 29
checks. Electrical stayed open on 16 slew pins at ss_100C_1v60 in both modes
(worst 0.767 ns at ``u_norm1.margin_sum[37]_reg/SCD``), the same pins as
the flow's report. Antenna failed only because its pending row no longer
matched a miss: no net is over its ratio.

.. table:: Top figures of trg_signoff_8 and trg_signoff_9

   ===================================  ====================  ====================
   Figure                               trg_signoff_8         trg_signoff_9
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.183 / +2.480 /     +0.136 / +2.433 /
                                        +3.111 ns             +3.088 ns
   Hold WNS func, ss / tt / ff          +0.250 / +0.060 /     +0.246 / +0.065 /
                                        +0.010 ns             +0.012 ns
   Setup WNS shift, ss / tt / ff        +8.908 / +10.958 /    +8.909 / +10.959 /
                                        +11.816 ns            +11.817 ns
   Slew pins over 0.75 ns, ss           432                   16
   Worst slew, ss                       1.070 ns              0.767 ns
   Antenna nets                         1                     0
   Port skew at clk, ss                 0.322 ns              0.288 ns
   Power (partitions at their own run)  200.59 mW             200.60 mW
   DRC, LVS, crossings, gatesim         pass                  pass
   ===================================  ====================  ====================

Eighth run
==========

Run trg_signoff_10 judges the top of trg_eco_9 (the ECO stage in three
passes; run record "Top ECO route", section 6) with 9 jobs and
``--record``. It passed 28 checks. Antenna and electrical failed only
because their pending rows no longer matched a miss: no net is over its
ratio and no pin over a slew or capacitance limit, at any corner. Both rows
were removed, and run trg_signoff_11 judged the same layout again with 9
jobs and ``--record``, in a folder of its own.

.. table:: Top figures of trg_signoff_9 and trg_signoff_10

   ===================================  ====================  ====================
   Figure                               trg_signoff_9         trg_signoff_10
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.136 / +2.433 /     +0.132 / +2.427 /
                                        +3.088 ns             +3.085 ns
   Hold WNS func, ss / tt / ff          +0.246 / +0.065 /     +0.247 / +0.065 /
                                        +0.012 ns             +0.012 ns
   Setup WNS shift, ss / tt / ff        +8.909 / +10.959 /    +8.909 / +10.959 /
                                        +11.817 ns            +11.817 ns
   Slew pins over 0.75 ns, ss           16                    0
   Antenna nets                         0                     0
   Port skew at clk, ss                 0.288 ns              0.288 ns
   Clock slew, worst                    122.8 ps              122.8 ps
   Power (partitions at their own run)  200.60 mW             200.60 mW
   DRC, LVS, crossings, gatesim         pass                  pass
   ===================================  ====================  ====================

No endpoint fails setup or hold on the views, so TNS is zero in every mode
and corner. The project's own runs on this layout (``FLAT_SOURCE=signoff``,
``SIM_STAGE=6_final``, on trg_signoff_10's folder) gave these results.

.. table:: Project scripts on trg_signoff_10

   ================  ======  ==============================================
   Script            Result  Figures
   ================  ======  ==============================================
   flat              FAIL    setup and hold met in both modes at both
                             corners, budget breaks in the results group
                             (7 at ss_100C_1v60, 4 at ff_n40C_1v95, func)
   flat-bad          pass    fails on its bad input, as it must
   flat-budget-bad   pass    fails on its bad budget, as it must
   measure           pass    static drop 0.886% (VPWR), 0.870% (VGND)
   measure-bad       pass    fails on its bad input, as it must
   scan-shift        pass    32 chains, 1,322 cycles, 0 mismatches
   scan-shift-bad    pass    fails on its bad input, as it must
   four-state        pass    no X or Z on the checked outputs after reset
   four-state-bad    pass    fails on its bad input, as it must
   ================  ======  ==============================================

The first measure run started beside flat timing and stopped on flat's
missing figures, and it passed when run again after it.

.. table:: Flat timing of trg_signoff_10, both levels placed and extracted

   ======  ==============  ==========  ==========  ===========
   Mode    Corner          Setup WNS   Hold WNS    Hold TNS
   ======  ==============  ==========  ==========  ===========
   func    ss_100C_1v60    +0.103      +0.247      0.000
   func    ff_n40C_1v95    +3.207      +0.019      0.000
   shift   ss_100C_1v60    +8.909      +0.247      0.000
   shift   ff_n40C_1v95    +11.817     +0.019      0.000
   ======  ==============  ==========  ==========  ===========

The hold misses of trg_signoff_8 at ``scan_in[24]`` and ``smp_data[29]`` are
gone, since the ECO stage now repairs the clk inputs' hold 0.15 ns below
their budget. What fails is the results group's budget ("Pastor-TRG timing
budgets", section 4): top side up to 11.186 ns against 10.666 ns at
``u_corr1/res_corr[19]``, and up to 0.522 ns below the -min of 0 ns at
``u_corr0/res_valid``. Flat clocks at ss_100C_1v60 are 6.030 / 1.397 ns
(mean / skew) at the top's registers, 5.550 to 5.601 / 0.384 ns in the
partitions, 5.535 / 0.249 ns at the SRAMs and 1.553 / 0.098 ns for hclk.

Run trg_signoff_11 gave SIGNOFF PASS with 30 checks passed and no row of
``signoff/pending`` in use for the top. ``signoff run --release`` on the
same layout (trg_release_1, 9 jobs, a folder of its own, without
``--record``) passed 31 checks.

Ninth run
=========

The LINK read repair of commit 1af71fd changes the top's ``hclk`` logic
(``PENDING`` reads ``link_pending | down_seen``; run record "LINK read in
every hclk cycle across rst_n"). The databases of trg_signoff_11 were not on
the build machine, so both levels were built again by ``make`` from the
committed files at commit 1af71fd, at the pinned thread counts (8 for the
partition, 12 for the top, 8 for the top's ECO stage). A metal ECO on a
rebuilt copy of the old top would have needed the RTL before the repair as
its base, so the repair was taken by this new run, and no ECO script was
written for it.

The partition is unchanged by the repair. Its rebuild (corr_signoff_7,
``signoff run`` with 4 jobs) passed 28 checks with the figures of
corr_signoff_5: setup +0.50568 ns, hold +0.051487 ns, 977,833 um of wire
and 28.568 mW.

The top's stages took the times below (``build/pastor_trg/runtimes.txt``).

.. table:: Stage times of the top build at commit 1af71fd

   =====================  ========  ==========================================
   Stage                  Time      Result
   =====================  ========  ==========================================
   synthesis              66 s
   global placement       686 s
   clock tree             250 s     setup +0.079 ns (ss), hold -0.028 ns (ff)
   global route           667 s     setup -0.390 ns, 0 overflow
   detailed route         4,397 s   0 violations after 24 passes
   antenna rounds         2,095 s   166, 15, 1, then 0 nets over the ratio
   ECO stage, 3 passes    3,643 s   393 slew pins to 15, then 0; setup
                                    +0.275 ns, hold +0.013 ns
   finish and GDS         24 s
   =====================  ========  ==========================================

The flow's figures use its own extraction. Flat timing on the parasitics of
trg_signoff_13 and corr_signoff_7 (``make flat``, ``FLAT_SOURCE=signoff``),
on the layout of the clock leaf stage below, meets setup and hold in both modes at both corners, with every driver
annotated. It fails on the result budget only, as before: the top side
takes up to 11.199 ns against 10.666 ns (``u_corr0/res_tag`` at
ss_100C_1v60), and the top needs up to 0.338 ns below the -min of 0 ns
(``u_corr3/res_energy[16]``).

.. table:: Flat timing of trg_signoff_13 (ns)

   ======  ============  =========  ========
   Mode    Corner        Setup WNS  Hold WNS
   ======  ============  =========  ========
   func    ss_100C_1v60  +0.261     +0.294
   func    ff_n40C_1v95  +3.236     +0.012
   shift   ss_100C_1v60  +9.543     +0.294
   shift   ff_n40C_1v95  +12.048    +0.012
   ======  ============  =========  ========

Flat clocks at ss_100C_1v60 are 5.741 / 1.241 ns (mean / skew) at the top's
registers, 5.353 to 5.366 / 0.384 ns in the partitions, 5.311 / 0.217 ns at
the SRAMs and 1.546 / 0.133 ns for ``hclk``.

The same run on the parasitics of trg_signoff_12, before the clock leaf
stage, gave the same figures to the picosecond but for two budget margins
(``rst_n`` 0.324 ns, the window group 2.991 ns). ``make flat-slack-bad`` ran
on both and failed as it must, each time with the budget table of the flat
run's func session unchanged::

    FAIL  setup WNS -13.579 ns, TNS -3021.060 ns over 489 endpoints, worst at hrdata[2]_reg/D
    flat_timing.tcl failed on setup slack with the budgets intact, as it must

Run trg_signoff_12 was started on the new layout with 8 jobs and
``--record``, and stopped once its layout, logic and timing checks, run alone
(trg_signoff_12a, 6 jobs, ``--only`` in a folder of its own), had all passed
but clocks::

    FAIL  clocks       14 of 16 items passed, 235 s
            fail slew/func/tt_025C_1v80: 150.48 ps (at most 150), u_norm0.margin_carry[29]_reg/CLK; 2 of 2671 pins over
            fail slew/shift/tt_025C_1v80: 150.48 ps (at most 150), u_norm0.margin_carry[29]_reg/CLK; 2 of 2671 pins over

The pin hangs on ``clknet_3_4_0_clk_result024383``, a leaf of the result
capture tree whose driver (``clkbuf_3_4_0_clk_result024383``, clkbuf_16)
the tree builder placed at x = 495 um, while its 12 registers lie at x = 176
to 276 um, 217 um from the driver. The wire sets the slew, so a larger
driver cannot help. Of the 317 leaves of the top, the next farthest lies
140 um from its registers' box.

A last stage on the routed top (``flow/pastor_trg/clock_leaf.tcl``, run
trg_clock_1, 236 s) moves every leaf driver more than 200 um from its
registers' box to the box centre, legalizes it with every other cell
locked, and routes its two nets again. It moved this one buffer (13.7 um of
legalization) and routed 2 nets with 0 violations and 0 antenna nets. The
flow's figures did not move (setup +0.275 ns at ss, hold +0.013 ns at ff).
The stopped whole run trg_signoff_12 was started again on this layout as
trg_signoff_13, with ``signoff/pending`` without the clock slew row, and
its layout and timing checks alone (trg_signoff_13a) pass: the clock slew
at tt_025C_1v80 is now 131.83 ps at ``u_norm0.margin_carry[14]_reg/CLK``,
setup +0.27212 ns and hold +0.012096 ns. Its clocks check failed only on
the pending row, which it read before the row was removed::

    fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row pastor_trg:clocks:slew/*/tt_025C_1v80: remove the row

.. table:: Top figures of trg_signoff_11 and trg_signoff_13a

   ===================================  ====================  ====================
   Figure                               trg_signoff_11        trg_signoff_13a
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.132 / +2.427 /     +0.272 / +2.517 /
                                        +3.085 ns             +3.140 ns
   Hold WNS func, ss / tt / ff          +0.247 / +0.065 /     +0.294 / +0.084 /
                                        +0.012 ns             +0.012 ns
   Setup WNS shift, ss / tt / ff        +8.909 / +10.959 /    +9.543 / +11.309 /
                                        +11.817 ns            +12.048 ns
   Slew pins over 0.75 ns, worst        0, 0.749 ns           0, 0.749 ns
   Antenna nets                         0                     0
   Clock slew, worst                    122.8 ps              131.83 ps (tt)
   Port skew at clk, ss                 0.288 ns              0.242 ns
   ===================================  ====================  ====================

The project's own runs on the layout of trg_clock_1 (``FLAT_SOURCE=signoff``,
``SIM_STAGE=6_final``, on trg_signoff_13's folder) gave these results. The
same runs on the layout before the clock leaf stage gave the same results.

.. table:: Project scripts on trg_signoff_13

   ================  ======  ==============================================
   Script            Result  Figures
   ================  ======  ==============================================
   flat              FAIL    setup and hold met in both modes at both
                             corners, budget breaks in the results group
                             (6 at ss_100C_1v60, 3 at ff_n40C_1v95, func)
   flat-bad          pass    fails on its bad input, as it must
   flat-budget-bad   pass    fails on its bad budget, as it must
   flat-slack-bad    pass    fails on setup slack with the budgets intact
   measure           pass    static drop 0.886% (VPWR), 0.870% (VGND)
   measure-bad       pass    fails on its bad inputs, as it must
   scan-shift        pass    32 chains, 1,322 cycles, 0 mismatches
   scan-shift-bad    pass    fails on its bad input, as it must
   four-state        pass    no X or Z on the checked outputs after reset
   four-state-bad    pass    fails on its bad input, as it must
   ================  ======  ==============================================

Run trg_signoff_13 gave SIGNOFF PASS with 30 checks passed and no row of
``signoff/pending`` in use for the top: setup +0.272 ns and hold
+0.012 ns, 0 DRC errors, LVS clean, clock slew 131.83 ps, port skew
0.242 ns, 200.36 mW on the workload at tt_025C_1v80, lines 100% and
branches 99.6% covered, 27 of 30 mutants and 19 of 20 control mutants
caught. It took 88 minutes with 10 jobs, beside the partition's envelope
ECO.

Run trg_release_2 is ``signoff run signoff/pastor_trg.toml --release -j 10``
on the same layout, in a folder of its own and without ``--record``, at
commit 1196c02. It gave SIGNOFF PASS with 31 checks in 100 minutes, beside
the partition's envelope ECO. At the release bars the top's own bench passes
its 16 runs, the mutants stay at 27 of 30 and 19 of 20, and the record
check compares every figure with those that trg_signoff_13 recorded:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pastor_trg: 31 passed; not applicable: frozen, rebuilt, faults

It passed with the project's row ``flat`` in ``signoff/pending``, whose key
names no design.

Result stage (trg_signoff_14)
=============================

The top then took a last stage on the routed database that resizes the
slow buffer of the worst result path (``flow/pastor_trg/result_drive.tcl``,
run record "Top result budget", section 3). The first version of the stage
(trg_result_1) was signed twice and both runs were stopped once a check had
failed: trg_signoff_14a failed the grid check on 12 cells that the stage
had put back without their orientation, and trg_signoff_14b, after the fix,
failed the slew limit:

::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _47571_/A 0.7507 ns (at most 0.75), _47386_/A 0.7507 ns (at most 0.75)

Run trg_signoff_14 is ``signoff run signoff/pastor_trg.toml -j 5 --record``
at commit 32bbd67 on the layout of trg_result_3, which differs from that of
trg_clock_1 by ``place18593`` (buf_4 to buf_12) and the wires of its nets.
It gave SIGNOFF PASS with 30 checks in 2 h 22 min, beside the envelope
ECO's route, with no row of ``signoff/pending`` in use for the top.

.. table:: Top sign-off before and after the result stage

   ===================================  ====================  ====================
   Figure                               trg_signoff_13        trg_signoff_14
   ===================================  ====================  ====================
   Setup WNS func, ss / tt / ff         +0.272 / +2.517 /     +0.413 / +2.517 /
                                        +3.140 ns             +3.141 ns
   Hold WNS func, ss / tt / ff          +0.294 / +0.084 /     +0.294 / +0.084 /
                                        +0.012 ns             +0.012 ns
   Setup WNS shift, ss / tt / ff        +9.543 / +11.309 /    +9.543 / +11.309 /
                                        +12.048 ns            +12.048 ns
   Slew pins over 0.75 ns, worst        0, 0.749 ns           0, 0.7493 ns
   Clock slew, worst (tt)               131.83 ps             131.83 ps
   Port skew at clk, ss                 0.242 ns              0.242 ns
   Power on the workload, tt            200.36 mW             200.36 mW
   Mutants, all and control             27/30, 19/20          27/30, 19/20
   ===================================  ====================  ====================

The worst setup path at ss_100C_1v60 is now ``u_corr1/res_corr[11]`` to
``u_norm1.margin_sum[37]_reg``. The project's own runs on this layout
(``FLAT_SOURCE=signoff``, ``SIM_STAGE=6_final``) gave the results below.

.. table:: Project scripts on trg_signoff_14

   ================  ======  ==============================================
   Script            Result  Figures
   ================  ======  ==============================================
   flat              FAIL    setup +0.388 ns at ss and hold +0.012 ns at ff,
                             met in both modes; the result budget breaks
                             (top side 11.043 ns at ``u_corr0/res_tag``,
                             0.338 ns below the -min at
                             ``u_corr3/res_energy[16]``)
   flat-bad          pass    fails on its bad input, as it must
   flat-budget-bad   pass    fails on its bad budget, as it must
   flat-slack-bad    pass    fails on setup slack with the budgets intact
   measure           pass    static drop 0.886% (VPWR), 0.870% (VGND)
   measure-bad       pass    fails on its bad inputs, as it must
   scan-shift        pass    32 chains, 1,322 cycles, no mismatch
   scan-shift-bad    pass    fails on its bad input, as it must
   four-state        pass    no X or Z on the checked outputs after reset
   four-state-bad    pass    fails on its bad input, as it must
   ================  ======  ==============================================

Run trg_release_3 (``signoff run
signoff/pastor_trg.toml --release -j 8 --out build/signoff/trg_release``)
was started on the same layout after trg_signoff_14 had recorded its
figures, and was stopped after its first checks to give the machine to the
envelope ECO's route. Run trg_release_4 is the same command with ``-j 3``,
at commit 39c8615, on the same layout, beside the envelope ECO's route. It
gave SIGNOFF PASS with 31 checks in 4 hours 21 minutes. At the release bars
the top's own bench passes its 16 runs, the mutants stay at 27 of 30 and
19 of 20, and the record check compares every figure with those that
trg_signoff_14 recorded:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pastor_trg: 31 passed; not applicable: frozen, rebuilt, faults
