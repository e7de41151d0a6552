=================
Top result budget
=================

The partition's result budget gives the top 80% of the period (10.666 ns)
from the partition pin to its capture register, and a -min of 0, so that
the top must capture a result that changes at the partition's mean clock
edge. Flat timing on the sign-off layouts of corr_signoff_5 and
trg_signoff_10 breaks both sides of it ("Pastor-TRG timing budgets",
sections 4 and 7):

::

    FAIL  func ss_100C_1v60: u_corr1 results: top side 11.186 ns over its outside budget of 10.666 ns (u_corr1/res_corr[19])
    FAIL  func ss_100C_1v60: u_corr0 results: the top needs 0.522 ns below the -min of 0 ns (u_corr0/res_valid)
    FAIL  func ff_n40C_1v95: u_corr0 results: the top needs 0.195 ns below the -min of 0 ns (u_corr0/res_valid)

The partition side of the results is 2.161 ns, so the two sides come to
13.347 ns against the 13.333 ns period. A share of 85% was tried on the
partition before, and its result ports missed setup by 0.371 ns. The run
below tries the other side: the top alone taking the 80% share.

1 trg_budget_1
==============

``make DESIGN=pastor_trg budget-probe`` (``scripts/result_budget_probe.tcl``,
commit of this record, 4 threads) reads the signed top of trg_eco_9 with its
routed parasitics and the frozen partition views, and writes no database.
It measures both sides at each of the 216 result pins as flat timing does,
with the partition's registers at the clk pin's arrival plus the view's
insertion delay taken midway between its min and max clock tree paths. That
reading is 0.13 ns to 0.17 ns more pessimistic than flat timing (11.317 ns
against 11.186 ns of top side).

It then takes two steps:

- each result capture branch of the clock tree (``clkbuf_clk_result*``) gets
  delay cells at its root's input, as the tree's own padding does, until its
  worst top side is 0.15 ns under the share;
- the partitions' output arcs are derated early (0.596 in place of 0.95),
  so that every result pin changes no later than the registers' clock less
  0.1 ns at both corners, and hold is repaired against that with
  ``repair_timing -hold -setup_margin 0.5``.

The probe's report (``build/budget/probe.rpt``):

::

    routed top           top side 11.317 ns (u_corr1/res_corr[19] to u_norm1.margin_sum[40]_reg/D), early slow -0.694 ns (25 pins below 0), early fast -0.269 ns (43 pins below 0)
    branch result0      117 registers, top side 0.578 ns over the aim
    branch result2       96 registers, top side 0.791 ns over the aim
    branch result1       75 registers, top side 0.801 ns over the aim
    branch result3      180 registers, top side 0.732 ns over the aim
    branch resultside3   81 registers, top side 0.212 ns over the aim
    later branches       top side 11.079 ns (u_corr0/res_tag to u_norm0.margin_carry[35]_reg/D), early slow -1.321 ns (119 pins below 0), early fast -0.502 ns (136 pins below 0)
    early derate of the partitions' arcs 0.596: hold ss -1.693 ns, hold ff -0.702 ns, 478 endpoints below 0
    hold repair: 537 cells added, 0 endpoints below 0 under the derate
    after hold repair    top side 11.931 ns (u_corr3/res_energy[8] to u_norm3.margin_carry[39]_reg/D), early slow 0.653 ns (0 pins below 0), early fast 0.166 ns (0 pins below 0)

