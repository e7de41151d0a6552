===========================
Top clock tree and routing
===========================

Run trg_route_1 builds ``pastor_trg`` from its floorplan with the views of
the routed partition (corr_route_9) at commit adf613e, on 8 threads. The
figures below come from that run.

Clock tree
==========

The tree builder takes the partitions' insertion delay from the
``max_clock_tree_path`` of their Liberty views (1.88 ns at ss_100C_1v60,
0.71 ns at ff_n40C_1v95), so the macro tree clocks the partition pins early
and the register tree is delayed to match. A clkbuf_16 at each clock port
drives the wire to the roots. Before it, the port's buf_2 gave the clock
1.5 to 2.6 ns of slew and 1.2 to 1.8 ns of delay. A flat trial on the tree
database (placement parasitics, clock nets unannotated) put the partitions'
registers 0.2 to 0.4 ns before the top's at ss_100C_1v60, with setup
+0.314 ns and hold +0.019 ns flat.

.. table:: Timing of trg_route_1 by stage (abstract partition views)

   ==================  ============  ============  ============
   Figure              Placement     Clock tree    Global route
   ==================  ============  ============  ============
   Setup WNS ss ns     -0.022        +0.157        -0.207
   Setup TNS ss ns     -0.022        0.000         -1.280
   Hold WNS ff ns      -0.628        +0.052        -0.086
   Cells               48,679        49,355        54,488
   ==================  ============  ============  ============

Placement has ideal clocks, so its hold figure is not meaningful. The setup
misses at global route are in the loader (``ld_beat`` and ``ld_data`` into
``beat_sum_q`` and ``square_q``, about 11 ns of ripple adders and squares
after a clock-to-output of up to 1.5 ns) and in the normalizers' first stage
behind the partitions' ``res_corr``. The hold misses are scan paths into the
window registers behind their clock gates, which ``repair_timing -hold`` left
(RSZ-0064).

Global route
============

The first adjustments (0.30, 0.30, 0.20, 0.10 and 0.10 on met1 to met5)
overflowed by 37 in the spine at the loader. Adjustments of 0.15, 0.15,
0.05, 0.05 and 0.05 routed with no overflow:

::

    met1            510826        124448           24.36%             0 /  0 /  0
    met2            435693        117398           26.95%             0 /  0 /  0
    met3            354897         82961           23.38%             0 /  0 /  0
    met4            229371         39666           17.29%             0 /  0 /  0
    met5             41004          7121           17.37%             0 /  0 /  0

The global route broke the antenna ratio on 742 nets. Five rounds of repair
put in 4,797 diodes and left 8 nets. The stage took 7 minutes.

Detailed route
==============

The detailed route had not converged when this record was written. Each pass
took about 10 minutes on 8 threads, and the count of violations fell as
below.

.. table:: Detailed route of trg_route_1 so far

   ======  ==========
   Pass    Violations
   ======  ==========
   0       70,673
   1       60,984
   2       56,509
   3       29,697
   4       16,687
   5       11,767
   6       9,721
   7       7,829
   8       6,271
   9       4,636
   10      2,647
   11      1,833
   ======  ==========

Open
====

- The top has no routed database, GDS or final netlist, so its full sign-off,
  flat timing on extracted parasitics of both levels, the top's scan shift and
  four-state runs on the final netlist and the measurement script have not
  run on it.
- Setup at global route misses by 0.207 ns (TNS -1.280 ns) and hold by
  0.086 ns. Neither has been repaired on a routed database.
- The 4,797 diodes and about 5,000 repair buffers are placed in the spine,
  which slows the detailed route. A larger antenna margin, or diodes after
  the detailed route only, was not tried at the top.

Placement density
=================

Run trg_route_2 places the top again from the same floorplan at a target
density of 0.45, on 7 threads. The spine holds 0.27 mm2 of cells in 0.69 mm2,
so it is filled to about 38% on average. At the old target of 0.60 the cells
gathered in the rows under the partitions' pins and in the fabric strip, and
after repair, the tree and the diodes the fullest 50 um bins held 70 to 79%
of their area. The detailed router then spent its passes on met1 shorts in
those rows.

