=================================
Pastor-TRG verification plan
=================================

1 Testbench
===========

The top-level testbench ``pastor_trg_tb`` holds the design once as ``dut``
and is written from the specification and "Pastor-TRG interface". It drives
the sample bus from a stream generator on ``clk`` and the fabric side from an
AHB-Lite master on ``hclk``, and a scoreboard predicts every output in every
cycle. The partitions are tested where they stand, inside ``dut``, and
also on their own by the partition testbench of section 1.1, which is the
bench of the partition's sign-off. Neither bench overrides a parameter,
reaches into an instance, uses DPI or writes a file.

The bench consists of the files below.

.. table:: Bench files

   ==========================  ==============================================
   File                        Contents
   ==========================  ==============================================
   tb/pastor_tb_pkg.sv         window arithmetic, address decode, library and
                               register models, stream generator, scoreboard
   tb/pastor_ahb_master.sv     AHB-Lite master with per-cycle response checks
   tb/pastor_trg_tb.sv         clocks, resets, ``dut`` and the runs
   tb/pastor_corr_tb.sv        partition testbench, with its reference
   ==========================  ==============================================

``clk`` takes its period from ``+period_ns`` and ``hclk`` runs at 20 ns. Both
start at offsets derived from ``+seed`` by irrational factors, so that every
seed gives another phase between the domains. ``hresetn`` is asserted on a
falling edge of ``hclk`` and released on a falling edge, half a cycle before
the edge that samples the first address phase. ``rst_n`` is asserted and
released at arbitrary times, kept at least 50 ps from every clock edge.
``scan_en`` and ``scan_in`` are tied low. ``test_mode`` is low except
around two of the resets of ``+test=restart`` and the pulses of
``+test=bypass_reset``.

The window length follows ``TAPS`` from the shared size package (24 at
present). The library keeps 32 taps per template, and the runs write non-zero
values into the taps from ``TAPS`` onward, which must not affect any result.

1.1 Partition testbench
-----------------------

``pastor_corr_tb`` holds one ``pastor_corr`` as ``dut`` and drives its pins
directly. Its reference keeps the shadow and live sets from the beats and
swaps it has sent, and computes Sx, St, C, Ex and the envelope result of
every window from them. In every cycle it compares ``res_valid`` and
``res_tag``, and compares ``res_corr``, ``res_energy`` and ``res_env_ok``
whenever the live set is fully known, whether the result is valid or not.
Each run lasts 1,500 cycles and the sign-off runs are ``+seed=1`` and
``+seed=2``.

The stimulus is random within the rules of "Pastor-TRG interface" (sections
2 and 4.5) and is listed below.

.. table:: Partition testbench stimulus

   ===============  ==========================================================
   Pins             Stimulus
   ===============  ==========================================================
   ``win_*``        ``win_valid`` high in five cycles of six. Half the windows
                    are random, and the rest lie inside the live bounds, some
                    with one tap on a bound or one step past it
   ``ld_*``         a load from 8 to 28 cycles after each swap, its beats in
                    random order with gaps of 0 to 3 cycles and one code from
                    4 to 7 among them. The swap follows the last beat, or
                    comes with it in a third of the loads. Other cycles carry
                    random codes and data with ``ld_valid`` low
   ``rst_n``        six resets per run, each with valid results at every
                    stage. Three are pulses that end before the next edge,
                    given while the results in flight carry tag 1, and three
                    are held over 2 to 4 edges with ``win_valid``,
                    ``ld_valid`` and ``ld_swap`` random meanwhile
   ===============  ==========================================================

``res_valid`` and ``res_tag`` must be low one tenth of a cycle after
``rst_n`` falls. After a reset the reference expects no valid result and
tag 0 for every result in flight, and compares no value until a load has
written every tap and swapped.

2 Scoreboard
============

2.1 Windows and peak rule
-------------------------

For every valid group the scoreboard forms Sx, C, Ex, the envelope result and
the score of all four windows under each template set that may be live, and
picks the group best. For every cycle k it then applies the peak rule,
``ARM`` and the holdoff counter to group k - 13 and compares ``trig_valid``,
``trig_phase``, ``trig_template`` and ``trig_score`` with the prediction. The
latency is therefore checked on every cycle, not only on triggers. The three
trigger outputs must be zero in every cycle with ``trig_valid`` low.

