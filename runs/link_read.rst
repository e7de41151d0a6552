==========================================
LINK read in every hclk cycle across rst_n
==========================================

The run ``+test=link_read`` of ``pastor_trg_tb`` reads LINK (0x4010) in
every ``hclk`` cycle, as back-to-back AHB-Lite reads with no idle cycle,
across single ``rst_n`` pulses of 3 ns to 4,000 ns that fall at 16 phases
of both clocks (4 for the longest). ``clk`` runs at 75 MHz
(``+period_ns=13.333``) and ``hclk`` at 50 MHz, and both resets are long
released before each pulse. The run fails on a read of ``SMP_DOWN`` set
with ``PENDING`` clear, and on any read out of the order 0, 3, 2, 0
("Pastor-TRG verification", section 3). In sign-off, in CI and in
``make eco-test`` it runs at the start of ``+test=short_reset``, since the
bench holds at most twelve runs.

1 Cause
=======

"Pastor-TRG interface" (section 3.3) defines ``SMP_DOWN`` as the sample
domain being in reset or not yet recovered from its reset, and ``PENDING``
as a recovery or resend that has not finished. A reset not yet recovered
from is an unfinished recovery, so LINK must never read 0x1.

In the RTL of commit 3eab98a the LINK read value was
``{30'd0, link_pending, down_seen | link_down}``. ``down_seen``, the
synchronized ``smp_down`` in ``pastor_xfer_source``, sets ``SMP_DOWN`` in
the cycle in which it rises. The link state machine sets ``link_pending``
only at the next ``hclk`` edge, because it reacts to ``down_seen``. After
every fall of ``rst_n``, whatever its width, one read therefore returned
0x1. Software that polls ``PENDING`` takes that read as a finished
recovery, and its next crossing access ends with ERROR.

The bench checked the rule only from the eighth ``hclk`` cycle after the
fall, and the 0x1 read comes in the fourth or fifth, so it was never judged.

2 Fix
=====

Commit 1af71fd, the fix of ``rtl/pastor_ahb.sv`` that this record
accompanies, reads ``PENDING`` as ``link_pending | down_seen``. The same
line of ``eco/envelope.patch`` follows it.

The bench now applies the rule to every LINK read of every run, from the
first cycle after the fall, and the new run reads the cycle in which
``SMP_DOWN`` first shows at every phase. Two hunks of the patch's
``tb/pastor_trg_tb.sv`` section moved by 138 lines with the new run, and
their headers and the index lines of both bench files were updated.

3 Runs
======

Both benches were built with Verilator 5.046 at ``-O0`` with
``eco/sim_models.sv``, as ``eco/eco.mk`` builds them, and both hold the
bench of commit e8675fa. The failing one took ``rtl/pastor_ahb.sv`` from commit 3eab98a
and the rest of the RTL, which is the same at both commits, from commit
1af71fd. Each run was started from the tree's root:

::

    bench +test=link_read +seed=N +period_ns=13.333

On the RTL of commit 3eab98a the run fails at the first pulse with seeds 1
to 20. The reads of seed 1 around the fall, from ``+trace``, are::

    1033.0 ns rst_n falls, cycle 78
    1036.0 ns rst_n rises, cycle 78
    1062.7 ns bus read  4010 size 2 wdata 00000000 rdata 00000000 OKAY  waits 0 rule 0
    1082.7 ns bus read  4010 size 2 wdata 00000000 rdata 00000000 OKAY  waits 0 rule 0
    1102.7 ns bus read  4010 size 2 wdata 00000000 rdata 00000000 OKAY  waits 0 rule 0
    1122.7 ns bus read  4010 size 2 wdata 00000000 rdata 00000001 OKAY  waits 0 rule 0
    BENCH FAIL LINK reads 00000001, SMP_DOWN set with PENDING clear, 4 hclk cycles after rst_n fell (low 3.0 ns) (at 1122.7 ns, test link_read)

On the RTL of commit 1af71fd the same read returns 0x3, and the run passes
with seeds 1 to 20. Seed 1 prints::

    LINK across rst_n low 3.0 ns, 16 falls: SMP_DOWN from hclk cycle 4 to 5, clear from 20 to 21
    LINK across rst_n low 13.0 ns, 16 falls: SMP_DOWN from hclk cycle 4 to 5, clear from 20 to 21
    LINK across rst_n low 27.0 ns, 16 falls: SMP_DOWN from hclk cycle 4 to 5, clear from 20 to 21
    LINK across rst_n low 60.0 ns, 16 falls: SMP_DOWN from hclk cycle 4 to 5, clear from 20 to 22
    LINK across rst_n low 250.0 ns, 16 falls: SMP_DOWN from hclk cycle 4 to 5, clear from 30 to 31
    LINK across rst_n low 4000.0 ns, 4 falls: SMP_DOWN from hclk cycle 4 to 5, clear from 217 to 218
    BENCH PASS

With the rule applied to every read, four of the existing runs also fail on
the RTL of commit 3eab98a with seed 1, each on a polling read five
``hclk`` cycles after a fall::

    BENCH FAIL LINK reads 00000001, PENDING clear while SMP_DOWN is set, 5 hclk cycles after rst_n fell (at 218623.3 ns, test sample_reset)

The sign-off check ``bench`` (``signoff run signoff/pastor_trg.toml --only
design,bench``) passed on the RTL of commit 1af71fd with the new bench, 16 of
16 items, with ``short_reset`` printing the same six LINK lines. The twelve
runs took 12.6 s of simulation together.

``make eco-test`` was run in a clone with the new bench and the updated
patch committed on commit 1af71fd. It applied the patch, passed all twelve
top runs (``short_reset`` printing the same six LINK lines) and the four
partition seeds, and the patched benches failed on the frozen RTL as they
must. The read line of commit 3eab98a was then put back into a copy of the
patched sources, and ``+test=link_read`` and ``+test=short_reset`` failed on
the same 0x1 read.

The results are compared below. The runs of the sign-off list were run with
seed 1.

.. table:: LINK reads before and after the fix

   ==================================  ======================  ======================
   Item                                RTL of 3eab98a          RTL of 1af71fd
   ==================================  ======================  ======================
   first read showing ``SMP_DOWN``     0x1, 4th ``hclk``       0x3, 4th or 5th
                                       cycle after the fall    ``hclk`` cycle
   ``+test=link_read``, seeds 1 to 20  fails at the first      passes
                                       pulse
   sign-off runs failing               sample_reset, cases,    none of 12
                                       restart, short_reset,
                                       bypass_reset
   envelope revision,                  fails at the first      passes
   ``+test=link_read``                 pulse
   ==================================  ======================  ======================

4 Not run
=========

The run was not simulated on the netlists (the sign-off check ``gatesim``),
and the sign-off checks ``mutants`` and ``coverage`` were not run on this
change. Only seed 1 of the full set of runs was run on each RTL. The
partition testbench of the frozen tree was not run, since none of its files
changed.
