=========================================
Project checks on the envelope revision
=========================================

``REVISION=eco`` (commit 757b1a3, with the fix of commit d043e6a) runs the
project's own checks on the envelope revision: flat timing with all four
instances and its budget table, the measurement, the scan shift and
four-state runs, and the bad input of each. By default they read the final
netlists of the ECO databases (``build/pastor_corr_eco``,
``build/pastor_trg_eco``) and the layouts and parasitics of their sign-off
folders, and they write their results under ``build/eco_checks``. The
frozen runs are unchanged, and ``make signoff`` now runs the checks on both
levels.

Run eco_checks_1 is a trial of that mechanism and not a result of the
revision. The revised top did not exist yet, so the frozen top stood in for
it and was paired with the revised partition. A figure of this record
therefore describes neither the frozen design nor the revision, and none
of them enters the README or the integration notes.

1 Run eco_checks_1
==================

The inputs are listed below. Each was copied into a scratch folder before
the run, since a new run of the partition's sign-off, which empties its
folder, was due while the checks ran. The copies of both databases have the
SHA-256 that their sign-off reports list (``70cd132a`` for the revised
partition, ``f73f4568`` for the frozen top).

.. table:: Inputs of eco_checks_1

   ===============  ==================================================================
   Level            Source
   ===============  ==================================================================
   Partition        revised, corr_feco_8: its database, ``6_final.v`` and its sign-off
                    folder (layout, parasitics at three corners, report)
   Top              frozen, trg_eco_9: its database, ``6_final.v`` and the sign-off
                    folder of trg_signoff_10 (layout, parasitics, report, power, the
                    workload log of its bench)
   ===============  ==================================================================

The checks ran one after another from a clone at each commit, on one
thread (``FLAT_THREADS=1``), with every folder set on the command line:

::

    make REVISION=eco CHECK_CORR_DIR=SCRATCH/corr_eco CHECK_TOP_DIR=SCRATCH/trg \
      CHECK_CORR_SIGNOFF=SCRATCH/corr_eco_signoff CHECK_TOP_SIGNOFF=SCRATCH/trg_signoff \
      CHECK_OUT=SCRATCH/checks MEASURE_CORR_DB=build/pastor_corr_eco/6_final.odb \
      MEASURE_TOP_DB=build/pastor_trg/6_final.odb FLAT_THREADS=1 CHECK

The measurement checks that each sign-off report was made on its database
under the path that the report names, so the two databases were given by
those paths, each a link to its copy.

2 Results
=========

The results of the nine checks are listed below.

.. table:: Results of eco_checks_1

   ================  ======  =====  ==========================================================
   Check             Result  Time   Figures
   ================  ======  =====  ==========================================================
   flat              FAIL    386 s  setup and hold met in both modes at both corners, 100%
                                    annotated; fails on the result budget only (7 breaks at
                                    ss_100C_1v60 and 4 at ff_n40C_1v95 in func)
   flat-bad          pass    92 s   fails on 4 drivers without parasitics, as it must
   flat-budget-bad   pass    87 s   fails on the top side of the results against 9.333 ns in
                                    every instance, as it must
   measure           FAIL    7 s    stops on the power of the stand-in top (below)
   measure-bad       FAIL    8 s    fails on the bad workload log, but stops on the same power
                                    before it reaches the bad partition drop
   scan-shift        pass    404 s  32 chains, 1,370 cycles, no mismatch
   scan-shift-bad    pass    46 s   chain 2 of the bypassed copy gives 233 mismatches
   four-state        pass    80 s   ``trig_valid`` at 420 clk edges, ``hreadyout`` and
                                    ``hresp`` at 280 hclk edges, no X or Z
   four-state-bad    pass    37 s   2,375 checks find X or Z with ``rst_n`` unknown
   ================  ======  =====  ==========================================================

The first run of scan-shift-bad failed on the mechanism itself:

::

    FileNotFoundError: [Errno 2] No such file or directory: '.../checks/sim/netlist/pastor_corr.v'