A group is a candidate only from the seventh valid group after ``rst_n`` is
released (ceil((TAPS + 3) / 4)). ``rst_n`` clears the holdoff counter, the
group history and the live set, so no trigger is expected after a reset until
a LOAD has completed.

2.2 Swap timing
---------------

A swap crosses from the bus to ``clk``, so the first group computed by the new
set is not fixed by the bus. For each LOAD the scoreboard keeps one hypothesis
for every possible first group, from the cycle of the LOAD's address phase to
three cycles after the completion of the first STATUS read that shows
``LOAD_BUSY`` clear, or of the next LOAD. Each hypothesis carries its own
holdoff counter. A hypothesis is dropped in the first cycle in which its
prediction differs from the pins, and the run fails when none is left.
Hypotheses that can no longer differ in any later cycle are merged, so at most
a few dozen are open at once. A LOAD cut off by ``hresetn`` may also never
happen, and is kept open in both forms until the pins decide.

2.3 Configuration timing
------------------------

A write of ``ARM``, ``THETA`` or ``HOLDOFF`` also reaches the sample side at a
time the bus does not fix. The runs make such writes while every window in
the pipeline is flat, so that no window is a candidate under either value.
From the address phase to four cycles after the completion the scoreboard
evaluates every window under both values, and fails the run as a stimulus
fault if the outcome depends on which value applies. The same holds from an
``hresetn`` release, or an ``rst_n`` fall, until ``PENDING`` reads clear.

3 Bus checks
============

The master checks every ``hclk`` cycle against the rules below. It mixes
NONSEQ and SEQ transfers, IDLE and BUSY with ``hsel`` high or low, and
transfers to another slave whose data phases insert zero to three wait states
through ``hready``.

.. table:: Bus rules checked in every cycle

   ===========================================  ===================================
   Condition                                    Required
   ===========================================  ===================================
   no data phase of this slave, or IDLE/BUSY    ``hreadyout`` 1, ``hresp`` 0,
                                                ``hrdata`` 0
   ``hresetn`` low                              ``hreadyout`` 1, ``hresp`` 0,
                                                ``hrdata`` 0
   wait state                                   ``hresp`` 0, ``hrdata`` 0
   first ERROR cycle                            next cycle ``hresp`` 1 with
                                                ``hreadyout`` 1, ``hrdata`` 0
   read of CTRL, THETA, HOLDOFF or LINK         OKAY with no wait state
   size above 2, misaligned, unmapped, write    ERROR after at most 2 wait states
   to STATUS or LINK
   crossing access with the sample domain up    OKAY
   crossing access more than 6 hclk cycles      ERROR after at most 2 wait states
   after ``rst_n`` fell, ``rst_n`` still low
   crossing access waiting 9 or more hclk       at most 2 further wait states
   cycles after ``rst_n`` fell
   any access                                   complete within 1,500 wait states
   ===========================================  ===================================

An access whose address phase falls in the window after ``rst_n`` that
"Pastor-TRG interface", section 4.1, gives may end with either response. A
write that ends with OKAY must have taken effect, and one that ends
with ERROR must not, except for a write already waiting when ``rst_n`` fell.
That write, and any write cut off by ``hresetn``, leaves its word in the
library model as either the old or the new value until a read settles it.

Read data is compared with the models in the addressed byte lanes. Register
reads compare every field and require the reserved bits to read zero (the
spare field of THETA, bits 20:16, is not compared). Library reads compare
every byte that has been written. STATUS must show a live set and ID that one
of the open hypotheses holds, ``ARMED`` equal to the sample side's ``ARM``,
and ``LOAD_BUSY`` clear when no load is open. LINK must never read
``SMP_DOWN`` set with ``PENDING`` clear, in any run. From the eighth ``hclk``
cycle after ``rst_n`` falls it must show ``SMP_DOWN`` set, and neither bit may
be set again without a reset once it has read clear.

The LINK read sweep reads LINK in every ``hclk`` cycle, as back-to-back
zero-wait reads with no idle cycle between them, across single pulses of
``rst_n``. The pulses are 3 ns, 13 ns, 27 ns, 60 ns, 250 ns and 4,000 ns
(300 ``clk`` cycles) long. Each of the five shorter widths falls at 16 offsets
2.5 ns apart after an ``hclk`` edge, and the longest at 4 offsets 10 ns apart.
The offsets span 40 ns, which is three ``clk`` and two ``hclk`` periods, so
the falls meet every phase of both clocks. The reads whose address phase
follows the fall must pass through the values below in order, each for one
or more cycles, and must never return to an earlier one.

