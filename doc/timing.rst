===========================
Pastor-TRG timing budgets
===========================

1 Clocks and modes
==================

Pastor-TRG is timed at two levels, the top ``pastor_trg`` and the partition
``pastor_corr``, in two modes. In ``func`` the sample clock and the fabric
clock run at their operating periods and are asynchronous to each other. In
``shift`` both run at 40 ns while the scan chains shift. The clocks are listed
below.

.. table:: Clocks

   =====  =====  ===========  ================  ===============  ==============
   Clock  Mode   Period (ns)  Setup unc. (ns)   Hold unc. (ns)   Levels
   =====  =====  ===========  ================  ===============  ==============
   clk    func   13.333       0.40              0.05             top, partition
   hclk   func   20.0         0.40              0.05             top
   clk    shift  40.0         0.40              0.05             top, partition
   hclk   shift  40.0         0.40              0.05             top
   =====  =====  ===========  ================  ===============  ==============

Each level has one constraint file (``constraints/pastor_trg.sdc``,
``constraints/pastor_corr.sdc``) that holds the clocks, budgets and
exceptions of both modes, and one short file per mode
(``constraints/NAME_func.sdc``, ``constraints/NAME_shift.sdc``) that names the
mode and holds the test pins. Sign-off reads the mode file first and then the
level file. The flow reads the level file alone, which gives the ``func``
periods and budgets with ``scan_en`` and ``test_mode`` free, so that the scan
paths of the stitched chains get hold repair.

The pins held by case analysis are given below.

.. table:: Case analysis

   =========  ====  =====  ======  =================================================
   Pin        func  shift  Levels  Reason
   =========  ====  =====  ======  =================================================
   scan_en    0     1      both    selects the scan inputs and opens the clock gates
   test_mode  0     1      both    bypasses the ``rst_n`` synchronizer in test
   rst_n      free  1      both    the tester holds the reset inactive in shift
   hresetn    free  1      top     the tester holds the reset inactive in shift
   =========  ====  =====  ======  =================================================

The partition's ``test_mode`` reaches no logic. It is held as the top holds
it and is listed as an allowed unread input.

2 Corners, derates and limits
=============================

Every mode is timed at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. An
on-chip variation derate of 5% is applied early (0.95) and late (1.05) to the
delays of every cell and net. The six SRAM macros have a typical view only and
take 10% on their cell delays (0.90 and 1.10). Figures of paths that start or
end at an SRAM rest on that view and are estimates.

Every port is driven by ``sky130_fd_sc_hd__buf_2`` and every output carries
10 fF. The one exception is ``clk`` of the partition while its Liberty views
are written, which is left undriven (``timing_views`` in
``constraints/pastor_corr.sdc``) because ``write_timing_model`` would add the
delay of its driver to every arc.

The design-wide maximum transition is 0.75 ns, half the 1.5 ns limit of the
cell library. The SRAM Liberty limits ``addr0``, ``wmask0`` and ``addr1`` to
0.04 ns, which is its largest characterized slew and which no cell drives at
the slow corner. Those pins are held to the 0.75 ns of the design instead.
Their setup (0.103 ns) and hold (-0.056 ns) tables are flat, so the
extrapolation beyond 0.04 ns does not change the checks.

3 Delay estimates
=================

The first budgets rested on the estimates below, at ss_100C_1v60 without
derate. Section 4 replaces them with figures from flat timing. The
cell figures were taken from the kit Liberty with OpenSTA at the loads shown.
The normalizer figure comes from the RTL of ``pastor_norm`` (with
``pastor_dp_margin`` and ``pastor_log2``), synthesized, placed alone and
repaired at a 7 ns target, with its result inputs launched from registers.

