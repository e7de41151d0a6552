==========================
Pastor-TRG top floorplan
==========================

1 Arrangement
=============

The top is laid out in four bands from north to south, in the order of the
data flow. The four partitions stand in a row along the north edge with their
pins facing south. The spine below them holds the capture register at the west
end, the phase window and normalizer of each phase under its partition, the
loader in the middle and the peak picker and trigger register towards the east
end. The six SRAMs lie below the spine in two rows of three, with port 0
facing north. The fabric strip along the south edge holds the AHB-Lite slave
and the source side of the crossing, next to their pins.

The bands are listed below with their sizes for the frozen partition outline
of 437.00 x 1,079.84 um.

.. table:: Bands, north to south

   ==============  =========  ==================================================
   Band            Height um  Contents
   ==============  =========  ==================================================
   Partitions      1,079.84   ``u_corr0`` to ``u_corr3``, west to east
   Spine           301.39     capture, phase windows, normalizers, loader, peak
                              picker, trigger register
   SRAM band       899.34     two rows of three SRAMs and their channels
   Fabric strip    104.87     AHB-Lite slave, register file, crossing source
   ==============  =========  ==================================================

The floorplan is built by ``flow/pastor_trg/floorplan.tcl``, which finds the
partitions and SRAMs by master name and takes their sizes from their LEFs.
The pins are placed by ``pins.tcl`` and the grid is defined by ``pdn.tcl`` in
the same folder. None of them reads a Tcl variable. The partition and SRAM
LEFs must be read before ``link_design``.

2 Die
=====

The width is set by the SRAM band and the height by the sum of the bands. All
values are rounded up to the placement grid, which is the site (0.46 um) in x
and the row (2.72 um) in y, except where section 3 sets a finer rule.

.. table:: Derivation of the die

   ==========================  ======================================  ==========
   Quantity                    Rule                                    Value um
   ==========================  ======================================  ==========
   SRAM                        LEF size                                683.10 x
                                                                       416.54
   SRAM channel                60 um rounded up to sites               60.26
   Core width                  3 SRAMs and 4 channels                  2,290.34
   Core margin                 x and y                                 10.12,
                                                                       10.88
   Fabric strip                at least 100 um, up to the SRAM rule    104.87
   SRAM band                   2 rows and the channel between them     899.34
   Spine                       at least 300 um, up to a row            301.39
   Partitions                  LEF height                              1,079.84
   Core height                 sum of the bands                        2,385.44
   Die                         core and margins                        2,310.58 x
                                                                       2,407.20
   ==========================  ======================================  ==========

The partition height enters the die height directly. Its width does not change
the die as long as the four partitions and their gaps fit the core width, which
holds for a partition up to 565 um wide.

The spine height of 300 um carries the 33-bit capture bus and the 197-bit
load bus along the die, while the 256-bit window buses leave it vertically.
The fabric strip keeps the planned height of about 100 um, although its logic
fills about 5% of it. The spare rows take the wires of the 158 south pins and
the buffers of the long scan and crossing nets.

3 Macros
========

3.1 Placement
-------------

Every macro is placed by ``place_macro -exact`` and set FIXED. Coordinates are
the lower left corner of the macro in um.

.. table:: Macro placement

   ===========================================  ======  =========  =========
   Instance                                     Orient  x          y
   ===========================================  ======  =========  =========
   ``u_corr0``                                  R0      266.80     1,316.48
   ``u_corr1``                                  R0      713.92     1,316.48
   ``u_corr2``                                  R0      1,161.04   1,316.48
   ``u_corr3``                                  R0      1,608.16   1,316.48
   ``u_ctrl.u_sram_port.u_sram_e0.u_macro``     MX      70.38      598.55
   ``u_ctrl.u_sram_port.u_sram_c0.u_macro``     MX      813.74     598.55
   ``u_ctrl.u_sram_port.u_sram_e1.u_macro``     MX      1,557.10   598.55
   ``u_ctrl.u_sram_port.u_sram_e2.u_macro``     MX      70.38      115.75
   ``u_ctrl.u_sram_port.u_sram_c1.u_macro``     MX      813.74     115.75
   ``u_ctrl.u_sram_port.u_sram_e3.u_macro``     MX      1,557.10   115.75
   ===========================================  ======  =========  =========

