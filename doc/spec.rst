==============================================
Pastor-TRG waveform template-match trigger
==============================================

1 Design
========

Pastor-TRG is the template-match trigger of one analog channel of the
acquisition ASIC. The front end delivers four 8-bit samples per cycle of the
75 MHz sample clock (a 300 MS/s decimated stream). Every window of ``TAPS``
consecutive samples is correlated with a stored template, normalized by the
window and template energies and tested against the template's tolerance
envelopes. The best match of a peak drives one trigger, carrying the sample
phase, the template ID and the score, at a fixed latency of 13 cycles.

A library of 128 templates is held in six 512x32 SRAMs and written over
AHB-Lite on the 50 MHz fabric clock. A template is copied from the library into
a shadow coefficient and envelope set in four cycles while the live set keeps
running, and the two sets are then swapped. This follows the weight-stationary
array and double-buffered scratchpad of "FlashAttention & Kernel Development on
Atalla Ax01" (Architecture & Programming Model, Memory Hierarchy).

The block is built on two levels. Four identical hardened partitions
(``pastor_corr``, instances ``u_corr0`` to ``u_corr3``) each hold the lanes of
one sample phase. The top (``pastor_trg``) holds the sample window, the
normalizers, the peak picker, the template loader, the SRAMs and the AHB-Lite
slave.

``TAPS`` is set to 24, the length within the accepted range of 24 to 32
whose partition is nearest the planned 19,000 cells at the first synthesis
(section 7). The ports, registers and bus behaviour are given in
"Pastor-TRG interface". Figures measured on a layout name the run that made
them, and are kept in the run records.

2 Arithmetic
============

2.1 Samples and windows
-----------------------

Samples, coefficients and envelope bounds are 8-bit two's complement numbers.
Sample k of a cycle is ``smp_data[8k+7:8k]``, and sample 0 is the oldest. The
stream advances only in cycles with ``smp_valid`` high, and only those cycles
form groups. The window of phase p in a valid cycle is the ``TAPS`` samples of
the stream that end with sample p of that cycle. Its samples are x(0) to
x(TAPS-1), oldest first, and x(i) meets coefficient t(i) and envelope bounds
lower(i) and upper(i).

2.2 Values formed for every window
----------------------------------

Each partition forms the values below for its phase in every cycle, from its
whole window. No running sum is kept, so a reset, a gap in ``smp_valid`` or a
scan load cannot leave a value inconsistent. N stands for ``TAPS``.

.. table:: Values formed by a partition

   ===================  ========================================  ===============
   Value                Definition                                Width
   ===================  ========================================  ===============
   Sx                   sum of x(i)                               13 bits signed
   St                   sum of t(i) of the live set               13 bits signed
   C                    N * sum(t(i) x(i)) - Sx * St              26 bits signed
   Ex                   N * sum(x(i)^2) - Sx^2                    25 bits
   envelope result      lower(i) <= x(i) <= upper(i) for all i    1 bit
   ===================  ========================================  ===============

C and Ex are N times the mean-removed correlation and energy, so a template
whose coefficient sum is not zero still rejects a flat window. The loader forms
the template energy Et = N * sum(t(i)^2) - St^2 (25 bits) while it loads the
template. By the Cauchy-Schwarz inequality C^2 <= Ex * Et, so C > 0 implies
Ex > 0 and Et > 0.

2.3 Threshold test
------------------

The threshold theta is a 10-bit register field. A change of theta, ``ARM`` or
``HOLDOFF`` reaches the sample side through the crossing, so the cycle from
which it applies is not fixed relative to the bus. The product P = theta * Et (35
bits) is kept exactly, one value per template set, and is formed again within
three cycles of a change of theta or of the set. A window is a candidate when
all of the following hold:

- C > 0,
- 1024 * C^2 >= Ex * P, compared exactly on 60 bits,
- its envelope result is true,
- the set that computed it holds a loaded template (section 4.4),
- it is the seventh or a later valid group since ``rst_n`` was released,
  counting from the first group taken (sections 4.4 and 5.2).

