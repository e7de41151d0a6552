=========================
Partition envelope ECO
=========================

Run corr_feco_1 applies the envelope revision ("Pastor-TRG envelope
revision") to the signed partition of corr_signoff_5 as a functional ECO,
with ``make eco-partition`` at commit 9d324a5 on 4 threads, into a scratch
folder. The revised RTL is synthesized with the partition's own script, the
register cones of the two netlists are compared by simulation, and the
changed cones are copied into the routed database.

.. table:: Cones and cells of corr_feco_1

   ===================================  ==========
   Figure                               Value
   ===================================  ==========
   Registers changed                    1 (``env_ok_n5``)
   Registers added                      32
   Registers removed                    3 (``inside_part_n4``)
   Gates copied                         172
   Nets unwired, nets routed            82, 286
   Antenna rounds, diodes left          4, 0 nets
   Route violations                     0
   ===================================  ==========

``signoff run --only equiv,frozen,structure,size`` on a configuration of its
own (files.synth the revised synthesis, ``[frozen]`` start the database of
corr_signoff_5, keep ports, pins, pin order and outline) gave SIGNOFF PARTIAL
with all four checks passed. Equivalence was proved in functional mode
(``scan_en`` = 0, scan outputs not compared).

.. table:: Frozen figures of corr_feco_1 (sign-off)

   ==================  =======
   Figure              Value
   ==================  =======
   cells_added         204
   cells_removed       21
   cells_resized       0
   cells_moved         0
   nets_rerouted       783
   ==================  =======

The ECO does not yet repair timing or slews. Its own report after the route
gives setup -5.443 ns at the slow corner, hold -0.839 ns at the fast corner,
223 slew and 7 capacitance violations, so the layout was not judged by the
other checks, and the top's ECO was not run.

Run corr_feco_2
===============

1 Cause
-------

Two causes lay behind the figures of corr_feco_1. The first is in how the
ECO sessions read the constraints. The partition's SDC takes its port
budgets against the register nearest the mean clock arrival, and it does so
only when ``::clock_tree_built`` is set, as every routed stage of the flow
sets it. The ECO sessions did not set it, so the budgets fell back to the
ideal clock edge. Read again with the flag on the database of corr_feco_1,
the 2.3 ns of setup on the result ports and the hold miss at the fast corner
disappear, and one endpoint is left.

.. table:: corr_feco_1 read with and without the flag

   ======================  ===============  ===============
   Figure                  ECO's own read   flag set
   ======================  ===============  ===============
   setup WNS at ss (ns)    -5.443           -5.443
   setup TNS at ss (ns)    -107.615         -5.443
   worst result port (ns)  -2.326           +0.37
   hold WNS at ff (ns)     -0.839           +0.000
   hold TNS at ff (ns)     -1435.438        0.000
   ======================  ===============  ===============

The second cause is electrical. The one failing endpoint is
``env_ok_n5_reg/D``, at the end of the new count and compare (14 gates of
the smallest sizes). The gates are placed at the mean of their connections
and sit within about 100 um of each other, but the register they feed stays
where it was frozen, about 210 um away, and an ``o311ai_0`` drives that wire.
A second net of the cone was routed around a congested region, so that an
``xnor2_1`` drives 0.155 pF for two loads about 30 um apart. Nothing buffers
or sizes them, because the ECO had no repair step.

::

     2    0.162    5.506    4.396    9.562 ^ eco_33114_/Y (sky130_fd_sc_hd__xnor2_1)
     1    0.097    2.338    3.623   13.185 v eco_33121_/Y (sky130_fd_sc_hd__nand2_1)
     ...
     1    0.050    4.489    3.919   19.888 ^ eco_33153_/Y (sky130_fd_sc_hd__o311ai_0)
                                    -5.443   slack (VIOLATED)

The 223 slew misses are of the same kind. The five-stage ``ENV_ALLOW``
pipeline runs from the load bus registers to the cone, and each new
register drives up to 245 um with a ``sdfxtp_1``. Where a new register went
into a scan chain, the frozen register ahead of it drives the extra wire as
well.

2 Fix
-----

The sessions now read the constraints with ``::clock_tree_built`` set, and
only after the patch, because the register that the SDC takes as the port
reference could be one that the patch removes. The patch session writes its
database and then the extraction of both corners.

A repair script (``eco/functional_eco_repair.tcl``) runs twice on the
patched database, each pass on the extraction of the database before it:
``repair_design`` with 10% margins, ``repair_timing -setup`` with 0.10 ns and
``-hold`` with 0.05 ns, both without buffer removal, since that would destroy
frozen cells. The cells that repair left alone are locked around
``detailed_placement``, the nets whose pins changed or whose cells moved lose
their wires, and only those are routed again. Antenna rounds with diodes
follow in the same session. The finish script then only fills and writes
the views.

3 Results
---------

corr_feco_2 ran ``make DESIGN=pastor_corr eco-partition`` on 3 threads into
a scratch folder, with the scripts of commit 60dd9f8 and the sources of
commit 0441c05. The patch session gave the same edit as corr_feco_1. The
first repair pass crashed at its first antenna round with DRT-1231 on every
diode that had been renamed after the session's first detailed route, so the
names are now held from the start of the session, and the two repair
sessions were run again by hand with the same commands as the make target.
The figures below are the ECO's own, from the extraction of each database
with both corners loaded.

.. table:: Figures of corr_feco_1 and corr_feco_2

   ========================  ==============  ==============  ==============
   Figure                    corr_feco_1     corr_feco_2,    corr_feco_2,
                             (flag set)      patched         repair pass 1
   ========================  ==============  ==============  ==============
   setup WNS at ss (ns)      -5.443          -6.616          +0.368
   setup TNS at ss (ns)      -5.443          -6.616          0.000
   setup WNS at ff (ns)      \-              +1.666          +1.665
   hold WNS at ss (ns)       +0.196          +0.094          +0.178
   hold WNS at ff (ns)       +0.000          -0.036          +0.010
   hold TNS at ff (ns)       0.000           -0.170          0.000
   slew violations (pins)    223             272             89
   capacitance violations    7               16              1
   antenna nets              0               26              1
   route violations          0               0               0
   instances                 \-              37,128          37,257
   cells (fill and taps      31,248          \-              31,332
   aside)
   ========================  ==============  ==============  ==============

The patch added 204 cells and removed 25 (three registers and 22 dead cells
and diodes). The first repair pass resized 56 cells, added 4 slew buffers
and 24 hold buffers, moved 84 cells in all, routed 213 nets again and added
diodes in four rounds. Its detailed route started from 3,179 violations and
was clean after 11 iterations (10 minutes), and each antenna round took
about as long. Setup and hold are met at both corners, so the count cone is
no longer deep or slow once its weak drivers are sized and its long wires
buffered.

4 Open
------

The layout is not closed. The first pass leaves 89 slew pins (worst 1.52 ns
at ``allow_n4[0]_reg/D``, driven by ``allow_n3[0]_reg``), one capacitance
violation and one antenna net. The cause is the legalization with the
frozen cells locked: the repaired and added cells moved up to 262 um
(293 um in the second pass), so that new long wires appear behind the
repair. The second pass (33 slew nets and 31 hold endpoints repaired, 144
nets routed again) was stopped in its detailed route at 17 violations,
because the time for the run had run out. Neither the fill session nor the
GDS was made, and ``signoff run`` was not run on corr_feco_2, so its frozen
figures, equivalence, DRC, antenna and LVS verdicts are not known. The
``[frozen]`` table of ``signoff/pastor_corr_eco.toml`` keeps only the kinds
that corr_feco_1 showed to hold (ports, pins, pin order and outline).
Placement and the clock tree were not tried with ``except`` lists.

Run corr_feco_3
===============

1 Cause
-------

The slews that corr_feco_2 left came from its legalization. The frozen rows
hold 48% logic, but their free sites lie in gaps of a few sites between
cells, and a tap stands every 27.6 um in each row. A new or upsized
flip-flop (10 to 11 um wide) finds no gap wide enough near its place, so
detailed_placement with the frozen cells locked carried it to the nearest
gap that was. Run again on the repair database of corr_feco_2, the pass
moved its 56 resized and 28 new cells as follows.

::

    load_data[1]_reg    sdfxtp_2  resized  262.6 um  (11.50, 40.80) to (4.60, 296.48)
    load_data[3]_reg    sdfxtp_4  resized  255.6 um  (33.12, 13.60) to (60.26, 242.08)
    load_data[34]_reg   sdfxtp_2  resized  236.1 um  (60.72, 35.36) to (239.66, 92.48)

The upsized load bus registers moved furthest, often into places that other
resized registers had left, and their new wires are the long ones behind
the repair.

Once the cells stayed near their places, a second cause showed. The
incremental global route of the ECO sessions finishes with congestion
(GRT-0115) near the corner where the load bus enters, and it takes some of
the nets that lose their wires to several times their length. The routed
lengths of two such nets are listed below.

.. table:: Routed length of detoured nets

   ===============  ==========  ==========  =====================================
   Net              Frozen      Rerouted    Cause of the reroute
   ===============  ==========  ==========  =====================================
   net5749          134 um      862 um      hold5755 shifted 5.5 um
   ld_data[66]      100 um      885 um      hold5637 shifted 6.9 um
   ===============  ==========  ==========  =====================================

On net5749 this gave 0.18 pF in place of 0.03 pF and 2.70 ns of slew at
``window[15]_reg/D``. repair_design then upsized hold5755 to ``buf_6`` and
broke its hold by 0.073 ns, and the port net ld_data[66] kept 1.43 ns of
slew, since repair does not buffer a net that a port drives.

2 Fix
-----

eco/eco_place.tcl now places every new and resized cell itself, widest
first, into the row position of lowest cost within 4 rows and 40 um of its
target. The cost is the cell's own move plus the shifts of the neighbours in
its way, with 10 um added for each shifted frozen cell. Neighbours move
along their row and a neighbour that meets a tap goes just past it. Taps,
fixed cells, cells on a port net and cells on a net over 200 um are never
shifted. detailed_placement still runs afterwards with the unchanged cells
locked, and found nothing to move. The patch session places its new cells
the same way and now routes the nets of the cells it shifts.

Judged on the repair database of corr_feco_2 before routing, with the same
repair and placement estimates for every net, the two legalizations compare
as below.

.. table:: Legalization of the repair pass of corr_feco_2

   ============================  ==============  ==============
   Figure                        locked DPL      row placement
   ============================  ==============  ==============
   largest move (um)             262.6           56.5
   frozen cells shifted          0               51
   slew violations               18              0
   setup WNS at ss (ns)          +0.657          +0.657
   hold WNS at ff (ns)           +0.045          +0.045
   ============================  ==============  ==============

For the detours, the repair runs three passes, each on the extraction of the
one before, so that a later pass buffers the nets that the route before it
stretched. Delay cells are kept from repair_design, which must buffer their
nets instead of upsizing them. Antenna rounds run only in the last pass,
with a ratio margin of 30, since each round is a detailed route of the whole
partition. The second pass also takes the route report of the first, which
it looked for under a wrong name.

3 Results
---------

``make DESIGN=pastor_corr eco-partition`` ran on 3 threads into a scratch
folder with the scripts and sources of commit 8ad0a69, with no step by
hand. It stopped after the second repair pass (section 4). The patch session placed its 204 new cells
with 70 frozen cells shifted and a largest move of 98.1 um (against 155 um
before), and its route already met setup and hold. The figures below are
the ECO's own, from the extraction of each database with both corners
loaded.

.. table:: Figures of corr_feco_2 and corr_feco_3

   ========================  ==============  ==============  ==============  ==============
   Figure                    corr_feco_2,    corr_feco_3,    corr_feco_3,    corr_feco_3,
                             repair pass 1   patched         repair pass 1   repair pass 2
   ========================  ==============  ==============  ==============  ==============
   setup WNS at ss (ns)      +0.368          +0.365          +0.359          +0.364
   setup TNS at ss (ns)      0.000           0.000           0.000           0.000
   setup WNS at ff (ns)      +1.665          +1.664          +1.662          +1.663
   hold WNS at ss (ns)       +0.178          +0.305          +0.299          +0.313
   hold WNS at ff (ns)       +0.010          +0.034          +0.048          +0.051
   slew violations (pins)    89              110             118             46
   capacitance violations    1               20              8               1
   antenna nets              1               13              16              19
   route violations          0               0               0               0
   instances                 37,257          37,128          37,138          37,141
   largest move (um)         262.6           98.1            95.9            171.6
   frozen cells shifted      \-              70              39              55
   nets routed               213             483             298             248
   ========================  ==============  ==============  ==============  ==============

The first pass resized 47 cells, most of them load bus registers, and added
2 slew and 8 hold buffers, yet its slews rose from 110 to 118 pins. The
resized registers sit in the load bus corner, and the route took their nets
and those of the shifted neighbours round the congestion there. The worst
pins after the first pass were these.

::

    place5248/A                             0.75    3.09   -2.34 (VIOLATED)
    load_data[150]_reg/Q                    0.75    3.08   -2.33 (VIOLATED)
    g_lane[14].u_lane.shadow_upper[4]_reg/D    0.75    2.58   -1.83 (VIOLATED)

The second pass buffered most of them and left 46 pins (worst 1.52 ns at
``eco_23924_/X``). Its largest move, 171.6 um for ``load_data[1]_reg``,
comes from the rule that keeps cells on port nets and long nets in place,
which left no row near that register with room. Each detailed route took 10
to 16 minutes and converged from about 3,000 violations to 0, the second
pass's after 34 iterations.

4 Open
------

The run did not finish. The second pass wrote its database, extraction and
report, and then stopped on its last line.

::

    Error: functional_eco_repair.tcl, 311 invalid command name
    "/var/cache/pastor/build/pastor_corr_eco/eco_3_repair.rpt]"

The script had been edited while that session ran (commit c7453eb, which
changed the antenna rounds and the length of a comment), and the session
read the rest of the file at shifted offsets. The edit was taken back, so
the scripts are those of commit 8ad0a69 again, and no ECO script may be
edited while make runs. The third pass, the fill, the GDS and ``signoff run``
were therefore not reached, and the ``[frozen]`` figures, equivalence, DRC,
antenna and LVS verdicts of the ECO are not known. A clean run of the
target takes about two and a half hours on three threads.

The 46 slew pins after the second pass come from the incremental route's
detours in the load bus corner, which a later pass can buffer but not
prevent, and 19 antenna nets wait for the last pass. The rule that keeps
cells on port nets and on nets over 200 um in place trades shorter reroutes
for longer moves of the cells that need room, and was not compared with the
plain rule on a full run.

Run corr_feco_4
===============

1 Run
-----

corr_feco_4 is the first run of ``make DESIGN=pastor_corr eco-partition``
with no step by hand. It ran on 3 threads at commit 188597f, whose ECO
scripts are those of commit 8ad0a69, into build/pastor_corr_eco. Its base is
the partition rebuilt from the committed files by ``make DESIGN=pastor_corr
views gds``, which stands in for the database of corr_signoff_5. The top was
built with 10 threads beside it. make ended after 3 hours 6 minutes, and
``signoff run build/pastor_corr_eco/pastor_corr_eco.toml -j 3 --record``
followed (7 minutes).

The revised synthesis, the cone report and the patch session gave exactly
the figures of corr_feco_3, and so did the reports of the first two repair
passes, down to the cells shifted and the nets routed. The rebuilt partition
and the ECO are therefore both reproducible, and the causes found in
corr_feco_3 still hold. The sessions took the times below.

.. table:: Sessions of corr_feco_4

   ==================  ==========  ============================================
   Session             Minutes     Detailed route
   ==================  ==========  ============================================
   synthesis, patch    1           \-
   patch session       15          483 nets, 2,320 to 0 in 14 iterations
   repair pass 1       19          298 nets, 2,425 to 0 in 11 iterations
   repair pass 2       49          248 nets, 3,090 to 0 in 34 iterations
                                   (45 minutes)
   repair pass 3,      29          123 nets, 1,710 to 0 in 17 iterations
   route
   antenna round 1     30          145 diodes on 25 nets, 5,880 to 0 in 15
                                   iterations
   antenna round 2     35          21 diodes on 5 nets, 1,446 to 0 in 13
                                   iterations
   antenna round 3     5           3 diodes on 2 nets, 64 to 0 in 4 iterations
   fill, views, GDS    6           \-
   ==================  ==========  ============================================

2 Results
---------

Sign-off gave SIGNOFF FAIL with 27 checks passed and two failed
(electrical and clocks). Equivalence, frozen, antenna, routing, DRC, LVS,
placement, bench, gatesim and the goal of fewer than 1,000 changed
instances all passed. The failing items are these.

::

    FAIL  electrical   5 of 13 items passed, 339 s
          fail slew/func/ss_100C_1v60: 72 pins over; worst load_data[171]_reg/D 2.152 ns (at most 0.75), hold5583/X 2.149 ns (at most 0.75)
          fail capacitance/func/ss_100C_1v60: 3 pins over; worst hold5583/X 145 fF (at most 100.7), load_data[167]_reg/Q 124.6 fF (at most 102.5)
          fail slew/func/tt_025C_1v80: 7 pins over; worst load_data[171]_reg/D 1.254 ns (at most 0.75), hold5583/X 1.251 ns (at most 0.75)
          fail slew/func/ff_n40C_1v95: 2 pins over; worst load_data[171]_reg/D 0.858 ns (at most 0.75), hold5583/X 0.8555 ns (at most 0.75)
    FAIL  clocks       7 of 10 items passed, 423 s
          fail port_skew/func/ss_100C_1v60/clk: 0.30259 ns (at most 0.3), load_data[171]_reg/CLK at 3.021, mean 2.718; 1 of 451 port registers over
          fail slew/func/tt_025C_1v80: 347.5 ps (at most 150), load_data[171]_reg/CLK; 93 of 2654 pins over

The shift mode fails the same slew and clock slew items. The table below
compares the frozen partition (corr_signoff_5) with the ECO, both as
sign-off judged them.

.. table:: Sign-off of corr_signoff_5 and corr_feco_4

   ==================================  ================  ================
   Figure                              corr_signoff_5    corr_feco_4
   ==================================  ================  ================
   setup WNS, func, ss_100C_1v60       +0.506 ns         +0.040 ns
   setup WNS, func, tt_025C_1v80       +1.378 ns         +1.834 ns
   setup WNS, func, ff_n40C_1v95       +1.727 ns         +2.479 ns
   hold WNS, func, ss / tt / ff        +0.363 / +0.128   +0.253 / +0.075
                                       / +0.051 ns       / +0.046 ns
   setup WNS, shift, ss / tt / ff      +12.714 /         +12.040 /
                                       +14.113 /         +13.834 /
                                       +14.652 ns        +14.479 ns
   setup and hold TNS                  0                 0
   slew pins over, ss / tt / ff        0                 72 / 7 / 2
   capacitance pins over, ss           0                 3
   clock slew pins over, tt            0                 93 (347.5 ps)
   port skew at clk                    within 0.3 ns     0.303 ns
   antenna nets                        0                 0
   route violations                    0                 0
   cells added / removed               \-                218 / 21
   cells resized / moved               \-                45 / 191
   instances changed (goal below       \-                475
   1,000)
   DRC, LVS                            pass, pass        pass, pass
   ==================================  ================  ================

The ECO's own report after the last pass agrees on slew (72 pins) and
capacitance (3), and gave hold -0.018 ns at ff_n40C_1v95 where sign-off
found +0.046 ns.

3 Cause
-------

Every failing item leads to ``load_data[171]_reg``, the register that the
last repair pass resized and moved furthest (69.9 um). Its clock leaf net
and the net from its hold buffer ``hold5583`` were routed again after the
move, and no pass followed to repair them. Its setup path from
``ld_data[171]`` is also the worst at ss_100C_1v60 (+0.040 ns). The misses
are thus made by the last pass itself, which upsizes registers in the load
bus corner, places them where the rows have room and reroutes their nets
with nothing after it to buffer the new wires.

The antenna rounds of the last pass converged (25, 5 and 2 nets, then 0)
and took most of its time. Each round is a detailed route of the whole
partition, and the router rewired nets that the round did not touch, so
each round left misses on other nets than the one before.

.. table:: Antenna rounds of repair pass 3

   =======  ===========  ======  =====================================================
   Round    Nets before  Diodes  Nets over the ratio after the round
   =======  ===========  ======  =====================================================
   1        25           145     net5035, net5123, net5155, net5724, win_data[27]
   2        5            21      net5188, net5206
   3        2            3       none
   =======  ===========  ======  =====================================================

4 Open
------

No ECO script was changed, because the run ended with too little time left
to run a fix and judge it. The fix that the cause points to is to keep the
last pass from resizing or moving registers, so that their nets are
buffered in place, and to check the clock nets of moved registers. It was
not tried. The ECO is not signed off. Its slew, capacitance, clock slew and
port skew misses stand open with the figures above.

Run corr_feco_5
===============

1 Cause
-------

The reports of the last repair pass of corr_feco_4 (eco_4_repair) show what
that pass changed. repair_design resized 16 cells, 9 of them registers, and
row placement put ``load_data[171]_reg`` (sdfxtp_1 to sdfxtp_2) 69.9 um from
where it stood and shifted 20 neighbours, 13 of them registers, by up to
33 um. The wires of every net on those 37 cells were destroyed and routed
again, 122 nets in all, among them clock leaf nets and the scan enable net
of ``scan_en_tile_2_0`` (0.89 ns at 36 SCE pins after the route). No pass
followed to repair them.

::

    functional ECO repair 3: 17 cells placed in rows, 20 cells shifted, largest move 69.92 um (load_data\[171\]_reg)
    functional ECO repair 3: 37 cells new, resized or moved
    functional ECO repair 3: 122 nets unwired, 123 nets to route

Not every miss of corr_feco_4 comes from the moved registers, though. Some 15
slew pins stood at the same figures after the second pass and were left by
the third (``eco_23924_/X`` at 1.52 ns, the ``load_data[168]`` and
``load_data[169]`` nets at 0.83 ns), and ``wire5835``, a clkbuf_1 that the
last pass put in front of ``load_data[1]_reg/D``, reached 1.01 ns.

2 Fix
-----

In the last pass the register cell families in use are made dont_use for
the repair, so repair_design buffers the nets at a register's pins instead
of resizing it, and row placement shifts no register, clock gate or clock
buffer (eco/functional_eco_repair.tcl, eco/eco_place.tcl). A dont_touch on
the registers was tried first and stopped repair_design at once.

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_lane\[13\].u_lane.shadow_lower\[3\]_reg/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net load_data\[171\]

Passes 1 and 2 are unchanged, and corr_feco_4 showed them reproducible, so
the fix was judged on copies of the pass 2 database and extraction of
corr_feco_4 in a scratch folder. The last pass and the finish session ran
there on 3 threads with the committed scripts (only the path of
eco_place.tcl differed), the GDS was streamed with the recipe of
eco/eco.mk, and ``signoff run`` ran on that folder's configuration, written
by ``eco-partition-config``, with its own ``--out`` and without
``--record``. The pass took 1 hour 48 minutes, of which the three antenna
rounds (19, 7 and 1 nets) took 1 hour 26 minutes.

::

    functional ECO repair 3: 12 cells placed in rows, 1 cells shifted, largest move 26.14 um (eco_33146_)
    functional ECO repair 3: 13 cells new, resized or moved
    functional ECO repair 3: 32 nets unwired, 37 nets to route

3 Results
---------

Sign-off gave SIGNOFF FAIL with 26 checks passed. Slack, clocks and record
failed, and electrical stayed open under the pending rows of corr_feco_4.
Port skew passed and the misses at ``load_data[171]_reg`` were gone, but
setup failed at ss_100C_1v60 and clock slew still failed at tt_025C_1v80.
The record check failed because setup slack and changed instances differ
from the figures recorded for corr_feco_4.

::

    fail setup/func/ss_100C_1v60: -0.32795 ns (at least 0), ld_data[1] to load_data[1]_reg/D; 1 of 5292 endpoints miss, by 0.328 ns in all
    fail slew/func/ss_100C_1v60: 41 pins over; worst eco_33140_/B 2.682 ns (at most 0.75), eco_33139_/Y 2.681 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 5 pins over; worst eco_33139_/Y 94.15 fF (at most 50.36), wire5839/X 109.4 fF (at most 81.49)
    fail slew/func/tt_025C_1v80: 201.99 ps (at most 150), g_lane[7].u_lane.shadow_upper[6]_reg/CLK; 70 of 2654 pins over

The table below compares the two runs as sign-off judged them.

.. table:: Sign-off of corr_feco_4 and corr_feco_5

   ==================================  ================  ================
   Figure                              corr_feco_4       corr_feco_5
   ==================================  ================  ================
   setup WNS, func, ss_100C_1v60       +0.040 ns         -0.328 ns
   setup WNS, func, tt / ff            +1.834 / +2.479   +1.655 / +2.385
                                       ns                ns
   hold WNS, func, ss / tt / ff        +0.253 / +0.075   +0.331 / +0.117
                                       / +0.046 ns       / +0.045 ns
   setup and hold TNS                  0                 -0.328 ns setup
   slew pins over, ss / tt / ff        72 / 7 / 2        41 / 13 / 7
   worst slew, ss                      2.152 ns          2.682 ns
   capacitance pins over, ss           3                 5
   clock slew pins over, tt            93 (347.5 ps)     70 (202.0 ps)
   port skew at clk                    0.303 ns          0.201 ns
   antenna nets, route violations      0, 0              0, 0
   cells added / removed               218 / 21          222 / 21
   cells resized / moved               45 / 191          36 / 185
   instances changed                   475               464
   DRC, LVS                            pass, pass        pass, pass
   ==================================  ================  ================

The setup miss and the worst slews come from cells that the last pass still
adds or resizes. repair_design sizes new buffers on wire load models
(EST-0027), so it put ``wire5839``, a clkbuf_1, on the 109.4 fF route to
``load_data[1]_reg/D`` (1.99 ns of slew), and the net of ``eco_33139_``
carries 94.15 fF on a 50.36 fF pin limit after its load ``eco_33140_`` was
upsized and moved. With the registers held, the pass added 5 buffers, all
clkbuf_1, where corr_feco_4 added 1.

4 Open
------

``make DESIGN=pastor_corr eco-partition`` was not run again with the fix,
because it runs all five sessions again (3 hours 6 minutes in corr_feco_4)
and could not have finished before sign-off was due. build/pastor_corr_eco
therefore still holds the database of corr_feco_4, and the pending rows of
the ECO still describe it. The ECO is not signed off.

The fix ends the register moves of the last pass but not its cause: any
cell that the last pass adds, resizes or moves is routed with no repair
after it, and the pass sizes its buffers without wire parasitics. The slew misses carried over from the second pass
(``eco_23924_/X`` at 1.52 ns) stay as well.

The clock slew misses were found to start before the last pass. Clock pins
with more than 0.25 ns of slew at ss_100C_1v60 were counted on each
session's database and extraction with the ECO's own STA setup (a probe
only, not the sign-off check). The counts are listed below. The worst net
of corr_feco_5, ``clknet_4_5_0_g_lane[0].u_lane.shadow_clk``, is the worst
after pass 2 already, so the rule of the last pass would have to hold for
every pass, or the clock nets that a pass reroutes be repaired, before the
clock slew item can pass.

.. table:: Clock pins over 0.25 ns at ss_100C_1v60, by session

   ==========================  ======  ======================================
   Database                    Pins    Worst
   ==========================  ======  ======================================
   frozen partition            0       \-
   patch session               51      0.291 ns, ``clknet_leaf_174_clk_regs``
   repair pass 1               34      0.280 ns, ``clknet_4_4_0_g_lane[16]...``
   repair pass 2               77      0.305 ns, ``clknet_4_5_0_g_lane[0]...``
   corr_feco_4, final          78      0.574 ns, ``clknet_leaf_165_clk_regs``
   corr_feco_5, final          70      0.329 ns, ``clknet_4_5_0_g_lane[0]...``
   ==========================  ======  ======================================

The change of corr_feco_5 was taken back from the ECO scripts, since it
turned a setup pass into a miss of 0.328 ns, so that ``make
DESIGN=pastor_corr eco-partition`` builds corr_feco_4 again, whose misses
stand in ``signoff/pending``. The next fix must also keep the last pass from
sizing new buffers on wire-load models and repair the clock nets that every
pass reroutes.

Run corr_feco_6
===============

1 Cause
-------

corr_feco_4 and corr_feco_5 left three causes in the last repair pass. The
first is the register that pass upsized and moved, which corr_feco_5 had
cured. The second is the parasitics that repair sized on. The pass reads the
extraction of pass 2 but sets no estimate source, so every net that repair
changes or adds falls back to wire load models.

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

``estimate_parasitics -placement`` is no cure, since it replaces the
extraction of every net. Run on the pass 2 database of corr_feco_4, it took
the slew pins from 46 to 0 and setup from +0.364 ns to +0.657 ns, so repair
would have seen nothing to mend. The parasitic source can be set alone
(``est::set_parasitics_src placement``), and then only the nets that repair
invalidates get Steiner estimates.

The third cause is the clock nets. No pass moves a clock buffer, but every
detailed route, diode rounds included, rewires clock nets that it was not
given. The routed length of the clock nets of one shadow clock, against the
frozen route, is listed below, with the worst clock pin slew at ss on the
flow's extraction.

.. table:: Clock net clknet_4_5_0_g_lane[0].u_lane.shadow_clk by session

   ======================  ===============  ================
   Database                Routed length    Worst slew, ss
                           (frozen = 1)
   ======================  ===============  ================
   frozen partition        1.00             0.214 ns
   patch session           1.27             \-
   repair pass 1           1.34             \-
   repair pass 2           1.27             0.305 ns
   corr_feco_5, pass 3     1.42             0.329 ns
   ======================  ===============  ================

Sixteen clock nets had more than 0.20 ns at a register clock pin after pass
2, all driven by clkbuf_8. Signal nets grew the same way, and repair cannot
mend them. The route of ``g_lane[5].u_lane.shadow_lower[6]`` was 13 times
its frozen length after pass 2 (0.98 ns of slew), and ``eco_23924_`` drives
0.142 pF to a register 82 um away as an xor2_4, the largest of its kind.
repair_design buffers on a Steiner tree, which shows such a net as short,
so 15 of the 46 slew pins after pass 2 stayed as they were through pass 3 in
corr_feco_4 and corr_feco_5.

2 Fix
-----

The last pass (eco/functional_eco_repair.tcl, eco/eco_place.tcl) now does
the following. Passes 1 and 2 are unchanged.

* Register cell families are dont_use for the repair, and row placement
  shifts no register, clock gate or clock buffer, as in corr_feco_5.
* The parasitic source is set to placement after the extraction is read,
  so the nets that repair changes get Steiner estimates and all others keep
  their extraction.
* Input port nets are dont_touch during repair_design. With estimates it
  tried to buffer them and stopped on a kept delay cell.

  ::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'hold5787/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net win_data[31]

* Nets still over the slew or capacitance limit after repair, port nets
  aside, and clock nets with more than 0.20 ns at a register clock pin at
  ss lose their wires and are routed again.

Two other forms were tried on the same database before the route and
dropped. A clkbuf_16 in place of each slow clock driver found room only
10 um to 233 um away, since the registers around it are kept in place. A
slew margin of 20% in the last pass found 83 violations instead of 22, and
changed 68 cells instead of 11, with moves of up to 56.7 um for scan enable
buffers.

3 Run
-----

corr_feco_6 is a scratch run. Copies of the pass 2 database and extraction
of corr_feco_4 were taken to a scratch folder, and the last pass and the
finish session ran there on 3 threads with the scripts committed with this
record (only the path of eco_place.tcl differed). The GDS was streamed with
the recipe of eco/eco.mk. ``signoff run`` ran on a copy of the folder's
configuration with the files pointed at the scratch outputs, with its own
``--out`` and without ``--record``. The pass took 2 hours 52 minutes, of
which 50 minutes for its route and about 1 hour 55 minutes for four diode
rounds (19, 11, 4 and 1 nets, with 123, 19, 5 and 3 diodes).

::

    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0039] Resized 6 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 18 nets.
    functional ECO repair 3: 8 nets over the limits and 16 clock nets to route afresh
    functional ECO repair 3: 11 cells placed in rows, 0 cells shifted, largest move 26.14 um (eco_33146_)
    functional ECO repair 3: 48 nets unwired, 53 nets to route
    functional ECO repair 3: 4 antenna rounds, 0 route violations

