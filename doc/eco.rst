==================================
Pastor-TRG envelope revision
==================================

1 Design
========

The revision changes the envelope test of every window. A window passes the
test when at most ``ENV_ALLOW`` of its ``TAPS`` samples lie outside the
template's tolerance envelope, where the frozen design passed it only when
none did. ``ENV_ALLOW`` is a 5-bit field of the THETA register. It is sent to
the four partitions on the existing load bus with every template load and
becomes part of the template set, so that it changes at a swap together with
the coefficients and bounds. ``ENV_ALLOW`` = 0, its reset value, gives the
frozen behaviour.

No port of ``pastor_trg`` or ``pastor_corr`` changes, the latency stays at 13
cycles and the outline and pins stay as frozen. The revision is applied as a
functional ECO on the signed partition and top databases. Its RTL, model,
cases, benches and document changes are kept as a patch on the frozen
sources, which stay as they are, so that the signed databases can still be
rebuilt. Everything not stated here is as in "Pastor-TRG waveform
template-match trigger" and "Pastor-TRG interface".

2 Envelope test
===============

2.1 Definition
--------------

For a window x(0) to x(TAPS-1) computed by a template set with bounds
lower(i) and upper(i), the outside count is the number of samples with
x(i) < lower(i) or x(i) > upper(i). The envelope result is true when the
outside count is not greater than the ``ENV_ALLOW`` of the set that computed
the window. The bounds stay inclusive, and a tap whose lower bound lies above
its upper bound counts as outside in every window. The other conditions of
the candidate test are unchanged.

The values of the field have the meanings listed below. ``TAPS`` is 24.

.. table:: Values of ENV_ALLOW

   ==============  ==========================================================
   ENV_ALLOW       Envelope result
   ==============  ==========================================================
   0               every sample lies within its bounds, as in the frozen
                   design
   1 to TAPS - 1   at most ENV_ALLOW samples lie outside
   TAPS to 31      true for every window, so the candidate test rests on C
                   and the threshold alone, as with an open envelope
   ==============  ==========================================================

2.2 Pipeline
------------

The count fits the two stages that the frozen design spent on the envelope,
so the pipeline rows change as shown below and every other row stays.

.. table:: Envelope stages of a partition

   =========  ==============================================================
   Cycle      Register
   =========  ==============================================================
   n+3        outside flag of each lane, and the set's ENV_ALLOW taken with
              St from the live set
   n+4        outside count of each group of eight lanes (0 to 8), ENV_ALLOW
   n+5        envelope result, the sum of the three counts compared with
              ENV_ALLOW
   n+6        ``res_env_ok``
   =========  ==============================================================

3 Register
==========

The THETA register gains the field below in bits it kept as spare. Bits 31:21
and 15:10 stay reserved, read as zero and ignore writes.

.. table:: THETA register (0x4004)

   ======  ==========  =====  ==================================================
   Bits    Field       Reset  Description
   ======  ==========  =====  ==================================================
   9:0     THETA       768    threshold, rho^2 >= THETA / 1024
   20:16   ENV_ALLOW   0      samples allowed outside the envelope, for the
                              template sets loaded from now on
   ======  ==========  =====  ==================================================

A write of THETA is carried by the crossing and a read is answered from the
register file with no wait state, as before. A byte write of byte 2 changes
``ENV_ALLOW`` alone, and a write of bytes 0 and 1 leaves it as it is. A read
returns the register file's value, which is not always the value of the live
set (section 4.3).

4 Load bus and template sets
============================

4.1 Configuration beat
----------------------

The load bus keeps its pins and gives beat code 4 a meaning, as the codes
below show. A partition writes the field of a configuration beat into its
shadow set with the same timing as a template beat.

.. table:: Beat codes on ld_beat

   ======  ============================  ========================================
   Code    Beat                          ld_data
   ======  ============================  ========================================
   0 to 3  template beat b               coefficients and bounds of taps 8b to
                                         8b+7
   4       configuration beat            bits 4:0 ENV_ALLOW, bits 191:5 not
                                         defined
   5 to 7  reserved, ignored
   ======  ============================  ========================================

Every load sends its configuration beat once, after the four template beats
and before ``ld_swap``. Counted from the first cycle with ``LOAD_BUSY`` set
as cycle 0, the load bus carries the cycles below.

.. table:: Load sequence on the load bus

   ============  ==============================================
   Cycle         Load bus
   ============  ==============================================
   3 to 6        template beats 0 to 3, ``ld_valid`` high
   7             configuration beat, ``ld_valid`` high
   10            ``ld_swap``
   ============  ==============================================

4.2 When ENV_ALLOW takes effect
-------------------------------