The partitions are centred on the core at a pitch of 447.12 um, which is the
partition width and 10 um rounded up to the met4 pitch, so they stand 10.12 um
apart. The coefficient SRAMs
take the middle column, nearest the loader, which forms the template energy
from their words. The upper bounds lie in the north row and the lower bounds in
the south row. The MX orientation turns the port 0 pins of the SRAM, which its
LEF puts on the south edge, to the north.

Standard cells are placed at a target density of 0.45. The spine is filled to
about 38% on average, but the rows under the partitions' pins are not. At a
target of 0.60 those rows reached 79% in 50 um bins after repair, the tree and
the antenna diodes, and the detailed router still had 1,833 violations after
12 passes (run trg_route_1). At 0.45 the fullest bin is at 72% and most spine
bins lie between 40% and 50% (run trg_route_2).

3.2 Grid rules
--------------

The partition x is a multiple of 0.92 um. The partition places its south pins
on met2 and met4 tracks of the same pitch and offset as the top, and these pins
then fall on the tracks of the top. The partition y lies on a row boundary.

The SRAM x lies on the site grid, so the SRAM edges and the row ends beside
them fall on whole sites. The SRAM y obeys two rules:

- its met3 pins (``addr0``, ``csb0``, ``web0``, ``clk0`` on the west edge)
  lie 0.19 um above a multiple of 0.68 um from its edge, so y is 0.15 um above
  a multiple of 0.68 um to put them on the met3 tracks,
- its north edge, where the 70 met4 pins of port 0 lie, is 0.6 to 1.3 um above
  a line of the 6.9 um grid of the global router. North edges 2.5 and 3.6 um above
  a line have overflowed at the pins, and 0.8 um has routed.

Each row is placed at the lowest y that meets both rules. The channel between
the SRAM rows is therefore 66.26 um instead of 60 um. The north edges lie 0.99
and 0.79 um above a line of the router grid.

4 Rows, keep-outs and regions
=============================

Rows are cut around the macros before the taps are placed, and rows shorter
than 14 um are removed. The keep-outs are listed below.

.. table:: Keep-outs

   ============================  ===================  ==========================
   Keep-out                      Size um              Where
   ============================  ===================  ==========================
   Row halo                      5.52 in x, 10.88     around each macro
                                 in y
   Soft placement blockage       whole channel        all channels of the SRAM
                                                      band
   Grid halo                     5.52 in x, 5.44 in   top straps around each
                                 y                    macro
   ============================  ===================  ==========================

The gap between partitions (10.12 um) is below twice the row halo. No row is
left between them, and the top places no cell there. The soft blockages keep
global placement out of the SRAM channels, while buffers and taps may still be
placed in their rows. The taps form a checkerboard at 14 um.

No placement region is used. The 192 window pins of each partition are fixed
and driven one for one by its phase window, so placement puts the window under
its partition without a fence. The fixed west and east pins hold the capture
and trigger registers at their edges in the same way. A fence would also keep
the clock and repair buffers, which join no group, out of its area.

The normalizers are placed by timing alone. Each lies within about 250 um of
the result pins of its partition, shifted east towards the peak picker, and
its worst n+7 path meets with 0.26 ns to spare (section 7). A region under each
partition was tried for the normalizers and is not used, because global
placement diverged with it (run record "Top placement").

5 Pins
======

All pins lie on the die edge, met3 on the west and east edges and met2 on the
south edge, at least 2 um apart and 20 um from the corners. Within its span a
pin is placed by ``place_pins``. The spans are listed below.

.. table:: Pin plan

   =====================================================  =====  ==============================================
   Ports                                                  Edge   Span
   =====================================================  =====  ==============================================
   ``clk``, ``rst_n``, ``smp_valid``, ``smp_data``        west   height of the spine
   ``trig_*``                                             east   height of the spine
   ``hclk``, ``hresetn``, AHB-Lite, scan bits 31 and 30   south  300 um either side of the channel between the
                                                                 west and middle SRAM columns
   ``scan_en``, ``test_mode``, scan bits 29 to 24         south  150 um either side of the die centre
   scan bits 6p+5 to 6p                                   south  under partition p
   =====================================================  =====  ==============================================