The buffer that corr_feco_5 had sized as a clkbuf_1 on wire load models in
front of ``load_data[1]_reg/D`` became a buf_2.

4 Results
---------

Sign-off gave SIGNOFF FAIL with 27 checks passed. Slack and port skew
passed, electrical stayed open under the pending rows of corr_feco_4, and
clocks and record failed. The record check failed because the setup slack
and changed instances differ from the figures recorded for corr_feco_4,
and clocks failed on clock slew and on the port skew row that no longer
fails.

::

    fail slew/func/ss_100C_1v60: 29 pins over; worst eco_33140_/B 2.676 ns (at most 0.75), eco_33139_/Y 2.676 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 2 pins over; worst eco_33139_/Y 93.92 fF (at most 50.36), eco_23924_/X 148.8 fF (at most 140.1)
    fail slew/func/tt_025C_1v80: 202.45 ps (at most 150), g_lane[7].u_lane.shadow_lower[0]_reg/CLK; 93 of 2654 pins over
    pass port_skew/func/ss_100C_1v60/clk: 0.19371 ns (at most 0.3), live_tag_reg/CLK at 2.91, mean 2.716

The table below compares the runs as sign-off judged them. Setup and hold
are the worst of all setup or hold checks of each corner, as sign-off's
figures give them.

