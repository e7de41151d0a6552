====================
Envelope ECO record
====================

The envelope revision ("Pastor-TRG envelope revision") lets a window pass
the envelope test with up to ENV_ALLOW of its samples outside the envelope,
where the frozen design passes it only with none. ENV_ALLOW is a 5-bit
field of THETA (bits 20:16, reset value 0, which keeps the frozen
behaviour). It is sent to the partitions on load bus beat code 4 with every
template load and becomes live at the swap, together with the coefficients
and bounds. The revision was applied as a functional ECO to the signed
databases of both levels with the LINK read repair: the partition of
corr_signoff_7 and the top of trg_clock_1 (trg_signoff_13). The frozen RTL,
scripts and targets are unchanged, and the revision is kept as the patch
``eco/envelope.patch``.

1 What changed
==============

In the partition, counts of the samples outside each bound replace the
three inside flags, and shadow and live ENV_ALLOW registers load and swap
with the template (29 new flip-flops). In the top, the AHB-Lite slave holds
and reads back the field, the crossing's held data widen from 32 to 36 bits,
and the loader sends the field in the configuration beat (19 new
flip-flops). The patch was written by comparing the register cones of two
syntheses, copied into the routed databases and placed in free sites. The
partition's touched nets were routed incrementally, as were the top's in
trg_feco_17; the top target now routes every net of the patched top again
(run records "Partition envelope ECO" and "Top envelope ECO").

.. table:: Instances changed against the signed database

   ====================  =================  =================
   Figure                Partition          Top
   ====================  =================  =================
   Run                   corr_feco_12       trg_feco_17
   Cells added           327                191
   Cells removed         21                 49
   Cells resized         41                 7
   Cells moved           200                3
   Instances changed     589                250
   (sign-off, goal
   under 1,000)
   ====================  =================  =================

2 Partition before and after
============================

The table below compares the sign-off of the frozen partition
(corr_signoff_7, whose figures are those of corr_signoff_5) with that of the
ECO partition (corr_feco_12, whose layout figures are those of corr_feco_9
and whose bench has the probe windows). Both give
SIGNOFF PASS, so TNS is 0 in every mode and corner. Slack is the worst of
setup, recovery and output setup, and of hold, removal and output hold.

.. table:: Partition sign-off, frozen and ECO

   ===============================  ==================  ==================
   Figure                           corr_signoff_7      corr_feco_12
   ===============================  ==================  ==================
   Verdict                          SIGNOFF PASS        SIGNOFF PASS
   Setup, func, ss / tt / ff        +0.506 / +1.378 /   +0.611 / +1.434 /
                                    +1.727 ns           +1.762 ns
   Setup, shift, ss / tt / ff       +12.714 / +14.113   +12.484 / +13.999
                                    / +14.652 ns        / +14.581 ns
   Hold, func and shift,            +0.363 / +0.128 /   +0.335 / +0.098 /
   ss / tt / ff                     +0.051 ns           +0.032 ns
   TNS, every mode and corner       0                   0
   Cells at synthesis               26,900              27,160
   Cell area                        223,154 um2         226,876 um2
   Wire length                      977,833 um          1,011,714 um
   Power (own bench, tt)            28.57 mW            29.16 mW
   Static drop (sign-off),          0.0199 / 0.0141 %   0.0213 / 0.0144 %
   VPWR / VGND
   DRC, antenna, LVS                0, 0, clean         0, 0, clean
   Equivalence                      2,625 registers     2,654 registers
   Ports, pins, pin order           \-                  unchanged
   ===============================  ==================  ==================

The partition's power is that of its own testbench of random windows and
loads, a stress case, as in the frozen sign-off.

3 Top before and after
======================

The table below compares the sign-off of the frozen top that trg_feco_17
was made on (trg_signoff_13, SIGNOFF PASS) with that of the ECO top
(trg_feco_17, SIGNOFF FAIL). The ECO top is not signed off. Its misses come
from the detours that the incremental global route gives the touched load
bus nets across the spine ("Top envelope ECO", sections 5, 6 and 8). The
frozen top of record is now that of the result stage (trg_result_3,
trg_signoff_14), which differs from trg_clock_1 by one resized buffer and
its nets. The ECO tops made on it with the full route were stopped in
their diode rounds (trg_feco_19 in its first, trg_feco_20, with diodes on
its global route, in its third), so no finished ECO of the frozen top of
record exists yet ("Top envelope ECO", section 9). The first route of
trg_feco_21, finished without its diode rounds and timed (trg_feco_21r),
misses setup by 0.086 ns at ss_100C_1v60 and hold by 0.012 ns at
ff_n40C_1v95, with 885 slew pins and 81 antenna nets ("Top envelope ECO",
section 10).