Scan bit n stands for ``scan_in[n]`` and ``scan_out[n]``.

The AHB-Lite pins are centred under the channel between the west and middle
SRAM columns, which the crossing takes between the fabric strip and the spine.

6 Power grid
============

6.1 Structure
-------------

The supply nets are ``VPWR`` and ``VGND``. The ``VPWR``/``VPB`` and
``VGND``/``VNB`` pins of the cells, ``vccd1`` and ``vssd1`` of the SRAMs and
the supply pins in the partition LEF are connected to them. The grid is listed below.

.. table:: Grid layers

   =====  ==========================  ========  ============  ====================
   Layer  Use                         Width um  Pitch per     Joined to
                                                net um
   =====  ==========================  ========  ============  ====================
   met1   rails in the rows           0.48      5.44          met4, by via stacks
   met4   straps over all regions     1.60      36.80         met1 and met5
          of top cells
   met5   straps over the whole die,  1.60      40.80         met4 of the top, the
          supply pins of the block                            SRAMs and partitions
   =====  ==========================  ========  ============  ====================

The met4 straps cover the spine, the fabric strip and all channels of the SRAM
band, so that the rails of each row segment reach met4 through vias. With a
pitch of 36.8 um any row segment of 38.4 um or more carries a strap of each
net. The narrowest row segments, in the channels between SRAM columns, are
49.2 um wide. The met5 pitch of 40.8 um puts a strap of each net across the
met4 pieces in the channel between the SRAM rows, which are about 55 um long.
The met5 straps run over the partitions and SRAMs and are joined by via4 to
the met4 straps of the partitions and the met4 supply pins of the SRAMs. The
met4 and met5 straps sit on their routing tracks, and met5 reaches the west
and east edges.

6.2 Static drop
---------------

The static drop limit of 3% per rail (54 mV) covers both levels, because
their drops add at the supply pins of a partition. It is shared as 2% (36 mV)
in the top and 1% (18 mV) inside a partition. The top's share runs from its
feed points to the supply pins of its cells, SRAMs and partitions. The
partition's share is given in "Pastor-TRG floorplan and power grid",
section 3.2.

Met5 is the top layer of the kit, so no chip grid can pass over the block. A
chip grid joins the block only at the ends of its met5 straps on the west and
east edges, and the top is judged fed there alone. For straps of width w and
pitch p, fed at both ends and loaded evenly, the worst drop on met5 is
I p R W / (8 H w), with I the block current, R the sheet resistance of met5
(0.0285 ohm per square), W the strap length and H the die height. The grid was
sized for 215 mW (119 mA), which gives 10.4 mV on met5 at the die height of
2,407.20 um. The 146.5 mW of the workload (81 mA) give 7.1 mV.

``make measure`` computes the drop of each rail with ``analyze_power_grid`` on
the routed top, in one session a rail (``scripts/measure_ir.tcl``). The
session takes the inputs below.

- The power of each instance from the top's sign-off power check on the
  workload at tt_025C_1v80, 146.5 mW in all. Each partition counts with the
  15.18 mW of its own sign-off run, and each SRAM with 5 mW added to the
  4.16 mW of its Liberty view.
- Sources at both ends of every met5 strap, 58 on the west edge and 58 on the
  east edge for each rail, each a square of the strap width.
- The layer resistances of the kit's nominal technology LEF. They replace the
  database's values, which give via4 0.0058 ohm a cut instead of 0.38.

The partition's own drop is read from its sign-off report, which feeds the
partition over its whole met4 straps. The top's drop at a partition's supply
pins is read at the pin node of that partition in the top's solution, and the
two are added. The measurement fails when a sum exceeds 3%, when the top
exceeds its 2%, or when an input is missing, belongs to another database or
cannot be read. ``make measure-bad`` gives it a partition report with 3.0% on
``VPWR`` and must see it fail on the sum.

The figures below were made by ``make measure`` at commit 951441b, on the
routed top of trg_route_4 with the power of trg_signoff_3 and on the partition
of corr_signoff_4. The SRAM power is an estimate, so these figures are
estimates too.