.. table:: Sign-off of corr_feco_4, corr_feco_5 and corr_feco_6

   ==================================  ==============  ==============  ==============
   Figure                              corr_feco_4     corr_feco_5     corr_feco_6
   ==================================  ==============  ==============  ==============
   setup, func, ss / tt / ff (ns)      +0.040 /        -0.328 /        +0.520 /
                                       +1.384 /        \-              +1.385 /
                                       +1.730          \-              +1.731
   hold, func, ss / tt / ff (ns)       +0.253 /        +0.331 /        +0.342 /
                                       +0.075 /        +0.117 /        +0.122 /
                                       +0.046          +0.045          +0.049
   setup, shift, ss (ns)               +12.040         \-              +12.630
   slew pins over, ss / tt / ff        72 / 7 / 2      41 / 13 / 7     29 / 4 / 2
   worst slew, ss                      2.152 ns        2.682 ns        2.676 ns
   capacitance pins over, ss           3               5               2
   clock slew pins over, tt            93 (347.5 ps)   70 (202.0 ps)   93 (202.5 ps)
   port skew at clk, ss                0.303 ns        0.201 ns        0.194 ns
   antenna nets, route violations      0, 0            0, 0            0, 0
   cells added / removed               218 / 21        222 / 21        222 / 21
   cells resized / moved               45 / 191        36 / 185        35 / 183
   instances changed                   475             464             461
   DRC, LVS, equivalence               pass            pass            pass
   ==================================  ==============  ==============  ==============