.. table:: Element delays at ss_100C_1v60

   ====================================================  ==========
   Element                                               Delay (ns)
   ====================================================  ==========
   scan flop clock to output, 20 fF (sdfrtp_1)           0.79
   scan flop setup through its scan mux (sdfrtp_1)       0.70
   scan flop recovery (sdfrtp_1)                         below 0
   port buffer buf_2, 20 fF                              0.29
   port buffer buf_4, 30 fF                              0.40
   repeater buf_8 driving 370 um of met3                 0.38
   normalizer stage n+7, register to register            8.0
   normalizer ``eligible`` path, register to register    5.0
   ====================================================  ==========

Sign-off allows a port register to sit 0.3 ns from the mean clock arrival in
the partition and 0.5 ns at the top, which has macros. The inside estimates
include that skew.

The estimated paths are built from these elements as given below. Distances
are those of the floorplan in the specification.

.. table:: Estimated paths

   =====================  =======  ==================================================  ==========
   Path                   Side     Made of                                             Total (ns)
   =====================  =======  ==================================================  ==========
   window to partition    outside  window register, two repeaters over 400 um          1.6
   load bus to partition  outside  loader register, three repeaters over 1,100 um,     2.4
                                   four-way split
   reset to partition     outside  synchronizer, bypass mux, six repeaters over        3.5
                                   2,300 um from the west edge to ``u_corr3``
   C, Ex and tag          outside  300 um of wire, normalizer stage less its launch    7.6
   valid and envelope     outside  300 um of wire, ``eligible`` path less its launch   4.5
   any input              inside   port buffer, 100 um, setup, skew                    1.4
   rst_n                  inside   port buffer, two repeaters to 12 flops, skew        1.4
   any result             inside   clock to output, port buffer, skew                  1.5
   scan route in the top  outside  port buffer, six repeaters over 2,000 um            2.6
   scan input             inside   port buffer, four repeaters, setup, skew            2.8
   scan output            inside   clock to output, four repeaters, port buffer, skew  3.0
   =====================  =======  ==================================================  ==========

4 Partition port budgets
========================

One constraint set serves all four instances. Its shares were set from flat
timing of the routed top with its four routed partitions (section 8), and
each share must cover the worst of the four instances.

The period is split at the partition pin. The top side of an input is its
latest arrival at the first cell inside the partition, counted from the mean
clock arrival at the registers of that instance. The top side of an output is
the time that the top needs from the partition's port buffer to its capture
register, counted from the same mean. The partition side is taken from the
partition's own routed timing under its SDC, as its sign-off times it, and it
includes the 0.4 ns setup uncertainty. An input delay D therefore leaves
T - D for the partition side and an output delay O leaves T - O, where T is
the clk period. The minimum delay of every port is 0, so hold inside the
partition is met against a signal that changes at the mean clock edge, and
the top must capture a result that changes there.

The functional budgets and the worst figures of the four instances at
ss_100C_1v60 are given below, from flat timing on the sign-off layouts of
corr_signoff_7 and trg_signoff_14. Section 7 gives each instance.

.. table:: Partition budgets in func (T = 13.333 ns)

   ==========================  =======  =======  ========  ========  ======  ======  =========  ======
   Ports                       Share    Outside  Top side  Instance  Margin  Inside  Partition  Margin
   ==========================  =======  =======  ========  ========  ======  ======  =========  ======
   win_*, scan_en, test_mode   50% in   6.667    3.677     u_corr3   2.990   6.667   3.286      3.380
   ld_*                        70% in   9.333    7.010     u_corr0   2.323   4.000   2.826      1.173
   rst_n                       50% in   6.667    6.344     u_corr3   0.323   6.667   2.519      4.148
   res_*                       80% out  10.666   11.043    u_corr0   -0.377  2.667   2.161      0.506
   scan_in                     60% in   8.000    5.845     u_corr2   2.155   5.333   2.648      2.685
   scan_out                    60% out  8.000    5.644     u_corr2   2.355   5.333   2.402      2.931
   ==========================  =======  =======  ========  ========  ======  ======  =========  ======

The load bus was at 50% before flat timing of the routed levels, and its top
side (8.254 ns at ``ld_data[174]`` of ``u_corr0`` on the stock clock tree)
overran the 6.667 ns that this left. At 70% both sides keep more than 1.1 ns.