.. table:: Static drop per rail, fed at the met5 strap ends

   ========  ========  ========  =========  ==========  ==========  =======
   Rail      Top       Top       Top at     Partition   Sum at      Limit %
             worst     worst     partition  own %       partition
             mV        %         pins %                 pins %
   ========  ========  ========  =========  ==========  ==========  =======
   ``VPWR``  8.34      0.463     0.463      0.012       0.475       3
   ``VGND``  8.27      0.459     0.459      0.011       0.470       3
   ========  ========  ========  =========  ==========  ==========  =======

In millivolts the sums are 8.55 mV on ``VPWR`` and 8.46 mV on ``VGND``, the
partition adding 0.213 mV and 0.193 mV. The top's worst drop lies at the middle
partitions, farthest from both edges. Its drop at the supply pins of each
partition is listed below.

.. table:: Drop of the top at the supply pins of each partition, in %

   ========  ========  ========  ========  ========
   Rail      u_corr0   u_corr1   u_corr2   u_corr3
   ========  ========  ========  ========  ========
   ``VPWR``  0.358     0.463     0.455     0.329
   ``VGND``  0.338     0.458     0.459     0.343
   ========  ========  ========  ========  ========

Fed over the whole met5 strips instead (``make measure MEASURE_IR_FEED=pins``),
as the top's sign-off check feeds them, the same sessions give 1.08 mV
(0.060%) on ``VPWR`` and 0.861 mV (0.048%) on ``VGND``. These equal the
sign-off figures of trg_signoff_3, so the two analyses differ only in their
sources. Current density is not judged. The largest segment current is
3.4 mA, on the met4 supply pins of an SRAM.

``make measure`` on the rebuilt levels (trg_route_5 with the power of
trg_signoff_5, and corr_signoff_5) gives the figures below. Each partition
now counts with the 28.57 mW of its own testbench's run, and the top draws
200.1 mW in all.

.. table:: Static drop per rail of trg_signoff_5, fed at the met5 strap ends

   ========  ========  ========  =========  ==========  ==========  =======
   Rail      Top       Top       Top at     Partition   Sum at      Limit %
             worst     worst     partition  own %       partition
             mV        %         pins %                 pins %
   ========  ========  ========  =========  ==========  ==========  =======
   ``VPWR``  15.6      0.867     0.866      0.020       0.886       3
   ``VGND``  15.4      0.856     0.856      0.014       0.870       3
   ========  ========  ========  =========  ==========  ==========  =======

7 Checks
========

The flow was run from synthesis to detailed placement with the views of the
placed partition (run trg_place_3). The results are listed below.

.. table:: Checks of the placed top

   ==============================  =================================================
   Check                           Result
   ==============================  =================================================
   Pins placed                     218 of 218
   Supply pins on a net            all
   ``check_power_grid``            all shapes of ``VPWR`` and ``VGND`` connected
   ``check_placement``             no violation after detailed placement, macros
                                   included
   ``check_floorplan.tcl``         all 13 checks pass (section 8)
   Global route, not saved         no overflow on met1 to met5, 3.33 m of wire
   Cells in the spine              46,876 of 49,574, 88% of the cell area
   Cells elsewhere                 1,129 in the fabric strip, 626 in the SRAM
                                   channels, 943 beside the partitions
   Capture registers               centre 70 um from the west edge, farthest of
                                   the 33 at 499 um
   Trigger registers               all 26 within 129 um of the east edge
   Phase window p                  centre within 31 um of the centre of partition p
   Normalizer p                    register centre 84 to 228 um from the result
                                   pins of partition p, east of them for p = 1 to 3
   ==============================  =================================================

The following were not checked here: routing after the clock tree and repair,
router pin access and current density. The partition abstract and timing
views come from the placed partition and are estimates.

8 Floorplan targets
===================

``make DESIGN=pastor_trg check-floorplan`` runs ``scripts/check_floorplan.tcl``
on the placed top. The top's own targets are listed below. The layer,
setting, keep-out and scan flip-flop checks are those of the partition.

