==============================
Hermippe-ASE integration notes
==============================

Hermippe-ASE is one flat block in IHP SG13G2 on an L-shaped outline around
the stimulator's notch, with 12 SRAM macros inside. It runs ``clk`` at
117.6 MHz (8.5 ns) and ``link_clk`` at 20 MHz, and it has 231 signal pins on
Metal2 and Metal3 and its supply pins on TopMetal1. It routes signals on
Metal1 to Metal5 and draws nothing on TopMetal2, which belongs to the chip.
The block comes in two revisions, the base and the ECO revision with the
outlier guard, which share the outline, the pins, the clock tree and the
placement of every base cell.

The base figures below come from the routed base of run r13 and the ECO
figures from run r14, both on commit 2b77bfd, and the whole sign-off of each
ended in SIGNOFF PASS. Where a figure comes from a report of the flow rather than
from sign-off, the report is named with it. The behaviour at the ports is
given in the Hermippe-ASE interface and the plan behind it in the
Hermippe-ASE specification.

Views
=====

The hand-off views are written from the routed base. The ECO revision has a
DEF, a GDS and a netlist of its own, but no abstract or timing model, so
you place it with the base's abstract (its pins and outline are the base's)
and time it at the chip level from its netlist and parasitics.

================================================  ==========================================
View                                              Content
================================================  ==========================================
``hermippe.lef``                                  abstract: size, pins, obstructions
``hermippe.slow.lib``                             timing model, slow corner (1.08 V, 125 C)
``hermippe.fast.lib``                             timing model, fast corner (1.32 V, -40 C)
``hermippe.sdc``                                  constraints of mode ``func``
``hermippe.v``                                    netlist without fill and decap cells
``hermippe.slow.spef``, ``hermippe.fast.spef``    extracted parasitics at the two corners
DEF and GDS                                       layout, for each revision
================================================  ==========================================

Outline and notch
=================

The outline is the L of the Hermippe-ASE specification, section Floorplan,
frozen with the RTL. Its corners are, in um:

    (0, 0), (0, 2067.66), (1017.12, 2067.66), (1017.12, 1028.16),
    (2766.72, 1028.16), (2766.72, 0)

The notch is the north-east rectangle from (1017.12, 1028.16) to
(2766.72, 2067.66), 1,749.60 by 1,039.50 um. It holds the stimulator's
current DACs, and the block places nothing in it. The DEF of the routed base
carries the L as its die area and has no row, cell, wire or supply strap in
the notch, and its GDS draws the L as the block's boundary.

The LEF abstract does not show the notch. It gives the bounding box as the
macro size (``SIZE 2766.72 BY 2067.66``) and one obstruction rectangle over
the whole box on every layer from GatPoly to TopMetal2 and on the kit's
three LOCKED layers, the notch included. There is no polygon and no
cut-out. Read as delivered, the abstract closes the notch to the
stimulator's cells and wires, leaves the stimulator pins on the notch edges
with no open side to be reached from, and keeps the chip's TopMetal2 straps
off the whole block.

Before you place the block, you must edit the abstract as follows:

* Replace the obstruction of each layer by the two rectangles of the L,
  (0, 0) to (2766.72, 1028.16) and (0, 1028.16) to (1017.12, 2067.66).
* Delete the TopMetal2 obstruction, because the block has no TopMetal2
  shape (sign-off of run r13 measured 0 um of TopMetal2 wire).
* Check that your placer puts cells into the notch. A LEF macro is a
  rectangle, so ``SIZE`` stays the bounding box, and a tool that blocks the
  macro's box for rows or halos must be told otherwise.

The DEF of either revision gives the true outline if your floorplanner
reads a DEF.

The stimulator pins stand 0.24 um inside the notch edges, not flush with
them, because the block's router took the notch for an obstruction and a
flush pin for a short. Your wires from the notch must therefore cross the
outline by 0.24 um to reach them.

Pins
====

Every signal pin is a rectangle of 0.20 by 0.72 um on Metal2 on the south
edge and the notch's south edge, and of 0.72 by 0.20 um on Metal3 on the
west edge and the notch's west edge. No pin lies on the north or east edge.
Pins of a group stand at least two tracks apart (0.96 um on Metal2, 0.84 um
on Metal3). Positions below are pin centres from the LEF abstract and the
DEF of run r13, as x along the south edges and y along the west edges. The
ECO revision's DEF has exactly the same pins. Bit order runs west to east on
the south edges and south to north on the west edges. Within a group the
bits are not always in order, and the abstract gives the place of each bit.