.. table:: Top sign-off, frozen and ECO

   ===============================  ==================  ==================
   Figure                           trg_signoff_13      trg_feco_17
   ===============================  ==================  ==================
   Verdict                          SIGNOFF PASS        SIGNOFF FAIL
   Setup, func, ss / tt / ff        +0.272 / +2.517 /   -5.115 / +2.515 /
                                    +3.140 ns           +3.140 ns
   Setup, shift, ss / tt / ff       +9.543 / +11.309    +7.673 / +10.267
                                    / +12.048 ns        / +11.405 ns
   Hold, func and shift,            +0.294 / +0.084 /   +0.298 / +0.089 /
   ss / tt / ff                     +0.012 ns           +0.015 ns
   TNS, func, ss                    0                   -13.57 ns (8 of
                                                        8,002 endpoints)
   TNS, other modes and corners     0                   0
   Slew pins over, ss               0                   182
   Capacitance pins over, ss        0                   9
   Clock slew, tt                   131.8 ps            147.0 ps
   Antenna nets                     0                   3
   Cells placed                     57,495              57,715
   Cell area                        402,720 um2         404,629 um2
   Wire length                      3,016,651 um        3,097,580 um
   Power (workload, tt)             200.36 mW           202.86 mW
   Static drop (sign-off),          0.060 / 0.048 %     0.060 / 0.048 %
   VPWR / VGND
   Static drop of both levels       0.886 / 0.870 %     0.905 / 0.888 %
   at the partition pins (make      (trg_signoff_13)    (eco_checks_4)
   measure), VPWR / VGND
   DRC, LVS                         0, clean            0, clean
   Equivalence, gatesim             pass                pass
   Ports, pins, outline             \-                  unchanged
   Partition LEF against the        same                same
   database's master
   ===============================  ==================  ==================

Its first sign-off (trg_feco_17a) also failed levels and the LVS item of
the partition, since the ECO partition's sign-off had named its files by
the paths of a copy of the tree; the partition was signed off again from
the tree (corr_feco_12) and the top's second sign-off, the one in the
table, passes both.

The layout of the ECO top is shown in ``runs/pastor_trg_eco_route.png``,
drawn by ``flow/image.tcl`` from the ``6_final.odb`` of trg_feco_17 (cells
and macros only) and scaled to 610 x 631 pixels with ImageMagick's
``convert -resize 610x631 -colors 64``, like the picture of the frozen top.

4 Flat timing
=============

Flat timing of the frozen design (trg_signoff_13 with corr_signoff_7) meets
setup at +0.261 ns at ss_100C_1v60 and hold at +0.012 ns at ff_n40C_1v95,
and fails only on the result budget. With the ECO partition and the ECO top
(``make REVISION=eco flat``, on the sign-off parasitics of corr_feco_12 and
trg_feco_17, run eco_checks_4), flat timing fails as the top does, and the
load bus budget breaks as well, since the copied cones of ``ld_data[4]``
are among the detoured nets.

.. table:: Flat timing with the ECO levels

   ======  ============  ==========  ==========  =========  ==========
   Mode    Corner        Setup WNS   Setup TNS   Hold WNS   Hold TNS
   ======  ============  ==========  ==========  =========  ==========
   func    ss_100C_1v60  -5.545      -15.685     +0.298     0
   func    ff_n40C_1v95  +3.224      0           +0.015     0
   shift   ss_100C_1v60  +7.673      0           +0.298     0
   shift   ff_n40C_1v95  +11.405     0           +0.015     0
   ======  ============  ==========  ==========  =========  ==========