.. table:: LINK reads after a fall of rst_n

   =====  ============================================  ==================
   Value  Condition                                     Followed by
   =====  ============================================  ==================
   0      the fall is not yet seen, allowed only in     0 or 3
          the first seven ``hclk`` cycles
   3      the sample domain is in reset or recovering   3 or 2
   2      the resend has not finished                   2 or 0
   0      recovered                                     0
   1      never allowed                                 \-
   =====  ============================================  ==================

The sweep also fails on a read before the fall that is not 0 and on LINK
still set 400 ``hclk`` cycles after the fall. Each pulse ends only after
eight reads have shown LINK clear again.

4 Runs
======

The runs are listed below with the review findings they answer (R and S
numbers as in "Pastor-TRG design review"). Every run ends with ``BENCH PASS``
only if all checks held, and every run that triggers prints
``FIGURE latency_cycles``.

.. table:: Runs

   ==========================  =============================================  ==============
   Plusargs                    Stimulus                                       Findings
   ==========================  =============================================  ==============
   ``+test=workload``          ``smp_valid`` high throughout, three pulse     R11
                               shapes at random phases, amplitudes and
                               offsets with noise, four loads while
                               streaming, 5,400 cycles; gives the activity
                               for power
   ``+test=findings``          clipped input on a template summing to +1      R1, R2, R4,
                               (THETA 1023 and 0), step template with the     R11, R13
                               exact match on phases 0, 1 and 3, ramp
                               plateau starting on phases 0, 1 and 3, gaps
                               of 0 to 2 cycles before and after a peak at
                               HOLDOFF 0 to 3, random and alternate-cycle
                               ``smp_valid``, THETA 0 on noise, THETA 1023
                               on exact copies, peaks every second cycle at
                               HOLDOFF 0 to 3, closed envelopes at and one
                               step past each bound and with lower above
                               upper, HOLDOFF 4095
   ``+test=swap``              peaks every second cycle while A (St about     R3, S1
                               +1000) and B (St about -1000) swap ten
                               times, LOAD while a load runs with accesses
                               queued behind, a library write behind a LOAD
                               of the same template, a write to the live
                               template
   ``+test=bus``               reset values, every register with every        none
                               size, all six SRAMs written and read with
                               bytes, halfwords and words, every error
                               class with a check that it changed nothing,
                               30 back-to-back mixes with cancelled
                               transfers after ERROR, LOAD while a load runs
   ``+test=sample_reset``      ``rst_n`` alone mid-traffic three times with   R5, R6, R7,
                               crossing traffic running, an access in the     S2
                               first ``hclk`` cycle after ``rst_n`` rises,
                               a match in the last group before the fill
                               count ends, ``rst_n`` swept in steps of
                               about 6 ns
                               across library writes, LOADs, THETA writes,
                               STATUS and library reads, and a second
                               ``rst_n`` falling 0 to 200 ns after the
                               release of the first, across its recovery
   ``+test=fabric_reset``      triggers during a long ``hresetn`` and none    R7, S3, S4,
                               after the resend until ARM is written, an      S5
                               access in the first cycle after every
                               ``hresetn``, ``hresetn`` swept in whole
                               cycles across library writes and reads,
                               LOADs, CTRL and HOLDOFF writes, both resets
                               released in either order
   ``+test=cases``             every case of tests/cases/, replayed after     R1, R2, R4,
                               ``rst_n`` with the case's template and         R13
                               configuration, pins compared with the
                               model's expected lines as well as the
                               scoreboard
   ``+test=restart``           ``rst_n`` four times while valid groups fill   R5
                               the pipeline, twice with ``test_mode`` high
                               and ``rst_n`` low for at least 45 ns, then
                               a LOAD with ``smp_valid`` low and an exact
                               match in the last group that the fill count
                               holds back
   ``+test=ranges``            every tap on its lower and upper bound and     none
                               one step past each, at every phase, on a
                               steep template with bounds 3 either side,
                               every sample value in every lane, St over
                               its range from twelve templates, leading
                               ones of C and Ex in every position at THETA
                               0, and windows exactly on the threshold and
                               one THETA step either side for 27 values of
                               THETA at many magnitudes, all at every phase
   ``+test=neighbours``        two candidate groups of one phase with close   R13
                               and distant scores, either one higher, with
                               0 to 2 invalid cycles between them, at
                               THETA 0
   ``+test=short_reset``       the LINK read sweep of section 3, then         none
                               ``rst_n`` pulses of 3 ns and 16 ns stepped
                               one ``clk`` cycle at a time across a LOAD,
                               each followed by a LOAD and one exact copy
                               at every phase
   ``+test=bypass_reset``      the same steps with ``test_mode`` high and     none
                               ``rst_n`` low over exactly two ``clk``
                               edges, the shortest reset allowed in test
                               mode
   ==========================  =============================================  ==============