Budgets count from the mean clock arrival at the block's port registers,
not from the clock pin, so the hand-off SDC names a register near that mean
as the reference pin. Minimum input delays and output hold requirements are
0 ns. Sign-off times every input as driven by an ``sg13g2_buf_2`` and every
output as loaded with 15 fF. The functional ports keep their budgets in scan
shift. The resets are asynchronous, and each is timed only from its pin to
its own synchronizer, within 8.5 ns and with no clock latency, with no hold
check.

South edge (Metal2)
-------------------

==========================  ====  ===========  ===========  ============  ================
Pins                        Bits  First x, um  Last x, um   Bit order     Budget
==========================  ====  ===========  ===========  ============  ================
``adc0_sample``             12    413.76       424.32       mixed         input 3.4 ns
``dac0_valid``              1     470.40                                  output 3.8 ns
``dac0_code``               8     471.36       478.08       7 to 0        output 3.8 ns
``dac0_channel``            8     479.04       485.76       7 to 0        output 3.8 ns
``adc0_valid``              1     486.72                                  input 3.4 ns
``adc0_frame_start``        1     487.68                                  input 3.4 ns
``adc1_sample``             12    629.76       650.88       mixed         input 3.4 ns
``adc1_valid``              1     732.48                                  input 3.4 ns
``adc1_frame_start``        1     739.20                                  input 3.4 ns
``dac1_valid``              1     940.80                                  output 3.8 ns
``dac1_channel``            8     941.76       948.48       mixed         output 3.8 ns
``dac1_code``               8     949.44       956.16       7 to 0        output 3.8 ns
``rst_n``                   1     987.84                                  asynchronous
``clk``                     1     1046.40                                 period 8.5 ns
``adc2_frame_start``        1     1077.12                                 input 3.4 ns
``adc2_sample``             12    1078.08      1088.64      mixed         input 3.4 ns
``adc2_valid``              1     1089.60                                 input 3.4 ns
``dac2_channel``            8     1639.68      1646.40      mixed         output 3.8 ns
``dac2_valid``              1     1690.56                                 output 3.8 ns
``dac2_code``               8     1854.72      1861.44      7 to 0        output 3.8 ns
``adc3_sample``             12    1921.92      1938.24      mixed         input 3.4 ns
``adc3_valid``              1     2073.60                                 input 3.4 ns
``adc3_frame_start``        1     2077.44                                 input 3.4 ns
``dac3_channel``            8     2305.92      2322.24      mixed         output 3.8 ns
``dac3_valid``              1     2325.12                                 output 3.8 ns
``dac3_code``               8     2510.40      2528.64      mixed         output 3.8 ns
==========================  ====  ===========  ===========  ============  ================

West edge (Metal3)
------------------

Each lane's corrected-sample pins (``correctedL_sample[13:0]``,
``correctedL_blank``, ``correctedL_valid`` and ``correctedL_frame_start``)
form one group of 17 pins with their bits interleaved. The lanes are not in
order along the edge.

==========================  ====  ===========  ===========  ============  ==========================
Pins                        Bits  First y, um  Last y, um   Bit order     Budget
==========================  ====  ===========  ===========  ============  ==========================
``corrected3_*``            17    115.92       136.92       mixed         output 4.6 ns
``corrected2_*``            17    228.48       304.08       mixed         output 4.6 ns
``corrected0_*``            17    440.16       509.88       mixed         output 4.6 ns
``corrected1_*``            17    528.36       581.28       mixed         output 4.6 ns
``cmd_data``                8     1029.00      1034.88      0 to 7        input 25 ns on ``link_clk``
``cmd_valid``               1     1035.72                                 input 25 ns on ``link_clk``
``link_clk``                1     1036.56                                 period 50 ns
``link_rst_n``              1     1037.40                                 asynchronous
``scan_in[7]``, ``[6]``     2     1228.92      1229.76      7, 6          input 8 ns in scan shift
``scan_out``                8     1230.60      1237.32      0 to 7        output 8 ns in scan shift
``scan_en``                 1     1764.00                                 none (see Scan)
``scan_in[5:0]``            6     2022.72      2026.92      5 to 0        input 8 ns in scan shift
==========================  ====  ===========  ===========  ============  ==========================

In mode ``func`` the scan ports carry a budget of 1 ns only so that their
paths stay timed, since nothing drives or samples them in operation.

Notch edges
-----------