Setup now has margin everywhere, since no register moves and the buffers
of the pass are sized on estimates, and the worst setup path is an output
port (``res_corr[0]``).

5 Open
------

The rules that route nets afresh did not work. The incremental global route
still finishes with congestion (GRT-0115) in the load bus corner and laid
most of those nets on the same detours. The worst shadow clock net came
back at 1.47 times its frozen length (0.331 ns at ss), ``eco_23924_/X`` went
from 1.52 ns to 1.58 ns and ``g_lane[5].u_lane.shadow_lower[6]`` from
0.98 ns to 0.99 ns. The worst slew pin comes from the pass's own change:
repair upsized ``eco_33140_`` to nor2_2, row placement moved it 11.9 um, and
the route of its input net from ``eco_33139_`` carries 93.9 fF, as in
corr_feco_5. These nets need their route held or buffered by routed length,
which no pass does yet.

``make DESIGN=pastor_corr eco-partition`` was not run again with the fix.
With this last pass it takes about three and a half hours on three threads,
and it could not have finished with its sign-off in the time left. The
committed scripts rebuild the patch and passes 1 and 2 of corr_feco_4
unchanged, and the last pass of corr_feco_6 starts from exactly that
database, but build/pastor_corr_eco still holds corr_feco_4 and its pending
rows still describe it. The ECO is not signed off.

