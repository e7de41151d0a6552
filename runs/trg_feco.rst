=====================
Top envelope ECO
=====================

The runs below apply the envelope revision ("Pastor-TRG envelope revision")
to the signed top with ``make DESIGN=pastor_trg eco-top``, in a scratch
folder that holds copies of its ``6_final.odb``, SPEF files and
``1_synth.v``. Runs trg_feco_1 to trg_feco_4 took the top of trg_eco_7 and
ran every session on 3 threads, with the scripts of commit 17a569e
(trg_feco_1 to trg_feco_3) and 9656a32 (trg_feco_4). Runs trg_feco_5 on
take the top of trg_eco_9, which trg_signoff_11 signed off, and run on 6
threads (section 3). Runs trg_feco_1 to trg_feco_7 read the frozen
partition's LEF, Liberty files and GDS, since the ECO partition's views were
not yet written, and runs trg_feco_8 to trg_feco_12 read the views of
corr_feco_8 (section 5).

1 Cones
=======

The first comparison of the two syntheses listed 129 changed registers and
1,368 gates to copy, against 19 new flip-flops in the revision. Synthesis
names a register after the net that it drives, and the revision puts logic
between seven registers and the nets that they drove, so those registers
came out under new names and every cone that they feed (the 120 registers of
``u_ctrl.u_loader.square_q`` among them) compared as changed. Matching
removed and added registers by simulation before the comparison took the
patch to the figures below, which every run shares.

.. table:: Cones of the top ECO

   ==========================  ====================================================
   Figure                      Value
   ==========================  ====================================================
   Registers added             20 (19 new and ``u_ctrl.u_ahb.config_new[31]_reg``)
   Registers removed           1 (``u_ctrl.u_sink.xfer_data[31]_reg``)
   Registers renamed           7 (``ld_data[4:0]_reg``, ``ld_beat[1:0]_reg``)
   Registers changed           1 (``u_ctrl.bus_data[31]_reg``)
   Partition pins rewired      32 (``ld_data[4:0]``, ``ld_beat[2:0]`` of each)
   Nets driven afresh          1 (``ld_valid``)
   Gates copied                44
   ==========================  ====================================================

2 Runs
======

Run trg_feco_1
--------------

The patch, placement and scan joins went through. ``repair_design``, with
every net that the patch left alone marked dont_touch, stopped on the first
of those that it would buffer:

::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_ctrl.u_loader.step\[3\]
    functional ECO: repair_design stopped: RSZ-3006

The session also renamed the seven registers right after the patch, so their
nets (clock leaves and scan-enable nets among them) counted as changed and
179 nets were to be timed on estimates and routed again. The run was
stopped at the start of the detailed route. The touched nets are since
repaired one at a time with ``rsz::repair_net_cmd``, and the registers are
renamed only after the route.

Run trg_feco_2
--------------

With these changes the patch touched 156 nets. Repair kept the slew pins at
the frozen top's 431 (566 before repair) and found no capacitance pin, with
setup at +0.093 ns at ss_100C_1v60 and hold at +0.007 ns at ff_n40C_1v95 on
the merged extraction and estimates. The detailed route of 241 nets started
from 4,969 violations and fell slowly (831 after pass 3, 467 after pass 8).
The new registers had joined scan-enable nets of up to 490 um and clock
leaves chosen by distance alone, each of which the router had to lay again
across the spine, so the run was stopped after pass 8 and the choice was
changed.

Run trg_feco_3
--------------

The new registers took the clock leaf and the scan-enable net that grow
least by their pins, among those of the twelve nearest registers, and the
scan join where the chain's detour is shortest, and a shifted frozen cell
cost 40 um in place of 10 um. The patch touched 144 nets, repair gave the same figures as trg_feco_2, and
230 nets were routed. The route went from 4,965 violations to 3 in 32
passes and stayed at 3 through pass 42, each of those passes taking under
40 seconds. Pass 43, a stubborn-tile pass, was still at 40% after more than
3 minutes, and the router would have gone on to its 64th pass, so the run
was stopped 70 minutes into the route.

.. table:: Violations of the detailed route by pass

   ======  ===========  ===========
   Pass    trg_feco_2   trg_feco_3
   ======  ===========  ===========
   0       4,969        4,965
   1       1,836        1,871
   3       831          903
   8       467          540
   11      \-           125
   19      \-           20
   27      \-           6
   32      \-           3
   42      \-           3
   ======  ===========  ===========

Run trg_feco_4
--------------

Each detailed route now stops after 36 passes, and the nets that the
router's report names at what is left lose their wires and are routed once
more. The scan-enable net is the shortest among those of the nearby
registers, and one diode round follows. The patch and repair came out as in
trg_feco_3, with 128 cells new, resized or moved before the renames:

::

    functional ECO: 64 cells added, 1 registers removed, 6 dead cells and diodes swept
    functional ECO: 66 cells new, renamed, resized or moved, 144 nets touched
    functional ECO: 133 touched nets through repair
    functional ECO: 110 cells placed in rows after repair, 16 cells shifted, largest move 181.687 um (wire25728)
    functional ECO: 132 nets unwired, 229 nets to route

Repair resized 35 drivers, added 33 buffers on 12 nets and one hold buffer,
and resized two cells for setup. The figures below are those of the
session's own timing, on the signed extraction for the untouched nets and
on placement estimates for the touched ones. The frozen column gives the
figures of trg_eco_7's own report, which read the signed database alike.

.. table:: Timing and electrical figures of trg_feco_4 before the route

   ============================  ==========  ==========  ==========
   Figure                        Frozen      Patched     Repaired
   ============================  ==========  ==========  ==========
   Setup WNS, ss_100C_1v60       -0.306 ns   -5.710 ns   +0.093 ns
   Hold WNS, ss_100C_1v60        \-          -0.672 ns   +0.208 ns
   Hold WNS, ff_n40C_1v95        +0.007 ns   -0.192 ns   +0.007 ns
   Slew pins                     431         566         431
   Capacitance pins              0           13          0
   ============================  ==========  ==========  ==========