.. table:: Cell density in 50 um bins after global route

   ==========================  ===========  ===========
   Figure                      trg_route_1  trg_route_2
   ==========================  ===========  ===========
   Target density              0.60         0.45
   Fullest bin                 79%          72%
   Bins from 60% to 80%        93           9
   Diodes                      4,797        4,162
   Setup WNS ss ns             -0.207       -0.315
   Setup TNS ss ns             -1.280       -5.458
   Hold WNS ff ns              -0.086       +0.005
   Cells                       54,488       54,629
   ==========================  ===========  ===========

The wider spread costs 0.1 ns of setup in the loader, and hold repair now
closes. The first detailed route reached 0 violations in 23 passes, against
1,833 after 12 passes in trg_route_1.

.. table:: First detailed route of trg_route_2

   ======  ==========  ======  ==========
   Pass    Violations  Pass    Violations
   ======  ==========  ======  ==========
   0       56,620      12      96
   1       43,806      13      93
   3       12,901      15      60
   5       2,056       18      18
   7       824         19      3
   9       408         22      0
   ======  ==========  ======  ==========

check_antennas then found 210 nets over the ratio. The first round of
repair_antennas added diodes, and the router that followed started again from
24,510 violations. It stood at 605 after 18 passes and about two hours, and was
stopped. From then on the top leaves the antenna nets of the detailed route
to the ECO stage, and its route stage runs no round after the first route.

Route without antenna rounds
============================

Run trg_route_3 routes the global route of trg_route_2 again with the route
stage of commit 0e1e92a, which runs no antenna round at the top. The first
detailed route repeated exactly on 7 threads: 0 violations after 23 passes,
in 67 minutes. check_antennas leaves 210 nets over the ratio, which are
listed in ``signoff/pending``. Fill and GDS took 23 seconds.

.. table:: Flow figures of trg_route_3 (extracted, abstract partition views)

   ==================  ============  ============  ============
   Figure              Clock tree    Global route  Routed
   ==================  ============  ============  ============
   Setup WNS ss ns     +0.148        -0.315        +0.116
   Setup TNS ss ns     0.000         -5.458        0.000
   Hold WNS ff ns      +0.037        +0.005        +0.002
   Cells               50,107        54,629        54,629
   ==================  ============  ============  ============

Setup came back by 0.43 ns from global route to extraction, so the top needs
no setup repair on its abstract views. The stages from global placement to
the route were run in scratch folders with the committed scripts and settings
of that commit (target density 0.45, 7 threads), and copied into the build.
A rerun of the floorplan, grid and global placement on 7 threads gave
byte-identical databases. The partition's route stage was run again with the
new route script on 8 threads and gave a byte-identical database.

Route on the corrected views
============================

Run trg_route_4 builds the top in the build folder from a clean checkout, on
the partition views of commit 8d9f2a0, which carry the partition's wires.
The views written before that commit had no wire capacitance (section 6 of
"Pastor-TRG partition floorplan"), so the ss_100C_1v60 view gave a clock tree
path of 1.88 ns where the routed partition has 2.67 ns. The top's tree and
repair were balanced against those fast views, and only flat timing showed
the partition result paths late. The run also buffers every non-clock input
(89 buffers) and gives each constant pin its own tie cell (75 conb_1 added),
both in the place stage.

The tree now holds the top's registers and the SRAMs later, about 5.8 ns at
ss_100C_1v60, against the partitions' registers at 5.4 to 5.8 ns (table
below, flat timing on the route stage's extraction). The east pair still
hangs 0.4 ns behind the west pair, since one leaf buffer drives both of their
clock pins.

.. table:: Flow figures of trg_route_4 (7 threads)

   ==================  ============  ============  ============
   Figure              Clock tree    Global route  Routed
   ==================  ============  ============  ============
   Setup WNS ss ns     +0.087        -0.297        +0.100
   Setup TNS ss ns     0.000         -3.870        0.000
   Hold WNS ff ns      +0.015        +0.029        -0.011
   Cells               51,421        55,914        55,914
   ==================  ============  ============  ============

