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
databases of both levels: the partition of corr_signoff_5 and the top of
trg_eco_9 (trg_signoff_11). The frozen RTL, scripts and targets are
unchanged, and the revision is kept as the patch ``eco/envelope.patch``.

1 What changed
==============

In the partition, counts of the samples outside each bound replace the
three inside flags, and shadow and live ENV_ALLOW registers load and swap
with the template (29 new flip-flops). In the top, the AHB-Lite slave holds
and reads back the field, the crossing's held data widen from 32 to 36 bits,
and the loader sends the field in the configuration beat (19 new
flip-flops). The patch was written by comparing the register cones of two
syntheses, copied into the routed databases, placed in free sites and
routed incrementally (run records "Partition envelope ECO" and "Top
envelope ECO").

.. table:: Instances changed against the signed database

   ====================  =================  =================
   Figure                Partition          Top
   ====================  =================  =================
   Run                   corr_feco_9        trg_feco_12m
   Cells added           327                187
   Cells removed         21                 49
   Cells resized         41                 14
   Cells moved           200                5
   Instances changed     589                255
   (sign-off, goal
   under 1,000)
   ====================  =================  =================

2 Partition before and after
============================

The table below compares the sign-off of the frozen partition
(corr_signoff_5) with that of the ECO partition (corr_feco_9). Both give
SIGNOFF PASS, so TNS is 0 in every mode and corner. Slack is the worst of
setup, recovery and output setup, and of hold, removal and output hold.

.. table:: Partition sign-off, frozen and ECO

   ===============================  ==================  ==================
   Figure                           corr_signoff_5      corr_feco_9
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
   Power (own bench, tt)            28.57 mW            29.17 mW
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

The table below compares the sign-off of the frozen top (trg_signoff_11,
SIGNOFF PASS) with that of the ECO top (trg_feco_12m, SIGNOFF FAIL, 27
checks passed), the best routed database of the ECO top: the layout of
trg_feco_12 read back with the ECO partition's LEF. The ECO top is not
signed off. Its misses come from the detours that the incremental global
route gives the touched nets around the full spine ("Top envelope ECO",
sections 5 to 8). trg_feco_12 itself (26 checks passed) failed the macro
check as well, since its database kept the frozen partition master.

.. table:: Top sign-off, frozen and ECO

   ===============================  ==================  ==================
   Figure                           trg_signoff_11      trg_feco_12m
   ===============================  ==================  ==================
   Verdict                          SIGNOFF PASS        SIGNOFF FAIL
   Setup, func, ss / tt / ff        +0.132 / +2.427 /   -3.098 / +2.428 /
                                    +3.085 ns           +3.086 ns
   Setup, shift, ss / tt / ff       +8.909 / +10.959    +7.556 / +10.193
                                    / +11.817 ns        / +11.399 ns
   Hold, func and shift,            +0.247 / +0.065 /   +0.245 / +0.060 /
   ss / tt / ff                     +0.012 ns           +0.010 ns
   TNS, func, ss                    0                   -36 ns (23 of
                                                        8,002 endpoints)
   TNS, other modes and corners     0                   0
   Slew pins over, ss               0                   279
   Capacitance pins over, ss        0                   10
   Clock slew, tt                   122.8 ps            248.2 ps
   Antenna nets                     0                   5
   Cells placed                     57,407              57,610
   Cell area                        404,890 um2         406,696 um2
   Wire length                      3,031,734 um        3,122,094 um
   Power (workload, tt)             200.60 mW           203.20 mW
   Static drop (sign-off),          0.060 / 0.048 %     0.060 / 0.048 %
   VPWR / VGND
   Static drop of both levels       0.886 / 0.870 %     0.905 / 0.888 %
   at the partition pins (make      (trg_signoff_10)    (eco_checks_3)
   measure), VPWR / VGND
   DRC, LVS                         0, clean            0, clean
   Equivalence, gatesim             pass                pass
   Ports, pins, outline             \-                  unchanged
   Partition LEF against the        same                same
   database's master
   ===============================  ==================  ==================

The layout of the ECO top is shown in ``runs/pastor_trg_eco_route.png``,
drawn by ``flow/image.tcl`` from the ``6_final.odb`` of trg_feco_12 (cells and macros only; the
layout of trg_feco_12m is the same)
and scaled to 610 x 631 pixels with ImageMagick's ``convert -resize
610x631 -colors 64``, like the picture of the frozen top.

4 Flat timing
=============

Flat timing of the frozen design (trg_signoff_10 with corr_signoff_5) meets
setup at +0.103 ns at ss_100C_1v60 and hold at +0.019 ns at ff_n40C_1v95,
and fails only on the result budget. With the ECO partition in all four
places and the frozen top standing in for the ECO top (eco_checks_1, a
trial of the mechanism), setup is +0.035 ns and hold +0.020 ns, with the
result budget broken as before. With the ECO partition and the ECO top
(``make REVISION=eco flat``, on the sign-off parasitics of corr_feco_9 and
trg_feco_12m, run eco_checks_3; eco_checks_2 on trg_feco_12 gave the same
figures), flat timing fails as the top does, and the load bus budget breaks
as well, since ``ld_valid``, driven afresh by the patch, is among the
detoured nets.

.. table:: Flat timing with the ECO levels

   ======  ============  ==========  ==========  =========  ==========
   Mode    Corner        Setup WNS   Setup TNS   Hold WNS   Hold TNS
   ======  ============  ==========  ==========  =========  ==========
   func    ss_100C_1v60  -3.098      -38.449     +0.245     0
   func    ff_n40C_1v95  +3.196      0           +0.018     0
   shift   ss_100C_1v60  +7.556      0           +0.245     0
   shift   ff_n40C_1v95  +11.399     0           +0.018     0
   ======  ============  ==========  ==========  =========  ==========

::

    FAIL  func ss_100C_1v60: u_corr0 load: top side 12.575 ns over its outside budget of 9.333 ns (u_corr0/ld_valid)
    FAIL  func ss_100C_1v60: u_corr3 load: top side 13.452 ns over its outside budget of 9.333 ns (u_corr3/ld_valid)
    FLAT FAIL

Clock insertion at ss_100C_1v60 is 6.076 ns (skew 1.399 ns) at the top's
registers and 5.640 to 5.695 ns (skew 0.468 ns) in the partitions, against
6.030 and 5.550 to 5.601 ns frozen. The other checks of eco_checks_3
(``make REVISION=eco`` with each check, as ``make signoff`` runs them)
are listed below.

.. table:: Project checks on corr_feco_9 and trg_feco_12m (eco_checks_3)

   ================  ======  =====  ==========================================================
   Check             Result  Time   Figures
   ================  ======  =====  ==========================================================
   flat              FAIL    236 s  as above
   flat-bad          pass    61 s   fails on the net without parasitics, as it must
   flat-budget-bad   pass    56 s   fails on the result budget set to 9.333 ns, as it must
   measure           pass    20 s   static drop 0.905% (VPWR) and 0.888% (VGND): the top's
                                    0.884% and 0.874% at the pins of the worst partition
                                    with the partition's own 0.021% and 0.014%, against 3%;
                                    203.20 mW
   measure-bad       pass    19 s   fails on the bad workload log and on a partition drop of
                                    3% (3.884% in all), as it must
   scan-shift        pass    291 s  32 chains, 1,370 cycles, no mismatch
   scan-shift-bad    pass    31 s   chain 2 of the bypassed copy gives 233 mismatches
   four-state        pass    47 s   no X or Z at the outputs
   four-state-bad    pass    41 s   2,375 checks find X or Z with ``rst_n`` unknown
   ================  ======  =====  ==========================================================

The measurement reports flat timing's failures as notes and does not judge
them; the flat check does. The frozen design's static drop is 0.886% and
0.870% (trg_signoff_10), so the revision adds 0.02 points.

5 Not checked
=============

* ``make eco-partition`` from the patch with the final scripts was not run
  end to end. Passes 1 and 2 of its sizing stage are those of corr_feco_8,
  and passes 3 and 4 ran with the recipe's own commands.
* ``make eco-top`` ran end to end to ``6_final.odb`` at commit 8fcb606
  (trg_feco_16, "Top envelope ECO", section 7.1): setup -2.831 ns at ss on
  the flow's extraction, 230 slew pins, 4 antenna nets, against -3.099 ns,
  266 and 5 for trg_feco_12. It was not streamed or signed off, and the
  signed figures above are those of trg_feco_12m, whose patch session ran
  with the scripts of commits 8a28eec to 4e3c6aa and whose last session was
  run by hand with the target's environment.
* The top's ECO route read the Liberty views of corr_feco_8, and its
  sign-off those of corr_feco_9, which differ only inside the partition.
* ``signoff run --release`` passes on the ECO partition
  (corr_feco_release_1) and fails on the ECO top (trg_feco_release_1) with
  the four classes of its sign-off.
* The hand-off (section 6) holds a top that is not signed off.

6 Hand-off
==========

``make handoff`` at commit 14567db gathered the hand-off of the revision
into ``build/handoff/`` (334 MB, 58 files with ``SOURCES`` and
``MANIFEST``) from corr_feco_9, trg_feco_12m, their sign-off folders and the
flat run of eco_checks_3. Its input checks passed: every input was there,
the flat reports were made on both ECO sign-off layouts, and each sign-off
report names the SHA-256 of the database handed off. The top in it is not
signed off. The hand-off itself is a build product and is not committed;
three of its SHA-256 sums are listed below.

::

    9e9679d2b905f2695cb164630627acd2e8f3fa77901cb7c2e7c21f16d10ea18f  ./pastor_trg/pastor_trg.gds
    806a16589fe813c1c4c59d45ac8232807a7ea905c02d87e5f831d3dab91fb195  ./pastor_trg/pastor_trg.v
    e6bae739e398f5dfdb00b18f40d5ef910ec7dd3d6b58efffc97f6f94dd3714ed  ./pastor_corr/pastor_corr.lef