The runs ``restart``, ``ranges`` and ``neighbours``, and the envelope run
that now opens ``ranges``, were written against the mutants that the first
seven runs left alive. Their windows are built so that the score or the
candidate flag of a single window moves with the value under test:

- The level sweep puts each level from -128 to 126 in a flat window with a
  step of one at tap 2, an exact match of a spike template at that tap. Ex
  is 23, so an error in any square changes the score.
- The St sweep loads templates K + r(i) with K spread over the range and r
  within 7, and sends c + r(i) with c = 60 or -60. C, Ex and Et are then
  equal and small beside Sx * St, so an error in St changes the score.
- The leading-one sweep uses a spike of 1 at tap 12, where a step d at the
  tap and e eight taps later give C = 23d - e, and alternating templates of
  amplitude 1 and 127, where a window A s(i) gives C = 576 A or 73152 A and
  Ex = 576 A^2. C reaches every position from 0 to 23 and Ex every position
  from 4 to 23. Lower values of Ex cannot occur.
- The threshold sweep uses a template of +T at tap 3 and -T at tap 20
  (T = 1 and 127). A window with a at tap 3, -a at tap 20 and a zero-sum
  remainder (g, h, -g-h) elsewhere has rho^2 = a^2 / (a^2 + g^2 + gh + h^2),
  and the bench searches a, g and h up to 15 for the values of THETA at
  which 1024 C^2 = THETA Ex Et holds exactly. Each solution is sent scaled
  by 1 to 89 at THETA, THETA - 1 and THETA + 1.

The bench holds at most twelve runs, so the envelope sweep runs at the
start of ``+test=ranges`` and the LINK read sweep at the start of
``+test=short_reset``. ``+test=envelope`` and ``+test=link_read`` run each
sweep alone.

After each reset the runs read template 0 back (S2, R7) and, after a cut
library write, read the word and then write and read it again, which would
show a repeated write. A LOAD cut by ``rst_n`` must leave ``LIVE_VALID`` clear
and no trigger on matching input, which would show a repeated LOAD. A LOAD cut
by ``hresetn`` must leave either the old or the new template live.

5 Figures
=========

``FIGURE scores_per_cycle`` is the number of windows whose outcome was checked
through the compared pins, divided by the number of ``clk`` cycles, over the
workload from the first swap to the end. It is 4.0 when every window of every
cycle is checked. ``FIGURE latency_cycles`` is the largest distance seen from
the cycle in which the last sample of a peak window is on ``smp_data`` to the
cycle in which ``trig_valid`` is high.

6 Results
=========

6.1 Runs
--------

The runs were built with Verilator 5.046 on the RTL of this commit. The first
seven were run with seeds 1 to 40 and ``envelope``, ``restart``, ``ranges``
and ``neighbours`` with seeds 1 to 20, and all passed. The sign-off check
``bench`` passed on the twelve runs of commit 0ce3f17 with the figures below.

.. table:: Results with seed 1

   =====================  ========  ========  ========================
   Run                    Triggers  Result    Crossing OKAY / ERROR
   =====================  ========  ========  ========================
   workload               108       pass      395 / 0
   findings               293       pass      863 / 0
   swap                   688       pass      723 / 0
   bus                    0         pass      929 / 0
   sample_reset           133       pass      2,243 / 107
   fabric_reset           145       pass      1,263 / 2
   cases                  255       pass      522 / 0
   restart                9         pass      396 / 0
   ranges                 5,931     pass      1,118 / 0
   neighbours             1,442     pass      438 / 0
   short_reset            172       pass      509 / 10
   bypass_reset           92        pass      453 / 5
   =====================  ========  ========  ========================

