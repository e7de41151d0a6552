======================
Pastor-TRG interface
======================

1 Top ports
===========

All outputs are driven from registers. The ports of ``pastor_trg`` are listed
below, grouped by interface.

.. table:: Ports of pastor_trg

   ==================  =====  ====  ==========================================
   Port                Dir    Edge  Description
   ==================  =====  ====  ==========================================
   clk                 in     W     sample clock, 75 MHz
   rst_n               in     W     sample domain reset, active low
   smp_valid           in     W     samples on ``smp_data`` are valid
   smp_data[31:0]      in     W     four samples, sample 0 in bits 7:0
   trig_valid          out    E     one cycle per trigger
   trig_phase[1:0]     out    E     phase of the peak window
   trig_template[6:0]  out    E     template ID of the set that computed it
   trig_score[15:0]    out    E     score, log2(rho^2) in Q8.8
   hclk                in     S     fabric clock, 50 MHz
   hresetn             in     S     fabric reset, active low
   hsel                in     S     AHB-Lite select
   haddr[14:0]         in     S     AHB-Lite address
   htrans[1:0]         in     S     AHB-Lite transfer type
   hwrite              in     S     AHB-Lite write
   hsize[2:0]          in     S     AHB-Lite size
   hwdata[31:0]        in     S     AHB-Lite write data
   hready              in     S     AHB-Lite ready from the bus
   hreadyout           out    S     AHB-Lite ready of this slave
   hresp               out    S     AHB-Lite response, 1 is ERROR
   hrdata[31:0]        out    S     AHB-Lite read data
   scan_en             in     S     scan shift enable
   test_mode           in     S     test mode, bypasses the rst_n synchronizer
   scan_in[31:0]       in     S     scan chain inputs
   scan_out[31:0]      out    S     scan chain outputs
   ==================  =====  ====  ==========================================

The trigger outputs are zero in every cycle with ``trig_valid`` low.
``hrdata`` is zero outside the last cycle of a read data phase.

2 Partition ports
=================

The ports of ``pastor_corr`` are listed below. All inputs are registered at
the pins and all outputs come from registers. The window and load pins lie on
the south edge.

.. table:: Ports of pastor_corr

   ==================  =====  ===============================================
   Port                Dir    Description
   ==================  =====  ===============================================
   clk                 in     sample clock
   rst_n               in     reset from the top's synchronizer, active low
   win_valid           in     the window is from a valid group
   win_data[191:0]     in     x(i) in bits 8i+7:8i, x(0) the oldest
   ld_valid            in     a beat is on the load bus
   ld_beat[2:0]        in     beat code; 4 to 7 are ignored
   ld_data[191:0]      in     coefficients, upper and lower bounds of a beat
   ld_swap             in     copy the shadow set to the live set
   res_valid           out    the result is from a valid group
   res_tag             out    tag of the set that computed the result
   res_corr[25:0]      out    C, two's complement
   res_energy[24:0]    out    Ex
   res_env_ok          out    envelope result
   scan_en             in     scan shift enable
   test_mode           in     test mode; no partition logic depends on it
   scan_in[5:0]        in     scan chain inputs
   scan_out[5:0]       out    scan chain outputs
   ==================  =====  ===============================================

In a beat, ``ld_data[8k+7:8k]`` is the coefficient of tap 8b+k,
``ld_data[64+8k+7:64+8k]`` its upper bound and ``ld_data[128+8k+7:128+8k]``
its lower bound, for k = 0 to 7. A result leaves the partition five cycles
after its window is at the pins.

3 AHB-Lite slave
================

3.1 Transfers
-------------