Five rounds of antenna repair at global route put in 3,863 diodes. The
detailed route reached 0 violations after 30 passes in 62 minutes and left
185 nets over the antenna ratio.

.. table:: Flat timing at func ss_100C_1v60 on the route stage's extraction

   ================================  ===========
   Figure                            Value
   ================================  ===========
   Setup WNS                         +0.313 ns
   Hold WNS                          +0.107 ns
   Mean clock, top registers         5.816 ns
   Mean clock, SRAMs                 5.806 ns
   Mean clock, u_corr0 and u_corr1   5.42 ns
   Mean clock, u_corr2 and u_corr3   5.85 ns
   ================================  ===========

The ECO stage then ran on the routed top. repair_design resized 248 cells
and added 31 buffers, repair_timing added 3 hold buffers, and 610 nets were
left to route. The detailed route started again from 61,915 violations,
about as many as a first route, so the top's final database is taken from
the route stage and the ECO stage runs outside the build.

A second run of the ECO stage (trg_eco_1, commit e77f49c, no antenna round,
in a scratch folder holding copies of the route stage's database and SPEF
files, 7 threads) repeated the same repair and was stopped after seven
passes of the detailed route and about 90 minutes. Its count fell far more
slowly than in the route stage, which had reached 1,156 after eight passes.

.. table:: Detailed route violations, route stage and ECO stage

   ======  ==============  ===========
   Pass    trg_route_4     trg_eco_1
   ======  ==============  ===========
   0       55,970          61,915
   1       44,059          41,937
   2       41,488          36,430
   3       11,447          30,964
   4       4,403           28,751
   5       2,422           27,041
   6       1,683           26,548
   ======  ==============  ===========

The ECO's router works over the whole die rather than the 610 changed nets,
and its later passes ran on one or two cores for most of their time. Why
the count stalls has not been traced. The remaining
slew, hold and antenna misses of the top are listed in ``signoff/pending``.

Eleven clock pins are over 0.25 ns of slew at the slow corner in the route
stage's extraction, all load bus and SRAM data registers (worst 0.967 ns at
``ld_data[182]_reg``). The tree hangs them directly on fifth-level branch
nets, which also drive leaf buffers up to 900 um away.

Rebuild on the new partition
============================

Run trg_route_5 rebuilt the top from floorplan to GDS at commit 0c88880
(`make DESIGN=pastor_trg gds`, 12 threads) on the views of corr_signoff_5.
It is the first top with a buffer at each of the 192 SRAM read data pins and
the 240 partition outputs, repeaters on every net over 600 um, and the clock
trees of ``flow/pastor_trg/clock_tree.tcl`` (top floorplan, section 9).

.. table:: Stage figures of trg_route_4 and trg_route_5

   ====================================  ===============  ===============
   Figure                                trg_route_4      trg_route_5
   ====================================  ===============  ===============
   Setup WNS at the tree, ss             +0.087 ns        +0.195 ns
   Setup WNS at global route, ss         -0.297 ns        -0.432 ns
   Setup TNS at global route, ss         -3.870 ns        -21.988 ns
   Diodes at global route                \-               2,899
   Detailed route passes to 0            30               22
   Detailed route time                   62 min, 7 thr.   54 min, 12 thr.
   Setup WNS routed, ss (flow)           +0.100 ns        +0.079 ns
   Hold WNS routed, ff (flow)            -0.011 ns        +0.019 ns
   Slew pins over 0.75 ns, ss (flow)     1,764            1,305
   Antenna nets after the route          185              182
   ====================================  ===============  ===============