.. table:: Floorplan and scan targets of pastor_trg

   ====================  =====================================================
   Check                 Target
   ====================  =====================================================
   routing_layers        the flow routes up to met5
   supply_layers         the grid reaches met5 and nothing above it
   spine_utilization     every cell placed, at most 50% of the spine
   pin_edges             each port on the edge of its interface
   sram_orientation      six SRAMs with port 0 facing north
   partition_row         four partitions west to east at one y, pins on the
                         south edge, channels of at most 30 um
   keep_outs             no cell in a macro, soft blockages in the channels
   scan_chains           chains 24 to 31 hold every flip-flop of the top,
                         none longer than 600, through repair buffers
   partition_chains      scan_in[6p+c] reaches scan_in[c] of partition p and
                         scan_out[c] of partition p reaches scan_out[6p+c]
   ====================  =====================================================

The spine is the core width between the top of the SRAM band and the bottom
of the partitions. Its utilization counts the cells and taps whose centre lies
in it, and was 47.4% in trg_place_3, so the clock tree and hold buffers have
about 2.6 points left there.

9 Clock trees
=============

Both clock trees of the top are built by ``flow/pastor_trg/clock_tree.tcl``,
which ``flow/cts.tcl`` sources in place of the stock tree builder. The script
finds the partitions, SRAMs, clock gates and registers by query and places the
trunk from the floorplan. The partition keeps the stock builder.

9.1 Structure
-------------

The sample clock enters at the ``clk`` pin on the west edge. A root buffer at
the pin drives two branches, which both start at the middle of the spine. The
partition branch is a balanced H of ``clkbuf_16``: one buffer at the centre
between the outer partition clock pins, one at the midpoint of each pair and
one 8 um below each partition clock pin, so that every pin is the same
distance from the centre. The register branch divides into a spine driver,
with a west and an east branch driver, and a south branch driver in the
channel between the SRAM rows. Each column of taps has its own column driver
under these. The columns are split halfway between the partition clock pins.

Every tap drives one group of sinks, listed below.

.. table:: Taps of ``clk``, one set in each column

   ==============  ===============================================  ==========================
   Tap             Sinks                                            Tree below the tap
   ==============  ===============================================  ==========================
   ``spine``       registers in the spine                           tree builder
   ``result``      result capture registers (section 9.2)           tree builder
   ``gate``        clock gate of the phase window, placed at the    tree builder on the gated
                   centre of its registers                          net
   ``port``        registers on port paths in functional mode       distance clusters
                   (73), by band
   ``side``        registers on the die edges beside the            distance clusters
                   partitions, and the result capture registers
                   there in taps of their own
   ``north``,      registers in the north and south halves of the   distance clusters
   ``south``       SRAM band
   ``fabric``      ``clk`` registers in the fabric strip            distance clusters
   ``sram``        a ``clkbuf_8`` 12 um outside each ``clk0`` and   none
                   ``clk1`` pin of one SRAM row
   ==============  ===============================================  ==========================

The tree builder runs on the tap nets only, with a ``clkbuf_8`` root,
``clkbuf_4`` and ``clkbuf_8`` buffers and clusters of 12 sinks within 50 um.
In the sparse bands its leaf buffers stand at the grid points of its H-tree,
far from the registers, so there the registers are grouped greedily into
clusters of at most 16 within 60 um, and each cluster gets a ``clkbuf_8`` at
its centre.

Three repairs follow the builder. A register on a net that also drives a
clock buffer is moved to a leaf buffer of its own. A leaf driver whose sinks
see more than 0.18 ns of slew at ss_100C_1v60 becomes a ``clkbuf_16``. If a
leaf is still over the limit, its registers are split into groups 120 um
across, and each further group gets a copy of the driver on the same input
net, at the same level. The drivers ahead of the copies are then checked
against the same slew limit again.

The clock nets are routed on met3 to met5, and the estimates use the same
layers. The taps are balanced first on placement estimates and then on two
global routes of the placed design, since on placement estimates alone the
routed spine taps came out up to 0.9 ns after the SRAM side's. The figures
of sections 9.1 and 9.3 are of the tree before these changes (trg_route_5).

The fabric clock enters at the ``hclk`` pin on the south edge. Its root buffer
drives one tap for the fabric strip's registers, with a tree from the tree
builder, and one tap for the register file's clock gate.