``ENV_ALLOW`` belongs to the template set. A write of CTRL with ``LOAD`` set
sends the whole configuration with the written bytes merged, so the LOAD
carries the register file's ``ENV_ALLOW`` at the time the LOAD is carried by
the crossing. That is the value of the last THETA write before it in bus
order that ended with OKAY, or 0 after ``hresetn``. The loader keeps the value
from the acceptance of the load, sends it on the configuration beat, and the
swap makes it live together with the coefficients, bounds and St of the same
load.

Every window is therefore judged with the bounds and ``ENV_ALLOW`` of one
set, the set that computed it and whose tag its result carries. With
``ld_swap`` presented to the partitions in cycle j, a window at the partition
pins in cycle j or earlier is judged by the old set and a later one by the
new set. The peak rule suppresses a trigger whose neighbouring groups were
computed by both sets, as in the frozen design.

A write of ``ENV_ALLOW`` alone changes no window. To apply a new value to the
template that is live, software writes THETA and then CTRL with ``LOAD`` set
and the same ``TEMPLATE``. The cases where requests meet are listed below.

.. table:: Outcomes of meeting requests

   ============================================  ================================================
   Case                                          Outcome
   ============================================  ================================================
   THETA write while windows are matched         windows keep the live set's ENV_ALLOW until the
                                                 swap of the next LOAD
   THETA write while a load runs                 the running load keeps the value its LOAD
                                                 carried, and later LOADs carry the new value
   THETA write and LOAD in flight together       the crossing carries them in bus order, so the
                                                 LOAD carries the new value only if the THETA
                                                 write comes first
   LOAD waiting behind a running load            it carries the value of the register file when
                                                 its own write was carried
   windows in flight at a swap                   judged by the set that computed them
   LOAD cut off by ``hresetn``                   if the sample side still carries it out, it
                                                 carries the value from before the reset
   ============================================  ================================================

4.3 Read-back
-------------

THETA reads back the register file's ``ENV_ALLOW``. The live set's value is
not readable. It differs from the register file's after a write of
``ENV_ALLOW`` until the next LOAD, and after ``hresetn`` until the next LOAD.

5 Resets
========

The effect of each reset on the copies of ``ENV_ALLOW`` is given below. The
shadow and live values in the partitions, and the loader's copy, have no
reset, like the coefficient sets.

.. table:: ENV_ALLOW over the resets

   ================  =========================  ==============================================
   Reset             Register file (hclk)       Template sets (clk)
   ================  =========================  ==============================================
   ``rst_n`` alone   kept, and reads back       both sets are marked as holding no template, so
                     unchanged                  no window is judged until a LOAD has completed;
                                                that LOAD carries the register file's value,
                                                which is thus restored with the template
   ``hresetn``       returns to 0               the live set keeps its value and goes on judging
   alone                                        windows with it until the next swap; the next
                                                LOAD carries 0 unless THETA is written again
   both              returns to 0               no template is live; the first LOAD carries the
                                                register file's value
   ================  =========================  ==============================================

After ``hresetn`` alone, ``ARM`` also returns to 0 once the resend has
delivered the reset values, so no trigger is issued until software writes
``ARM``. Accesses in the first cycle after either reset behave as section 4
of "Pastor-TRG interface" states.

6 Changes to the design
=======================

The RTL changes are listed below. All new registers are plain flip-flops
that join the scan chains. The count replaces the three inside flags of the
frozen partition.

.. table:: RTL changes

   ====================  ========================================================  ===========
   Module                Change                                                    New flops
   ====================  ========================================================  ===========
   pastor_pkg            ``CONFIG_BEAT`` = 4 and ``ALLOW_BITS`` = 5                0
   pastor_ctrl_pkg       ``env_allow`` in bits 35:31 of the configuration word,    0
                         crossing held data of 36 bits
   pastor_ahb            ``ENV_ALLOW`` register (reset by ``hresetn``), read and   5
                         byte merge
   pastor_xfer_source    held data ``xfer_data`` widened from 32 to 36 bits        4
   pastor_xfer_sink      held data widened to 36 bits, ``ENV_ALLOW`` of a LOAD     4
                         to the loader
   pastor_loader         copy of ``ENV_ALLOW`` taken at acceptance,                6
                         configuration beat flag and code
   pastor_ctrl           ``ld_data[4:0]`` carries ``ENV_ALLOW`` in the             0
                         configuration beat, ``ld_valid`` includes it
   pastor_corr           shadow and live ``ENV_ALLOW``, its n+3 and n+4 copies,    29
                         counts of outside flags and their compare
   ====================  ========================================================  ===========

The four added bits of the crossing's held data are loaded and taken under
the same conditions as the other bits, so the crossing scheme is unchanged.
The ECO's sign-off configuration must name the held data registers as the
revised netlist names them. The partition loses its three registers
``inside_part_n4``, which the counts replace.