The slew pins are on nets that the global route's antenna repair loaded with
diodes. Of the 1,305 pins, 874 are diodes, up to ten on one net. The 600 um
repeaters did not lower the diode count: the first of the five repair rounds
added 1,901. The worst setup paths at global route are the n+7 stage from
the partition results into the normalizers (-0.432 ns into
``u_norm2.margin_carry[36]_reg``). The routed database is the top's final
one (sign-off runs trg_signoff_4 and trg_signoff_5), since the ECO stage did
not converge in time (run record "Top ECO route", trg_eco_5).

Spine clocks, detours and antenna rounds
========================================

Causes
------

The slew misses of trg_signoff_4 are not caused by the diodes, whose pins
add under 1 fF each. They lie on 154 nets, mostly load bus nets driven by a
buf_4 repeater 300 to 590 um from its sink. Their routes detour round the
crowded spine to up to 2.3 times that distance. For example, ``net22029``
has pins 487 um apart, a routed length of 1,099 um (455 um on met3, 286 um
on met2 and 268 um on met4) and 0.27 pF, and gives 1.17 ns at the sink. The
post-diode slew repair at global route runs on placement estimates, which
do not see the detour.

The port skew of 0.783 ns comes from whole taps, not from spread inside one
tap. On sign-off's parasitics of trg_signoff_4, the spine taps arrive late
(west spine 5.78 ns, window taps 5.51 to 5.68 ns) and the SRAM side and
fabric strip early (4.84 to 5.02 ns), against a mean of 5.61 ns. Each
ss_100C_1v60 stage of the spine's trunk took 0.12 to 0.24 ns more when
routed than on placement estimates, against about 0.1 ns on the SRAM side.
Also, one clkbuf_8 at the root of the west spine tree drove twelve inputs
880 um apart (0.98 ns of slew), because the leaf copies that the tree
script adds for far registers all load the net ahead of them. The global
route's estimate of trg_route_5 already showed part of the pattern, since
routed arrivals were 0.05 to 0.25 ns later in the spine and 0.16 to 0.40 ns
earlier on the SRAM side.

Changes (commit 4856c99)
------------------------

- Top repeaters every 300 um at placement, in place of 600 um.
- Clock nets of the top on met4 and met5, which the spine leaves almost
  free (42 mm of met5 signal wire in trg_route_5), with estimates for the
  same layers.
- The drivers ahead of the leaf copies are upsized again after the copies
  are made.
- The tap balance is repeated on two global routes of the placed tree.
  The first attempt stopped with a floating-point exception in the
  legalizer when padding was inserted after a route on unlegalized cells,
  so cells are legalized ahead of each route.
- Up to three diode rounds on the routed top in the route stage
  (``flow/pastor_trg/route_antennas.tcl``), with every placed cell locked.
  The partition's route stage keeps its inputs and is not rerun.

Run trg_route_6
---------------

Run trg_route_6 rebuilt the top from placement at commit 4856c99 on the
views of corr_signoff_5 (12 threads).

.. table:: Stage figures of trg_route_5 and trg_route_6

   ====================================  ===============  ===============
   Figure                                trg_route_5      trg_route_6
   ====================================  ===============  ===============
   Setup WNS at the tree, ss             +0.195 ns        +0.062 ns
   Setup WNS at global route, ss         -0.432 ns        -0.555 ns
   Setup TNS at global route, ss         -21.988 ns       -77.778 ns
   Diodes at global route                2,899            2,167
   Nets over the slew limit, global      \-               26 (259 pins)
   route estimate, ss
   Spread of tap means, global route     \-               0.45 ns
   estimate (result taps aside)
   Detailed route passes, violations     22, 0            21, 466 (running)
   ====================================  ===============  ===============

The worst setup path at global route is the flow's own free ``test_mode``
path into the reset bypass (recovery), which sign-off's modes hold by case
analysis. The detailed route is much slower than trg_route_5's. After
21 passes and about four hours it still held 466 violations, most of them
met1 and met2 shorts, and each pass took 10 to 15 minutes. Its antenna
rounds, the routed figures and a sign-off run had not been reached when
this record was written. The layout of trg_route_5 therefore stays the
top's recorded one.

Repeater spacing and slew repair on the global route
====================================================

Run trg_route_7
---------------