The clock cells are counted below for the run of section 9.3.

.. table:: Clock cells of the top

   ================================================  =======
   Cells                                             Count
   ================================================  =======
   Trunk, branch, column and tap drivers             58
   SRAM pin drivers                                  12
   Cluster leaves                                    62
   Tree builder buffers                              296
   Leaves for registers taken off branch nets        6
   Copies of leaf drivers beside far registers       23
   Padding cells                                     32
   Total                                             489
   ================================================  =======

9.2 Targets
-----------

The top's registers are clocked when the partitions' registers are. The
partition's own insertion delay is read from the ``max_clock_tree_path`` arc
of ``clk`` in ``pastor_corr_ss_100C_1v60.lib`` (2.666 ns). The targets are
listed below.

.. table:: Clock tree targets

   ==================================  ================================================
   Group                               Target
   ==================================  ================================================
   Partition clock pins                equal arrival
   Top registers and SRAM clock pins   partition pin arrival plus 2.666 ns at
                                       ss_100C_1v60, for the mean of each tap
   Result capture registers            0.60 ns after the top registers
   Registers on port paths             within 0.5 ns of the mean arrival
   ``hclk`` registers                  gated and free registers at equal arrival
   Clock pin slew                      150 ps at tt_025C_1v80
   Branch nets                         no register on a net that drives a clock buffer
   ==================================  ================================================

The result capture registers take the partition results at stage n+7. With
the tree balanced throughout, the paths into them were the worst of the top at
global route (-0.78 ns at ss_100C_1v60), while every path out of them had more
than 2 ns to spare. They are found as the endpoints of the paths from the
partitions. A register on a port path in functional mode keeps the common
arrival, so that the port budgets still count from it, which leaves 572
registers in the group.

The registers on port paths are found as the endpoints of the paths from the
inputs and the startpoints of the paths to the outputs, with ``scan_en`` and
``test_mode`` held at 0. They were first spread over the taps of their bands,
where the balance brings each tap's mean to the target but not each of its
registers, and the load bus port registers came out up to 0.72 ns before the
mean on the routed top (run trg_signoff_6). They therefore have taps of their
own in each band and column.

On the routed wires the trunk nets to the spine taps carry up to half as much
capacitance again as the global route estimates, so the spine's port
registers came out about 0.5 ns after those of the fabric taps (port skew
0.727 ns in run trg_signoff_7). The top's ECO stage therefore balances the
port taps once more on the routed parasitics. Each tap's last padding cell
takes the flavor that brings its registers' mean arrival nearest the mean of
all port registers, for every tap more than 0.15 ns off it. In trg_eco_7
five cells changed, and the port skew at sign-off is 0.322 ns (run
trg_signoff_8).

The tree builder may leave a leaf buffer away from the registers that it
drives. A leaf driver more than 200 um from the box of its registers is
moved to the box centre on the routed top (``flow/pastor_trg/clock_leaf.tcl``,
after the ECO stage), and its two nets are routed again. In trg_route_15 one
result capture leaf lay 217 um off, and its wire took the clock slew of its
far registers to 150.48 ps at tt_025C_1v80 against 150 ps.

A last stage (``flow/pastor_trg/result_drive.tcl``) resizes the wire
buffers on the worst result path. On the worst path of the result pin with
the worst top side, when that side exceeds its 80% share, every buffer past
the pin whose output slew is over 0.45 ns at ss_100C_1v60 takes the
smallest stronger flavor that brings it under 0.30 ns. A buffer that finds
no room within 5 um of its place keeps its size, and the nets of the others
are routed again with diode rounds. The stage fails when the route
leaves a violation, an antenna net or a pin over the slew limit. On the
routed top it resized the buf_4 on ``res_tag`` of ``u_corr0`` to a buf_12,
which had driven its wire at 0.56 ns.

