===================
Pastor-TRG run list
===================

Every run that decided something is listed below, newest last. Timing is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with placement parasitics
and ideal clocks. Area is the placed standard-cell area including taps.
corr_place_1 to corr_place_4 have ``TAPS`` = 32 and all later runs ``TAPS`` =
24.

.. table:: Runs

   ==============  ============  =========  =========  =========  ==========  =========  ==========  ======  ===================================
   Run             Stage         WNS ns     TNS ns     Hold ns    Overflow    DRC        Area um2    Util %  Decided
   ==============  ============  =========  =========  =========  ==========  =========  ==========  ======  ===================================
   corr_place_1    placement     +1.133     0.000      -0.156     not run     not run    282,600     47.17   outline shrunk to the measured area
   corr_place_2    placement     -6.916     -3510.0    -0.148     not run     not run    285,856     49.93   scan_en chained by repair
   corr_place_3    placement     +1.383     0.000      -0.156     not run     not run    282,324     49.31   scan-enable tree kept
   corr_place_4    placement     +1.260     0.000      -0.145     not run     not run    282,238     48.59   outline with tree and hold allowance
   corr_place_5    placement     +1.222     0.000      -0.161     not run     not run    218,798     37.67   TAPS 24 needs a smaller outline
   corr_place_6    placement     +1.169     0.000      -0.159     not run     not run    216,883     48.44   outline for TAPS 24
   corr_place_7    placement     +1.169     0.000      -0.159     not run     not run    216,883     48.44   no probe cells in repair
   trg_place_1     placement     -1.588     -61.643    -0.173     not run     not run    367,612     46.6    views without the pre-tree clock path
   trg_region_1    global place  \-         \-         \-         \-          not run    \-          \-      no normalizer regions
   trg_place_2     placement     +0.260     0.000      -0.174     not run     not run    373,563     47.4    set_dont_use in every session
   trg_place_3     placement     +0.260     0.000      -0.174     0           not run    373,563     47.4    top placed at 13.333 ns
   trg_place_4     placement     +0.446     0.000      -0.058     not run     not run    374,677     47.6    load bus gate, scan output fix
   corr_cts_1      clock tree    +1.083     0.000      +0.047     not run     not run    226,930     50.68   tree and repair at both corners
   corr_route_1    global route  \-         \-         \-         3,234       not run    226,975     50.69   met2 and met4 not adjusted
   corr_route_2    global route  \-         \-         \-         5           not run    226,975     50.69   met1 adjusted alone
   corr_route_3    global route  +1.132     0.000      +0.055     0           not run    226,975     50.69   one antenna round at global route
   corr_route_4    global route  +1.140     0.000      +0.054     0           not run    226,930     50.68   no diodes at global route
   corr_route_5    global route  +1.140     0.000      +0.054     0           not run    226,930     50.68   congestion allowed does not help
   corr_route_6    detailed      +1.140     0.000      +0.054     0           8,973 at   226,930     50.68   route without diodes, not finished
                   route                                                      pass 1
   corr_route_7    detailed      +0.965     0.000      +0.055     0           0          228,610     50.03   larger outline, load bus one pin a
                   route                                                                                         slot, diodes at global route
   corr_route_8    detailed      +0.943     0.000      +0.036     0           0          228,644     50.00   clock root buffer, scan_out buffer
                   route
   corr_route_9    detailed      +0.635     0.000      +0.045     0           0          230,013     50.30   output buffers, slew repairs
                   route
   trg_route_1     global route  -0.207     -1.280     -0.086     0           1,833 at   365,948     \-      top of the freeze, detailed route
                                                                              pass 11                        not converged
   trg_route_2     global route  -0.315     -5.458     +0.005     0           605 in     \-          \-      target density 0.45, no antenna
                                                                              round 1                        round after the detailed route
   trg_route_3     detailed      +0.116     0.000      +0.002     0           0          \-          \-      top routed, 210 antenna nets left
                   route                                                                                     to the ECO stage
   trg_signoff_1   sign-off      -1.035     -89.156    +0.027     0           fails      \-          \-      first full run of the top, flat
                                                                                                             timing misses in the normalizers
   corr_signoff_3  sign-off      +0.779     0.000      +0.052     0           0          \-          50.30   partition rebuilt with the ECO
                                                                                                             stage, slew clean, SIGNOFF OPEN
   corr_signoff_4  sign-off      +0.779     0.000      +0.052     0           0          \-          50.30   partition extra bench, 15 of 20
                                                                                                             control mutants, SIGNOFF PASS
   trg_route_4     detailed      +0.100     0.000      -0.011     0           0          \-          \-      views with wires, inputs buffered,
                   route                                                                                     one tie cell a pin, 185 antenna nets
   trg_signoff_2   sign-off      +0.311     0.000      -0.012     0           0          \-          \-      first make signoff, flat timing
                                                                                                             meets setup, one hold endpoint
   trg_signoff_3   sign-off      +0.387     0.000      -0.012     0           0          \-          \-      same layout with the misses listed,
                                                                                                             SIGNOFF OPEN
   trg_eco_1       ECO route     \-         \-         \-         \-          26,548 at  \-          \-      top ECO route re-routes the die,
                                                                              pass 6                         stopped, not in the build
   trg_eco_2       detailed      \-         \-         \-         \-          0 at       \-          \-      routed top kept as it is by a
                   route                                                      pass 0                         second detailed route, 32 s
   trg_eco_3       ECO route     \-         \-         \-         \-          30,784 at  \-          \-      incremental global route drops the
                                                                              60% of                         wires of 2,105 untouched nets
                                                                              pass 0
   trg_eco_4       ECO route     \-         \-         \-         \-          353 at     \-          \-      -allow_congestion keeps them, 610
                                                                              pass 20                        nets routed, slow tail, stopped
   corr_signoff_5  sign-off      +0.506     0.000      +0.051     0           0          \-          50.42   rebuilt on flat-timing budgets,
                                                                                                             own bench, SIGNOFF PASS
   trg_route_5     detailed      +0.079     0.000      +0.019     0           0          \-          \-      macro output buffers, 600 um
                   route                                                                                     repeaters, designed clock tree
   trg_eco_5       ECO route     \-         \-         \-         \-          20 at      \-          \-      620 repaired nets, converges too
                                                                              pass 49                        slowly, top finished from route
   trg_signoff_4   sign-off      +0.075     0.000      +0.018     0           0          \-          \-      hold, capacitance and clock slew
                                                                                                             closed, port skew 0.783 ns
   trg_signoff_5   sign-off      +0.075     0.000      +0.018     0           0          \-          \-      same layout, misses listed,
                                                                                                             SIGNOFF OPEN
   corr_feco_1     functional    -5.443     \-         -0.839     \-          0          \-          \-      envelope ECO, equiv and frozen pass,
                   ECO                                                                                       no timing repair yet
   corr_feco_2     functional    +0.368     0.000      +0.010     0           0          \-          \-      ECO reads the SDC with the tree
                   ECO                                                                                       flag, one repair pass, 89 slews left
   trg_route_6     global        -0.555     -77.778    +0.007     0           466 at     \-          \-      300 um repeaters, clocks on met4 and
                   route                                                      pass 21                        met5, tap balance on a global route
   corr_feco_3     functional    +0.364     0.000      +0.051     \-          0          \-          \-      ECO cells placed in rows, route
                   ECO                                                                                       detours, 46 slews, stopped at pass 2
   trg_route_7     detailed      \-         \-         \-         0           1,459 at   \-          \-      clocks back on met3 to met5, route as
                   route                                                      pass 14                        slow, stopped: 300 um repeaters cause
   trg_route_8     detailed      +0.087     0.000      +0.044     0           0          \-          \-      600 um repeaters, slew repair on a
                   route                                                                                     global route, 1,022 slew pins routed
   trg_signoff_6   sign-off      +0.291     0.000      +0.046     0           0          \-          \-      trg_route_8, SIGNOFF OPEN: 6 antenna
                                                                                                             nets, 1,010 slew pins, skew 0.715 ns
   corr_signoff_6  sign-off      +0.506     0.000      +0.051     0           0          223,154     50.42   partition rebuilt from committed files,
                                                                                                             SIGNOFF PASS, figures as corr_signoff_5
   corr_feco_4     sign-off      +0.040     0.000      +0.046     0           0          225,608     \-      ECO end to end in 3 h, SIGNOFF FAIL:
                                                                                                             72 slew pins, clock slew and skew at
                                                                                                             load_data[171]_reg
   corr_feco_5     sign-off      -0.328     -0.328     +0.045     0           0          225,574     \-      last pass keeps registers (scratch),
                                                                                                             SIGNOFF FAIL: setup, 41 slew pins,
                                                                                                             70 clock slew pins; taken back
   trg_route_9     global        -0.348     \-         \-         0           not run    \-          \-      port taps; diodes ahead of a fresh
                   route                                                                                     route leave 445 antenna nets
   trg_route_10    global        -1.333     \-         -0.070     0           not run    \-          \-      slew margin 50% resizes 11,310 cells
                   route
   trg_route_11    global        -0.400     \-         +0.024     0           not run    \-          \-      repair on placement estimates after
                   route                                                                                     the diodes finds 4 of 322 slew pins
   trg_route_12    detailed      -0.264     \-         +0.003     0           0          \-          \-      slew repair after the diodes, 94 slew
                   route                                                                                     pins at global route; diode round
                                                                                                             stopped on DRT-1231
   trg_route_13    detailed      \-         \-         \-         0           about      \-          \-      rerun of trg_route_12 with the
                   route                                                      1,750                          DRT-1231 retry: the retried route
                                                                                                             keeps 1,742 shorts and spacings
   trg_route_14    detailed      -0.310     \-         +0.006     0           0          \-          \-      diode rounds in sessions of their
                   route                                                                                     own: 145, 15, 4, 2 antenna nets
   trg_signoff_7   sign-off      +0.182     0.000      +0.011     0           0          \-          73.71   trg_route_14, SIGNOFF FAIL: 425 slew
                                                                                                             pins, 1 cap pin, skew 0.727 ns
   trg_eco_6       top ECO       \-         \-         \-         0           454 at     \-          \-      tap balance and slew repair: 408
                                                                              pass 11                        nets to route, stopped
   trg_eco_7       top ECO       -0.306     \-         +0.007     0           0          \-          \-      tap balance and hold only: 7 cells,
                                                                                                             13 nets, 1 antenna net
   trg_signoff_8   sign-off      +0.183     0.000      +0.010     0           0          \-          73.71   trg_eco_7, port skew 0.322 ns, open:
                                                                                                             432 slew pins, 1 antenna net
   corr_feco_6     sign-off      +0.520     0.000      +0.049     0           0          225,564     \-      last pass on estimates and fresh
                                                                                                             routes (scratch), SIGNOFF FAIL: 29
                                                                                                             slew pins, 93 clock slew pins
   trg_eco_8       top ECO       -0.280     \-         +0.011     0           0          \-          \-      drivers of 58 slow nets resized in
                                                                                                             place: 16 slew pins left, 0 antenna
   trg_signoff_9   sign-off      +0.136     0.000      +0.012     0           0          \-          73.72   trg_eco_8 (scratch), open: 16 slew
                                                                                                             pins, worst 0.767 ns
   trg_eco_9       top ECO       -0.285     \-         +0.011     0           0          \-          \-      three passes: 0 slew pins in the
                                                                                                             flow, 0 antenna nets
   trg_signoff_10  sign-off      +0.132     0.000      +0.012     0           0          \-          73.72   trg_eco_9: no miss left, stale
                                                                                                             pending rows fail antenna, electrical
   trg_signoff_11  sign-off      +0.132     0.000      +0.012     0           0          \-          73.72   trg_signoff_10 again with the rows
                                                                                                             removed: SIGNOFF PASS, 30 checks
   corr_feco_7     sign-off      +0.520     0.000      +0.049     0           0          225,564     \-      last pass end to end, 461 instances:
                                                                                                             29 slew pins, 93 clock slew pins
   trg_feco_1      top           -5.710     \-         -0.192     \-          not run    \-          \-      renamed registers matched (44 gates
                   envelope ECO                                                                              for 1,368); RSZ-3006, stopped
   trg_feco_2      top           +0.093     0.000      +0.007     \-          467 at     \-          \-      per-net repair, slew pins stay 431;
                   envelope ECO                                               pass 8                         long scan-enable nets, stopped
   trg_feco_3      top           +0.093     0.000      +0.007     \-          3 at       \-          \-      shorter scan joins; stubborn passes
                   envelope ECO                                               pass 42                        take minutes, stopped
   trg_feco_4      top           +0.093     0.000      +0.007     \-          26         \-          \-      36-pass cap and a second route that
                   envelope ECO                                                                              restarted at 100, stopped
   trg_budget_1    top result    \-         \-         \-         \-          not run    \-          \-      later result branches and hold
                   budget                                                                                    against the -min: top side 11.931 ns
   trg_feco_5      top           +0.090     0.000      +0.011     \-          1,226 at   \-          \-      pushed frozen cells up to 332 um
                   envelope ECO                                               pass 3                         under the partitions, stopped
   trg_feco_6      top           +0.090     0.000      +0.011     \-          770 at     \-          \-      free-site placement: 0 shorts with
                   envelope ECO                                               pass 3                         the partitions, stopped
   trg_feco_7      sign-off      -3.308     -43.41     +0.012     GRT-0115    0          \-          \-      clean route, long reroutes; SIGNOFF
                                                                                                             FAIL, hrdata[20:16] not equivalent
   corr_feco_8     sign-off      +0.611     0.000      +0.031     0           0          226,840     \-      sizing on routed parasitics, 586
                                                                                                             instances: 20 slew pins left, OPEN
   corr_feco_9     sign-off      +0.611     0.000      +0.032     0           0          226,876     \-      direct global route for the detoured
                                                                                                             nets, 589 instances: 0 slew pins,
                                                                                                             SIGNOFF PASS
   trg_feco_8      top           +0.069     0.000      +0.013     GRT-0115    8,523 at   \-          \-      pin boxes on every layer: stopped
                   envelope ECO                                               pass 4
   trg_feco_9      top           +0.069     0.000      +0.013     GRT-0115    4,411 at   \-          \-      pin boxes on met4 and met5, 132
                   envelope ECO                                               pass 10                        nets: stopped
   trg_feco_10     top           +0.069     0.000      +0.013     GRT-0115    1,048 at   \-          \-      boxes for 30 nets: stopped
                   envelope ECO                                               pass 18
   trg_feco_11     top           +0.069     0.000      +0.013     \-          9,487 at   \-          \-      global route at infinite capacity:
                   envelope ECO                                               pass 3                         stopped
   trg_feco_12     sign-off      -3.098     -36        +0.010     GRT-0115    0          \-          \-      global route's guides, clean route;
                                                                                                             SIGNOFF FAIL on the detours, equiv
                                                                                                             and gatesim pass
   eco_checks_1    project       +0.035     0.000      +0.020     \-          \-         \-          \-      mechanism trial, revised partition
                   checks                                                                                    with frozen top: measure stops on
                                                                                                             the stand-in top's power
   eco_checks_2    project       -3.098     -38.449    +0.018     \-          \-         \-          \-      both ECO levels: flat fails with the
                   checks                                                                                    top, scan shift and four-state pass
   trg_feco_13     top           +0.155     0.000      +0.008     \-          2,335 at   \-          \-      repair session, 55 nets over a
                   envelope ECO                                               pass 9                         limit routed direct: stopped
   trg_feco_14     top           +0.155     0.000      +0.008     \-          6,068 at   \-          \-      detours first, 53 nets routed
                   envelope ECO                                               pass 2                         direct off met1: stopped
   trg_feco_15     top           +0.155     0.000      +0.008     \-          2,217 at   \-          \-      selection of trg_feco_14 from met1,
                   envelope ECO                                               pass 10                        53 nets: stopped in pass 11
   trg_feco_16     top           -2.831     \-         +0.013     GRT-0115    0          \-          \-      make of the ECO top end to end on
                   envelope ECO                                                                              corr_feco_9's views: same misses,
                                                                                                             not signed off
   trg_feco_12m    sign-off      -3.098     -36        +0.010     GRT-0115    0          \-          \-      trg_feco_12 read back with the ECO
                                                                                                             partition's LEF: macros pass,
                                                                                                             SIGNOFF FAIL on the detours
   corr_feco\_     release       +0.611     0.000      +0.032     0           0          226,876     \-      --release on corr_feco_9: SIGNOFF
   release_1                                                                                                 PASS, 30 checks
   trg_feco\_      release       -3.098     -36        +0.010     GRT-0115    0          \-          \-      --release on trg_feco_12m: the
   release_1                                                                                                 same four failures, nothing more
   eco_checks_3    project       -3.098     -38.449    +0.018     \-          \-         \-          \-      on trg_feco_12m: flat fails as
                   checks                                                                                    before, measure passes (drop
                                                                                                             0.905% VPWR)
   corr_signoff_7  sign-off      +0.506     0.000      +0.051     0           0          223,154     50.42   partition rebuilt by make on a new
                                                                                                             machine at 1af71fd: SIGNOFF PASS,
                                                                                                             figures as corr_signoff_5
   trg_route_15    detailed      +0.147     0.000      -0.027     0           0          \-          73.14   top with the LINK read repair, make
                   route                                                                                     at 1af71fd: 24 passes, diode rounds
                                                                                                             166, 15, 1, 0 antenna nets
   trg_eco_10      top ECO       +0.275     0.000      +0.013     0           0          \-          \-      three passes on trg_route_15: 393
                                                                                                             slew pins to 0, worst 0.749 ns
   trg_signoff\_   sign-off,     +0.272     0.000      +0.012     0           \-         \-          \-      trg_eco_10, layout and timing
   12a             partial                                                                                   checks: clock slew 150.48 ps at tt
                                                                                                             on 2 pins, the rest pass
   trg_clock_1     clock leaf    +0.275     0.000      +0.013     0           0          \-          \-      result capture leaf driver moved
                                                                                                             217 um to its registers, 2 nets
   trg_signoff\_   sign-off,     +0.272     0.000      +0.012     0           \-         \-          \-      trg_clock_1, layout and timing
   13a             partial                                                                                   checks: clock slew 131.83 ps, pass
   trg_signoff_13  sign-off      +0.272     0.000      +0.012     0           0          \-          73.68   trg_clock_1: SIGNOFF PASS, 30
                                                                                                             checks, no pending row in use
   trg_release_2   release       +0.272     0.000      +0.012     0           0          \-          \-      --release on trg_signoff_13's
                                                                                                             layout: SIGNOFF PASS, 31 checks
   corr_feco_10    sign-off      +0.611     0.000      +0.032     0           0          226,876     \-      make eco-partition end to end on
                                                                                                             corr_signoff_7: SIGNOFF PASS, every
                                                                                                             figure as corr_feco_9
   corr_feco\_     release       +0.611     0.000      +0.032     0           0          226,876     \-      --release on corr_feco_10: SIGNOFF
   release_2                                                                                                 PASS, 30 checks
   corr_feco_11    sign-off      +0.611     0.000      +0.032     0           0          226,876     \-      corr_feco_10's layout with the
                                                                                                             probe windows in the bench: 30 of
                                                                                                             30 mutants, SIGNOFF PASS
   corr_feco\_     release       +0.611     0.000      +0.032     0           0          226,876     \-      --release on corr_feco_11: SIGNOFF
   release_3                                                                                                 PASS, 30 checks
   trg_feco_17     top ECO       -5.115     \-         +0.016     GRT-0115    0          \-          \-      make eco-top on trg_clock_1 and the
                                                                                                             views of corr_feco_10: clean route,
                                                                                                             detours, 182 slew pins
   corr_feco_12    sign-off      +0.611     0.000      +0.032     0           0          226,876     \-      corr_feco_11 again from a
                                                                                                             configuration written in the tree:
                                                                                                             SIGNOFF PASS, 29 checks
   corr_feco\_     release       +0.611     0.000      +0.032     0           0          226,876     \-      --release on corr_feco_12: SIGNOFF
   release_4                                                                                                 PASS, 30 checks
   trg_result_1    result        +0.431     0.000      +0.014     0           0          \-          \-      buffers over 0.45 ns on every result
                   stage                                                                                     path over its share: 9 resized,
                                                                                                             flat top side 11.041 ns
   trg_signoff\_   sign-off,     \-         \-         \-         0           \-         \-          \-      trg_result_1 with 12 restored cells
   14a             stopped                                                                                   misoriented: grid fails, stopped
   trg_signoff\_   sign-off,     \-         \-         \-         0           \-         \-          \-      trg_result_1 fixed: two pins at
   14b             stopped                                                                                   0.7507 ns over the slew limit, stopped
   trg_result_2    result        \-         \-         \-         0           0          \-          \-      drivers of nets over 0.72 ns too: 7
                   stage                                                                                     pins over the limit after the route
   trg_result_3    result        +0.415     0.000      +0.013     0           0          \-          \-      worst result path alone: place18593
                   stage                                                                                     buf_4 to buf_12 in place
   trg_signoff_14  sign-off      +0.413     0.000      +0.012     0           0          \-          73.68   trg_result_3: SIGNOFF PASS, 30
                                                                                                             checks, flat top side 11.043 ns
   trg_release_4   release       +0.413     0.000      +0.012     0           0          \-          73.68   --release on trg_signoff_14's
                                                                                                             layout: SIGNOFF PASS, 31 checks
   trg_feco_18     top ECO,      \-         \-         \-         0           0 at pass  \-          \-      full route on trg_result_1: stopped
                   full route                                                 28                             in its first diode round (906
                                                                                                             diodes), top replaced
   trg_feco_19     top ECO,      \-         \-         \-         0           0 at pass  \-          \-      full route on trg_result_3: stopped
                   full route                                                 29                             in its first diode round (909
                                                                                                             diodes, 7,783 after 5 passes)
   trg_feco_20     top ECO,      \-         \-         \-         0           0 at pass  \-          \-      full route with diodes on its global
                   full route                                                 28                             route (3,140): rounds of 205 and 34
                                                                                                             diodes, stopped in the third
   trg_feco_21     top ECO,      -0.161     -1.373     -0.012     0           0 at pass  \-          \-      full route at 26f87de, checkpoint
                   full route                                                 28                             after the first route finished with
                                                                                                             no diode round: 81 antenna nets,
                                                                                                             885 slew pins (finish's extraction)
   trg_feco_21r    sign-off,     -0.086     -0.086     -0.012     0           0          \-          \-      timing, antenna and routing on
                   partial                                                                                   trg_feco_21's first route: 1 setup
                                                                                                             and 1 hold endpoint, slews on diodes
   eco_checks_5    project       -0.086     -0.086     -0.012     \-          \-         \-          \-      flat on trg_feco_21r: load budget
                   checks                                                                                    7.797 ns of 9.333, result budget
                                                                                                             11.250 ns and 0.392 ns below -min
   trg_feco_21s    top ECO,      \-         \-         \-         \-          6,082      \-          \-      repair session on trg_feco_21r: 103
                   repair                                                     after 7                        nets, 4 cells, direct routes stopped
                                                                              passes                         after 7 passes
   trg_feco_22     global        \-         \-         \-         0           \-         \-          \-      frozen diodes removed: 5,632 new
                   route                                                                                     diodes, 400 slew pins (347 kept)
   trg_feco_23     global        \-         \-         \-         0           \-         \-          \-      global route again after the diodes:
                   route                                                                                     530 slew pins, 141 antenna nets
   trg_feco_24     global        \-         \-         \-         0           \-         \-          \-      both: 401 slew pins, 275 antenna
                   route                                                                                     nets
   trg_feco_25     global        \-         \-         \-         0           \-         \-          \-      pin_access first: 115 slew pins
                   route                                                                                     before the diodes (110 without)
   trg_feco_26     global        \-         \-         \-         \-          \-         \-          \-      slew repair in the patch session:
                   route                                                                                     stopped with EST-0104
   trg_feco_27     global        -0.153     -0.153     -0.079     \-          \-         \-          \-      slew repair in a session of its own
                   route                                                                                     on the routed estimate: 136 resized,
                                                                                                             299 slew pins to 91
   trg_feco_28     global        -0.149     -0.149     -0.027     \-          \-         \-          \-      the slew session in make eco-top:
                   route                                                                                     136 resized, 1,360 more diodes, 72
                                                                                                             slew pins, 1 antenna net
   trg_feco_29     top ECO,      \-         \-         \-         0           \-         \-          \-      make eco-top at 916fe17 with the
                   full route                                                                                slew session: figures of trg_feco_28,
                                                                                                             stopped at 152 violations, pass 15
   trg_feco_17a    sign-off      -5.115     -13.57     +0.015     GRT-0115    0          \-          \-      first sign-off of trg_feco_17: levels
                                                                                                             and LVS found no run of the partition
                                                                                                             under the paths that the top names
   trg_feco_17     sign-off      -5.115     -13.57     +0.015     GRT-0115    0          \-          \-      second sign-off, after corr_feco_12:
                                                                                                             SIGNOFF FAIL on the detours alone
                                                                                                             (slack, electrical, antenna)
   eco_checks_4    project       -5.545     -15.685    +0.015     \-          \-         \-          \-      on trg_feco_17: flat fails on slack
                   checks                                                                                    and the load budget, measure passes
                                                                                                             (drop 0.905% VPWR)
   ==============  ============  =========  =========  =========  ==========  =========  ==========  ======  ===================================

From corr_cts_1 on, clocks are propagated. Clock tree rows have placement
parasitics and global route rows have global-route parasitics. The area and
utilization of a route row are those after the tree, and those of
corr_route_1 to corr_route_3 are on the placement before commit 75c4352.

For the top, WNS, TNS and hold are from flat timing with both levels placed,
and utilization is that of the spine. The overflow of trg_place_3 is from a
global route that was not saved. trg_place_4 is the rebuild of both levels
through placement at commit ab17e40 (the load bus gate of the control block
and the scan output driver fix), in a fresh clone. Its partition placed with
WNS +1.169 ns, hold -0.159 ns and 48.43% utilization, and its top netlist
holds 41,801 logic cells. The floorplan check passed all 13 checks on it.

The records are "Partition outline" (corr_place_1, corr_place_4 to
corr_place_6), "Scan-enable tree" (corr_place_2, corr_place_3), "Top
placement" (corr_place_7, trg_place_1 to trg_place_3, trg_region_1) and
"Partition clock tree and routing" (corr_cts_1, corr_route_1 to
corr_route_9). The timing of corr_route_7 is that at global route, since its
routed figures were not kept, and those of corr_route_8 and corr_route_9 are
from the flow's extraction of the routed partition. trg_route_1 gives the
top's timing at global route with the partition's Liberty views, and its area
is that of the top's own cells and taps at placement ("Top clock tree and
routing"). trg_route_3 gives the flow's extracted timing on the abstract
views, and trg_signoff_1 flat timing with sign-off's parasitics of both
levels ("Top sign-off runs"). corr_signoff_3 and corr_signoff_4 give
sign-off's worst slack of the partition ("Partition sign-off"). trg_route_4
gives the route stage's extracted timing on the views with wires, and
trg_signoff_2 flat timing with sign-off's parasitics. trg_budget_1 is a probe of the routed top with no database written
("Top result budget"). eco_checks_1 runs the project's own checks on the
revised partition with the frozen top standing in for the revised one, as a
trial of the mechanism only ("Project checks on the envelope revision"). Its
timing is from flat timing, and its hold figure is at ff_n40C_1v95, as are
those of eco_checks_2, the same checks on corr_feco_9 and trg_feco_12
("Envelope ECO record", section 4). The
timing of trg_feco_8 to trg_feco_11 is that of the patched top before the
route, on the signed extraction with estimates for the touched nets, and
their DRC column gives the router's count where the run was stopped
("Top envelope ECO", section 5). The timing of trg_feco_13 to trg_feco_15
is that of their repair session on estimates for the nets that it routes
again, before their routes, which were stopped ("Top envelope ECO",
section 6). trg_feco_12m is the layout of trg_feco_12 read back with the
ECO partition's LEF (section 7 there), and trg_feco_16 gives the flow's
extracted timing of the make rebuild (section 7.1 there), and eco_checks_3 runs the project's
checks on it and corr_feco_9 ("Envelope ECO record", section 4). The
envelope ECO's figures before and after, for both levels, are in "Envelope
ECO record".
