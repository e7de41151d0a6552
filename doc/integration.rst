==================================
Pastor-TRG integration notes
==================================

1 Block
=======

Pastor-TRG is delivered as one hard block, ``pastor_trg``, for the trigger of
one analog channel. It contains the four correlator partitions
(``pastor_corr``, instances ``u_corr0`` to ``u_corr3``), the six SRAM macros
and the top logic. The die is 2,310.58 x 2,407.20 um and each partition
437.00 x 1,079.84 um. Its function, ports and registers are given in
"Pastor-TRG waveform template-match trigger" and "Pastor-TRG interface".

The block that chip assembly receives is the envelope revision ("Pastor-TRG
envelope revision"), applied as an ECO on the signed frozen databases. The
revision adds the ``ENV_ALLOW`` field to THETA and changes no port, pin or
outline, so everything in these notes holds for both the frozen design and
the revision unless a figure says otherwise. Figures of the revision are
given where its runs exist. Elsewhere they are those of the frozen design,
and each names the run that made it.

The frozen design with the LINK read repair is signed off at both levels
(corr_signoff_7 and trg_signoff_14). Of the revision, the partition is
signed off (corr_feco_12) and the top is not (section 10).

2 Hand-off
==========

``make handoff`` gathers the files below into ``build/handoff/`` from the
revision's databases (``build/pastor_corr_eco`` and ``build/pastor_trg_eco``).
It builds nothing. It needs both ECO levels, their sign-off runs and the flat
timing run of the revision (``make flat REVISION=eco``), and it stops with a
list of what is missing when an input is absent or empty, when the flat
reports were not made on the revision's sign-off layouts, or when a sign-off
report was made on another database than the one handed off.

.. table:: Hand-off files

   ========================================  =====================================================
   File                                      Contents
   ========================================  =====================================================
   ``pastor_trg/pastor_trg.gds``             layout of the block with the partitions and SRAMs
   ``pastor_trg/pastor_trg.v``               netlist of the top, partitions as ``pastor_corr``
   ``pastor_trg/pastor_trg_max.spef``        top parasitics, max extraction (ss_100C_1v60)
   ``pastor_trg/pastor_trg_min.spef``        top parasitics, min extraction (ff_n40C_1v95)
   ``pastor_trg/pastor_trg*.sdc``            level constraints and one file per mode
   ``pastor_corr/pastor_corr.lef``           partition abstract
   ``pastor_corr/pastor_corr_*.lib``         partition timing views at ss_100C_1v60,
                                             tt_025C_1v80 and ff_n40C_1v95
   ``pastor_corr/pastor_corr.v``             partition netlist
   ``pastor_corr/pastor_corr_m*.spef``       partition parasitics, max and min extraction
   ``pastor_corr/pastor_corr*.sdc``          partition constraints, which hold its port budgets
   ``pastor_corr/pastor_corr_budgets.txt``   both sides of every partition budget in each
                                             instance, from the flat run
   ``flat/``                                 flat timing reports of the four sessions and
                                             their summary
   ``eco/``                                  run records of both ECO levels, the ECO reports
                                             of changed cells and both sign-off reports
   ``doc/``                                  these notes, the timing budgets and the envelope
                                             revision
   ``SOURCES``, ``MANIFEST``                 source of each file with the commit, and the
                                             SHA-256 of every file
   ========================================  =====================================================

The views of the frozen levels (GDS, LEF and Liberty of both levels, their
netlists, SPEF and SDC) are written by ``make handoff-frozen`` into
``build/handoff_frozen/``.

The revision's hand-off is written from the ECO partition of corr_feco_12,
which is signed off, and the ECO top of trg_feco_17, which is not (section
10), and which was made on the frozen top before its result stage: its GDS and netlist are of a layout that misses setup at ss_100C_1v60
and the slew limits on the nets that the revision rerouted. Its ``SOURCES``
file names the commit that wrote it, and its ``MANIFEST`` the SHA-256 of
every file.

3 Pins
======

The block has 218 signal pins, all on the die edge, on met3 on the west and
east edges and on met2 on the south edge. Pins are at least 2 um apart and
20 um from the corners, and the north edge has none. Every output is driven
from a register. The pin groups are listed below. The spine runs from
y = 1,015.09 um to y = 1,316.48 um.

.. table:: Pin groups

   =====================================================  =====  =====  ==============================================
   Ports                                                  Edge   Layer  Span
   =====================================================  =====  =====  ==============================================
   ``clk``, ``rst_n``, ``smp_valid``, ``smp_data[31:0]``  west   met3   height of the spine
   ``trig_*``                                             east   met3   height of the spine
   ``hclk``, ``hresetn``, AHB-Lite, scan bits 30 and 31   south  met2   300 um either side of the channel between the
                                                                        west and middle SRAM columns
   ``scan_en``, ``test_mode``, scan bits 24 to 29         south  met2   150 um either side of the die centre
   scan bits 6p to 6p+5                                   south  met2   under partition p
   =====================================================  =====  =====  ==============================================

Scan bit n stands for ``scan_in[n]`` and ``scan_out[n]``. The sample bus
enters from the front end on the west and the trigger leaves to the timebase
on the east, so the block sits between the two.

The partition's 460 signal pins lie on its south edge, facing the spine, on
met2 and met4. They are joined inside the block and are not reached by chip
assembly. The partition's abstract, views and budgets are handed off so
that the two levels of the block can be timed and checked apart.

4 Supplies
==========

The block has one supply, ``VPWR`` at 1.8 V, with ``VGND``. The partitions'
met4 straps, the SRAMs' ``vccd1`` and ``vssd1`` and the cell rails are all
joined to the top's grid inside the block. The top's supply pins are its
met5 straps, 1.60 um wide at a pitch of 40.8 um for each net, running from
the west edge to the east edge over the whole die. Met5 is the top layer of
the kit, so no chip grid can pass over the block. The chip grid must join
the block at the ends of its met5 straps on the west and east edges, 58 ends
of each net on each edge, and the static drop below was computed with the
block fed there alone.

The drop limit of 3% per rail covers both levels, shared as 2% in the top
and 1% in each partition, since the two drops add at the partition's supply
pins. The figures are listed below. They rest on the 5 mW that is added to
each SRAM's typical power, so they are estimates.

.. table:: Static drop, fed at the met5 strap ends

   ========  ==================  =============  ======  ============================================
   Rail      Top at partition    Partition own  Sum     Run
             pins %              %              %
   ========  ==================  =============  ======  ============================================
   ``VPWR``  0.866               0.020          0.886   ``make measure`` on trg_signoff_13 and
                                                        corr_signoff_7
   ``VGND``  0.856               0.014          0.870   as above
   ========  ==================  =============  ======  ============================================

The block draws 200.36 mW at tt_025C_1v80 in the workload of its sign-off
(trg_signoff_13), with each partition at the 28.57 mW of its own testbench,
which is a stress case. The revised partition draws 29.16 mW in its sign-off
run (corr_feco_12) and its own worst drop is 0.021%. The revised top draws
202.86 mW in its sign-off run (trg_feco_17), which is not signed off, and
the drop of both revised levels at the partition pins is 0.905% (VPWR) and
0.888% (VGND) (``make REVISION=eco measure``, eco_checks_4).

5 Clocks and resets
===================

The chip must provide the clocks and resets below. The two clocks are
asynchronous to each other, and every crossing between them is inside the
block.

.. table:: Clocks and resets

   ====================  =================================================================
   Signal                Requirement
   ====================  =================================================================
   ``clk``               75 MHz sample clock (13.333 ns), the clock of the front end's
                         sample bus and of the timebase; 25 MHz (40 ns) in scan shift
   ``hclk``              50 MHz fabric clock (20.0 ns), asynchronous to ``clk``; 25 MHz
                         (40 ns) in scan shift; may be stopped between bus transfers,
                         the sample side runs on without it
   ``rst_n``             asynchronous, low for at least 13.333 ns (one ``clk`` period),
                         released through the block's own synchronizer; in test mode
                         held low over at least two rising edges of ``clk``
                         ("Pastor-TRG interface", section 4.4)
   ``hresetn``           asserted asynchronously and released on a rising edge of
                         ``hclk``, as AHB-Lite requires (the block has no synchronizer
                         on it)
   ``scan_en``           low in functional mode, high in scan shift
   ``test_mode``         low in functional mode, high in scan shift
   ====================  =================================================================

Every port budget of the block counts from the mean arrival of its clock at
the block's own registers (``at_mean_arrival`` in the SDC), not from the
clock pin, so a chip-level budget must add that arrival to the times at the
pins. It is listed below for the frozen top on its routed tree
(trg_signoff_13a). The skew of the top's ``clk`` registers is 1.241 ns at
ss_100C_1v60 in flat timing.

.. table:: Mean clock arrival at the block's registers (ns)

   =====  ============  ============  ============
   Clock  ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   =====  ============  ============  ============
   clk    5.741         3.186         2.076
   hclk   1.546         0.873         0.584
   =====  ============  ============  ============

6 Port budgets
==============

The shares of each period that the block leaves outside are listed below.
They are the constraints of ``pastor_trg.sdc`` and of its mode files. Every
port has a minimum delay of 0, is driven by ``sky130_fd_sc_hd__buf_2`` and
drives 10 fF.

.. table:: Budgets of the block's ports

   =====================================  =====  ==========  ============
   Ports                                  Clock  Share       Outside ns
   =====================================  =====  ==========  ============
   ``smp_*``                              clk    65% in      8.667
   ``trig_*``                             clk    45% out     6.000
   AHB-Lite inputs and outputs            hclk   40%         8.000
   ``hresetn``                            hclk   40% in      8.000
   test pins, scan bits 0 to 29           clk    20% func    2.667
   scan bits 30 and 31                    hclk   20% func    4.000
   every port                             both   40% shift   16.000
   =====================================  =====  ==========  ============

``rst_n`` and every path between ``clk`` and ``hclk`` are bounded by a
maximum delay of 13.333 ns with no hold check ("Pastor-TRG timing budgets",
section 6).

The partition budgets are one constraint set for all four instances, held in
``pastor_corr.sdc``. Their shares and the state of each in flat timing are
listed below. The figures of each instance are in "Pastor-TRG timing
budgets", sections 4 and 7, and in ``pastor_corr_budgets.txt``.

.. table:: Partition budgets in func (T = 13.333 ns)

   ==========================  =======  ============================================
   Ports                       Share    Flat timing (corr_signoff_7, trg_signoff_14)
   ==========================  =======  ============================================
   ``win_*``, test pins        50% in   holds, worst margin 2.990 ns
   ``ld_*``                    70% in   holds, worst margin 1.173 ns
   ``rst_n``                   50% in   holds, worst margin 0.323 ns
   ``res_*``                   80% out  broken: top side 11.043 ns against 10.666 ns,
                                        and 0.338 ns below the -min of 0
   ``scan_in``, ``scan_out``   60%      holds, worst margin 2.155 ns
   ==========================  =======  ============================================

In shift every partition port takes 60% of 40 ns.

7 Timing
========

The block meets setup and hold in both modes at ss_100C_1v60 and
ff_n40C_1v95 in flat timing across both levels, with the top, all four
partitions and the parasitics of both levels' sign-off runs. The figures of
the frozen design are listed below (trg_signoff_14 with corr_signoff_7).

.. table:: Flat timing of the frozen design (ns)

   ======  ============  =========  ========
   Mode    Corner        Setup WNS  Hold WNS
   ======  ============  =========  ========
   func    ss_100C_1v60  +0.388     +0.294
   func    ff_n40C_1v95  +3.236     +0.012
   shift   ss_100C_1v60  +9.543     +0.294
   shift   ff_n40C_1v95  +12.048    +0.012
   ======  ============  =========  ========

The flat run still fails on the result budget of section 6. The revised
partition alone has setup +0.611 ns and hold +0.032 ns in its sign-off run
(corr_feco_12). Flat timing of the revision, with the revised top of
trg_feco_17 (eco_checks_4), fails: setup -5.545 ns at ss_100C_1v60 in func,
hold +0.015 ns at ff_n40C_1v95, shift met, and the load bus budget broken at
``ld_data[4]`` besides the result budget. The reports in ``flat/`` of the
hand-off are those of the revision.

The six SRAMs have a typical view only, derated by 10% early and late at
every corner. Every figure of a path that starts or ends at an SRAM, and
every figure that includes SRAM power, rests on that view and is an
estimate.

8 Test
======

The block has 32 scan chains. Bits 6p to 6p+5 run through the six chains of
partition p, bits 24 to 29 are the top's chains on ``clk`` and bits 30 and
31 its chains on ``hclk`` ("Pastor-TRG waveform template-match trigger",
section 6). The chip's test controller drives ``scan_en`` and
``test_mode`` and holds both resets inactive during shift, which the shift
constraints assume.

9 Bus use
=========

The slave supports byte, halfword and word transfers. Writes of CTRL, THETA
and HOLDOFF, reads of STATUS and every library access cross into the sample
domain and hold the bus with wait states, at most the counts of "Pastor-TRG
interface", section 3.4. Reads of CTRL, THETA, HOLDOFF and LINK are answered
at once. While the sample domain is in reset the crossing accesses end with
ERROR, and software can poll LINK to see when the sample side is running
again with the register file's configuration. A template must be loaded
again after every ``rst_n``. The library itself survives both resets.

In the revision, THETA bits 20:16 hold ``ENV_ALLOW``, the number of samples
that may lie outside the envelope. Its reset value of 0 gives the frozen
behaviour. The value is sent to the partitions with the next template load
and takes effect at its swap ("Pastor-TRG envelope revision", section 4).

10 Open items
=============

The items below are open. None of them changes a pin, the outline or the
supply connection.

.. table:: Open items

   ==============================  ====================================================================
   Item                            State
   ==============================  ====================================================================
   Revised top                     not signed off: trg_feco_17, made on the frozen top of
                                   trg_clock_1 with an incremental route, fails on the detours
                                   of its rerouted load bus nets (setup -5.115 ns at
                                   ss_100C_1v60, 182 slew pins, 9 capacitance pins, 3 antenna
                                   nets); the target now routes the whole patched top again;
                                   on the frozen top of record its first route, timed before its
                                   diode rounds (trg_feco_21r), misses setup by 0.086 ns and
                                   hold by 0.012 ns, with 885 slew pins and 81 antenna nets
   Flat timing of the revision     fails with the revised top of trg_feco_17: setup -5.545 ns at
                                   ss_100C_1v60, and the load bus budget at ``ld_data[4]``; with
                                   trg_feco_21r setup -0.086 ns, and the load budget holds
                                   (eco_checks_5)
   Hand-off of the revision        written from corr_feco_12 and trg_feco_17, whose top is not
                                   signed off and is not an ECO of the frozen top of record
   Result budget                   broken in every instance (section 6) after three attempts; it would
                                   close with a spare pipeline cycle in stage n+7
   Top slew margin                 worst slew of the frozen top 0.749 ns against 0.75 ns
   Partition power                 signed off at its testbench's 28.57 mW, a stress case, against
                                   15.18 mW in the workload
   Cell counts                     above the estimates at both levels
   Views of the top                the revision's hand-off has no LEF or Liberty of the top itself;
                                   the frozen views (``make handoff-frozen``) have the same pins and
                                   outline
   Typical corner parasitics       the SPEF files are of the max and min extractions only
   SDC helper                      the SDC sources the sign-off command's ``sdc.tcl`` for
                                   ``at_mean_arrival``, which a chip flow must supply or replace
   Release 1.0                     not done
   ==============================  ====================================================================