The strobe and slot pins lie on the notch's south edge (Metal2, centre
y = 1027.56 um) and the site pins on its west edge (Metal3, centre
x = 1016.52 um), all near the inner corner.

==================  ====  ===================  ================  ============  ==============
Pins                Bits  Edge                 Position, um      Bit order     Budget
==================  ====  ===================  ================  ============  ==============
``stim_strobe``     1     notch south          x 1029.12                       input 3.0 ns
``stim_slot``       3     notch south          x 1037.28 to      0 to 2        input 3.0 ns
                                               1053.12
``stim_site``       5     notch west           y 1040.34 to      0 to 4        input 3.0 ns
                                               1072.26
==================  ====  ===================  ================  ============  ==============

Supplies
========

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1
straps, 2.2 um wide. The straps of each net repeat every 37.8 um and the
two nets alternate every 18.9 um. Straps west of the notch run the full
height, and straps under the notch stop 1.64 um below it. The positions are
strap centres in the DEF and LEF of run r13.

=====  =====  ======================  ==========================================
Net    Count  Centre x, um            y extent, um
=====  =====  ======================  ==========================================
VDD    26     36.03 to 981.03         7.34 to 2060.32 (the first three to 2060.73)
VDD    47     1018.83 to 2757.63      7.34 to 1026.52
VDD    1      1007.12                 1069.11 to 1085.08
VSS    27     17.13 to 999.93         6.93 to 2060.32
VSS    46     1037.73 to 2738.73      6.93 to 1026.52
VSS    1      2751.32                 505.89 to 521.86
=====  =====  ======================  ==========================================

The block assumes that the chip lays horizontal TopMetal2 straps, 10 um
wide, every 100 um from y = 50 um, VDD first and then VSS, so that VDD runs
at y = 50, 250, ..., 2050 um and VSS at y = 150, 350, ..., 1950 um. Its
feed points are the crossings where a TopMetal1 strap of the same net covers
the whole width of a TopMetal2 strap: 521 for VDD and 500 for VSS. The
chip's grid is not known yet, so these straps, and with them the TopMetal2
spacing to the block's shapes, are an assumption. If your grid differs, the
feed points and the figures below must be made again.

Static IR drop of the base at that assumption (sign-off run r13, ideal
supplies at the feed points, 10.31 mW on the workload at the slow corner):

=====  =============  ==========  ==========================================
Net    Drop           Limit       Worst point (um)
=====  =============  ==========  ==========================================
VDD    0.98 mV,       3%          ``macro_clock_buffer_1`` at (964.56, 18.39)
       0.091%
VSS    1.03 mV,       3%          ``clkbuf_0_clk`` at (964.68, 14.74)
       0.095%
=====  =============  ==========  ==========================================

The drop with the chip's straps at twice the pitch (200 um) has not been
run, so no figure exists for it.

Clocks
======

``clk`` enters at the elbow of the south edge and ``link_clk`` on the west
edge. Each SRAM's clock pins take a branch of the tree that is earlier than
its interface registers, to meet the hold time of the macro inputs.

The clock report of the routed base of run r13 gives ``clk`` at the slow
corner only, with wires estimated from the placement:

=====================================  ==========================================
Clock pins of ``clk``, slow corner     Arrival from the ``clk`` pin
=====================================  ==========================================
registers (3,837)                      1.776 to 2.064 ns, mean 1.914 ns,
                                       skew 0.287 ns (limit 0.425 ns)
SRAM clock pins (16 on 12 macros)      0.835 to 1.304 ns, each 0.596 to
                                       1.089 ns ahead of its registers
=====================================  ==========================================

With extracted wires, the route stage's summary of the same base gives the
registers of ``clk`` 1.800 to 2.028 ns at the slow corner (spread 0.227 ns).
The insertion and skew over all registers at the typical and fast corners,
and over all registers of ``link_clk`` at any corner, were not measured.
Sign-off measures the port registers at all three corners, and these are the
arrivals that the port budgets count from:

============  ===========  ===================  ====================  ==============
Clock         Corner       Port registers       Mean arrival, ns      Port skew, ns
============  ===========  ===================  ====================  ==============
``clk``       slow         213                  1.916                 0.156
``clk``       typical      213                  1.225                 0.118
``clk``       fast         213                  0.826                 0.092
``link_clk``  slow         11                   0.470                 0.009
``link_clk``  typical      11                   0.306                 0.009
``link_clk``  fast         11                   0.213                 0.009
============  ===========  ===================  ====================  ==============