So the test is rho^2 >= theta / 1024 with no divider, where rho is the
normalized correlation. theta = 0 accepts every window with C > 0.

2.4 Score
---------

Windows are ranked by an approximation of log2(rho^2), formed from leading-one
positions and a table, with no divider. For a positive integer v, let p be the
position of its leading one, and f the five bits of v below that one (filled
with zeros below bit 0). Then

    L(v) = 256 * p + T(f)

with T(f) = round(256 * log2(1 + f / 32)), given in the table below. L(v) is
log2(v) in unsigned Q5.8 and has 13 bits.

.. table:: Mantissa table T(f)

   =======  ===================================================
   f        T(f)
   =======  ===================================================
   0-7      0, 11, 22, 33, 44, 54, 63, 73
   8-15     82, 92, 100, 109, 118, 126, 134, 142
   16-23    150, 157, 165, 172, 179, 186, 193, 200
   24-31    207, 213, 220, 226, 232, 238, 244, 250
   =======  ===================================================

The score of a candidate is

    score = 2 * L(C) - L(Ex) - L(Et)

as a 16-bit two's complement number in Q8.8 (log2 of rho^2; an exact match
scores near 0 and weaker ones below it). The score of a window that is not a
candidate is not defined and never leaves the block.

3 Peak picking and trigger
==========================

3.1 Group best
--------------

For each valid cycle n the group best g(n) is the candidate with the highest
score among the four phases. A tie goes to the lower phase, whose window ends
earlier. A group with no candidate has no best, and a cycle with ``smp_valid``
low has no group.

3.2 Peak rule
-------------

The previous group p of group n is group n-1 if that cycle was valid, else
group n-2 if that cycle was valid, else none. The next group q is group n+1 if
valid, else n+2 if valid, else none. So a gap of two or more cycles ends a
peak. A trigger is issued for g(n) when every condition below holds:

- group n has a candidate,
- p is none, has no candidate, or has a best score lower than g(n),
- q is none, has no candidate, or has a best score not higher than g(n),
- p, n and q were all computed by the same template set (section 4.3),
- ``ARM`` is set,
- the holdoff counter is zero.

Every tie goes to the earlier window, so a plateau gives one trigger on its
first window. Note that the rule looks only at the neighbouring groups, so two
equal groups on a rising flank followed by a higher one give a trigger on the
first of them as well as on the higher group (unless the holdoff covers it).
A tap whose lower bound lies above its upper bound never passes the envelope
test.

3.3 Holdoff
-----------

The holdoff counter is loaded with ``HOLDOFF`` when a trigger is issued and
counts down by one in every later cycle until it reaches zero. Two triggers are
therefore at least ``HOLDOFF`` + 1 cycles apart, and ``HOLDOFF`` = 0 allows a
trigger in every cycle that the peak rule allows.

3.4 Trigger outputs
-------------------

``trig_valid`` is high for one cycle for each trigger. In that cycle
``trig_phase`` gives the phase of g(n), ``trig_template`` the ID of the
template whose set computed g(n), and ``trig_score`` its score. In all other
cycles these three outputs are zero.

4 Pipeline and template sets
============================

4.1 Pipeline
------------

Each row below is a register loaded at the edge that ends the cycle shown. In
cycle n the last sample of a window is on ``smp_data``.

.. table:: Pipeline of one window

   =========  ==========================================  ======================
   Cycle      Register                                    Place
   =========  ==========================================  ======================
   n          capture of ``smp_*``, no enable             top, west edge
   n+1        phase window (last TAPS + 3 - p samples)    top, under partition p
   n+2        window at the partition pins                partition
   n+3        products, squares, outside flags, Sx        partition
   n+4        sums of products and squares, Sx, St        partition
   n+5        C and Ex in carry-save form, envelope       partition
   n+6        C, Ex, envelope result, tag                 partition outputs
   n+7        C^2, Ex * P, leading-one positions          normalizer of phase p
   n+8        candidate flag and score                    normalizer of phase p
   n+9        group best g(n)                             top, middle of spine
   n+10       g(n) moves on, g(n+1) arrives               top
   n+11       g(n) moves on, g(n+2) arrives               top
   n+12       peak decision, holdoff, trigger register    top, east edge
   =========  ==========================================  ======================