The -0.672 ns of hold before repair lay at ``RESET_B`` of the new
``u_ctrl.config_image[35]_reg``, which the hold buffer mended. The worst hold
slack after repair, +0.007 ns at ``u_norm2.margin_sum[53]_reg/SCD``, is the
frozen top's own.

The route of 229 nets went as in trg_feco_3 until pass 16 and then faster
down (14 violations at pass 21, 11 at pass 27) and ended at its 36-pass
limit with 4 violations, about 100 minutes in. The router's report named
one signal net at them, whose wires were removed:

::

    functional ECO: wires of 1 nets at the route's violations removed

The route that followed did not start from the 4 violations of the first.
Its pass 0 found 100 and its passes 1 to 8 came down to 26, so the second
route undid what the first had reached, and the one net named was not the
cause of the others (those named no signal net, such as shorts with the
supply or a blockage). The run was still in that route at the time of this
record, with its diode round, fill and views to come, so no routed figure,
antenna count or instance count of the finished layout is given here.

.. table:: Violations of the detailed route of trg_feco_4 by pass

   ======  ===========
   Pass    Violations
   ======  ===========
   0       4,736
   3       881
   8       422
   12      170
   16      54
   21      14
   27      11
   ======  ===========


trg_feco_4 was stopped in its second route at 26 violations, before its
diode round, fill, views and GDS.

3 Route on the signed top of trg_eco_9
======================================

3.1 Early runs
--------------

Runs trg_feco_5 and trg_feco_6 are the ECO session up to its detailed
route, which was stopped after pass 3 (``-droute_end_iter 3``) with a DRC
report after every pass. Both sessions also wrote the database as it
entered the router and listed the nets without wires and the frozen cells
that had changed. trg_feco_5 ran the scripts of trg_feco_4 (commit
9656a32), and trg_feco_6 those of commit 0653423, which holds the fix of
section 3.3. The patch and
repair came out alike in both and in trg_feco_7: 64 cells added, one
register removed, 36 drivers resized and 33 buffers added on 12 nets by
the slew repair, two cells resized for setup and two hold buffers. On the
merged extraction and estimates, repair took the slew pins from 135 to 0,
the capacitance pins from 13 to 0, setup at ss_100C_1v60 from -5.730 to
+0.090 ns and hold at ff_n40C_1v95 from -0.184 to +0.011 ns. The base of
trg_eco_9 already had no slew pin, where the base of trg_feco_4 had 431.

3.2 Cause
---------

The frozen top's own ECO stage does not start from few violations either.
Its first pass in trg_eco_9 routed 151 nets and began at 5,680 violations,
and only its later passes, with 14 and 2 nets, began at 311 and 52. The
router's passes 0 to 2 run in its incremental mode, in which every net that
has wires is a fixed obstacle and only the nets without wires are laid, so
the count at pass 0 grows with the nets to route and with how packed their
rows are (20 to 38 violations per net in every run below). From pass 3 the
router also rips up frozen wires next to a violation. A start in the
thousands is therefore expected for some 200 nets, and what decides the run
time is the tail, which in trg_feco_4 was four met4 shorts that did not
clear from pass 21 to pass 36.

The nets entering the router and the frozen cells that changed are compared
below. Every net without wires had guides from the incremental global
route in every run.

.. table:: State at the start of the detailed route

   ================================  ===============  ===============  ===============
   Figure                            trg_eco_9,       trg_feco_5       trg_feco_6
                                     first pass
   ================================  ===============  ===============  ===============
   Cells new, resized or moved       67               129              111
   Frozen cells shifted              0                19               0
   Largest move of a frozen cell     42.7 um          332.1 um         11.0 um
   Nets unwired by the script        0                134              95
   Nets to route                     151              231              193
   Threads                           8                6                6
   ================================  ===============  ===============  ===============

In trg_eco_9 the 151 nets had already lost their wires when the stage's own
loop ran, and 42.7 um is the largest legalization move of a resized cell.
In trg_feco_6 the 11.0 um is the legalization of the upsized
``u_ctrl.sync_rst_n_reg``.

The DRC reports of trg_feco_5 place most violations in the spine rows
under the partitions (y = 1,200 to 1,320 um) and in the AHB strip
(y < 200 um), where the new configuration registers sit. After pass 3, 70
of them were shorts with the partitions' obstructions (``u_corr0``,
``u_corr1``) or the supply on met4, on nets such as
``u_window0.samples[147]`` and ``net22605``. Those nets belong to frozen
cells that eco/eco_place.tcl had shifted along ROW_472 (y = 1,294.72 um),
the row just below the partitions' pin edge at y = 1,316.48 um:

::

    u_window1.samples\[22\]_reg sky130_fd_sc_hd__sdfxtp_1 946220 1294720 -> 614100 1294720
    place21907 sky130_fd_sc_hd__buf_2 892400 1294720 -> 607660 1294720
    ANTENNA_1749 sky130_fd_sc_hd__diode_2 915400 1294720 -> 609500 1294720

The push of eco_place carries a movable cell past every cell that it may
not move (cells on port nets or on nets over 200 um, of which these rows
hold many), so a cell can travel along a packed row until it meets a gap. The session reported only the largest move of a new cell (181.7 um),
not these shifts. Every net of a shifted cell is routed again, and the
window bus and partition pin nets among them end on met4 pins 0.3 um wide
at the partition edge, which is where trg_feco_4's last shorts stayed.

3.3 Fix
-------

At the top no frozen cell is shifted: the session redefines
``eco_pushable`` so that new and resized cells take free sites only. The
largest distance of a new cell from its target stays at 203.9 um
(``eco_65664_``) in the first placement and 181.7 um (``wire25732``) after
repair, as in trg_feco_5. The partition keeps eco/eco_place.tcl as it is.