Run corr_feco_7
---------------

Run corr_feco_7 is ``make DESIGN=pastor_corr eco-partition`` end to end with
the last pass of commit fb086b8, on 6 threads (``ECO_THREADS=6``) and from
the signed partition of corr_signoff_6. It took about 3 h 40 min. Its sign-off
ran with 3 jobs and ``--record``, and the figures below are the sign-off's.
The flow's own count of changed cells is 581 (372 added, 25 removed, 35
resized, 149 moved), against the command's 461; the two counts were not
reconciled.

.. table:: Sign-off of corr_feco_4 and corr_feco_7

   ==================================  ===============  ===============
   Figure                              corr_feco_4      corr_feco_7
   ==================================  ===============  ===============
   Instances changed (goal < 1,000)    475              461
   Setup WNS, worst                    +0.040 ns        +0.520 ns
   Hold WNS, worst                     +0.046 ns        +0.049 ns
   Slew pins over, ss / tt / ff        72 / 7 / 2       29 / 4 / 2
   Worst slew, ss                      2.152 ns         2.676 ns
   Capacitance pins over, ss           3                2
   Clock pins over 150 ps, tt          93               93
   Worst clock slew, tt                347.5 ps         202.45 ps
   Port skew, ss                       0.303 ns         passes
   Antenna, DRC, LVS, equiv, frozen    pass             pass
   ==================================  ===============  ===============