The workload gives ``scores_per_cycle`` 4.0 and every run gives
``latency_cycles`` 13. All twelve runs take 7.4 s of simulation together.
``sample_reset`` and ``restart`` were run again with seeds 1 to 13 after the
resets across the recovery and with ``test_mode`` high were added (commit
1682373), and passed.

``+test=short_reset`` failed with seeds 1 to 4 on the RTL before commit
"Hold the load bus idle until the sample side's synchronous reset has
acted". After a 3 ns pulse of ``rst_n`` that fell a few cycles after the LOAD
had been acknowledged, the next LOAD completed and STATUS showed its template
live, but an exact copy ending on phase 0 gave no trigger::

   BENCH FAIL cycle 8518 group 8505: expected trigger phase 0 template 2
   score 0000, seen no trigger (at 113578.0 ns, test short_reset)

The loader runs for two cycles after ``rst_n`` falls, until its synchronous
reset acts. With a pulse this short the partitions left reset in time to take
a swap issued in those cycles and toggle their tag, while the loader then
cleared its own copy, so the two tags disagreed until the next ``rst_n``
(section 4.4 of the specification requires both to be cleared). The control
block now holds the load bus idle until its synchronous reset has acted, and
the run passes and is in the sign-off list as its twelfth run.

``+test=bypass_reset`` first repeated the 3 ns pulses with ``test_mode``
high, and failed with seeds 1 to 4 on the RTL of commit 1682373. Such a
pulse between two ``clk`` edges clears the partitions and the peak picker
directly, but the second, fully synchronous reset of section 5.2 of the
specification never samples it. The loader keeps its tag and its live set,
so after the next LOAD the tags disagree and an exact copy gives no
trigger::

   BENCH FAIL cycle 6198 group 6185: expected trigger phase 0 template 2
   score 0000, seen no trigger (at 82643.1 ns, test bypass_reset)

The RTL is frozen, and a second reset asserted asynchronously would change
it. "Pastor-TRG interface" (section 4.4) therefore requires ``rst_n`` to be
held low over at least two rising ``clk`` edges while ``test_mode`` is high.
This is the shortest reset that the synchronizer gives in functional mode,
which ``+test=short_reset`` covers. The run now steps pulses of exactly two
edges across the LOAD, passes with seeds 1 to 20 on the RTL of commit
0ce3f17, and is back in the sign-off list. A copy of the run with pulses
over a single edge fails with seeds 1 to 8 in the same way, since the second
reset then acts after the partitions have taken the swap::

   BENCH FAIL cycle 8710 group 8697: expected trigger phase 0 template 2
   score 0000, seen no trigger (at 116138.1 ns, test bypass_reset)

6.2 Mutants
-----------

The mutation check was run at both levels with the default draw. The bars
are 26 of the 30 mutants drawn over all modules and 14 of the 20 drawn in
control logic. The partition level is judged on the partition testbench
alone, which is its sign-off bench, and the top on its twelve runs. The
figures are listed below.

.. table:: Mutants caught

   ============  =======  ==========================  ==========  ===========  ======
   Level         Commit   Bench                       All         Control      Result
   ============  =======  ==========================  ==========  ===========  ======
   pastor_corr   ab17e40  top bench at ``u_corr0``    30 of 30    13 of 20     miss
   pastor_corr   cf5e935  partition testbench         30 of 30    20 of 20     pass
   pastor_trg    ab17e40  top bench                   27 of 30    19 of 20     pass
   pastor_trg    0ce3f17  top bench                   27 of 30    19 of 20     pass
   pastor_corr   9ca26c6  partition bench, revision   30 of 30    20 of 20     pass
   ============  =======  ==========================  ==========  ===========  ======

The partition testbench also catches 30 of 30 and 20 of 20 in the draws of
``--seed 2`` and ``--seed 3``. Under the top bench the partition kept seven
control survivors, and none could be reached from the pins of
``pastor_trg``: ``load_valid`` stuck at 1, and ``window_valid``,
``valid_n3``, ``valid_n4``, ``valid_n5``, ``res_valid`` and ``tag_n3`` without
their reset. The partition testbench shows them with random beat codes and
data on the load bus while ``ld_valid`` is low, ``win_valid`` high while
``rst_n`` is held, ``rst_n`` pulses that end before the next ``clk`` edge,
and ``res_tag`` compared in every cycle, as section 4.5 of "Pastor-TRG
interface" states. In the top, the synchronizer or the test-mode rule holds
the partitions in reset over two edges, so these stimuli do not arise there.