``trig_valid`` is high in cycle n+13, so the latency L is 13 cycles, one
inside the limit of 14. The partition's latency is five cycles from its pins to
its pins. The group history holds g(n-2) to g(n+2) when group n is decided.

4.2 Library and load
--------------------

A template occupies SRAM address {template[6:0], beat[1:0]} in all six SRAMs.
Beat b carries taps 8b to 8b+7, and byte k of a word holds tap 8b+k (c0, e0,
e2) or tap 8b+4+k (c1, e1, e3). Taps at or beyond ``TAPS`` are loaded and not
used.

.. table:: SRAM contents

   =====  ======================  ==================  ================
   SRAM   Holds                   Taps of beat b      Load bus bits
   =====  ======================  ==================  ================
   c0     coefficients            8b to 8b+3          31:0
   c1     coefficients            8b+4 to 8b+7        63:32
   e0     upper bounds            8b to 8b+3          95:64
   e1     upper bounds            8b+4 to 8b+7        127:96
   e2     lower bounds            8b to 8b+3          159:128
   e3     lower bounds            8b+4 to 8b+7        191:160
   =====  ======================  ==================  ================

A load starts when the sample side accepts a write of ``CTRL`` with ``LOAD``
set. The loader then reads the four beats of the template from port 0 of all
six SRAMs in four consecutive cycles and sends each on the load bus
(``ld_valid``, ``ld_beat``, ``ld_data``) to all four partitions, which write
it into their shadow sets. Counted from the first cycle with
``LOAD_BUSY`` set as cycle 0, the beats are on the load bus in cycles
3 to 6 and ``ld_swap`` in cycle 10. The set that is loaded is the
library content when the load is accepted, because every library
access waits while the loader runs. Port 1 of every SRAM is tied
inactive. A new load starts no earlier than 8 cycles after the previous
``ld_swap``, so that the results of the set before the last one have left the
pipeline before its registers are written again.

The load bus carries a 3-bit beat code. Codes 0 to 3 are template beats. A
partition ignores codes 4 to 7, which are kept for configuration fields.

4.3 Swap and tags
-----------------

A partition registers the load bus at its pins. A beat presented in cycle k is
written into the shadow set at the end of cycle k+1. ``ld_swap`` presented in
cycle j copies the shadow set, and St formed from the shadow coefficients, to
the live set at the end of cycle j+1, and toggles the partition's 1-bit set
tag. A swap presented together with a beat copies the shadow set as it stood
before that beat. A window presented at the partition pins in cycle j or
earlier is computed by the old set, and a later one by the new set.

Each result carries the tag of the set that computed it (``res_tag``), and St
travels down the partition pipeline with its window, so that C is formed with
the St of the set that formed the products. The top keeps for each tag value
its Et, P, L(Et) and template ID, written by the loader in the cycle it issues
``ld_swap`` for that tag. The normalizer selects Et and P by the result's tag,
and the trigger register selects the template ID by the tag of g(n).

4.4 Start-up and reset of the pipeline
--------------------------------------

``rst_n`` clears the holdoff counter and the group history, and clears the
tag of every partition and its copy in the loader to 0,
and marks both tags as holding no template. The tags of the results in
flight in a partition are cleared with it. A tag holds a template from the
``ld_swap`` that makes it live. So no window is a candidate until a load has
completed after the reset. A fill count, cleared by ``rst_n``, counts valid
results reaching the normalizers up to ceil((TAPS + 3) / 4), which is seven,
so that no window that holds a
sample from before the reset becomes a candidate. The window registers,
coefficient sets and arithmetic registers have no reset.

5 Clocks, resets and crossings
==============================

5.1 Clocks
----------