The port skew limit is 0.5 ns for ``clk`` and 1.5 ns for ``link_clk`` in
mode ``func``. The worst clock slew inside the block is 95.2 ps at the
typical corner, against sign-off's 150 ps (run r13).

The constraints set no input transition on the clocks. Sign-off times every
input, ``clk`` and ``link_clk`` included, as driven by an ``sg13g2_buf_2``,
so drive each clock pin at least as hard as that cell. The timing models
were written without a driving cell, so their clock-tree delays are tables
of the transition at the pin. Their ``max_transition`` of 2.507 ns is only
the last entry of those tables and not a checked limit. Rising edges from
the hand-off views:

============  ======  ============  ============  ==================  ==================
Clock         View    Pin cap, fF   Transition    Min tree path, ns   Max tree path, ns
============  ======  ============  ============  ==================  ==================
``clk``       slow    12.9          0.0966 ns     0.794               1.925
``clk``       slow    12.9          0.3294 ns     0.899               2.031
``clk``       fast    13.5          0.0966 ns     0.364               0.903
``clk``       fast    13.5          0.3294 ns     0.427               0.965
``link_clk``  slow    19.5          0.0966 ns     0.404               0.436
``link_clk``  slow    19.5          0.3294 ns     0.495               0.527
``link_clk``  fast    22.3          0.0966 ns     0.199               0.220
``link_clk``  fast    22.3          0.3294 ns     0.247               0.268
============  ======  ============  ============  ==================  ==================

The slow view gives ``clk`` a minimum period of 8.348 ns.

Resets
======

``rst_n`` and ``link_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer of their own clock. Both clocks
must run while either reset is asserted, because each reset reaches the far
half of the clock-crossing bridge through that half's clock.

================  ===========  ==============================================
Reset             Minimum low  Clears
================  ===========  ==============================================
``rst_n``         200 ns       the core at once (ports to 0, register file to
                               its reset values), then the bridge's link half
                               within three ``link_clk`` edges
``link_rst_n``    100 ns       the parser and the bridge's link half at once,
                               then the bridge's core half within three
                               ``clk`` edges
================  ===========  ==============================================

When ``rst_n`` rises at least a setup time before a ``clk`` edge, the third
edge after the rise is edge R, the first that samples the ports. Strobes are
taken from R on. The lanes then clear their SRAMs for 512 cycles, so ADC
samples taken at edges R to R + 519 are ignored and give no output, and the
first sample judged by the frame rules is taken at R + 520. On the link
side, with T the later rise of the two resets, the parser takes every byte
sampled at the fifth ``link_clk`` edge after T or later, never one at the
first or second, and may or may not take one at the third or fourth.

While ``scan_en`` is 1, both synchronizers are forced released and neither
reset acts. Keep ``scan_en`` at 0 in operation. The full rules are in the
Hermippe-ASE interface, section Resets.

Scan
====

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
shift on ``clk`` and chain 7 on ``link_clk``, and none inverts. The
lengths come from the scan check's trace of the routed netlist of each
revision, which also holds the stitched order:

=====  ============  ===============  ================
Chain  Clock         Base (r13)       ECO (r14)
=====  ============  ===============  ================
0      ``clk``       548              549
1      ``clk``       548              549
2      ``clk``       548              549
3      ``clk``       548              549
4      ``clk``       548              548
5      ``clk``       548              548
6      ``clk``       549              549
7      ``link_clk``  86               86
all                  3,923            3,927
=====  ============  ===============  ================

The ECO revision splices each of the four flip-flops of its threshold
register into the shortest core chain, so chains 0 to 3 are one longer.

In mode ``scan_shift`` both clocks run at 25 MHz (40 ns), ``scan_en`` is 1,
and ``scan_in`` and ``scan_out`` have budgets of 8 ns. In mode ``func``
``scan_en`` is 0. Both modes hold ``scan_en`` as a constant, so no path
from it is timed and it has no budget of its own. Change ``scan_en`` only
while ``clk`` and ``link_clk`` are stopped, because the delay through its
buffer tree was not reported.

Registers
=========

Configuration arrives as six-byte packets on ``cmd_data``, checked by a
CRC-8, as the Hermippe-ASE interface states in its section Packets. There is
no read command. Only ``rst_n`` resets the registers.