The tracer names each netlist copy after the folder of its netlist, which is
``pastor_corr`` for the frozen partition but not for the revision's
folders. sim.mk now names the copies from those folders (commit d043e6a),
and the frozen runs expand as before. scan-shift-bad then passed.

3 Measurement
=============

The measurement read both databases and the partition report, and failed
when it checked the top's power:

::

    FAIL  .../trg_signoff/power/instances.tsv: 203.07 mW in all, against 200.60 mW in .../trg_signoff/report.json
    MEASURE FAIL

It counts each partition at the power of the partition's own sign-off run.
The stand-in top's sign-off counted the frozen partition (28.57 mW), and the
revised partition draws 29.18 mW, so the four instances add 2.46 mW to the
total. The cause is the stand-in top, and it was not worked around. The
revised top's sign-off will count the revised partition. The static drop of
both levels was therefore not computed, and measure-bad could not show its
failure on the drop.

The figures that the measurement took before it stopped are listed below,
against the frozen run on trg_signoff_10.

.. table:: Measured figures, frozen and trial

   ==============================  ==============  ==============
   Figure                          Frozen          eco_checks_1
   ==============================  ==============  ==============
   Partition utilization           50.42%          51.23%
   Partition cells                 31,024          31,524
   Cells of both levels            181,503         183,503
   Partition outline, die          437.00 x        437.00 x
                                   1,079.84 um     1,079.84 um
   ==============================  ==============  ==============

4 Flat timing
=============

Flat timing read the frozen top with four instances of the revised
partition and annotated every driver. The figures are listed below against
the frozen run (trg_signoff_10 with corr_signoff_5).

.. table:: Flat timing, frozen and trial (ns)

   ====================================  ==============  ==============
   Figure                                Frozen          eco_checks_1
   ====================================  ==============  ==============
   Setup WNS func, ss_100C_1v60          +0.103          +0.035
   Setup WNS func, ff_n40C_1v95          +3.207          +3.193
   Setup WNS shift, ss / ff              +8.909 /        +8.909 /
                                         +11.817         +11.817
   Hold WNS, ss / ff                     +0.247 /        +0.247 /
                                         +0.019          +0.020
   Partition clk arrival, ss, mean       5.550 to 5.601  5.608 to 5.658
   Partition clk skew, ss                0.384           0.471
   Registers per partition               2,625           2,654
   Result top side, worst                11.186          11.243
   Result below the -min, worst          0.522           0.464
   Other budgets, worst margin           0.535           0.602
   ====================================  ==============  ==============

The worst setup path is the same in both, ``u_corr1/res_corr[22]_reg`` to
``u_norm1.margin_sum[35]_reg``. It lost 0.068 ns because the revised
partition's registers are clocked about 0.06 ns later. The result budget
breaks as in the frozen run:

::

    FAIL  u_corr1 results: top side 11.243 ns over its outside budget of 10.666 ns (u_corr1/res_corr[19])
    FAIL  u_corr0 results: the top needs 0.464 ns below the -min of 0 ns (u_corr0/res_valid)

The other budgets hold in all four instances, the worst being ``rst_n`` of
``u_corr3`` with 0.602 ns. The partition side of the load bus is 2.950 ns
against its 4.000 ns, 1.050 ns of margin against 1.173 ns in the frozen
partition.

5 Not run
=========

- Nothing was run on the revised top, which did not exist. The figures of
  the top and of the paths across the partition pins are those of a
  pairing that will not be built.
- The static drop of both levels, for the reason of section 3.
- ``FLAT_SOURCE=stage`` on the databases' own netlists and SPEF files.
- ``make signoff``, which rebuilds every level and takes hours. Its check
  loop was expanded with ``make -n`` only.
- ``make handoff`` was run only as far as its input check, which listed the
  36 inputs of the revised top, its sign-off and its flat run as missing and
  wrote nothing. Each path was checked with ``make -n``.