The arrivals are balanced on nominal delays at ss_100C_1v60, with placement
estimates of the wires. The target is the latest tap mean of the first pass.
Padding cells (``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s18_2``
and ``clkbuf_4``, about 0.90, 0.48, 0.33 and 0.20 ns) go in at the input of
the highest node whose whole subtree is early, so that the padding is shared,
and the passes repeat until no tap is early by a padding step. The partition's
tree scales by 2.67 from ss_100C_1v60 to ff_n40C_1v95, and
``clkdlybuf4s50_2`` scales by the same ratio, so the balance holds at both
corners.

9.3 Insertion delay and skew
----------------------------

Arrivals are the mean of the early and the late arrival at each clock pin, in
a session with one corner loaded. A partition's arrival is that of its clock
pin plus the insertion delay of its view at the same corner (2.666, 1.502 and
0.998 ns). The stock tree is that of ``build/pastor_trg/6_1_cts.odb`` and
``6_2_1_grt.odb``. The figures at the tree, with placement estimates, are
listed below.

.. table:: Insertion delay and skew at the tree, mean / skew in ns

   =========================  ===============  ===============  ===============  ===============
   Group                      Stock, ss        Script, ss       Stock, ff        Script, ff
   =========================  ===============  ===============  ===============  ===============
   Partitions, pin + view     5.324 / 0.363    4.546 / 0.006    1.985 / 0.152    1.707 / 0.002
   Top registers              5.344 / 1.129    4.584 / 0.417    1.986 / 0.398    1.696 / 0.154
   Result capture registers   (in the above)   5.190 / 0.292    (in the above)   1.931 / 0.133
   SRAM ``clk0``              5.530 / 0.811    4.541 / 0.186    2.058 / 0.280    1.678 / 0.050
   SRAM ``clk1``              5.563 / 0.631    4.541 / 0.253    2.087 / 0.192    1.681 / 0.103
   ``hclk`` registers         1.600 / 0.070    1.522 / 0.151    0.611 / 0.043    0.580 / 0.088
   =========================  ===============  ===============  ===============  ===============

The same groups at global route, with the wires of the global routes, are
listed below.

.. table:: Insertion delay and skew at global route, mean / skew in ns

   =========================  ===============  ===============  ===============  ===============
   Group                      Stock, ss        Script, ss       Stock, ff        Script, ff
   =========================  ===============  ===============  ===============  ===============
   Partitions, pin + view     5.442 / 0.312    4.883 / 0.027    2.022 / 0.132    1.822 / 0.011
   Top registers              5.573 / 1.196    5.141 / 0.743    2.061 / 0.419    1.901 / 0.264
   Result capture registers   (in the above)   5.752 / 0.405    (in the above)   2.137 / 0.170
   SRAM ``clk0``              5.785 / 0.799    4.856 / 0.173    2.143 / 0.244    1.801 / 0.047
   SRAM ``clk1``              5.810 / 0.617    4.857 / 0.125    2.172 / 0.160    1.805 / 0.051
   ``hclk`` registers         1.682 / 0.116    1.604 / 0.139    0.640 / 0.041    0.610 / 0.079
   =========================  ===============  ===============  ===============  ===============

The groups on the routed top of trg_signoff_8, from flat timing with both
levels extracted by sign-off, are listed below. Here a partition's group is
its own registers, so its skew includes the partition's tree.

.. table:: Insertion delay and skew, routed top (trg_signoff_8, flat), mean / skew in ns

   =========================  ===============  ===============
   Group                      ss_100C_1v60     ff_n40C_1v95
   =========================  ===============  ===============
   ``u_corr0`` registers      5.621 / 0.384    2.052 / 0.140
   ``u_corr1`` registers      5.620 / 0.384    2.051 / 0.140
   ``u_corr2`` registers      5.570 / 0.384    2.029 / 0.140
   ``u_corr3`` registers      5.577 / 0.384    2.032 / 0.140
   Top registers              6.082 / 1.415    2.195 / 0.465
   SRAM clock pins            5.552 / 0.249    2.039 / 0.073
   ``hclk`` registers         1.553 / 0.098    0.586 / 0.068
   =========================  ===============  ===============

The clock slew and the branch nets are listed below.