.. table:: trg_budget_1 at ss_100C_1v60 (ns, probe's own reading)

   ==================================  ==========  ===============  =================
   Figure                              Routed top  Later branches   After hold repair
   ==================================  ==========  ===============  =================
   Worst top side (share 10.666)       11.317      11.079           11.931
   Worst early at ss                   -0.694      -1.321           +0.653
   Worst early at ff                   -0.269      -0.502           +0.166
   Result pins below the -min, ss      25          119              0
   Cells added                         \-          10               547
   ==================================  ==========  ===============  =================

Cause. The later branches gave back less than their padding (the new clock
nets carry no parasitics in the probe, and the worst pin moved to a branch
that took less), and each tenth of a nanosecond moved the hold need up by
the same amount. The hold repair then put delay on the last gates of the n+7
capture registers, which both the short paths of the low result bits and the
long ones of the high bits reach, and the top side grew by 0.85 ns. The
stage has no room for both ends of the budget: the top would need a delay
spread from the result pins to these registers that its logic does not have.

The run stopped at these figures, with no route. It is the third attempt at
the budget, and the result budget stays open with its best figures those of
the signed layouts above.

2 Not run
=========

No database was written, so nothing was routed, extracted or signed off,
and the probe's figures are on routed parasitics for the unchanged nets and
none for the new ones. Flat timing was not run on the probe's netlist.

3 Result path drivers (trg_result_1 to trg_result_3)
====================================================

The top was routed again with the LINK read repair (trg_route_15,
trg_clock_1), and on its sign-off layout (trg_signoff_13) flat timing gave
a top side of 11.199 ns at ``u_corr0/res_tag``, worse than the 11.186 ns of
trg_signoff_10. The path runs from the partition pin through a chain of
wire buffers across the spine, and one buf_4 of it (``place18593``) drove
0.129 pF at a slew of 0.560 ns and took 0.720 ns:

::

    0.129    0.560    0.720   10.645 ^ place18593/X (sky130_fd_sc_hd__buf_4)
    0.111    0.351    0.613   11.258 ^ place18591/X (sky130_fd_sc_hd__buf_6)

A stage after the clock leaf stage (``flow/pastor_trg/result_drive.tcl``,
``6_5_result``) resizes such buffers in place on the routed top, reroutes
their nets and runs diode rounds. Its three versions are listed below.

.. table:: Versions of the result stage on trg_clock_1

   ============  ========================================  ====================================================
   Run           Buffers taken                             Result
   ============  ========================================  ====================================================
   trg_result_1  every buffer over 0.45 ns on the worst    21 resized, 12 of them back to their size for want
                 path of each result pin over its share    of room within 5 um, 9 kept; 17 nets routed again,
                                                           two diode rounds, 0 violations. Sign-off
                                                           (trg_signoff_14b) failed the slew limit at two pins
                                                           of ``net17066`` (0.7507 ns against 0.75 ns)
   trg_result_2  as trg_result_1, and the driver of every  16 more drivers resized; the new route left 7 pins
                 net over 0.72 ns                          over the limit on the flow's extraction (up to
                                                           0.77 ns on ``net22298``, whose driver found no
                                                           room), so the stage failed
   trg_result_3  the worst result pin's path alone         ``place18593`` buf_4 to buf_12 in place, its nets
                                                           routed again with no diode round, no pin over the
                                                           slew limit
   ============  ========================================  ====================================================

A first try of trg_result_1 put the 12 buffers that found no room back at
their places without their orientation, so their supply pins missed the
rails, and the sign-off's grid check failed on 12 cells (trg_signoff_14a,
stopped). The orientation is now set before the location, since
``setOrient`` moves an instance about its origin.

The top of trg_result_3 was signed off in trg_signoff_14 (SIGNOFF PASS,
run record "Top sign-off runs"). Flat timing on its layout and parasitics,
with corr_signoff_7, gives the figures below against trg_signoff_13.

.. table:: Result budget before and after the result stage (flat, ns)

   ======================================  ==============  ==============
   Figure                                  trg_signoff_13  trg_signoff_14
   ======================================  ==============  ==============
   Worst top side, ss (share 10.666)       11.199          11.043
   Its pin                                 u_corr0/res_tag u_corr0/res_tag
   Next worst top side, ss                 10.907          10.907
   Worst early, ss                         -0.338          -0.338
   Worst early, ff                         -0.133          -0.133
   Flat setup WNS, ss, func                +0.261          +0.388
   Flat hold WNS, ff, func                 +0.012          +0.012
   ======================================  ==============  ==============

The top side is back under the 11.186 ns of trg_signoff_10 and the early
side is unchanged, so the result budget stays open with these figures.