The results do not hold their share. The top side of stage n+7 takes up to
11.043 ns (``res_tag`` of ``u_corr0``, after the top's result stage has
resized the buffer that drove its wire slowly) and the partition side
2.161 ns, 13.204 ns together against the 13.333 ns period, so the 80% share
leaves the top 0.377 ns short while the partition keeps 0.506 ns. Flat
setup meets (+0.388 ns). The top's tree clocks the 572 result
capture registers 0.60 ns after its other registers (top floorplan, section
9), which gives stage n+7 its time but leaves the top a hold need below the
-min of 0 at the result pins: 0.338 ns at ss_100C_1v60 (``res_energy[16]``
of ``u_corr3``) and 0.133 ns at ff_n40C_1v95. Flat hold meets only through the
partition's own clock-to-output. Three attempts have missed the budget:

.. table:: Attempts at the result budget

   ===========================  ====================================  ============================================
   Attempt                      Run                                   Result
   ===========================  ====================================  ============================================
   85% outside                  partition rebuild and ECO stage       the partition missed setup on its result
                                                                      ports by 0.371 ns, so the share went back
                                                                      to 80%
   Later capture clock          top clock tree, 0.60 ns result skew   flat setup met, the top side still 0.520 ns
                                                                      over its share and the -min broken
   Later branches and hold      trg_budget_1, on the routed top       branches 0.2 to 0.8 ns later put 119 result
   repair against the -min                                            pins below the -min at ss, and the hold
                                                                      repair against it (537 cells) took the top
                                                                      side to 11.931 ns
   ===========================  ====================================  ============================================