.. table:: Clocks

   =======  ==========  =============================================
   Clock    Period      Use
   =======  ==========  =============================================
   clk      13.333 ns   samples, partitions, loader, SRAMs, triggers
   hclk     20 ns       AHB-Lite slave, register file, source side of
                        the crossing
   =======  ==========  =============================================

The two clocks are asynchronous. In the ``shift`` mode both run at 40 ns with
``scan_en`` high. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the
``pastor_clock_gate`` wrapper. They gate each partition's shadow set per beat
and its live set on swap, the phase windows on the captured ``smp_valid``, and
the register file on writes. Their test enable is ``scan_en``, which holds them
open in ``shift``.

5.2 Resets
----------

``rst_n`` is asserted asynchronously and released through the
``pastor_reset_sync`` synchronizer on ``clk`` (bypassed while ``test_mode`` is
high). Its output resets the capture and pipeline control, the partitions and
the peak picker asynchronously. The groups at the first two rising edges of
``clk`` after ``rst_n`` rises are not taken (or three, if ``rst_n`` rises
within the recovery time of the first edge). While ``test_mode`` is high, the
group at the first rising edge with ``rst_n`` high is taken. The loader, the
SRAM port registers, the sample side of the crossing and the sample-side
configuration take a second, fully synchronous reset made from that output by
a two-stage synchronizer, so that the SRAM inputs change only with normal
clock timing even when ``rst_n`` falls just before an edge. The SRAM contents
survive both resets.

The second reset acts two ``clk`` edges after the first, in both directions.
The synchronizer holds the partitions in reset over at least two edges
for any pulse on ``rst_n`` that meets the minimum low time of "Pastor-TRG
integration notes" (section 5), so a swap that the loader issues in the two
cycles before its reset acts is dropped by both the partitions and the
loader's tag. The load bus is held idle while the second reset is
asserted, so the partitions, which leave reset two edges earlier, take no
swap that the loader then forgets. While ``test_mode`` is high nothing
stretches a short pulse, so ``rst_n`` must then meet the shortest reset of
"Pastor-TRG interface" (section 4.4), which has the same shape as the
shortest reset in functional mode. A pulse that spans one ``clk`` edge or
none still resets the partitions and the peak picker, but the second reset
either misses it or acts after the partitions have left reset, when they
may already have taken a swap. The partitions' tags and the loader's copy
then differ until the next reset, and a matching window may give no
trigger.

``hresetn`` resets the AHB-Lite slave, the register file and the source side
of the crossing directly. As AHB-Lite requires, it is asserted asynchronously
and released synchronously to ``hclk``, and its release is timed as recovery
and removal from the pin. So the slave records a transfer in the first cycle
after ``hresetn`` rises.

5.3 Crossing
------------

All traffic between the domains uses one four-phase request and acknowledge
channel with held data, and one recovery handshake.

- Transfer. The ``hclk`` side writes the held data (kind, configuration,
  library address, write data and byte mask) and raises ``xfer_req``. The
  ``clk`` side acts on the synchronized rising edge, carries out the transfer,
  puts any read data in its held read register and raises ``xfer_ack``. The
  ``hclk`` side takes the read data on the synchronized rising edge of
  ``xfer_ack`` and lowers ``xfer_req``, and the ``clk`` side then lowers
  ``xfer_ack``. Held data registers have no reset.
- Sample reset flag. The ``clk`` side sets ``smp_down`` in its reset and
  ignores request edges while it is set. It is cleared only by the recovery
  handshake, so a reset of any length is seen on the ``hclk`` side.
- Recovery. The ``hclk`` side raises ``rcv_req``. When the ``clk`` side is
  idle (no transfer running, request and acknowledge low) it raises
  ``rcv_ack`` and clears ``smp_down``. The ``hclk`` side then lowers
  ``rcv_req``, and ``rcv_ack`` follows.

The ``hclk`` side runs the recovery after ``hresetn`` and whenever it sees
``smp_down``, abandoning any transfer in flight. After each recovery it sends
the whole configuration again (a resend) before any bus transfer. So after a
reset of either domain alone, the sample side runs with the configuration that
the register file holds once the resend completes. Every crossing signal goes
through a ``pastor_sync`` two-stage synchronizer, and no scan chain ends on a
synchronizer's first stage.