Run trg_route_7 rebuilt the top from the tree at commit 9b326d1 with one
change, the clock nets back on met3 to met5 (12 threads). Its detailed route
fell as slowly as that of trg_route_6, so the clock layers were not the
cause. It was stopped after 14 passes and 100 minutes at 1,459 violations,
with single passes of over 40 minutes running on two cores.

.. table:: Detailed route violations by pass

   ======  ===========  ===========  ===========  ===========
   Pass    trg_route_4  trg_route_6  trg_route_7  trg_route_8
   ======  ===========  ===========  ===========  ===========
   0       55,970       69,293       68,132       58,713
   3       11,447       23,915       25,762       13,425
   5       2,422        12,884       12,464       3,831
   9       \-           5,590        5,913        747
   13      \-           1,288        1,459        68
   21      \-           466          \-           0
   ======  ===========  ===========  ===========  ===========

Cause
-----

The 300 um rule added about 2,000 repeaters (3,085 ``wire`` and 226
``max_length`` cells against 1,103 and 77 at 600 um). Many of them stand in
the rows under the partitions' pins, which the pin buffers and diodes
already fill: eight 20 um bins there hold 10 to 14 repeaters each at 80% to
100% of their area, against none with 10 at 600 um. The router's slow passes
are met1 and met2 shorts, the pattern of those rows in trg_route_1.

The post-diode slew repair of the global-route stage runs on placement
estimates, since the routed estimate stops on EST-0104 in the session that
added the diodes. A probe in a session of its own found that the routed
estimate works there: on the global route of the placed top with 600 um
repeaters, 565 pins were over the limit and ``repair_design`` left 54.

Changes (commit 907ef1a)
------------------------

- Repeaters every 600 um again.
- A slew repair of the top in the global-route stage, in a session after the
  stage's own script (``flow/pastor_trg/global_route_slew.tcl``). It routes
  the nets again, repairs slews on the routed estimate, legalizes, runs the
  antenna repair and writes the stage's database.

Run trg_route_8
---------------

Run trg_route_8 built the top from placement at commit 907ef1a, less
comments (placement on 4 threads, the tree on 4, global and detailed route
on 8), in a scratch folder. Placement and the tree at the commit's comments
on 12 threads gave byte-identical databases.

.. table:: Stage figures of trg_route_5 and trg_route_8

   ====================================  ===============  ===============
   Figure                                trg_route_5      trg_route_8
   ====================================  ===============  ===============
   Setup WNS at the tree, ss             +0.195 ns        +0.073 ns
   Diodes of the stage's antenna repair  2,899            3,041
   Slew pins on the routed estimate,     \-               565 (87 not
   before the slew repair                                 diodes)
   Slew repair                           \-               250 resized,
                                                          80 buffers
   Diodes added after the slew repair    \-               1,850
   Slew pins at global route, final      \-               357 (48)
   Detailed route passes, violations     22, 0            21, 0
   Setup WNS routed, ss                  +0.079 ns        +0.087 ns
   Hold WNS routed, ff                   +0.019 ns        +0.044 ns
   Slew pins routed, ss                  1,305            1,022 (271)
   Antenna nets after the route          182              147
   ====================================  ===============  ===============

Figures in parentheses count the pins that are not diodes. The detailed
route converged as trg_route_4 did, in 21 passes and about 75 minutes on 8
threads, so the 300 um repeaters were the cause of the slow routes. The
first diode round on the routed top inserted 354 diodes and left 16 nets,
and the second inserted 72 and left 10. Each round's detailed route took
15 to 25 minutes, since the router's first passes rerun over the whole top.

The slew repair works on its own estimate but does not hold. Its session
routes the nets again, and on the new routes the antenna repair that follows
adds 1,850 diodes to the 3,041 already placed, so nets into the partitions'
load bus pins carry 10 to 26 diodes each (``u_corr0/ld_data[149]`` at 1.37
ns routed). A probe traced 91 of the nets over the limit on the routed top:
64 end at a partition pin, and 73 are driven by a ``buf_4`` or ``buf_6``
buffer named ``place``. The partition's abstract gives each input pin a gate
area of 0.06 um2, so a long net into it needs many diodes. The next change is to
repair slews after the last diodes, on a route that the antenna repair does
not redo, and to give the long nets into partition pins a buffer at the pin,
as the partition's outputs have.