The third attempt (``make DESIGN=pastor_trg budget-probe``, run record "Top
result budget") shows the cause. The same n+7 capture registers take long
paths from the high result bits and short ones from the low bits, and a
budget with a -min of 0 asks the top for a delay spread that the stage does
not have: padding the short paths for hold lengthens the long ones that
share their last gates. The result budget therefore remains open, and flat
timing keeps failing on it. It would close with a spare pipeline cycle in
stage n+7, which the frozen RTL does not have.

``scan_en`` and ``test_mode`` take the window share. They are held by case
analysis in both modes and are timed only by the flow.

The top buffers each partition output at the pin, so the partition's port
buffers drive the 10 fF load that its sign-off assumes, and the in-place
partition side stays within 0.25 ns of the partition's own figure.

In ``shift`` every partition port takes 60% of 40 ns, which leaves 24.0 ns
outside and 16.0 ns inside. The largest top side there is 18.811 ns
(``scan_in[0]`` of ``u_corr0``), with 5.189 ns to spare, and the largest
partition side is 3.381 ns.

5 Top port budgets
==================

The budgets of the sample bus, the trigger, AHB-Lite and every port in
``shift`` are the specification's limits. Those of ``hresetn`` and of the test
pins in ``func`` are set here. All of them, with the room that they leave
inside the top, are given below.

.. table:: Top budgets

   =====================================  =====  ===========  =======  ======  ========  =====
   Ports                                  Clock  Share        Outside  Inside  Estimate  Ratio
   =====================================  =====  ===========  =======  ======  ========  =====
   smp_*                                  clk    65% in       8.667    4.266   1.5       2.8
   trig_*                                 clk    45% out      6.000    6.933   1.7       4.1
   AHB-Lite inputs and outputs            hclk   40%          8.000    11.600  \-        \-
   hresetn                                hclk   40% in       8.000    11.600  \-        \-
   scan_en, test_mode, scan bits 0 to 29  clk    20% func     2.667    10.266  \-        \-
   scan bits 30 and 31                    hclk   20% func     4.000    15.600  \-        \-
   every port                             both   40% shift    16.000   23.600  \-        \-
   =====================================  =====  ===========  =======  ======  ========  =====

The inside estimate of ``smp_*`` is a port buffer, the setup of the capture
register and its skew, and that of ``trig_*`` is the clock to output of the
trigger register, a port buffer and its skew. Both hold only while the capture
and trigger registers stay at their pins.

``hresetn`` is released on an ``hclk`` edge by the fabric's reset controller,
as AHB-Lite requires, so it gets the fabric budget and its recovery and
removal at the slave are timed from the pin.

The test pins carry no data in ``func``, where the specification gives them no
budget. Their 20% leaves the partition scan ports room for the route on both
sides of their pins (section 4). Chains 30 and 31 are on ``hclk`` and the
other chains on ``clk``, as the specification assigns them.

6 Reset and crossing exceptions
===============================

``rst_n`` is asynchronous and reaches only ``pastor_reset_sync`` in ``func``.
Its paths are bounded by a maximum delay from the pin, and removal is not
checked. Inside the partition ``rst_n`` is the synchronized reset from the
top, so it is timed against ``clk`` like any other input.

Every path between ``clk`` and ``hclk`` is bounded by a maximum delay that
ignores clock latency, in both directions, and hold is not checked on them.
No clock groups and no false path on setup are used, so that every crossing
keeps its bound. The destination takes a crossing signal two of its own edges
or more after the launch, which is 26.667 ns on ``clk`` and 40 ns on
``hclk``. The bound is one sample clock period, 13.333 ns, in both modes,
which leaves at least 13.3 ns for the synchronizer and the setup.

The crossing registers are given below. Each synchronized signal passes
through its own ``pastor_sync``, and the held data is loaded only on a
synchronized edge of the request or the acknowledge.

.. table:: Crossing registers

   ======================================================  ===========  ============
   Registers                                               Direction    Scheme
   ======================================================  ===========  ============
   u_ctrl.u_source.xfer_req, rcv_req                       hclk to clk  synchronizer
   u_ctrl.u_sink.xfer_ack, rcv_ack, smp_down               clk to hclk  synchronizer
   u_ctrl.u_source.xfer_kind, _address, _mask and _data    hclk to clk  qualified
   u_ctrl.u_sink.read_data                                 clk to hclk  qualified
   rst_n                                                   pin to clk   reset
   ======================================================  ===========  ============

Every exception of the constraint files is listed below.

.. table:: Exceptions

   =======================================================================  ===========  ======
   Exception                                                                Modes        Levels
   =======================================================================  ===========  ======
   case analysis of scan_en and test_mode                                   func, shift  both
   case analysis of rst_n to 1                                              shift        both
   case analysis of hresetn to 1                                            shift        top
   maximum delay of 13.333 ns from rst_n, no hold check                     func, shift  top
   maximum delay of 13.333 ns each way between clk and hclk, no hold check  func, shift  top
   =======================================================================  ===========  ======

7 Checks run
============

``signoff validate`` passes on both configurations, and the lock and design
checks pass at both levels. The early check (constraints without layout) was
run on netlists synthesized from the current RTL with a quick Yosys script to
the slow Liberty, with the SRAMs and, at the top, the partitions as black
boxes. The lock, sdc,
constrained and exceptions checks pass, so it gives SIGNOFF PARTIAL at both
levels, which is its best verdict. The results are given below.

.. table:: Early check

   ===========  ===============  ==========  ==================  ==============
   Level        Timed endpoints  Exceptions  Excepted endpoints  Verdict
   ===========  ===============  ==========  ==================  ==============
   pastor_corr  6,786            5           0                   PARTIAL
   pastor_trg   10,805           12          366                 PARTIAL
   pastor_trg   16,220           12          366                 PARTIAL
   ===========  ===============  ==========  ==================  ==============

The last row is the placed top of run trg_place_3, with its chains stitched
and the views of the placed partition. Its taps pass as well.

The top run used Liberty views of the partition written from its synthesized
netlist, so that paths into and out of the partitions were judged. The paths
between the clocks in that netlist start at exactly the registers of the
crossing table. The scan chains were not yet stitched, so exceptions and
budgets on the chains were judged only on the ports.

Flat timing of the top with the four partitions was first run on the placed
databases, with placement parasitics and ideal clocks (run record "Top
placement"). Its worst setup path was the n+7 stage from
``u_corr3/res_corr[11]_reg`` to ``u_norm3.margin_sum[36]_reg``, which took
11.26 ns from the partition pin against the 9.77 ns that the 80% output
budget then left the top.

The partition budgets of section 4 come from ``make flat`` on the sign-off
layouts and parasitics of corr_signoff_7 and trg_signoff_14 (run records
"Partition sign-off" and "Top sign-off runs"), with the budgets of
``constraints/pastor_corr.sdc`` at commit 5aa7e48. Each instance at
ss_100C_1v60 in ``func`` is given below. The partition side is the same for
all four, and the in-place column gives the partition side with the top's
load on the port buffers.

.. table:: Budget figures per instance in func at ss_100C_1v60 (ns)

   ========  ========  ======  =======  ========  ======  ======  =========  ======  ========  ======
   Instance  Ports     Share   Outside  Top side  Margin  Inside  Partition  Margin  In place  Early
   ========  ========  ======  =======  ========  ======  ======  =========  ======  ========  ======
   u_corr0   win_*     50%     6.667    2.437     4.229   6.667   3.286      3.380   3.005     0.63
   u_corr0   ld_*      70%     9.333    7.010     2.323   4.000   2.826      1.173   2.650     0.989
   u_corr0   rst_n     50%     6.667    4.149     2.517   6.667   2.519      4.148   2.426     3.241
   u_corr0   res_*     80%     10.666   11.043    -0.377  2.667   2.161      0.506   2.425     0.303
   u_corr0   scan_in   60%     8.000    5.509     2.491   5.333   2.648      2.685   2.568     1.719
   u_corr0   scan_out  60%     8.000    4.285     3.715   5.333   2.402      2.931   2.644     1.575
   u_corr1   win_*     50%     6.667    2.287     4.379   6.667   3.286      3.380   3.039     0.593
   u_corr1   ld_*      70%     9.333    5.676     3.657   4.000   2.826      1.173   2.640     1.388
   u_corr1   rst_n     50%     6.667    5.094     1.573   6.667   2.519      4.148   2.460     4.097
   u_corr1   res_*     80%     10.666   10.907    -0.240  2.667   2.161      0.506   2.422     -0.23
   u_corr1   scan_in   60%     8.000    4.891     3.109   5.333   2.648      2.685   2.574     1.168
   u_corr1   scan_out  60%     8.000    4.019     3.981   5.333   2.402      2.931   2.648     1.471
   u_corr2   win_*     50%     6.667    2.655     4.011   6.667   3.286      3.380   3.034     0.534
   u_corr2   ld_*      70%     9.333    6.487     2.846   4.000   2.826      1.173   2.680     1.13
   u_corr2   rst_n     50%     6.667    5.849     0.818   6.667   2.519      4.148   2.382     4.778
   u_corr2   res_*     80%     10.666   10.906    -0.239  2.667   2.161      0.506   2.399     -0.072
   u_corr2   scan_in   60%     8.000    5.845     2.155   5.333   2.648      2.685   2.654     1.378
   u_corr2   scan_out  60%     8.000    5.644     2.355   5.333   2.402      2.931   2.652     2.761
   u_corr3   win_*     50%     6.667    3.677     2.990   6.667   3.286      3.380   3.011     0.339
   u_corr3   ld_*      70%     9.333    6.784     2.549   4.000   2.826      1.173   2.681     1.217
   u_corr3   rst_n     50%     6.667    6.344     0.323   6.667   2.519      4.148   2.391     5.227
   u_corr3   res_*     80%     10.666   10.464    0.202   2.667   2.161      0.506   2.398     -0.338
   u_corr3   scan_in   60%     8.000    5.487     2.513   5.333   2.648      2.685   2.578     1.16
   u_corr3   scan_out  60%     8.000    5.343     2.657   5.333   2.402      2.931   2.650     2.327
   ========  ========  ======  =======  ========  ======  ======  =========  ======  ========  ======

The early column is the room that the top leaves for the -min of 0: for an
input its earliest arrival after the mean clock, and for an output the time
before the mean clock, hold uncertainty included, at which the top's hold
requirement ends. A negative figure is a break. At ff_n40C_1v95 every setup
share holds with 1.7 ns or more, and the early figures of the results are
+0.071 ns (``u_corr0``), -0.123 ns (``u_corr1``), -0.033 ns (``u_corr2``)
and -0.133 ns (``u_corr3``).

Every share but the results therefore holds in all four instances at both
corners and in both modes, with a worst margin of 0.323 ns (``rst_n`` of
``u_corr3``). The flat setup slack is +0.388 ns at ss_100C_1v60 and +3.236
ns at ff_n40C_1v95 in ``func``, and flat hold is +0.294 ns and +0.012 ns
(section 8). ``make flat-budget-bad`` gives the results 70% in a copy of the
partition SDC and fails, as it must, on their top side against 9.333 ns.

8 Flat timing
=============

Sign-off times the top with the partition Liberty view and each partition on
its own, so paths that cross a partition pin are not timed with the cells
and wires of both levels together. ``scripts/flat_timing.tcl`` does that in
OpenSTA. It links the top netlist with all four instances (``u_corr0`` to
``u_corr3``) bound to the partition netlist and reads the SPEF of the top and
then that of the partition once for each instance (``read_spef -path``). The
cells are timed by the kit Liberty of the corner and the SRAMs by their
typical view, which the SDC derates. The partition Liberty view is not read.

``make flat`` runs one sta session for each mode and corner, since the SPEF of
a second corner would replace the first. The inputs of each source are given
below, for ``CORNER`` of ss_100C_1v60 (max extraction) and ff_n40C_1v95 (min
extraction).

.. table:: Flat timing inputs

   ====================  ============================================  ========================================
   Input                 ``FLAT_SOURCE=signoff``                       ``FLAT_SOURCE=stage``
   ====================  ============================================  ========================================
   Top netlist           ``build/signoff/pastor_trg/layout/final.v``   ``build/pastor_trg/STAGE.v``
   Partition netlist     ``build/signoff/pastor_corr/layout/final.v``  ``build/pastor_corr/STAGE.v``
   Top parasitics        ``.../pastor_trg/parasitics/CORNER.spef``     ``STAGE_slow.spef``, ``STAGE_fast.spef``
   Partition parasitics  ``.../pastor_corr/parasitics/CORNER.spef``    ``STAGE_slow.spef``, ``STAGE_fast.spef``
   Constraints           mode file, then ``pastor_trg.sdc``            the same
   ====================  ============================================  ========================================

``STAGE`` is ``FLAT_STAGE``, exported by ``make flat-views``. The SDC is read
as sign-off reads it, with the clocks propagated through the built trees, the
derates of section 2, and recovery, removal and clock gating checks enabled.
Exports of a stage before the clock tree carry no parasitics on the clock
nets and must be run with ``FLAT_CLOCKS=ideal``, which is recorded in the
results and measures no insertion delay.

Each session writes its reports under ``build/flat/RUN/MODE_CORNER/``, and
``scripts/measure.py flat`` collects the four sessions in
``build/flat/RUN/summary.txt``. The files are listed below.

.. table:: Flat timing reports

   ===================  =============================================================
   File                 Contents
   ===================  =============================================================
   ``setup.rpt``        10 worst paths of each path group, setup and recovery
   ``hold.rpt``         10 worst paths of each path group, hold and removal
   ``annotation.rpt``   drivers without parasitics or with unannotated loads
   ``clocks.rpt``       insertion delay and skew per clock and group
   ``check_setup.rpt``  unclocked registers, loops and generated clock faults
   ``budgets.rpt``      both sides of each partition port group, per instance
   ``figures.txt``      inputs, WNS, TNS, violating endpoints, annotation, insertion,
                        budget rows, breaks and worst margin
   ``budgets.txt``      the budget tables of the four sessions
   ``summary.txt``      the four sessions in one table, and each failure
   ===================  =============================================================

The insertion delay is the arrival of the active clock edge at each register
clock pin, midway between its early and late values. Its minimum, mean and
maximum and the skew (maximum less minimum) are given per clock for the top's
own registers, the SRAM clock pins, the registers of each partition and all of
them together. The last group is the skew across both levels.

A session fails, and so does the target, when an input is missing or empty,
a SPEF names the other level, an instance is not bound to the partition
netlist, a cell with pins has no Liberty view, a clock does not have the
period of its mode, a report holds no path, a register has no clock, or a
clock group has no register. It fails when the worst setup or hold slack,
recovery and removal included, is below 0, and its FAIL line names the
worst endpoint. It also fails when a driver with loads lacks
parasitics or leaves a load out of its network. Drivers without loads,
constant drivers and, with ideal clocks, clock nets are counted apart.
``make flat-bad`` cuts one internal net from the partition SPEF and expects
the run to fail on it. ``make flat-slack-bad`` raises the setup uncertainty
of ``hclk`` by one period in a copy of ``pastor_trg.sdc`` and expects the
run to fail on setup slack with the same budget table as the flat run.

Each session also checks the partition port budgets of section 4. The shares
are read from the budget table of ``constraints/pastor_corr.sdc`` (or of
``FLAT_BUDGET_SDC``). The top side and the in-place figures are taken from
the arrival and slack at the first cell inside each partition pin. The
partition netlist is then linked alone, with its own parasitics and SDC, and
the partition side of each group is its worst port, T less the port delay less the
slack. A session fails when a top side exceeds its outside share, when a
partition side exceeds its inside share, or when the top needs a port held
past the -min of 0. ``make flat-budget-bad`` sets the results back to 80% in
a copy of the partition SDC and expects the run to fail on their top side.

OpenSTA joins a partition net to the top net of its first port only. Where a
partition net leaves through two ports, the second port's top wire and loads
are not in the network of the driver. Every output port of the partition is
now driven by a buffer of its own (``scan_out[5]`` by ``output5370``, for
example), so no partition net leaves through two ports and every driver is
annotated.

The flat run on the layouts of corr_signoff_5 and trg_signoff_4 (commit
0c88880) gave the figures below, with every driver annotated.

.. table:: Flat timing of trg_signoff_4 (ns)

   ======  ============  =========  =========  ========  ========
   Mode    Corner        Setup WNS  Setup TNS  Hold WNS  Hold TNS
   ======  ============  =========  =========  ========  ========
   func    ss_100C_1v60  +0.048     0.000      -0.234    -0.234
   func    ff_n40C_1v95  +3.312     0.000      -0.084    -0.084
   shift   ss_100C_1v60  +9.339     0.000      -0.234    -0.234
   shift   ff_n40C_1v95  +11.998    0.000      -0.084    -0.084
   ======  ============  =========  =========  ========  ========

The hold miss is one path, from ``smp_data[23]`` to
``capture_data[23]_reg``. Its input delay counts from the register nearest
the mean clock arrival, which in flat timing is a partition register
(``u_corr1/g_lane[9].u_lane.shadow_lower[1]_reg`` at 4.964 ns at
ss_100C_1v60), while the capture register is clocked at 5.985 ns. Sign-off of
the top alone counts the same input delay from the top's own registers, and
meets hold. The miss shows the spread of the top's registers on the routed
tree, 1.427 ns at ss_100C_1v60 (4.827 to 6.254 ns) against 0.384 ns inside
each partition. Its latest leaves hang on a ``clkbuf_8`` that the tree
builder put at the root of a spine tap, which drives 384 fF at 0.98 ns of
slew.