A plain synthesis of both versions (Yosys and ABC on the ss_100C_1v60
library, without the flow's scan, tree or repair) gives the sizes below as
an estimate of the change. The top's cell count falls by 105, which
reflects ABC mapping the flattened netlist afresh rather than the size of the
change, so only its flip-flop count measures the change there.

.. table:: Size of the change, plain synthesis

   ===============  ==========  ==========  ==========  ==========
   Level            Cells       Cells       Flip-flops  Flip-flops
                    frozen      revised     frozen      revised
   ===============  ==========  ==========  ==========  ==========
   pastor_corr      18,570      18,756      2,598       2,627
   pastor_trg own   31,561      31,456      2,647       2,666
   ===============  ==========  ==========  ==========  ==========

7 Verification
==============

7.1 Model and cases
-------------------

The reference model takes ``ENV_ALLOW`` as part of a template set
(``TemplateSet.allow``) and counts the samples outside
(``outside_count``). Four new cases replay one stream of the steep template
of the bench with bounds 4 either side, holding windows with 0, 1, 2, 5, 6
and 24 samples one step outside their bounds, at ``ENV_ALLOW`` 0, 1, 5 and 31.
The case files carry ``ENV_ALLOW`` in bits 20:16 of their THETA word. The
triggers that the model gives are listed below, and they fall exactly on the
windows with at most ``ENV_ALLOW`` samples outside.

.. table:: Cases of the revision

   ===========  =========  ==========================================
   Case         Triggers   Windows that trigger (samples outside)
   ===========  =========  ==========================================
   allow_0      1          0
   allow_1      2          0, 1
   allow_5      4          0, 1, 2, 5
   allow_31     6          0, 1, 2, 5, 6, 24
   ===========  =========  ==========================================

The revised generator writes every one of the 72 frozen case files again
byte for byte, since those cases run at ``ENV_ALLOW`` 0.

7.2 Benches
-----------

The top bench's scoreboard keeps ``ENV_ALLOW`` with each template set, taken
from the register file model when the LOAD's address phase is seen, and
compares every field of THETA on every read. The runs below were extended.

.. table:: Bench runs of the revision

   ==========================  ==================================================
   Run                         Added stimulus
   ==========================  ==================================================
   ``+test=bus``               ``ENV_ALLOW`` after reset, with all ones, by byte
                               and by halfword, with its reserved bits
   ``+test=ranges``            0, K, K + 1 and 24 samples outside at every phase
                               for K = 0, 1, 5 and 31, each K loaded; a THETA
                               write changing K from 0 to 1 and from 1 to 0
                               while copies with one sample outside stream, with
                               no change until the next LOAD and the change
                               from its swap; sixteen LOADs in such a stream
                               alternating K between 0 and 1 and the template
                               between two IDs of the same contents, so that
                               ``trig_template`` shows the set that judged each
                               window near a swap
   ``+test=sample_reset``      K = 5 over ``rst_n`` in mid-stream: read back 5,
                               no live set, and K = 5 again after the LOAD
   ``+test=fabric_reset``      K = 5 over ``hresetn`` in mid-stream: read back
                               0, the live set still passing 5 outside after
                               ``ARM`` is written, and K = 0 after the next LOAD
   ``+test=cases``             the four cases above, pins against the model
   ==========================  ==================================================

The partition bench sends a configuration beat with a random ``ENV_ALLOW``
(half of them from 0 to 6) and one ignored code among the beats of every
load. One in seven of its windows lies inside the bounds but for two to eight
taps one step past them, so that the outside count meets ``ENV_ALLOW`` from
both sides. Two in seven are probe windows, which take the taps in turn and
put the probed tap on its lower bound, one step below it, on its upper bound
and one step above it, with exactly ``ENV_ALLOW`` other taps one step
outside. The probed tap alone then decides the envelope result, so every bit
of every live bound is seen at the edge of the allowance.

7.3 Runs
--------

``make eco-test`` copies the committed sources to ``ECO_OUT`` (build/eco by
default), applies the patch and runs the model tests, the frozen case
comparison, the model tests on a bad model, both benches on the patched RTL
and both benches on the frozen RTL, where they must fail. The benches are
built with Verilator, with the kit's clock gate and SRAM taken from
behavioural models in eco/sim_models.sv, and the whole target takes about
four minutes on two cores. The bad model compares the outside count with
``<`` in place of ``<=``. The results at commit 16ea8df are listed below.

.. table:: Results at commit 16ea8df

   ==================================  ===========  ===========================================
   Check                               RTL          Result
   ==================================  ===========  ===========================================
   model tests                         none         73 pass
   frozen case files written again     none         72 of 72 identical
   model tests on the bad model        none         10 of 21 selected fail, as they must
   12 sign-off runs of the top bench   patched      all pass, seed 1
   bus, ranges, sample_reset,          patched      all pass, seeds 2 to 6
   fabric_reset, cases and swap
   partition bench                     patched      seeds 1 to 4 pass
   bus, ranges and cases               frozen       all fail, as they must
   sample_reset and fabric_reset       frozen       both fail at ENV_ALLOW 5, as they must
   partition bench                     frozen       seeds 1 to 4 fail on ``res_env_ok``
   ==================================  ===========  ===========================================

On the frozen RTL, ``+test=bus`` fails on the read-back of THETA (3ff after
writing all ones), ``+test=ranges`` on the read-back at ``ENV_ALLOW`` 1 and
``+test=cases`` on the first trigger of ``allow_1``. The sample_reset and
fabric_reset rows on the frozen RTL were run by hand from the same binary
and are not part of ``make eco-test``.

The benches were also run on eight faults put into copies of the revised
RTL by hand, listed below. Each was caught. The first version of the bench
missed the second fault at the top, because a swap timing that the bus does
not fix could explain the early change of K on a reload of the same
template, and the alternating template IDs of ``+test=ranges`` were added
for it.

.. table:: Faults put in by hand

   ==============================================  ==================================
   Fault                                           Caught by
   ==============================================  ==================================
   outside count compared with ``<``               ranges, sample_reset,
                                                   fabric_reset, cases, partition
   n+3 copy taken from the shadow ENV_ALLOW        ranges, partition
   live ENV_ALLOW clocked by ``clk``               ranges, partition
   ENV_ALLOW merged from byte 1                    bus
   configuration beat without ``ld_valid``         ranges, sample_reset,
                                                   fabric_reset, cases
   loader copy never loaded                        ranges, sample_reset,
                                                   fabric_reset, cases
   ENV_ALLOW reset to 1 by ``hresetn``             bus, fabric_reset
   third group of eight lanes left out             ranges, sample_reset,
                                                   fabric_reset, cases, partition
   ==============================================  ==================================

Gate-level runs, coverage, the sign-off command's mutants and its own bench
were not run on the revision. The 12 runs together simulate about 4.0 ms of
``clk`` time.

8 Sources and targets
=====================

The revision is kept in eco/ beside the frozen sources, in the files below.

.. table:: Files of the revision

   ======================  ====================================================
   File                    Contents
   ======================  ====================================================
   eco/envelope.patch      unified diff of rtl/, model/, tb/, tests/cases/ and
                           doc/ against the frozen files, with the generated
                           case files of section 7.1
   eco/eco.mk              targets that copy, patch and test the sources
   eco/sim_models.sv       behavioural clock gate and SRAM for the simulations
   ======================  ====================================================

The targets are listed below. ``ECO_OUT`` names the build folder, ``ECO_COMMIT``
the commit whose sources are copied (HEAD by default) and ``ECO_JOBS`` the
threads of the bench builds (2 by default).

.. table:: Targets of eco/eco.mk

   ===================  ========================================================
   Target               Action
   ===================  ========================================================
   eco-src              copies the committed sources to ECO_OUT/src and applies
                        the patch
   eco-model            model tests and the check that the case files are
                        current, on the patched copy
   eco-frozen-cases     writes the cases with the patched generator and compares
                        the frozen ones
   eco-model-bad        the model tests on a model that fails at exactly
                        ENV_ALLOW, which must fail
   eco-sim              both benches on the patched RTL
   eco-sim-frozen       the patched benches on the frozen RTL, which must fail
   eco-test             all of the above
   ===================  ========================================================

9 Partition layout ECO
======================

9.1 Sessions
------------

``make DESIGN=pastor_corr eco-partition`` applies the revision to the signed
partition database. The revised RTL is synthesized with the partition's own
script, so that register names match the frozen netlist, and
eco/functional_eco.py compares the register cones of the two netlists and
writes the patch as a Tcl file. The patch is then applied in the OpenROAD
sessions listed below, each reading the database that the one before wrote.

.. table:: Sessions of the partition ECO

   ===============================  ===========================================
   Script                           Work
   ===============================  ===========================================
   eco/functional_eco.tcl           copies the new cones into the routed
                                    database, adds the new registers to the
                                    nearest scan chain, sweeps dead gates,
                                    places the new cells and routes the changed
                                    nets
   eco/functional_eco_repair.tcl,   slew, setup and hold repair on the
   passes 1 to 3                    extraction of the database before, row
                                    placement of new and resized cells and a
                                    route of the changed nets, with diode
                                    rounds in pass 3 only
   eco/functional_eco_sizing.tcl,   on the routed parasitics: drivers of nets
   passes 1 and 2                   over the slew or capacitance limit take a
                                    larger size (a register gets a buffer
                                    beside it instead), clock leaves over
                                    0.20 ns at ss take clkbuf_16 where the
                                    free sites beside the driver hold it and
                                    are otherwise split in two, hold repair,
                                    route of the changed nets and diode rounds
   eco/functional_eco_sizing.tcl,   nets still over the limits are routed
   passes 3 and 4                   again on a direct global route, and each
                                    of their drivers other than a buffer gets
                                    a buffer beside it in free sites
                                    (section 9.4)
   eco/functional_eco_finish.tcl    fill, extraction and the report of
                                    changes against the frozen database
   ===============================  ===========================================

Every session reads the SDC with ``::clock_tree_built`` set, so that the port
budgets are taken against the built tree as in the routed stages of the
flow. ``ECO_PART_OUT`` names the output folder and ``ECO_THREADS`` the
threads of each session. The GDS is streamed from the final DEF,
``eco-partition-views`` writes the abstract and the Liberty view of each
corner for the top as the flow writes the frozen ones, and
``eco-partition-config`` writes the folder's copy of the sign-off
configuration. ``make eco`` runs the partition and then the top.

9.2 Placement of changed cells
------------------------------

The frozen rows are filled to about 50%, but their free sites lie in gaps of
a few sites each, between taps 27.6 um apart. A new flip-flop or an upsized
cell therefore rarely fits where it is wanted, and detailed_placement with
the frozen cells locked carried such cells up to 262 um away. The
procedure in eco/eco_place.tcl places every new or resized cell itself,
widest first, into the row position with the lowest cost within 4 rows and
40 um of its target, and doubles that window only when nothing fits. The
cost is the cell's own move plus the shifts of the neighbours in its way,
and each shifted frozen cell adds 10 um, so a free gap nearby is taken
before any neighbour moves. Neighbours are shifted along their row, and a
neighbour that meets a tap is put just past it. Taps and fixed cells never
move. detailed_placement then runs with every other cell locked, as a check
that finds the rows legal.

A shifted neighbour loses the wires of all its nets, like every changed
cell. Near the corner where the load bus enters, the incremental route can
take such a net several times its length, so three repair passes are run
and each buffers what the route before it stretched.

9.3 Last repair pass
--------------------

No session repairs what the third pass routes, so that pass differs from
the first two in the ways listed below. The rules stop the pass from making
misses that nothing after it would mend.

.. table:: Rules of the third repair pass

   ==========================  ==================================================
   Rule                        Reason
   ==========================  ==================================================
   register cell families      repair_design buffers a register's nets instead
   dont_use, and no register,  of upsizing the register, so that no register or
   clock gate or clock buffer  clock leaf moves (``load_data[171]_reg`` was
   shifted by row placement    upsized and moved 69.9 um in corr_feco_4)
   parasitic source set to     nets that repair changes get Steiner estimates
   placement, without          and every other net keeps its extraction, where
   ``estimate_parasitics``     the changed nets were otherwise sized on wire
                               load models (EST-0027)
   input port nets kept from   with estimates, repair_design tries to buffer
   repair_design               them and stops at a kept delay cell (RSZ-3006)
   nets still over the slew    their slew comes from a detour of the route,
   or capacitance limit after  which repair cannot see on a Steiner tree, so
   repair routed afresh        their wires are destroyed and routed again
   clock nets with more than   every detailed route rewires clock nets that it
   0.20 ns of slew at a        was not given, and their slews grow from session
   register clock pin at ss    to session
   routed afresh
   ==========================  ==================================================

The clock bar of 0.20 ns at ss lies about 0.045 ns under the ss slew that
meets the sign-off limit of 150 ps at tt (0.329 ns at ss gave 202 ps at tt
in corr_feco_5), which leaves room for the pass's own routes and diode
rounds.

On the second pass of corr_feco_4, the third pass with these rules
(corr_feco_6) met setup and port skew and cut the slew pins from 72 to 29.
The nets and clock nets that it routed afresh came back about as long as
before, though, so 29 slew pins and 93 clock pins over 150 ps at tt remain.

9.4 Last sizing passes
----------------------

After the two sizing passes, corr_feco_8 kept 20 slew pins at ss on six
nets, all routed again by pass 2. The drivers were not the cause. The
incremental global route of an ECO session counts the wires in place as
blockages, and in the full rows of the load bus corner it sent those nets
round the congestion at 3 to 11 times the size of their pin box. A buffer
beside its driver on a net with 60 um of pin box was routed with 665 um of
wire. Passes 1 and 2 also set no layer RC, so the buffers that they add are
sized on pin capacitance alone and were buf_2 every time.

Passes 3 and 4 keep the extraction of the pass before on every net and
follow the rules below.

.. table:: Rules of sizing passes 3 and 4

   ==========================  ==================================================
   Rule                        Reason
   ==========================  ==================================================
   nets over the slew or       a global route without capacity
   capacitance limit lose      (``global_route -infinite_cap``) routes only the
   their wires and are routed  nets without wires and runs them direct, and the
   on a global route without   detailed router makes the room that the
   capacity                    incremental route did not find
   a buffer driver keeps its   in the rows of the corner a buf_8 found a free
   cell                        place only 29 um to 118 um from the buffers of
                               pass 2, and on a direct route their buf_2 cells
                               meet the limit
   any other driver keeps its  its input nets keep their wires, and the wire
   cell and gets a buffer      capacitance includes the detour, so the buffer
   beside it for all of its    is not sized short
   loads, sized for half of
   the slew limit on the
   routed wire capacitance
   the buffers take free       a shifted neighbour loses the wires of all its
   sites only, no clock net    nets, and no pass after these repairs them
   is touched, and hold is
   repaired only where it
   fails
   ==========================  ==================================================

While it makes room for the direct routes, the detailed router moves the
wires of nets nearby. In the trial of pass 3 this took ``load_beat[1]``,
whose register drives an inv_8 that pass 2 had upsized, from 0.706 ns to
0.758 ns, so pass 4 applies the same rules to what pass 3 leaves. A pass
that finds nothing over the limits skips the detailed route.
Passes 1 and 2 are left as they were, so that the stage rebuilds the
database of corr_feco_8 before pass 3.

9.5 Sign-off
------------

The ECO has its own configuration, signoff/pastor_corr_eco.toml, with the
partition's limits, the revised synthesis as the reference for
equivalence, and the patched sources for the benches. Its ``[frozen]``
table compares the result with the signed database and keeps ports, pins,
pin order and outline. The goal ``instances_changed`` (cells added, removed,
resized and moved) must stay below 1,000.

10 Top layout ECO
=================

10.1 Sessions
-------------

``make DESIGN=pastor_trg eco-top`` applies the revision to the signed top
database. The revised RTL is synthesized with the top's own script and
settings, with ``pastor_corr`` a black box as in the frozen synthesis, and
eco/functional_eco_top.py compares the register cones of the two netlists
and writes the patch. The layout work then runs in the OpenROAD sessions
listed below.

.. table:: Sessions of the top ECO

   ====================================  =======================================
   Script                                Work
   ====================================  =======================================
   eco/functional_eco_top.tcl            copies the new cones into the routed
                                         database, sweeps dead gates, places
                                         the new cells, adds the new registers
                                         to the scan chains of their clocks,
                                         repairs the touched nets, routes the
                                         whole top again and runs the diode
                                         rounds
   eco/functional_eco_top_sizing.tcl     with ``ECO_TOP_SIZING=1`` only:
                                         extracts the routed patch in a session
                                         of its own, then repairs the detoured
                                         nets and those over a limit on
                                         estimates, splits a clock leaf over
                                         the limit, and routes them on a global
                                         route without capacity
   eco/functional_eco_top_finish.tcl     fill, views, extraction at both
                                         corners and the report of changes
                                         against the signed database
   eco/functional_eco_top_master.tcl     reads the finished layout back from
                                         its DEF with the SRAM's and the ECO
                                         partition's LEFs into ``6_final.odb``
   ====================================  =======================================

The variables of the target are listed below. The top reads the partition's
views from ``ECO_CORR_VIEWS``, which holds the ECO partition's LEF, Liberty
files and GDS. The LEF keeps the frozen pins, so the patch session keeps the
master stored in the top database, and the last session replaces it
(section 10.4).

.. table:: Variables of eco/eco_top.mk

   ====================  ======================  =================================
   Variable              Default                 Meaning
   ====================  ======================  =================================
   ECO_TOP_BASE          build/pastor_trg        signed top: 6_final.odb, its
                                                 SPEF files and 1_synth.v
   ECO_TOP_OUT           build/pastor_trg_eco    output folder
   ECO_CORR_VIEWS        build/pastor_corr_eco   partition views
   ECO_TOP_THREADS       10                      threads of each session
   ECO_TOP_PASSES        36                      passes of each detailed route
   ECO_TOP_ANTENNAS      4                       diode rounds of the patch
                                                 session at most
   ECO_TOP_GLOBAL        full                    global route: full, or for the
                                                 touched nets alone guides,
                                                 boxes or direct
   ECO_TOP_SIZING        0                       1 runs the repair session
   ECO_SIZING_ANTENNAS   3                       diode rounds of the repair
                                                 session at most
   ====================  ======================  =================================

10.2 Cone comparison
--------------------

The top's netlist holds the six SRAM macros and the four partitions as
black boxes. Their outputs are leaves of the cones like register outputs,
and their input pins are compared like register inputs, with bus pins split
into bits by the macro LEFs. The comparison reuses eco/functional_eco.py.

Synthesis names a register after the net that it drives, so the registers
whose outputs now pass through new logic come out renamed
(``ld_data[0]_reg`` is ``u_ctrl.sram_word[0]_reg`` in the revised netlist).
Removed and added registers of one cell family and clock are matched by
simulation, and each match keeps its frozen cell and place and takes the
revised name at the end of the session. Without the match, the 120
registers of ``u_ctrl.u_loader.square_q`` compared as changed and 1,368
gates were to be copied, where the match leaves 44 gates, 20 added
registers, one removed and seven renamed (run record "Top envelope ECO").

Random patterns seldom reach a full address decode. The revised cones of
``hrdata[20:16]`` read the new ENV_ALLOW field only when ``haddr`` selects
its register, so they compared equal, were left frozen and failed
equivalence in trg_feco_7. A register pin that the patterns leave unchanged
but whose revised cone reads a register or port that its frozen cone does
not is therefore copied exactly: gate by gate down to register outputs,
macro outputs and ports, with buffers passed through and no net matched by
value. The five pins of ``hrdata[20:16]`` take 58 gates this way, and their
frozen cones are swept. Leaves that only the frozen cone reads are allowed,
since synthesis drops redundant inputs.

10.3 Layout
-----------

A rewired partition pin hangs under the repeaters and hold buffers of the
placement. The patch cuts the connection at the highest repeater whose
loads all take the new value, so that the repeater trees into the four
partitions keep their cells. A frozen net whose every load takes the new
value keeps its name and repeaters and only gets the new driver
(``ld_valid``).

New cells are placed in rows as in the partition (section 9.2), but in
free sites only: no frozen cell of the top is shifted. The rows under the
partitions are packed with window registers and their buffers, and a push
there carried frozen cells up to 332 um along the row, each of whose nets
then had to reach the partition pins on met4 again (run record "Top
envelope ECO", section 3). Among the twelve frozen registers nearest a
new register on the same clock root, the new register takes the clock leaf
that grows least and the shortest scan-enable net, because the router must
lay every net that it joins again. It joins the scan chain of its own clock,
since the top's chains are stitched one clock at a time, ahead of the nearby
scan flop where the chain's detour is shortest.

Repair is held to the nets that the patch touched. The routed top carries
about 430 slew pins of its own, which the frozen top's ECO stage leaves
alone because a repair of them did not route (trg_eco_6). Every other net
is marked dont_touch, and the touched nets are repaired one at a time with
the repair of repair_design, which otherwise stops with RSZ-3006 at the
first kept net that it would buffer. Setup and hold repair follow with the
same nets kept. The touched nets are timed on placement estimates and every
other net on the signed extraction, merged into one SPEF file per corner
by eco/keep_parasitics.py, because read_spef drops the estimates of every
net of its corner.

The whole top is routed again on the patched placement. Every signal and
clock net loses its wires, the global route runs over every net with the
top's own layer adjustments (flow/pastor_trg/route_layers.tcl) and must end
without overflow. Antennas are then repaired on that global route with
a ratio margin of 30%, as the frozen flow repairs them
(flow/global_route.tcl), with every placed cell locked while the diodes go
in, and after the slew repair below ``detailed_route`` lays every net
afresh. Diode rounds follow for
the nets that the detailed route still leaves over a ratio, again with
every cell locked. The first detailed route stops after
``ECO_TOP_PASSES`` passes (36), and those of the diode rounds after
``ECO_ROUND_PASSES`` (64, the router's own limit); after each, the nets
that the router's report names at what is left lose their wires and are
routed once more. Placement, the clock tree and every frozen cell stay as
signed, so the ``[frozen]`` table counts the patch alone, but every wire of
the top is new.

The global route with its diodes then goes on in a fresh session
(eco/functional_eco_top_slew.tcl), since the patch session's routed
estimate stops with EST-0104 once repair_antennas has run: the patch
session writes a checkpoint of its global route (``eco_1_grt.odb``) and
ends with code 5, and the target resumes there. The fresh session routes
every net globally again with the diodes in place, repairs slews on that
routed estimate with a 20% margin, every unchanged cell locked while the
new and resized cells are placed, and repairs antennas again with the 30%
margin, as the frozen top's slew session (flow/pastor_trg/global_route_slew.tcl)
does; the frozen session's second slew repair, after those diodes, stopped
with EST-0104 here as well and is left out. The detailed route follows in
the same session. A full route gives about a hundred long repeater nets
wires up to three times as long as the frozen top's, which a repair on
placement estimates does not see (run record "Top envelope ECO",
section 10).

The global route's diodes cannot take every net that the detailed route
leaves over a ratio. The global route often lifts a long met1 run to met2
one gcell before its sink, so that the run joins the gate only at met2,
and the detailed route then lays the same met1 straight into the pin. The
nets over a ratio after the detailed route mostly read below half of their
limit on the global route, below the 30% margin's reach (run record "Top
envelope ECO", section 9).

The first route and each diode round take one to two and a half hours on
this top, so the session writes a checkpoint after the first route
(``eco_1_routed.odb``) and after each round (``eco_1_round_<n>.odb``), as
well as the one of its global route,
each with the session's figures in a ``.state.tcl`` file beside it
(eco/functional_eco_top_route.tcl). A session started with
``ECO_TOP_RESUME_AT`` set to a checkpoint's path reads it and goes on with
the steps that remain (eco/functional_eco_top_rounds.tcl). The target
clears the checkpoints when it starts, and a try after a checkpoint
resumes at the last one; ``make ECO_TOP_RESUME=1 eco-top`` keeps them, so
that a stopped run on the same inputs goes on from its last checkpoint.
A checkpoint copied as ``eco_1_routed`` into a folder of its own, beside
the patch session's other outputs, can be finished as it stands with
``ECO_TOP_RESUME=1 ECO_TOP_ANTENNAS=0``, to time a route before its rounds.

A route of the touched nets alone cannot take the patch. The frozen wires
fill the spine under the partitions and the channel between the SRAM
columns, where the patch adds wire, and an incremental global route sends
the touched nets round them at many times their pin box, which breaks setup
by several nanoseconds (run record "Top envelope ECO"). The incremental
ways stay selectable: ``ECO_TOP_GLOBAL=guides`` keeps the incremental
route's own guides, ``boxes`` gives a net whose guides reach more than
400 um beyond its pin box that box on met4 and met5, and ``direct`` routes
the unwired nets at infinite capacity. In each the router's first three
passes keep every wired net as it is.

The diodes that the sweep removes leave gaps in the ``ANTENNA_n`` names,
and the diodes above the first gap are held under other names until the
diode rounds end. The names are held only after the wires of the touched
nets are removed, since the touched nets are found by the names of their
pins. A new register's scan input avoids a net that also runs to a
partition, an SRAM or a port where a nearer place exists, since the scan
load would hang at the far end of that long net.

A detailed route that stops on a pin without an access point
(DRT-1231) ends the session with code 3 after listing the pin's net, and
the target runs the session again with that net's wires removed too, from
the start or from the last checkpoint.

10.4 Sign-off
-------------

The ECO top has its own configuration, signoff/pastor_trg_eco.toml, with the
top's limits, the revised synthesis as the reference for equivalence, the
patched sources for the benches and the ECO partition's views. The held
data of the crossing are named as in the revised netlist, where
``config_new`` holds all 36 bits. Its ``[frozen]`` table compares the result
with the signed top database and keeps ports, pins, pin order and outline,
and ``instances_changed`` must stay below 1,000.

The top's bench runs from the project's root and reads its case files from
``tests/cases`` there, where the cases that the revision adds do not exist.
The revised bench takes the folder from ``+cases``, and the ECO's design
file adds it to the ``+test=cases`` run with the patched case folder. The
bench alone on the revised sources passed all 16 items with it.

The patch session keeps the partition master that the frozen top was built
with. Its pins are those of the ECO partition's LEF, but its obstructions
are not, and the sign-off of trg_feco_12 failed its macro check on seven
obstruction layers. A master read from a LEF cannot take other
obstructions in place, so the last session reads the finished layout back
from its DEF with the ECO partition's LEF; the GDS is streamed from the same
DEF. On the layout of trg_feco_12 (trg_feco_12m) the macro check passes.

10.5 Outcome
------------

The ECO top of record (trg_feco_17) was routed incrementally on the frozen
top of trg_clock_1. Its touched nets were sent round the full gcells of the
spine and the SRAM channel, and it misses setup by 5.115 ns at
ss_100C_1v60 with 182 slew pins, so it is not signed off. The full route of
section 10.3 gives those nets direct guides with no overflow and routes
the whole top to 0 violations (trg_feco_18 to trg_feco_20). Its diode
rounds after the detailed route each reroute the whole top; with the
antenna repair on the global route the first round put in 205 diodes where
it had put in about 900. Timed after its first route and before its diode
rounds (trg_feco_21r), the full route misses setup by 0.086 ns at
ss_100C_1v60 on one path and hold by 0.012 ns at ff_n40C_1v95, and keeps
the load bus budget, but 885 slew pins on 102 long repeater nets are over
the limit, on wires up to three times as long as the frozen top's. No
full-route ECO top has yet been finished and signed off (run record "Top
envelope ECO", sections 9 to 11).