The violations after each pass of the two early runs are listed below.

.. table:: Violations of the detailed route by pass

   ======================================  ===========  ===========
   Figure                                  trg_feco_5   trg_feco_6
   ======================================  ===========  ===========
   Pass 0                                  5,029        3,858
   Pass 1                                  2,183        1,661
   Pass 2                                  1,988        1,437
   Pass 3                                  1,226        770
   met4 violations after pass 3            69           8
   Partition obstruction after pass 3      70           0
   Spine rows after pass 3                 864          566
   AHB strip after pass 3                  205          170
   ======================================  ===========  ===========

3.4 Run trg_feco_7
------------------

trg_feco_7 is ``make DESIGN=pastor_trg eco-top`` with the scripts of
commit 0653423, ``ECO_TOP_THREADS=6`` and the frozen partition views. Up
to pass 3 its route is that of trg_feco_6. The first route reached 0
violations at pass 29 after 70 minutes of detailed routing, so the cut-off
at 36 passes and the second route were not needed. From
pass 9 on the passes ran on about one thread each (CPU time equal to
elapsed time), up to 8 minutes a pass, since only a few dense regions still
held violations. The diode round found 21 nets over their ratio, added 53
diodes and routed again from 2,563 violations to 0 at pass 16, in 23
minutes. Fill, views, extraction and GDS followed, and the GDS was written
1 h 45 min after the patch. The violations after each pass are listed below.

.. table:: Violations of the detailed routes of trg_feco_7 by pass

   ======  ===========  ===========
   Pass    First route  Diode round
   ======  ===========  ===========
   0       3,858        2,563
   1       1,661        848
   3       770          452
   5       612          361
   8       517          138
   10      219          99
   12      178          3
   14      159          2
   16      65           0
   18      20           \-
   21      5            \-
   27      1            \-
   29      0            \-
   ======  ===========  ===========

The finish session's report, on its own extraction, is given below. Fillers
are counted apart: 182,014 of the 182,269 fillers placed again stand where
frozen ones stood.

::

    cells_added           159
    cells_removed          14
    cells_resized          12
    cells_moved             0
    fillers_added         255
    fillers_removed       389
    cells_changed         185
    route_violations        0
    antenna_nets            2
    setup_slow_ns      -3.293
    hold_slow_ns        0.245
    setup_fast_ns       3.113
    hold_fast_ns        0.011
    slew_violations       153
    cap_violations         11

The 159 added cells are the 64 of the patch, 33 slew buffers, 2 hold
buffers, 53 diodes and the 7 renamed registers under their new names, and
the 14 removed cells are the removed register, 6 swept cells and the 7 old
names.

3.5 Long routes of the rerouted nets
------------------------------------

The route is clean, but the rerouted nets came back far longer than their
pins need. The incremental global route ended with congestion,

::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

since it takes the usage of every frozen net from the stored guides, and
the spine is full in that model. With ``-allow_congestion`` it then routes
the new nets around the spine, and the detailed route follows the guides.
The 193 nets carry 89,694 um of wire for 35,421 um of pin box
half-perimeter, 13 of them more than three times their box and 21 over
1 mm. The ten frozen nets among them that had wires in the base went from
6,634 um to 17,626 um. The longest are listed below, with the lengths
taken from the two DEF files.

.. table:: Longest rerouted nets of trg_feco_7

   ===========================  ===========  ==========  ============
   Net                          Routed um    Box um      Base um
   ===========================  ===========  ==========  ============
   ``ld_beat[2]``               4,783        633         \-
   ``net24760``                 4,415        446         513
   ``net25740`` (new)           4,032        204         \-
   ``eco_01018_`` (new)         3,860        345         \-
   ``net22338``                 3,823        215         352
   ``net25745`` (new)           3,752        186         \-
   ===========================  ===========  ==========  ============

These wires account for the timing of the finish report. The worst setup
path at ss_100C_1v60 (-3.293 ns, ``u_ctrl.sram_word[0]_reg`` to
``u_ctrl.u_loader.beat_sum_q[10]_reg``) passes ``_73340_``, an inv_2 that
drives 0.594 pF with a 4.229 ns slew on ``net22338``, and the slew pins
reach 6.36 ns at ``eco_65665_/A``. The figures before the route, on the
estimates of the touched nets, had been +0.090 ns of setup and no slew pin.

4 Sign-off of trg_feco_7
========================

The layout of trg_feco_7 was judged with the copy of
signoff/pastor_trg_eco.toml that ``make eco-top`` writes into its folder,
``signoff run ... -j 3`` in a folder of its own, without
``--record``. It read the frozen partition's LEF, Liberty and GDS, and gave
SIGNOFF FAIL with 21 checks passed: lock, design, size, structure,
crossings, frozen, placement, grid, macros, routing, drc, lvs, ir, power,
corners, parasitics, constrained, exceptions, sdc, levels and goals. The
goal of fewer than 1,000 changed instances holds with 136 (106 added, 14
removed, 12 resized, 4 moved, as the sign-off counts them), and the frozen
ports, pins, pin order and outline are kept. The failing checks are listed
below.