The slave samples an address phase when ``hsel``, ``htrans[1]`` and ``hready``
are high. IDLE and BUSY transfers get a zero-wait OKAY and have no effect.
Byte, halfword and word transfers are supported. The slave is little-endian,
so the byte at address offset k of a word is on bits 8k+7:8k of ``hwdata``
and ``hrdata``. A transfer with ``hsize`` above 2, an address not aligned to
its size, an unmapped address or a write to a read-only register gets an ERROR
response and has no effect. ERROR is the two-cycle response of AHB-Lite:
``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout``
high.

3.2 Address map
---------------

The library occupies 0x0000 to 0x3FFF and the registers start at 0x4000. A
library address is {template[6:0], beat[1:0], sram[2:0], byte[1:0]}, with
sram 0 to 5 for c0, c1, e0, e1, e2 and e3. sram 6 and 7 are unmapped.

.. table:: Address map

   ==============  ==========  ===========  =====================================
   Address         Name        Access       Path
   ==============  ==========  ===========  =====================================
   0x0000-0x3FFF   library     read, write  crossing, SRAM port 0
   0x4000          CTRL        read, write  write by crossing, read local
   0x4004          THETA       read, write  write by crossing, read local
   0x4008          HOLDOFF     read, write  write by crossing, read local
   0x400C          STATUS      read         crossing
   0x4010          LINK        read         local
   0x4014-0x7FFF   unmapped    none         ERROR
   ==============  ==========  ===========  =====================================

3.3 Registers
-------------

Reserved bits read as zero and ignore writes. A byte or halfword write changes
only the bytes it addresses.

.. table:: Register fields

   ========  ======  ==========  =====  =========================================
   Register  Bits    Field       Reset  Description
   ========  ======  ==========  =====  =========================================
   CTRL      0       ARM         0      triggers are issued while set
   CTRL      1       LOAD        0      write 1 to load TEMPLATE; reads 0
   CTRL      14:8    TEMPLATE    0      template to load
   THETA     9:0     THETA       768    threshold, rho^2 >= THETA / 1024
   THETA     20:16   (spare)     0      reserved for a configuration field
   HOLDOFF   11:0    HOLDOFF     0      cycles of clk without a trigger after
                                        one
   STATUS    0       LOAD_BUSY   0      a load is running
   STATUS    1       LIVE_VALID  0      the live set holds a loaded template
   STATUS    2       ARMED       0      ARM as the sample side holds it
   STATUS    14:8    LIVE_ID     0      ID of the live template
   LINK      0       SMP_DOWN    1      the sample domain is in reset, or its
                                        reset has not yet been recovered from
   LINK      1       PENDING     1      a recovery or resend has not finished
   ========  ======  ==========  =====  =========================================

3.4 Timing of an access
-----------------------

Reads of CTRL, THETA, HOLDOFF and LINK are answered with zero wait states from
the register file. Writes of CTRL, THETA and HOLDOFF, reads of STATUS and all
library accesses are carried by the crossing, and their data phase is held
with ``hreadyout`` low until the sample side has acknowledged them. Only one
transfer is in the crossing at a time, so these accesses complete in bus
order.

- A register write sends the whole configuration, with the written bytes
  merged, to the sample side. The register file takes the new value when the
  transfer is acknowledged, so a write that ends with ERROR changes nothing.
- A write of CTRL with LOAD set also starts a load of TEMPLATE. It is
  acknowledged once the load has started. A LOAD written while a load runs
  waits for it, and starts no earlier than 8 cycles of clk after its swap.
- A library write is acknowledged once the SRAM has taken it, and a library
  read once the word is in the held read register. Each waits while the loader
  reads the SRAMs.
- A STATUS read returns the sample side's state when the transfer is carried
  out.

At the rated clocks (``clk`` 75 MHz, ``hclk`` 50 MHz) and while LINK reads 0,
the data phase of a crossing access has at most the wait states below,
whatever the phase of the two clocks. The figures include the wait for the
handshake of the previous crossing access to return to idle.