The survivors at the top and the reason that each is left are listed below.

.. table:: Surviving mutants

   ============  ===================================  ==========================================
   Level         Mutant                               Reason
   ============  ===================================  ==========================================
   pastor_trg    leading-one search of Ex in          not shown with the leading one of Ex in
                 phase 2, ``higher[3]`` stuck at 1    every position from 4 to 23 at every
                                                      phase. Ex is the sum of (x(i) - x(j))^2
                                                      over all pairs, so no non-zero Ex is
                                                      below 23
   pastor_trg    carry-save carry at bit 52 of the    adds 2^53 only for one pattern of three
                 margin tree of phase 1               partial-product bits, which the threshold
                                                      sweep does not produce
   pastor_trg    group propagate stuck at 1 in the    changes the sign only for a margin whose
                 margin sign of phase 1               bit pattern blocks a carry at one bit
                                                      pair, which the sweep does not produce
   pastor_trg    reset value of the loader gap        delays only the start of the first LOAD
                 counter, bit 2 stuck at 0            after ``rst_n``. The specification gives
                                                      a lower bound on the start of a load and
                                                      no upper bound, and no swap precedes it
   ============  ===================================  ==========================================

The four survivors at the top are the same at both commits.

6.3 Coverage
------------

Line and branch coverage is measured by the sign-off check ``coverage``, and
CI runs it at both levels. The bar is 90% of the lines and of the branches.
The top counts its twelve runs with seed 1, and the partition level the two
runs of the partition testbench (before commit c6f5c9d, the top's runs with
the four instances taken as one). The figures are listed below.

.. table:: Code coverage

   ============  ========  ====================  ====================
   Level         Commit    Lines                 Branches
   ============  ========  ====================  ====================
   pastor_corr   fac2bf2   94 of 94 (100%)       18 of 18 (100%)
   pastor_corr   1682373   94 of 94 (100%)       18 of 18 (100%)
   pastor_corr   cf5e935   94 of 94 (100%)       18 of 18 (100%)
   pastor_trg    fac2bf2   615 of 618 (99.5%)    263 of 266 (98.9%)
   pastor_trg    1682373   618 of 618 (100%)     265 of 266 (99.6%)
   pastor_trg    0ce3f17   618 of 618 (100%)     265 of 266 (99.6%)
   ============  ========  ====================  ====================

The top's misses at commit fac2bf2 were the ``test_mode`` arm of the
reset synchronizer and the return of the fabric side to a new recovery when
``rst_n`` falls again while the recovery of the previous one ends. The
resets of ``+test=restart`` with ``test_mode`` high and the second reset of
``+test=sample_reset`` now reach them.

One branch is not reached from the pins. In ``pastor_xfer_sink``, a library
access never waits in its SRAM request state for the loader, which takes port
0 only in the four cycles after it accepts a LOAD. Before the sample side sees
another access, the LOAD's acknowledge must reach the fabric side and the
request must fall and rise again. These are four passes through two-stage
synchronizers, which take more than ten ``clk`` cycles. The first row of the
outcomes of meeting requests in "Pastor-TRG interface" (section 3.5) therefore
holds with no wait. The branch is kept in the count, without an exclusion.

7 Not covered
=============

The items below are not checked by this bench.

- Scan shift, which the scan shift simulation covers. ``scan_out`` is not
  compared, and ``test_mode`` is high only around the resets of
  ``+test=restart`` and ``+test=bypass_reset``.
- ``hrdata`` in the last cycle of an ERROR response, and in byte lanes that a
  read does not address.
- The spare THETA field (bits 20:16), which the ECO will assign.
- The exact cycle from which a configuration write applies, since the runs
  change ``ARM``, ``THETA`` and ``HOLDOFF`` only while the windows are flat.
- ``LIVE_ID`` while ``LIVE_VALID`` is clear, and ``LOAD_BUSY`` while a load
  is open.
- R8, R9, R10, R12 and R14, which belong to the flow and the floorplan
  checks.