Port taps and the slew repair after the diodes
==============================================

1 Port skew
-----------

On the routed top of trg_route_8 the registers on port paths spread by 0.715
ns at ss_100C_1v60 (sign-off's port skew, bar 0.5 ns), with the load bus
port register ``ld_data[134]_reg`` at 5.176 ns against a mean of 5.892 ns.
These 73 registers lay in the taps of their bands, and the balance brings
each tap's mean to the target but not each of its registers. They now have
taps of their own in each band and column, with leaves of registers that lie
close together (top floorplan, section 9.1). On placement estimates at the
tree they span 5.084 to 5.337 ns, and on a global route of the next stage
5.558 to 5.704 ns.

2 Slews after the diodes
------------------------

Three ways to repair the slews of the diode-loaded nets were tried on the
global route of the placed top with the port taps, each judged there.

.. table:: Global-route trials

   ============  ==========================================  ================  ==========  ============
   Run           Session after the stage's own script        Slew repair       Setup WNS   Antenna nets
                                                                               ss, final   after it
   ============  ==========================================  ================  ==========  ============
   trg_route_9   diodes in a session of their own, then a    1,599 resized,    -0.348 ns   445
                 fresh route and the slew repair (30%)       221 buffers
   trg_route_10  slew repair at a 50% margin, then diodes    11,310 resized,   -1.333 ns   3
                                                             999 buffers
   trg_route_11  slew repair (20%), diodes, slew repair on   248 resized and   -0.400 ns   4
                 placement estimates                         78 buffers, then
                                                             3 and 2
   ============  ==========================================  ================  ==========  ============

A fresh global route after the diodes does not keep them useful: the diodes
fit the routes that they were placed for, and 445 to 449 nets were over
their ratio again on the new route. A margin of 50% takes the slew target to
0.375 ns, so the repair resized a fifth of the top and setup fell by 1 ns.
On placement estimates the repair after the diodes found 4 of the 322 pins
that the routed estimate put over the limit, since those estimates miss the
detours round the spine. trg_route_11 was stopped in its second detailed
route pass.

In the session of trg_route_11 the routed estimate worked after the diodes,
where the global-route stage's own script had met EST-0104. A trial on a
copy of its database (fresh route, diodes, then the slew repair on the
routed estimate) took the slew pins from 929 to 53, all of them on clock
nets, with 22 nets left over their antenna ratio for the diode rounds on the
routed top. The slew session (``flow/pastor_trg/global_route_slew.tcl``)
therefore repairs slews once more on the routed estimate after its diodes.

3 The full run and its stop
---------------------------

trg_route_12 built the top with both changes (commit d3dc934, 12 threads
from the tree on). Its slew session repaired 290 pins on the routed estimate
(248 cells resized, 78 buffers), added 1,831 diodes, and then repaired 82
more (70 resized, 39 buffers). The slew pins on the final global route fell
from 425 to 94, with 17 nets over their antenna ratio and setup at -0.405
ns (ss_100C_1v60), against -0.432 ns for trg_route_5, which extracted at
+0.079 ns. The detailed route reached 0 violations in 29 passes (76
minutes).

.. table:: Routed figures of trg_route_12 (flow extraction)

   ====================================  ===========
   Figure                                Value
   ====================================  ===========
   Setup WNS, ss, every path             -0.264 ns
   Setup WNS, ss, functional paths       +0.193 ns
   Hold WNS, ff                          +0.003 ns
   Antenna nets after the route          145
   ====================================  ===========

The paths under +0.193 ns all start at ``scan_en``, which the flow leaves
free and sign-off holds by case analysis in both modes. The first diode
round then inserted 313 diodes, and its detailed route stopped on this line.

::

    [ERROR DRT-1231] Pin _57287_/B does not have access point

The stage's two sessions run as one recipe, so make deleted the routed
database of the first session with the stage's output. The route stage now
keeps the detailed route as ``6_2_route_detailed.odb`` before the diode
rounds, and each round's detailed route that stops on DRT-1231 removes the
wires of the named pin's net and runs again, up to five times. The route
stage of trg_route_13 reruns on the same global route with these changes.

4 The rerun
-----------

trg_route_13 reran the route stage at commit 0bb0459 on the global route of
trg_route_12. The detailed route repeated itself exactly (29 passes to 0
violations), and the first diode round stopped on the same DRT-1231 line.
The retry removed the wires of ``_25953_`` and routed again, which went on,
but the route never came back to 0 violations.

.. table:: Diode rounds of trg_route_13

   =====  ================  ======  ===================================
   Round  Nets over ratio   Diodes  Detailed route, last count
   =====  ================  ======  ===================================
   1      145               313     1,742 after 64 passes, unchanged
                                    for the last 50
   2      14                32      1,742
   3      5                 8       about 1,750, stopped at session end
   =====  ================  ======  ===================================

The 1,742 violations were already counted at 60% of the first pass of round
1, before the stop, and 1,565 of them are shorts spread over met1 to met3
between unrelated nets. A route that stops inside ``detailed_route`` leaves
its partial state in the session, so the retry in the same session is not
sound. The route stage's detailed database (``6_2_route_detailed.odb``) was
kept. The next step is to run each diode round in a session of its own from
the saved database, so that a stop costs only that round, and to keep
diodes out of the cell sites next to a pin that loses its access. No
sign-off was run on trg_route_13, and the top of trg_signoff_6 stays the
last judged top.

5 Diode rounds in sessions of their own
---------------------------------------

trg_route_14 ran the route stage of commit c60bbdd on the global route of
trg_route_12 and the detailed route kept from trg_route_13, which had the
same inputs. The detailed route is now a make stage of its own
(``6_2_route_detailed.odb``), and ``route_antennas.sh`` runs each diode round
in a fresh OpenROAD session. A try that stops on DRT-1231 ends its session
with exit code 3, and the next try starts again from the round's input with
the named pin's net listed for new wires. Since the input is the same, the
diodes go in the same places each time.

.. table:: Diode rounds of trg_route_14 (12 threads)

   =====  ================  ======  ====  =================================
   Round  Nets over ratio   Diodes  Try   Detailed route
   =====  ================  ======  ====  =================================
   1      145               313     1     stopped on DRT-1231 at
                                          ``_57287_/B`` (net ``_25953_``)
   1      145               313     2     3,318 after pass 1, 0 after 14
                                          passes, 22 minutes
   2      15                33      1     456 after pass 1, 0 after 16
                                          passes, 22 minutes
   3      4                 5       1     131 after pass 1, 0 after 7
                                          passes, 5 minutes
   =====  ================  ======  ====  =================================

The second try of round 1 came back to 0 violations, where the retry inside
the stopped session of trg_route_13 had kept 1,742, so the partial state of
a stopped router was the cause. The stage took 53 minutes and left 2 nets
over their ratio, both in the load bus.

::

    net21848  u_corr1/ld_data[96]  met4  4,899.90 against 3,304.16
    net24185  place22119/A         met2    423.49 against   400.00

The same nets came back round after round (``u_corr3/ld_data[154]`` at
3,856 against 2,774 on met4 in round 1, then 4,725 against 4,526 on met5 in
round 3), because each round's diodes just met the ratio of the old wires
and the net's new route was longer. The flow's report on the routed
database gives setup -0.310 ns at ss_100C_1v60 (recovery paths from the free
``test_mode``, which sign-off holds constant), hold +0.006 ns at
ff_n40C_1v95, 425 slew pins over 0.75 ns on 77 nets, and 57,392 cells at
73.7% utilization. Sign-off of this layout is trg_signoff_7 (run record
"Top sign-off runs").