::

    FAIL  func ss_100C_1v60: setup WNS -5.545 ns, TNS -15.685 ns over 9 endpoints, worst at u_corr3/load_data[4]_reg/D
    FAIL  func ss_100C_1v60: u_corr3 load: top side 16.374 ns over its outside budget of 9.333 ns (u_corr3/ld_data[4])
    FLAT FAIL

The result budget breaks as in the frozen design (top side up to 11.254 ns
against 10.666 ns, and up to 0.288 ns below the -min at
``u_corr3/res_energy[16]``). Clock insertion at ss_100C_1v60 is 5.767 ns
(skew 1.241 ns) at the top's registers and 5.428 to 5.440 ns (skew
0.468 ns) in the partitions, against 5.741 and 5.353 to 5.366 ns frozen.
The failure stands as the row ``eco-flat`` of ``signoff/pending``. The
other checks of eco_checks_4 (``make REVISION=eco`` with each check, as
``make signoff`` runs them) are listed below.

.. table:: Project checks on corr_feco_12 and trg_feco_17 (eco_checks_4)

   ================  ======  =====  ==========================================================
   Check             Result  Time   Figures
   ================  ======  =====  ==========================================================
   flat              FAIL    277 s  as above
   flat-bad          pass    71 s   fails on the net without parasitics, as it must
   flat-budget-bad   pass    67 s   fails on the result budget set to 9.333 ns, as it must
   flat-slack-bad    pass    64 s   fails on setup slack (-15.597 ns at ``hrdata[18]_reg/D``)
                                    with the budget table of the flat run, as it must
   measure           pass    23 s   static drop 0.905% (VPWR) and 0.888% (VGND): the top's
                                    0.884% and 0.874% at the pins of the worst partition
                                    with the partition's own 0.021% and 0.014%, against 3%;
                                    202.86 mW
   measure-bad       pass    23 s   fails on the bad workload log and on a partition drop of
                                    3% (3.884% in all), as it must
   scan-shift        pass    475 s  32 chains, 1,370 cycles, no mismatch
   scan-shift-bad    pass    46 s   chain 2 of the bypassed copy gives 233 mismatches
   four-state        pass    102 s  no X or Z at the outputs
   four-state-bad    pass    44 s   2,375 checks find X or Z with ``rst_n`` unknown
   ================  ======  =====  ==========================================================

The measurement reports flat timing's failures as notes and does not judge
them; the flat check does.

5 Not checked
=============

* The full route of the patched top, which mends the detours at the
  global route, has not reached a finished database on the frozen top of
  record. Its first route, timed without its diode rounds (trg_feco_21r),
  gives setup -0.086 ns at ss_100C_1v60, and flat timing with it
  (eco_checks_5) setup -0.086 ns and a load bus budget of 7.797 ns of
  9.333 ns, but 885 slew pins, 81 antenna nets and a hold miss of
  0.012 ns at ff_n40C_1v95 remain. The project's other scripts (the
  measurement, scan shift, four-state and the bad inputs) were not run on
  it.
* ``signoff run --release`` passes on the ECO partition
  (corr_feco_release_3 and corr_feco_release_4). It was not run on the ECO
  top, whose sign-off fails.
* The hand-off (section 6) holds a top that is not signed off.

6 Hand-off
==========

``make handoff`` at commit 24eb694 gathered the hand-off of the revision into
``build/handoff/`` (333 MB, 59 files with ``SOURCES`` and ``MANIFEST``) from
corr_feco_12, trg_feco_17, their sign-off folders and the flat run of
eco_checks_4. Its input checks passed: every input was there, the flat
reports were made on both ECO sign-off layouts, and each sign-off report
names the SHA-256 of the database handed off. The top in it is not signed
off. The hand-off itself is a build product and is not committed; three of
its SHA-256 sums are listed below. The partition's LEF is the same file as
in the hand-off of corr_feco_9.

::

    b1b9940527292f5644f1eae3152fea78c9582108a5894b522d418b931ce70503  ./pastor_trg/pastor_trg.gds
    1a81e30cb5f2fd74542412551c630555691ddf93094ce860ce7792aee25a26db  ./pastor_trg/pastor_trg.v
    e6bae739e398f5dfdb00b18f40d5ef910ec7dd3d6b58efffc97f6f94dd3714ed  ./pastor_corr/pastor_corr.lef