.. table:: Failing checks of the sign-off of trg_feco_7

   ===========  =====================================================================
   Check        Figures
   ===========  =====================================================================
   slack        setup func ss_100C_1v60 -3.308 ns, 25 of 8,002 endpoints, TNS
                -43.41 ns (``u_ctrl.sram_word[0]_reg`` to
                ``u_ctrl.u_loader.beat_sum_q[10]_reg``); setup at tt +2.425 ns
                and ff +3.084 ns; hold +0.245 ns at ss and +0.012 ns at ff
   electrical   153 slew pins at ss_100C_1v60 (worst 6.367 ns at
                ``eco_65665_/A``), 45 at tt, 39 at ff; 11 capacitance pins at ss
                (worst 732.7 fF for 341.5 fF at ``u_ctrl.loader_config_reg/Q``),
                7 at tt, 2 at ff; the same in shift mode
   clocks       clock slew 251.93 ps at tt (limit 150 ps) at
                ``u_ctrl.loader_config_reg/CLK``, 9 of 2,690 pins
   antenna      2 nets: ``net25729`` on met5 (ratio 3,654.64 for 3,482.36),
                ``net25321`` on met2 (561.72 for 400.00)
   equiv        5 of 2,690 registers differ from the revised synthesis:
                ``hrdata[16]_reg`` to ``hrdata[20]_reg``
   rtl          the same 5 registers differ, 64 are unmatched and 159 undecided
   gatesim      the final netlist fails test=bus, test=sample_reset and
                test=ranges ("THETA reads 000003ff after writing all ones"), and
                both netlists fail test=cases
   bench        test=cases: ``tests/cases/allow_0_expected.hex`` not found
   coverage     not run: test=cases fails as in bench
   mutants      not run: test=cases fails with no mutant on
   record       runs/signoff.csv has no row for pastor_trg_eco
   ===========  =====================================================================

Slack, electrical, clocks and antenna follow from the long routes of
section 3.5. Equiv, rtl and the THETA readback of gatesim have one cause in
the patch: the revised cone of ``hrdata[16]_reg`` reads ``haddr[14:0]`` and
the new ``u_ctrl.config_image[31]_reg``, where the frozen cone reads
neither, but the random patterns of eco/functional_eco_top.py never hit
the address of the register that holds ENV_ALLOW, so those five cones
compared equal and were not copied. The comparison now stops with the names
of such registers (commit e06f46f), so ``make eco-top`` ends at the patch
until the cones of ``hrdata[20:16]`` are copied.

The bench runs from the project's root and reads ``tests/cases/`` there,
where the revision's cases (``allow_0`` and the others that
eco/envelope.patch adds) do not exist, so test=cases fails in bench,
coverage, mutants and gatesim, whatever the layout. The same failure was
seen in a first run of the function checks alone.

5 Patch, guides and runs trg_feco_8 to trg_feco_12
==================================================

5.1 Changes to the patch
------------------------

The runs from trg_feco_8 on take the top of trg_eco_9 as before, read the
ECO partition's views of corr_feco_8 (LEF, Liberty files and GDS, with the
same pins as the frozen LEF) and run the synthesis of trg_feco_7, since the
revised RTL is unchanged. Their scripts are those of commits 8a28eec to
4e3c6aa, which change the patch as follows.

* ``hrdata[20:16]``: a register pin whose revised cone reads a register or
  port that its frozen cone does not is copied gate by gate, down to
  register outputs, macro outputs and ports, with no net matched by value.
  The five pins take 58 gates, so the patch holds 102 gates where it held
  44, and the old cones of the five registers go with the sweep (55 cells
  and diodes).
* The sweep's removed diodes leave a gap low in the ``ANTENNA_n`` names,
  and the diodes above it are held under other names until the diode
  rounds end. The first try held them before the touched nets were found,
  by the names of their pins, so 1,044 nets with no changed cell on them
  lost their wires as well (1,168 unwired in all, the clock trunk nets
  ``clk_root`` and ``clk_regs_west`` among them). The names are now held
  after the wires are removed, and the same patch leaves 144 nets unwired
  and 318 to route, the new nets included.
* A new register's scan input avoids a net that also runs to a partition,
  an SRAM or a port where a nearer place exists. In the first try
  ``u_ctrl.loader_config_reg/SCD`` hung on the window net into
  ``u_corr1/win_data[81]`` and took it to 1.39 ns of slew on placement
  estimates. With the rule it took the same place in trg_feco_10 to
  trg_feco_12, so each of its twelve nearest scan flops of that clock has
  its scan input on such a net.
* The bench's case run reads the patched case files (``+cases`` on the
  ``+test=cases`` entry of the ECO's design file). The bench alone on the
  revised sources passed all 16 items (``signoff run --only bench``).

Before the route, the patched top meets setup at +0.069 ns and hold at
+0.013 ns on the signed extraction with estimates for the touched nets, and
17 slew pins remain after the repair of the touched nets.

5.2 Guides of the touched nets
------------------------------

The incremental global route again ended with congestion (GRT-0115) and
sent 132 of the touched nets outside their pin boxes, ``ld_beat[2]`` over
2,442 um of guide extent for 636 um of pins. Four ways of routing them were
tried, each with the same patch and the detailed route capped at 36
passes.

.. table:: Detailed routes of the touched nets (violations after each pass)

   ===========  ==========================================  ====  ======  ======  ======  ======
   Run          Guides of the touched nets                  Thr.  Pass 1  Pass 3  Pass 9  Last
   ===========  ==========================================  ====  ======  ======  ======  ======
   trg_feco_7   incremental global route                    6     3,858   1,437   517     0 (29)
   trg_feco_8   pin box on every layer, 132 nets            8     15,294  13,267  \-      8,523 (4)
   trg_feco_9   pin box on met4 and met5, 132 nets          8     13,904  12,456  5,037   4,411 (10)
   trg_feco_10  pin box on met4 and met5, 30 nets reaching  8     9,023   6,434   2,745   1,048 (18)
                more than 400 um beyond their pins
   trg_feco_11  plain global route at infinite capacity     6     16,819  9,487   \-      9,487 (3)
   trg_feco_12  incremental global route                    6     4,865   1,498   488     0 (31)
   ===========  ==========================================  ====  ======  ======  ======  ======

The last column gives the count after the pass in brackets, where the run
was stopped or ended. Every way that routes the detoured nets straight
through the spine starts with three to four times the violations of the
global route's own guides, most of them shorts on met2 and met3 (2,541 on
met3 in the first pass of trg_feco_10, against 234 in trg_feco_7), and its
passes slow to over ten minutes each on a few crowded tiles. The box on
met4 and met5 alone does not keep the nets off met3, since horizontal runs
find few met5 tracks between the straps. trg_feco_8 to trg_feco_11 were
stopped, and trg_feco_12 takes the global route's guides as trg_feco_7 did
(``ECO_TOP_GLOBAL=guides``), which leaves the detours and their timing in
place. The target's default is now ``ECO_TOP_GLOBAL=guides``.