The sign-off gave SIGNOFF FAIL: 27 checks passed, clocks failed only
because the port skew row of ``signoff/pending`` no longer matched a miss,
and electrical was open. The port skew row was removed, and the slew,
capacitance and clock slew rows now give corr_feco_7's figures, so the
same layout is SIGNOFF OPEN on those three classes. That verdict was not
run again. The worst slew is the one that corr_feco_6 found
(``eco_33140_/B`` behind ``eco_33139_``), and the clock pins over 150 ps
are the shadow register leaves that the passes route again. The ECO is not
signed off.

Run corr_feco_8
---------------

corr_feco_7 left 29 slew pins, 2 capacitance pins and 93 clock pins over
150 ps at tt, all on nets that the last repair pass routed again: its
repair sizes on Steiner estimates and cannot see the detours of the
congested load bus corner. corr_feco_8 adds a stage after pass 3,
``eco/functional_eco_sizing.tcl``, which sizes on the routed parasitics
instead, as the frozen top's ECO stage does. It ran on corr_feco_7's
``eco_4_repair`` database with the stage's own recipe line on 6 threads;
``make eco-partition`` itself was not run, since a new commit rebuilds the
whole ECO from the patch (about 3 h 40 min). Three tries were made:

.. table:: Tries of the sizing stage on corr_feco_7 (flow's extraction, ss_100C_1v60)

   ==============================  ==========  ===========  ===========  ===========
   Figure                          Before      Try 1        Try 2        Try 3
   ==============================  ==========  ===========  ===========  ===========
   Slew pins                       29          102          15           41 / 20
   Capacitance pins                2           14           0            4 / 0
   Worst clock pin slew            0.331 ns    0.343 ns     0.330 ns     0.565 /
                                                                         0.203 ns
   Setup WNS                       +0.361 ns   -0.312 ns    +0.361 ns    +0.360 /
                                                                         +0.416 ns
   Hold WNS, ff_n40C_1v95          +0.049 ns   +0.027 ns    +0.051 ns    +0.010 /
                                                                         +0.032 ns
   Cells new, resized or moved     \-          100          12           96 / 35
   Nets routed again               \-          218          31           201 / 74
   ==============================  ==========  ===========  ===========  ===========

- Try 1 sized the drivers of the 29 slew pins (4 resized, 5 buffers beside
  registers) and gave the 14 clock leaves over 0.20 ns at ss a clkbuf_16.
  The legalizer made room for the wider clock drivers by shifting 72 cells
  up to 84 um, and the 218 nets routed again came back on new detours with
  102 slew pins.
- Try 2 resized a clock driver only where the free sites beside it held the
  wider cell, which none did. The signal fixes alone took the slew pins to
  15 and the capacitance pins to 0, with the clock leaves unchanged.
- Try 3 is the committed stage: a clock leaf with no room beside its driver
  is split in two, a second clkbuf_8 on the same input net taking the
  registers on the far side, and the stage runs twice, the second pass with
  40% of the slew limit left for its own routes. Pass 1 split the 14 leaves
  and added 62 hold buffers for the registers whose clock came earlier, but
  the legalized half of ``clknet_leaf_186_clk_regs`` landed away from its
  registers (0.565 ns). Pass 2 split three leaves again, resized one clock
  driver in place and eight signal drivers, and ended with the figures on
  the right.

The 20 slew pins left (worst 1.37 ns at ``eco_33104_/Y``) are again nets
that the pass routed afresh, among them the nets of the first pass's
buf_2 buffers, sized on routes that pass 2 then changed. The finished
layout has no route violation or antenna net, and the flow counts 752
cells changed against the frozen partition (525 added, 25 removed, 41
resized, 161 moved).

The sign-off (``signoff run build/pastor_corr_eco/pastor_corr_eco.toml -j 12
--record``) gives SIGNOFF OPEN, with 28 checks passed and electrical open on
the slew row of ``signoff/pending``:

::

    fail slew/func/ss_100C_1v60: 20 pins over; worst eco_33118_/B 1.372 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 6 pins over; worst eco_33118_/B 0.7995 ns (at most 0.75)
    SIGNOFF OPEN pastor_corr_eco (not signed off): 28 passed; open: electrical

.. table:: Sign-off of corr_feco_7 and corr_feco_8

   ==================================  ===============  ===============
   Figure                              corr_feco_7      corr_feco_8
   ==================================  ===============  ===============
   Instances changed (goal < 1,000)    461              586
   Setup WNS, worst                    +0.520 ns        +0.611 ns
   Hold WNS, worst                     +0.049 ns        +0.031 ns
   Slew pins over, ss / tt / ff        29 / 4 / 2       20 / 6 / 0
   Worst slew, ss                      2.676 ns         1.372 ns
   Capacitance pins over, ss           2                0
   Clock pins over 150 ps, tt          93               0
   Power                               29.04 mW         29.19 mW
   Antenna, DRC, LVS, equiv, frozen    pass             pass
   ==================================  ===============  ===============

The capacitance and clock slew rows of ``signoff/pending`` are removed, and
the slew row gives corr_feco_8's figures. The ECO partition is not signed
off: its slew pins are the one class left. Its views (``make
eco-partition-views``) have the frozen LEF's pins and were written from this
layout, but the top's ECO has not yet been run on them.