.. table:: Wait states of crossing accesses at 75 and 50 MHz

   =========================================  ===========
   Access                                     Wait states
   =========================================  ===========
   library read                               12
   library write                              10
   register write (CTRL, THETA, HOLDOFF)      10
   STATUS read                                10
   LOAD                                       10
   LOAD written while an earlier load runs    12
   =========================================  ===========

3.5 Requests that meet
----------------------

The outcomes below hold wherever two requests meet on one address or resource.

.. table:: Outcomes of meeting requests

   ============================================  ================================================
   Case                                          Outcome
   ============================================  ================================================
   library access and load on one SRAM port      the loader goes first, the access waits at most
                                                 four cycles of clk
   library write to the template being loaded    the load uses the library as it was when the
                                                 load was accepted, the write lands after it
   library write to the live template            only the library changes; the live set keeps its
                                                 values until the next load
   LOAD while a load runs                        the second load waits until the first has
                                                 swapped, then runs
   register write while a transfer is in flight  the write waits for the crossing, then sends
                                                 the configuration with its bytes merged
   register write during a resend                the write waits for the resend to finish
   ============================================  ================================================

4 Resets
========

4.1 rst_n alone
---------------

While ``rst_n`` is low the sample domain stops: no trigger is issued, the live
and shadow sets are marked as holding no template, and the sample-side
configuration returns to its reset values. The ``hclk`` side sees
``SMP_DOWN`` set within six cycles of ``hclk`` after ``rst_n`` falls, and from
then on a crossing access gets ERROR, including one already waiting. Local
register reads keep working. After ``rst_n`` rises, the recovery and the
resend run, ``SMP_DOWN`` and then ``PENDING`` clear, and the sample side again
runs with the register file's configuration. No template is live until
software writes LOAD again. The SRAM contents are kept.

An access whose address phase falls within six cycles of ``hclk`` after
``rst_n`` falls, or before LINK reads 0 at least six cycles of ``hclk`` after
``rst_n`` falls and after it rises, may get either ERROR or its normal
response. If it ends with OKAY it has taken effect, and if it ends with ERROR
it has not. At the rated clocks, a read of LINK returns 0 when its address
phase is 23 cycles of ``hclk`` (460 ns) or more after ``rst_n`` rises.

4.2 hresetn alone
-----------------

While ``hresetn`` is low the slave drives ``hreadyout`` high and ``hresp``
low and records no transfer. The register file returns to its reset values.
The sample side keeps running with its last configuration until the resend
after the recovery delivers the reset values, so ``ARM`` then reads 0 and
triggers stop. A transfer that had reached the sample side before the reset
may still be carried out there, and its result is discarded. A crossing
access in the first cycle after ``hresetn`` rises is recorded and waits until
the recovery and resend have finished.

4.3 Both resets
---------------

Each side resets as above. The recovery completes once both resets have
been released.

4.4 rst_n in test mode
----------------------

While ``test_mode`` is high, ``rst_n`` bypasses its synchronizer. It must
then be held low over at least two rising edges of ``clk``, with setup and
hold met at both, and released with the recovery and removal timing of a
synchronous input. A reset that meets this rule has the outcome of section
4.1. A shorter pulse is outside the rule and may leave no template able to
trigger until the next reset that meets it.

4.5 Partition reset
-------------------

Within a partition, ``rst_n`` acts asynchronously when it falls and needs no
``clk`` edge while it is low. From its fall, ``res_valid`` and ``res_tag``
are 0 and every result in flight is dropped, even if ``rst_n`` rises again
before the next edge. While ``rst_n`` is low the partition takes no window,
beat or swap, whatever ``win_valid``, ``ld_valid`` and ``ld_swap`` show. The
first window taken is the one presented at the first rising edge of ``clk``
with ``rst_n`` high.

``res_tag`` follows every window, valid or not, with the tag of the set that
computes it. After a reset it therefore reads 0 until the results of the
first window computed by a set swapped in after the reset leave the
partition. The shadow and live sets keep their contents through a reset.