5.3 Run trg_feco_12
-------------------

trg_feco_12 ran on 6 threads with ``ECO_TOP_GLOBAL=guides``. The patch
placed 122 new cells and swept 55, the repair of the touched nets brought
the figures below, and 194 cells were new, resized or moved before the
route.

::

    functional ECO, patched: slew_violations 194 cap_violations 20 setup_slow_ns -5.940 setup_tns_ns -96.982 hold_slow_ns -0.657 setup_fast_ns 3.114 hold_fast_ns -0.184 hold_tns_ns -0.913
    functional ECO, repaired: slew_violations 17 cap_violations 0 setup_slow_ns 0.069 setup_tns_ns 0.000 hold_slow_ns 0.247 setup_fast_ns 3.114 hold_fast_ns 0.013 hold_tns_ns 0.000
    functional ECO: 144 nets unwired, 318 nets to route

The first detailed route went from 4,865 violations to 0 at pass 31, with
one violation left from pass 22 to pass 30. The antenna check then found 26
nets (28 pins), and the diode round's detailed route went from 3,113
violations to 0 at its 22nd pass, its passes taking four to eight minutes
each near the end. The session took 1 h 56 min from the patch to the
written database, 58 minutes of it in the first detailed route and 48 in
the diode round. The finish session's report on the flow's extraction is
below.

::

    cells_added           266
    cells_removed          63
    cells_resized          14
    cells_moved             0
    cells_changed         343
    route_violations        0
    antenna_nets            5
    setup_slow_ns      -3.099
    hold_slow_ns        0.245
    setup_fast_ns       3.114
    hold_fast_ns        0.009
    slew_violations       266
    cap_violations         10

As in trg_feco_7, the route is clean and the timing is broken by the
detours of the global route's guides: setup -3.099 ns at ss_100C_1v60 where
the estimates before the route gave +0.069 ns. The GDS was streamed with
the partition layout of corr_feco_9, whose pins match those of
corr_feco_8.

The database, its SPEF files and the GDS went to ``build/pastor_trg_eco``,
and ``signoff run build/pastor_trg_eco/pastor_trg_eco.toml -j 14 --record``
judged it with the views of corr_feco_9. The checks of function now pass:
equiv (the cones of ``hrdata[20:16]`` included), rtl, bench with test=cases
(16 of 16), coverage, mutants and gatesim (24 of 24), as do frozen, size,
crossings, routing, LVS and IR. The layout misses are those of the detours,
and one is new:

::

    fail setup/func/ss_100C_1v60: -3.0979 ns (at least 0), u_ctrl.sram_word[0]_reg/Q to u_ctrl.u_loader.beat_sum_q[10]_reg/D; 23 of 8002 endpoints miss, by 36 ns in all
    fail slew/func/ss_100C_1v60: 279 pins over; worst eco_65665_/A 5.647 ns (at most 0.75), _65644_/A 4.956 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 10 pins over; worst _65455_/Y 608.1 fF (at most 184), u_ctrl.loader_config_reg/Q 722.1 fF (at most 341.5)
    fail slew/func/tt_025C_1v80: 248.24 ps (at most 150), u_ctrl.loader_config_reg/CLK; 9 of 2690 pins over
    fail nets: 5 nets break an antenna rule: capture_data[0] on met3 at u_window0.samples[184]_reg/D (ratio 1166.42, at most 400.00), net22251 on met3 at u_corr2/ld_data[33] (ratio 821.74, at most 400.00), u_ctrl.load_allow[2] on met2 at u_ctrl.loader_allow[2]_reg/D (ratio 1994.47, at most 400.00) and 2 more
    fail lef/pastor_corr: 7 differences from the LEF that the layout was made with: the obstructions on nwell, the obstructions on pwell, the obstructions on li1, the obstructions on met1, the obstructions on met2 and 2 more

The last is new: the database keeps the frozen partition master, whose
obstructions differ from those of the ECO partition's abstract, although
the pins are the same. The master in the database must be replaced by the
ECO partition's LEF in the session.

DRC is clean (236 rules), and the sign-off counts 255 instances changed
(187 added, 49 removed, 14 resized, 5 moved) against the goal of under
1,000, where the flow's count, which includes the new diodes and the
swept ones, is 343. The top draws 203.20 mW on the workload at tt, against
200.60 mW frozen, with each partition at the 29.17 mW of its own bench.
Hold is met at every corner (+0.010 ns at ff_n40C_1v95, +0.012 ns frozen),
and the shift mode's setup is +7.556 ns at ss.

6 Repair of the detours on the routed patch
===========================================

6.1 Repair session
------------------

``eco/functional_eco_top_sizing.tcl`` (commits ad0c9fb and 4853b80, ``ECO_TOP_SIZING=1``)
runs after the patch session on its routed database (``eco_1_route.odb`` of
trg_feco_12, copied). The routed patch is extracted in a session of its
own, and the repair session then takes two kinds of signal net: those whose
routed wire exceeds 0.6 fF for each um of pin box plus 30 fF (frozen nets
of 400 um and more have 0.35 to 0.45), and those that still break a slew or
capacitance limit once the first kind has Steiner estimates. The taken nets
lose their extraction for estimates, are repaired one at a time as the
patch session repairs the touched nets, and are routed again on a global
route without capacity, which runs direct, as in the partition's last
sizing passes. A clock leaf over 0.245 ns at ss_100C_1v60 gets a second
driver of its own cell for the sinks near its farthest one. Everything else
keeps its wires.

On the routed patch of trg_feco_12, the stage took the figures below before
any route. The clock leaf of ``u_ctrl.loader_config_reg`` was split: its
far sink went to a second clkbuf_16, and its pin's slew went from 0.397 ns
to 0.122 ns at ss on estimates.