.. table:: Crossing signals

   ================  ===========  ================================  =========
   Signal            Direction    Carries                           Scheme
   ================  ===========  ================================  =========
   xfer_req          hclk to clk  transfer request                  sync
   xfer held data    hclk to clk  kind, fields, address, data       held
   xfer_ack          clk to hclk  transfer done                     sync
   read held data    clk to hclk  library word or status            held
   smp_down          clk to hclk  sample domain in reset            sync
   rcv_req           hclk to clk  recovery request                  sync
   rcv_ack           clk to hclk  recovery done                     sync
   rst_n             pin to clk   reset release                     reset
   ================  ===========  ================================  =========

6 Test
======

Every flip-flop is a scan flip-flop. Each partition has six chains
(``scan_in[5:0]``, ``scan_out[5:0]``), and the top has six chains of its own
on ``clk`` and two on ``hclk``. No chain is longer than about 600 flip-flops,
and chains are ordered by placement. The top's ``scan_in[31:0]`` and
``scan_out[31:0]`` are assigned as below.

.. table:: Top scan chains

   ==========  ===========================================
   Bits        Chain
   ==========  ===========================================
   6p+c        chain c of partition p (p = 0 to 3, c = 0 to 5)
   24 to 29    top chains on clk
   30, 31      top chains on hclk
   ==========  ===========================================

In ``shift`` the clock gates are held open by ``scan_en``, and ``test_mode``
bypasses the reset synchronizer of ``rst_n``. The scan ports are declared in
the RTL with the outputs tied low, and the chains are stitched in the flow.

7 Size
======

The size of each level was counted at its first synthesis with the project's
flow (Yosys with delay-oriented mapping at ss_100C_1v60). Logic cells leave
out buffers and tie cells, as the size check does. The counts are listed below
against the estimates of the requirements.

.. table:: Cell counts at the first synthesis

   ======================  ==========  ==========  ===========  ==========
   Level                   TAPS        Logic       Estimate     Ceiling
   ======================  ==========  ==========  ===========  ==========
   pastor_corr             32          34,052      19,000       57,000
   pastor_corr             24          26,354      19,000       57,000
   pastor_trg, own cells   24          41,745      15,000       45,000
   ======================  ==========  ==========  ===========  ==========

The ceiling is 1.5 times the ``cells`` figure of each level's limits. ``TAPS``
is set to 24, the length in the accepted range whose partition lies nearest
the estimate. The delay-oriented mapping builds the arithmetic from many small
cells, so both levels exceed their estimates at any length. The top's own
logic is dominated by the four normalizers, whose exact 60-bit threshold
margin (1024 C^2 - Ex P) takes about 4,400 cells each. The placed figures
(scan flip-flops, repair buffers and taps) are kept in the run records.

8 Floorplan, budgets and power grid
===================================

The floorplan follows the data flow in bands from north to south: the four
partitions in a row, the spine with the capture register at the west end, a
phase window and a normalizer under each partition, the loader in the middle
and the trigger register at the east end, then the six SRAMs in two rows of
three facing the spine, and the fabric strip with the AHB-Lite slave. The
partition outline, the pin plan, the grid and the share of the static drop
(1% in a partition, 2% in the top) are derived in "Pastor-TRG floorplan and
power grid", and the die, bands, channels and top grid in "Pastor-TRG top
floorplan". The port budgets of both levels, the partition's single set of
budgets for its four placed copies and every timing exception are derived in
"Pastor-TRG timing budgets".

9 RTL freeze
============

The RTL is frozen as of commit ab17e40, the last commit that changed
``rtl/``. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason. The
partition outline is fixed at the same point: a core of 427.80 x 1,068.96 um
(465 met4 pitches by 393 rows) in a die of 437.00 x 1,079.84 um. Coverage of
lines and branches by the testbench runs in CI from the freeze on.