.. table:: Clock slew and branch nets

   ===================================================  =============  =============
   Figure                                               Stock          Script
   ===================================================  =============  =============
   Worst clock pin slew at tt, at the tree              730.4 ps       118.4 ps
   Worst clock pin slew at tt, at global route          852.9 ps       135.4 ps
   Clock pins over 150 ps at tt, at global route        25             0
   Sinks on nets that also drive clock cells            22             0
   ===================================================  =============  =============

The stock tree's worst pins are the ``clk1`` pins of the SRAMs. Its 22 sinks
on such nets are 11 registers of the load bus and the SRAM data, 5 SRAM clock
pins, the 4 partition clock pins and 2 window clock gates.

9.4 Timing after repair
-----------------------

The timing that ``flow/cts.tcl`` and ``flow/global_route.tcl`` report with
each tree is listed below, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

.. table:: Timing with each tree

   ==========================================  ===================  ===================
   Figure                                      Stock                Script
   ==========================================  ===================  ===================
   Tree, before repair, setup WNS              -0.556 ns            +0.034 ns
   Tree, before repair, hold WNS               -0.193 ns            -0.216 ns
   Tree, after repair, setup WNS               +0.087 ns            +0.207 ns
   Tree, after repair, hold WNS                +0.015 ns            +0.031 ns
   Global route, first, setup WNS (TNS)        -1.913 (-283.2) ns   -1.703 (-80.3) ns
   Global route, first, hold WNS               -0.189 ns            -0.097 ns
   Global route, repaired, setup WNS (TNS)     -0.278 (-9.71) ns    -0.279 (-1.96) ns
   Global route, final, setup WNS (TNS)        -0.297 (-3.87) ns    -0.513 (-6.12) ns
   Global route, final, hold WNS               +0.029 ns            +0.020 ns
   Hold buffers at global route                95                   192
   ==========================================  ===================  ===================

The final figures at global route follow the antenna diodes, which cost the
script's tree 0.23 ns of setup WNS in this run.

At global route the worst paths run from the partition results of
``u_corr2`` into its normalizer (-0.513 ns) and from load bus registers far
from the loader, in the east of the spine and in the fabric strip, to the
loader's ``square_q`` registers in the west of the spine (-0.287 ns). The two
clock paths of the latter part below the register branch's root, and the 5%
derates on the 2 to 2.7 ns of tree on each side take about 0.25 ns from them.
The later clock of the result capture registers costs hold buffers on the
scan paths that enter them from other registers.

9.5 Limits
----------

The balance is made on placement estimates. At global route the top's
registers arrive 0.26 ns after the partitions' registers at ss_100C_1v60 and
0.08 ns after at ff_n40C_1v95, and their spread grows from 0.42 to 0.74 ns at
ss_100C_1v60. The routed and extracted tree, flat timing and sign-off have not
been run with it.

On the routed top of trg_route_5, flat timing with sign-off's parasitics of
both levels (run trg_signoff_4) gives the arrivals below, the mean of the
early and late arrival at each register clock pin.

.. table:: Insertion delay and skew on the routed tree, in ns

   ==============  ============  ============  ============  ============
   Group           Mean, ss      Skew, ss      Mean, ff      Skew, ff
   ==============  ============  ============  ============  ============
   Top registers   5.611         1.427         2.030         0.457
   SRAM clock      4.956         0.294         1.846         0.106
   ``u_corr0``     5.214         0.384         1.910         0.140
   ``u_corr1``     5.208         0.384         1.907         0.140
   ``u_corr2``     5.058         0.384         1.854         0.140
   ``u_corr3``     5.054         0.384         1.851         0.140
   ``hclk``        1.547         0.090         0.584         0.065
   ==============  ============  ============  ============  ============

The partitions now lie within 0.16 ns of each other, against 0.43 ns on the
stock tree, and no clock pin is over 150 ps of slew at tt_025C_1v80. The
top's own registers arrive 0.40 ns after the partitions' registers on
average, and spread over 1.427 ns, more than the 1.064 ns of the stock tree.
The latest of them hang on the ``clkbuf_8`` root that the tree builder puts
under a spine tap, which drives 384 fF at 0.98 ns of slew on the routed
wires. Sign-off's port skew at the ``clk`` port registers is 0.783 ns
against 0.5 ns. A root of ``clkbuf_16`` under each tap, or a balance on the
routed tree, is the next change.