.. table:: Repair session on the routed patch of trg_feco_12 (ss_100C_1v60 unless stated)

   ====================  ==========  ================  ==========
   Figure                Routed      Nets estimated    Repaired
   ====================  ==========  ================  ==========
   Slew pins over        279         0                 0
   Capacitance pins      10          0                 0
   Clock pin slew        0.397 ns    0.397 ns          0.230 ns
   Setup WNS             -3.099 ns   -0.371 ns         +0.155 ns
   Setup TNS             -87.716 ns  -4.024 ns         0
   Hold WNS, ff          +0.008 ns   +0.008 ns         +0.008 ns
   ====================  ==========  ================  ==========

The repair resized one cell and added one buffer, and 3 cells were new,
resized or moved. The direct routes decide the result, and neither
converged:

.. table:: Detailed routes of the direct routes (violations after each pass)

   ===========  ========================================  ====  ======  ======  ======  ======  ==========
   Run          Nets taken, layers of the direct route    Thr.  Pass 0  Pass 1  Pass 3  Pass 9  Stopped
   ===========  ========================================  ====  ======  ======  ======  ======  ==========
   trg_feco_13  every net over a limit (55), met1-met5    12    9,194   5,651   4,475   2,335   in pass 10
   trg_feco_14  detours, then what still breaks a limit   10    9,231   6,604   \-      \-      in pass 3
                (53), met2-met5
   trg_feco_15  as trg_feco_14, met1-met5                 12    9,155   5,701   4,369   2,842   in pass 11
   ===========  ========================================  ====  ======  ======  ======  ======  ==========

trg_feco_13 routed 61 nets after the repair. Its first pass ended with 9,194
violations, 2,800 of them shorts on met1, 2,366 on met3 and 1,941 on met2,
against 4,865 for the 318 nets of trg_feco_12 on the incremental route's
guides; by pass 9 it was at 2,335 against 440, its passes took over five
minutes each, and it was stopped in pass 10. trg_feco_14 took the detours
first and then only the nets that still broke a limit, and kept the direct
routes off met1, which holds the cells' pins. It took 53 nets, since most
short nets over a limit also had detoured wire, and its met1 shorts went to
the other layers: 9,231 violations after pass 0 (3,757 shorts on met3,
2,587 on met2) and 6,068 after pass 2, behind trg_feco_13 at each pass. It
was stopped in pass 3. trg_feco_15 (commit 4853b80) kept the selection of
trg_feco_14 and routed from met1 again, with up to 50 passes. It tracked
trg_feco_13 to pass 5 (3,623) and then fell behind: 2,842 after pass 9 and
2,217 after pass 10, with passes of four to nine minutes and the eleventh
still running after fifteen. At that rate the route could not have ended,
with its diode rounds, finish and sign-off, within the time left, and it
was stopped in pass 11.

A first try of trg_feco_13 extracted the routed patch in the repair session
itself, and its detailed route stopped in pass 0 with DRT-1010 (a
non-orthogonal wire) on 74 nets that the stage had not touched: the
extractor orders the wires of every net. The extraction now runs in a
session of its own.

6.2 Cause
---------

The nets that the incremental global route sends round cross the spine
under the partitions or the channel between the SRAM columns, where the
frozen wires leave no room on any layer. The guides of the nine worst nets
in the database of trg_feco_12 reach the die's north edge (y = 2,407 um):
they leave the spine, run up the empty strip west of ``u_corr0`` or the
10 um channels between the partitions, cross above the partitions and come
back down. ``net25759`` (buf_4, 204 um of pins) has 2,409 um of met2 and a
route box from x = 171 um to 848 um and y = 1,018 um to 2,397 um in
``6_final.def``. The loader's nets into the SRAM channel
(``u_ctrl.loader_allow``, the wire buffers after them) stay below
y = 1,140 um and come back at 2.3 to 2.7 times their pin box. The global
route is right about the capacity of the spine: routed direct, the same
nets start with about twice the violations of their detoured guides, and
the earlier direct ways through met4 and met5 alone fared worse (section
5.2). The detours cannot be
repaired by drivers either: ``net24760`` and ``net25752``, driven by
buf_12 and buf_16 at 0.57 to 0.68 ns of slew, reach 3.1 to 3.3 ns at their
far loads on 700 fF of wire, so the wire's resistance sets their slew.
What would close the top is a patch that adds less wire across the spine
and the channel, which this stage does not change. The repair session is
kept in ``eco/eco_top.mk`` behind ``ECO_TOP_SIZING=1`` as the record of
these three runs; by default the finish session takes the patch session's
route, which make rebuilds as trg_feco_12.

7 Partition master
==================

The top database keeps the partition master of the frozen top, read from
the frozen partition's LEF, so the sign-off of trg_feco_12 failed its
macro check on the obstructions of seven layers, though the pins are the
same. A master read from a LEF cannot take new obstructions in place, so a
last session (``eco/functional_eco_top_master.tcl``) reads the finished
layout back from its DEF with the SRAM's and the ECO partition's LEFs and
writes ``6_final.odb``. It checks that the four instances are there.
trg_feco_12m is the layout of trg_feco_12 read back this way, with the GDS
unchanged, since it is streamed from the same DEF; before the sign-off,
``signoff run --only macros,frozen,grid,placement`` passed all four checks
on it.

``signoff run build/pastor_trg_eco/pastor_trg_eco.toml -j 4 --record`` on
trg_feco_12m (commit ad0c9fb) gave SIGNOFF FAIL with 27 checks passed:
macros now passes (11 of 11), and levels finds the ECO partition's own
passing run. The four failing checks are those of the detours, with the
figures of trg_feco_12:

::

    FAIL  antenna      0 of 1 items passed, 118 s
    FAIL  electrical   7 of 19 items passed, 564 s
    FAIL  slack        41 of 42 items passed, 565 s
            fail setup/func/ss_100C_1v60: -3.0979 ns (at least 0), u_ctrl.sram_word[0]_reg/Q to u_ctrl.u_loader.beat_sum_q[10]_reg/D; 23 of 8002 endpoints miss, by 36 ns in all
    FAIL  clocks       14 of 16 items passed, 691 s
    PASS  macros       11 of 11 items passed, 518 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL pastor_trg_eco (not signed off): 27 passed; failed: antenna, slack, clocks, electrical; not applicable: rebuilt, faults, record

``signoff run ... --release -j 4`` on the same layout, with a folder of its
own (trg_feco_release_1), gave the same four failures and nothing more: at
the release bars the top's own bench passes its 16 runs and the mutant
bars, and the record check passes against the figures just recorded
(28 passed). The ECO top is not signed off. No pending row was written
for its misses, so the verdict stays FAIL.

7.1 Rebuild by make
-------------------

trg_feco_16 is ``make DESIGN=pastor_trg`` of the ECO top's ``6_final.odb``
end to end from the revised synthesis, at commit 8fcb606 in a folder of its
own (``ECO_TOP_OUT``), on 6 threads and the views of corr_feco_9, with the
partition's ECO outputs and the patched sources marked old (``-o``) so that
make did not run the partition's chain again. It took 2 h 15 min: the
route of 317 nets went from 4,442 violations to 0 at pass 28, and the diode
round from 2,263 to 0. Its figures differ slightly from trg_feco_12, which
read the views of corr_feco_8, and keep the same misses. The flow's report
(its own extraction) gives:

::

    functional ECO, repaired: slew_violations 17 cap_violations 0 setup_slow_ns 0.070 setup_tns_ns 0.000 hold_slow_ns 0.247 setup_fast_ns 3.114 hold_fast_ns 0.013 hold_tns_ns 0.000
    cells_changed         334
    route_violations        0
    antenna_nets            4
    setup_slow_ns      -2.831
    hold_fast_ns        0.013
    slew_violations       230
    cap_violations         10
    functional ECO master: 262039 instances and 53029 nets read back, four of pastor_corr on the ECO partition's LEF

So the committed target rebuilds a top of the same kind, but not the
database of trg_feco_12m bit for bit. trg_feco_16 was not streamed or signed
off, for lack of time, and the hand-off stays on trg_feco_12m.

8 Run trg_feco_17
=================

trg_feco_17 is ``make -o build/eco/src/.patched DESIGN=pastor_trg
ECO_COMMIT=1af71fd eco-top`` at commit 1196c02, on 6 threads, on the frozen
top with the LINK read repair (trg_clock_1, signed off in trg_signoff_13) and
the views of corr_feco_10. The revised sources of commit 1af71fd have the
RTL of the head of the tree. The patch holds the same cones as before, with
the LINK read line in both netlists, and the session reported these figures:

::

    functional ECO: 123 cells added, 1 registers removed, 55 dead cells and diodes swept
    functional ECO, patched: slew_violations 203 cap_violations 19 setup_slow_ns -7.722 setup_tns_ns -111.325 hold_slow_ns -0.665 setup_fast_ns 3.203 hold_fast_ns -0.184 hold_tns_ns -0.917
    functional ECO, repaired: slew_violations 22 cap_violations 0 setup_slow_ns 0.267 setup_tns_ns 0.000 hold_slow_ns 0.294 setup_fast_ns 3.203 hold_fast_ns 0.013 hold_tns_ns 0.000
    functional ECO: 134 nets unwired, 311 nets to route

The first detailed route went from 4,013 violations to 0 at pass 18. The
antenna check then found 23 violations, and the diode round's route went
from 2,951 violations to 0. The target took 1 h 20 min from the patch to
the GDS, against 2 h 15 min for trg_feco_16. The finish session's report on
the flow's extraction is below.

::

    cells_changed         353
    route_violations        0
    antenna_nets            3
    setup_slow_ns      -5.115
    hold_slow_ns        0.297
    setup_fast_ns       3.203
    hold_fast_ns        0.016
    slew_violations       182
    cap_violations          9

The route is clean, and the detours of the global route's guides again
break the timing: setup -5.115 ns at ss_100C_1v60, where the estimates
before the route gave +0.267 ns. The worst path runs from
``u_ctrl.loader_config_reg`` through the copied cone of ``ld_data[4]`` to
``u_corr3``. The net ``eco_ld_data[4]`` has its three pins within 186 by
27 um and carries 626 fF at ss, and ``ld_beat[2]``, the register's own
output, has its five pins within 249 by 16 um and carries 706 fF.

The first sign-off, trg_feco_17a (``signoff run
build/pastor_trg_eco/pastor_trg_eco.toml -j 12 --record``), gave SIGNOFF FAIL
with 26 checks passed. Beside the misses of the detours it failed levels
(``no run of its own has judged this GDS``) and the LVS item of the
partition, and counted no power for the partitions (86.22 mW), since the
ECO partition's sign-off had named its files by the paths of a copy of the
tree (run record "Partition envelope ECO", run corr_feco_10). Once the
partition was signed off again from the tree (corr_feco_12), the second
sign-off of the same layout, trg_feco_17 (``-j 13 --record``), gave
SIGNOFF FAIL with 28 checks passed, among them equiv, rtl, bench (16 of
16), coverage, mutants (27 of 30 and 19 of 20), gatesim (24 of 24), frozen
(250 instances changed), macros, levels, clocks, DRC, LVS and IR, and
202.86 mW on the workload. It fails on the detours alone:

::

    fail setup/func/ss_100C_1v60: -5.1154 ns (at least 0), u_ctrl.loader_config_reg/Q to u_corr3/ld_data[4]; 8 of 8002 endpoints miss, by 13.57 ns in all
    fail slew/func/ss_100C_1v60: 182 pins over; worst wire25331/A 7.649 ns (at most 0.75), load_slew25334/A 6.617 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 9 pins over; worst eco_65532_/Y 626.2 fF (at most 137.3), u_ctrl.loader_config_reg/Q 706 fF (at most 341.5)
    fail nets: 3 nets break an antenna rule: net21803 on met2 at place21799/A (ratio 480.51, at most 400.00), net22067 on met4 at u_corr2/ld_data[175] (ratio 3445.59, at most 3308.48), net22069 on met4 at u_corr3/ld_data[175] (ratio 1526.86, at most 400.00)

Against trg_feco_12m the clock slew at tt_025C_1v80 passes (146.96 ps at ``u_ctrl.config_image[35]_reg/CLK``,
where ``u_ctrl.loader_config_reg/CLK`` had 248 ps), and setup is 2 ns
worse. The frozen top was routed again in trg_route_15, so the spine's free
tracks lie elsewhere, and the same nets take other detours. No attempt to
route them direct was made on this layout.

9 Full route (trg_feco_18, trg_feco_19)
=======================================

The detours of trg_feco_17 come from the incremental global route, which
keeps every frozen net at its stored route. The nets of the patch that
leave their pin box furthest all run between the loader's registers in the
channel between the SRAM rows (y = 547 to 585 um) and the spine
(y = 1,030 to 1,316 um), through the 60 um channel between the columns of
``u_sram_e0`` and ``u_sram_c0``, or along the spine at the loader. Their
routed wire against their pin box, from the DEF of trg_feco_17:

::

    ld_beat[2]                wire 4832 um  pin box 265 um  pins 5
    net25338                  wire 4192 um  pin box 180 um  pins 5
    eco_ld_data[4]            wire 3987 um  pin box 213 um  pins 3
    net25334                  wire 3833 um  pin box 189 um  pins 2
    net25295                  wire 2138 um  pin box 492 um  pins 2

No frozen net of trg_signoff_13 comes within a factor of three of these. A
global route of every net of the patched top, with the wires removed and
the top's own layer adjustments, had no overflow and gave these nets
207 to 635 um of guide (net25334 207 um, net25338 255 um, net25295
587 um), so the capacity is there once the frozen nets may move. The ECO
top now routes every net again on the patched placement
(``ECO_TOP_GLOBAL=full``, commit a086f77): placement, the clock tree and
every frozen cell stay, every wire is new.

Two first tries stopped in the detailed route's guide check with
DRT-0222 (``Pin hold25165/X is not visited by any guide``). ``hold25165``
is a hold buffer on ``hwdata[31]`` whose only load the patch removes. The
dead-gate sweep took delay cells (``dlygate4sd3_1``) for latches and kept
it, and its one-pin net has no guide. The incremental route had never
looked at that net. Delay cells are now swept like other gates.

.. table:: Full routes of the patched top (ss_100C_1v60 on global route estimates)

   ===========  ============  ==============  ============  ==========  ==============================
   Run          Frozen top    Global route    Setup, hold   Slew pins   Detailed route
                              overflow        ff (est.)     (est.)
   ===========  ============  ==============  ============  ==========  ==============================
   trg_feco_18  trg_result_1  0               -0.852,       174         0 violations at pass 28
                                              -0.053 ns                 (1 h 23 min, 11 threads)
   trg_feco_19  trg_result_3  0               -0.771,       110         0 violations at pass 29
                                              -0.033 ns                 (2 h 6 min, beside sign-off);
                                                                        stopped in its diode round
   ===========  ============  ==============  ============  ==========  ==============================

The global route's estimates are pessimistic on this top: the frozen top
read -0.437 ns at its global route and +0.142 ns once routed (trg_route_15).
After the detailed route of trg_feco_18, 374 nets broke an antenna rule,
and the first diode round put in 906 diodes, whose route stood at 3,272
violations after 8 passes when the run was stopped, since its frozen top
had been replaced by that of trg_result_3. Diodes do not count in the
sign-off's instances changed (trg_feco_17 counted 191 cells added where the
flow counted 283 with its diodes). trg_feco_19 runs the same target on the
frozen top of trg_result_3, in a folder of its own
(``ECO_TOP_OUT=build/pastor_trg_eco2``); its late passes ran almost on one
thread, six to ten minutes each. After its detailed route 374 nets broke an
antenna rule again, and its first diode round put in 909 diodes, whose
route stood at 35,767 violations after its first pass and 7,783 after its
fifth, 40 minutes later. The run was stopped there, since its diode rounds,
finish and sign-off could not end within the time left; the session writes
no database before its rounds end, so nothing of it was kept. Neither run
reached a sign-off, so the revised top of record stays that of trg_feco_17.

The full route leaves the diodes of the frozen top on nets whose new wires
no longer need them, and puts some 900 new ones in after the detailed
route, each of which the router must reach again. The frozen flow repairs
antennas on the global route, ahead of its detailed route
(``flow/global_route.tcl``), and its later diode rounds added only 313, 33
and 5 diodes. The next run of the full route should do the same; this was
reasoned from the two runs above and has not been tried.

10 Open
=======

No ECO top is signed off. The last finished database is that of
trg_feco_17, made on the frozen top of trg_clock_1, which the result stage
(trg_result_3) has since replaced, so it is not an ECO of the frozen top of
record. The open items are these:

* A full route on the frozen top of trg_result_3 must be run to the end,
  best with the antenna repair on its global route, and be signed off with
  the project's scripts (trg_feco_19 was stopped in its first diode round). Its timing after the route is not yet known; the
  global route's estimates gave setup -0.771 ns at ss_100C_1v60 and hold
  -0.033 ns at ff_n40C_1v95, which the finish session's extraction and the
  sign-off will judge.
* Until then the revised top's misses are those of trg_feco_17: setup
  -5.115 ns at ss_100C_1v60, 182 slew pins, 9 capacitance pins and three
  antenna ratios, from the detours of the incremental route.
* Release 1.0 waits for a signed ECO top.
