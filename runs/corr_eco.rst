=====================
Partition slew ECO
=====================

Run corr_eco_1 repairs the routed partition of corr_route_9 in place with
``flow/eco.tcl``, which opens ``6_2_route``, repairs it, routes the changed
nets and saves ``6_3_eco``. It ran at commit 5264083 on 4 threads, beside
the top's detailed route on 8 threads, in a scratch folder holding copies of
``6_2_route.odb`` and the route stage's two SPEF files. The final database
and GDS were then made as the finish and GDS steps make them, and judged by
``signoff run`` with a copy of ``signoff/pastor_corr.toml`` whose two layout
files point at them.

1 Cause
=======

corr_signoff_2 failed electrical at ss_100C_1v60 on 22 pins (record
"Partition sign-off"). The route stage's own extraction gave the same
figures:

::

    ANTENNA_143/DIODE                       0.75    0.87   -0.12 (VIOLATED)
    output5373/A                            0.75    0.87   -0.12 (VIOLATED)
    scan_out_buf_5/X                        0.75    0.87   -0.12 (VIOLATED)
    load_data[125]_reg/Q                    0.75    0.75   -0.00 (VIOLATED)
    load_beat[1]_reg/Q                      0.75    0.75   -0.00 (VIOLATED)

Nine pins are on ``scan_out_5``, where the buf_2 at x = 417 um drives the
port's output buffer at x = 19 um and seven diodes beside it. The other
thirteen are load bus register outputs and their loads, just at the limit.

2 Fix
=====

The stage reads the route stage's SPEF files rather than extracting. On
``6_2_route.odb``, ``extract_parasitics`` rewrote every wire in its own
order, and a DEF written after it held 462 patch rectangles where the one
written before held 2,608. A database saved after it would have lost the
router's patches.

``repair_design`` with a slew and capacitance margin of 10% found 8 nets
over 0.675 ns and resized 8 cells, with no buffers. ``repair_timing`` found
no setup endpoint under its 0.05 ns margin and 2 hold endpoints under
0.05 ns, and inserted 2 hold buffers. The cells that changed are listed
below.

.. table:: Cells changed by corr_eco_1

   =========================  =================  =================  ============
   Cell                       Before             After              Moved um
   =========================  =================  =================  ============
   ``scan_out_buf_5``         buf_2              buf_4              30.8
   ``load_beat[1]_reg``       sdfxtp_1           sdfxtp_2           35.4
   ``load_beat[2]_reg``       sdfxtp_1           sdfxtp_2           10.5
   ``load_data[69]_reg``      sdfxtp_1           sdfxtp_2           87.5
   ``load_data[125]_reg``     sdfxtp_1           sdfxtp_2           82.8
   ``_23427_``                o21ai_0            o21ai_1            0
   ``_41426_``                inv_1              inv_2              0
   ``hold5809``               dlygate4sd3_1      buf_2              0
   ``hold5821``               none               dlygate4sd3_1      new
   ``hold5822``               none               dlygate4sd3_1      new
   =========================  =================  =================  ============

The two new delay cells are on ``win_data[11]`` and ``win_data[19]``. All
other cells were locked during legalization, so the wider flops had to find
room away from the crowded south-west corner, up to 87.5 um from where they
stood. Repair had already dropped the wires of the 33 nets on these cells,
so the stage's own wire removal found nothing left to remove. The detailed
route started from 478 violations and was clean after 9 passes, and no net
broke an antenna rule, so no antenna round ran.

3 Results
=========

The table below compares corr_route_9 with corr_eco_1. Sign-off figures are
from its own extraction, and flow figures from the route and ECO stages'
extraction with the kit's max and min rules.

.. table:: corr_route_9 against corr_eco_1

   ====================================  ===============  ===============
   Figure                                corr_route_9     corr_eco_1
   ====================================  ===============  ===============
   Slew pins over 0.75 ns, ss            22               0
   Worst slew ss ns, sign-off            0.873            0.706
   Worst slew ss ns, flow                0.873            0.706
   Func setup ss ns, sign-off            +0.780           +0.779
   Func setup tt ns, sign-off            +1.513           +1.512
   Func setup ff ns, sign-off            +1.801           +1.801
   Func hold ss ns, sign-off             +0.386           +0.383
   Func hold tt ns, sign-off             +0.135           +0.134
   Func hold ff ns, sign-off             +0.052           +0.052
   Shift setup ss ns, sign-off           +12.832          +12.619
   Setup ss ns, flow                     +0.635           +0.634
   Hold ff ns, flow                      +0.045           +0.053
   DRC and router violations             0 and 0          0 and 0
   Antenna nets                          0                0
   LVS                                   clean            clean
   Cells                                 30,852           30,854
   Utilization                           50.30%           50.30%
   Wire um                               973,077          973,770
   Power on the workload mW              15.19            15.20
   Static drop, VPWR                     0.215 mV         0.213 mV
   Port register skew ss ns              0.151            0.147
   ====================================  ===============  ===============

The worst slew is now ``g_lane[0].u_lane.shadow_upper[7]_reg/D``, 44 ps
inside the limit. The worst hold path at ff_n40C_1v95 is still
``g_lane[10].u_lane.shadow_lower[2]_reg`` to ``live_lower[2]_reg``, which the
hold repair left at +0.052 ns, above its margin. Die, rows, tracks and every
pin of the final DEF equal those of corr_route_9. The stage ran three times
with the same figures, and its SPEF files from the last run, made with the
script as committed, equal those of the run that sign-off judged except for
their date.

The full sign-off run passed 26 checks, among them slack, clocks, drc, lvs,
routing, antenna, gatesim (24 of 24), equiv, rtl, ir and record, and ended
as below:

::

    FAIL  electrical   13 of 14 items passed, 543 s
        fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row
        pastor_corr:electrical:slew/*/ss_100C_1v60: remove the row
    OPEN  mutants      1 of 2 items passed, 786 s
    SIGNOFF FAIL pastor_corr (not signed off): 26 passed; failed: electrical; open: mutants

Every slew and capacitance item passes, so the one failure is the pending row
of the slew miss, which must be removed once the ECO database is the
partition's. The control mutants stay open as before.

The run times on 4 threads are given below.

.. table:: Run times of corr_eco_1

   ==========================================  ==============
   Step                                        Time
   ==========================================  ==============
   ECO stage in all                            8.0 to 9.8 min
   Detailed route, pin access included         6.6 min
   Pin access                                  1.9 min
   Finish                                      8 s
   GDS                                         6 s
   ``signoff run --only electrical,timing``    1.8 min
   ``signoff run`` in full                     13.2 min
   ==========================================  ==============

4 Not run
=========

- The stage is not yet a make target, and ``flow/finish.tcl`` still opens
  ``6_2_route``, so the finish step ran in a folder where that name is a link
  to ``6_3_eco.odb``.
- The partition's LEF and Liberty views were not written again, so the top
  and flat timing do not see the two new delay cells on the window inputs.
  Flat timing, the scan shift and the four-state runs were not made on the
  ECO netlist.
- The antenna rounds after the detailed route and a router stop on a pin
  without access (DRT-1231) were not met, so neither path of the stage has
  run. The stage has no recovery for DRT-1231.
- Nothing checks that the route stage's SPEF files belong to the database
  that is opened. Nets that repair changes are timed with wire load models
  until the stage extracts again at its end.