=============  =====================  =============  =====  ==========================================
Address        Field                  Bits           Reset  Takes effect
=============  =====================  =============  =====  ==========================================
0x00 to 0x1F   group G step           data[2:0]      4      at the copy edge of lane G div 8
0x00 to 0x1F   group G blank length   data[13:8]     2      at the copy edge of lane G div 8
0x20 to 0x23   lane L servo gain      data[3:0]      4      at the copy edge of lane L
0x24 (ECO)     outlier threshold k    data[3:0]      15     from the sample at which the write lands
0x24 (base)    reserved                                     a write is taken and has no effect
0x25 to 0xFF   none                                         ignored
=============  =====================  =============  =====  ==========================================

The step, blank length and gain land in shadow registers, which each lane
copies to its active set at its frame boundary (edge F + 5), so a frame runs
with one configuration. A write whose check byte is taken more than 250 ns
before the copy edge applies at that boundary, and one taken after it at the
next.

The ECO's threshold k has no shadow copy. With its check byte sampled at a
``link_clk`` edge at time T, the parser tests the packet at the next
``link_clk`` edge and the bridge launches the request at the edge after,
T + 100 ns. k lands at the fourth or fifth ``clk`` edge strictly after
T + 100 ns, within 150 ns of T. With L the landing edge, every sample taken
at the ADC port at edge L - 2 or later is guarded with the new k, and every
earlier one with the old k, so only the samples of the two ``clk`` cycles of
that window may take either value. k is a start-up setting, and you should
write it before frames run.

Differences between the revisions
---------------------------------

=====================  ==================================  ==================================
Item                   Base (r13)                          ECO (r14)
=====================  ==================================  ==================================
template update        every processed sample in RESUME    skipped for a raw sample of 0 or
                                                           4095, or for ``|x - t|`` of 2^k
                                                           or more
address 0x24           reserved                            threshold k, reset 15
flip-flops             3,923                               3,927
scan chains 0 to 3     548 each                            549 each
placed cells           20,832                              21,029 (197 added, none moved or
                                                           removed, limit 300)
outline, pins,         as delivered                        the base's, 0 changes in
clock tree, placement                                      sign-off's frozen check
hand-off views         abstract, timing models, SDC        DEF, GDS and netlist only
setup, slow corner     +0.188 ns                           +0.180 ns
hold, fast corner      +0.096 ns                           +0.099 ns
=====================  ==================================  ==================================

The cell counts and slacks come from sign-off of runs r13 and r14, with
extracted wires and 5% derates.

Known limitations
=================

* After a link reset in mid-packet, the parser can take a chance match. The
  tail of the cut packet and the head of the next one form a window that
  starts with 0xA5 whenever the tail carries it, and that window passes the
  CRC-8 for 1 in 256 values of the next packet's address. It is then applied
  as a write that was never sent, and the next packet is lost. The parser
  cannot tell such a window from a packet without codes reserved in the
  stream, so you must send at least six bytes other than 0xA5 after a link
  reset, before the first packet. The parser's bench checks that rule, not
  the absence of a chance match (Hermippe-ASE design review, section Known
  limitations).
* The kit's extra DRC rules were not run on either revision. They run on one
  core, took over 20 minutes on this die, and a release run of sign-off
  leaves them out above 10,000 cells, so sign-off ran the main rules only (0
  markers in runs r13 and r14) and did not check density. Run the extra rules and the
  density check at the chip level.
* The chip's TopMetal2 straps are assumed (see Supplies), so the IR drop, the
  feed points and the TopMetal2 spacing to the block rest on that
  assumption until your grid is known.
* The ECO bench cannot show every decision of the guard. At a step of 1 the
  template moves by one or two codes, which stays within one rounding step
  of the corrected sample, so the decisions for d = 2, 3, 4 and 7 at k = 1
  to 3, and some at k up to 5, leave no trace at the outputs. At a step of
  1 the update is also a no-op for d = 1 at k = 0 and 1 and for d = 0 at
  k = 0. The case generator lists each such probe by name and fails on any
  other decision that the outputs do not show (Hermippe-ASE design review,
  section Known limitations).
* The utilization over the L is 51.9% in the base (402,038 um2 of cells and
  1,585,886 um2 of macros, route stage's summary of run r13) and 52.0% in
  the ECO revision, against the 53% that the outline was sized for. The
  outline was frozen with the RTL at 52.8% (run r07, 24,664 cells,
  437,425 um2). The later rework of the base removed cells that had no
  cause, a tie cell for each tied SRAM pin and hold cells on most scan
  inputs, and the outline stayed as frozen, so the block is somewhat larger
  than its cells need.
