======================
Hermippe-ASE interface
======================

Hermippe-ASE has four lanes (L = 0 to 3). Each lane takes one 12-bit ADC
sample per cycle of ``clk`` and returns a corrected sample and, for a
processed sample, an offset-DAC code with its channel. One stimulator port
is shared by the 32 electrode groups, and configuration arrives as packets
on a byte stream clocked by ``link_clk``. This description gives what you
see at the ports and in the registers, so that you can check the block from
its pins. The arithmetic, the scan order and the tracker's full transition
table are given in the Hermippe-ASE specification, in the sections Number
formats, Scan order and Stimulus tracker.

Ports
=====

The top module ``hermippe`` has 231 pins. ``clk`` and ``link_clk`` are
asynchronous to each other. An input budget is the delay outside the block
after the launching clock edge, and an output budget is the time that the
receiver needs before the next edge. Both count from the mean clock arrival
at the port registers. Minimum input delays and output hold requirements
are 0 ns. Every input is driven by an ``sg13g2_buf_2`` and every output
drives 15 fF. The ADC and stimulator inputs go straight into port registers,
and every output on ``clk`` comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 14 16 32

   * - Port
     - Width
     - Direction
     - Clock
     - Block edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - south, at the elbow
     - period 8.5 ns (8.0 ns on the 125 MHz grade), 40 ns in scan shift
     - core clock
   * - ``rst_n``
     - 1
     - in
     - none
     - south, at the elbow
     - asynchronous
     - core reset, active low
   * - ``link_clk``
     - 1
     - in
     -
     - west
     - period 50 ns, 40 ns in scan shift
     - command clock
   * - ``link_rst_n``
     - 1
     - in
     - none
     - west
     - asynchronous
     - link reset, active low
   * - ``adcL_sample``
     - 12
     - in
     - ``clk``
     - south, below lane L
     - input 3.4 ns
     - raw sample s, offset binary (0 to 4095)
   * - ``adcL_valid``
     - 1
     - in
     - ``clk``
     - south, below lane L
     - input 3.4 ns
     - a sample is present at this edge
   * - ``adcL_frame_start``
     - 1
     - in
     - ``clk``
     - south, below lane L
     - input 3.4 ns
     - the sample starts a burst (read only with ``adcL_valid``)
   * - ``stim_strobe``
     - 1
     - in
     - ``clk``
     - notch edges, at the inner corner
     - input 3.0 ns
     - a strobe is present at this edge
   * - ``stim_site``
     - 5
     - in
     - ``clk``
     - notch edges, at the inner corner
     - input 3.0 ns
     - global group G of the strobe
   * - ``stim_slot``
     - 3
     - in
     - ``clk``
     - notch edges, at the inner corner
     - input 3.0 ns
     - pattern slot of the strobe
   * - ``correctedL_sample``
     - 14
     - out
     - ``clk``
     - west
     - output 4.6 ns
     - corrected sample c, two's complement
   * - ``correctedL_blank``
     - 1
     - out
     - ``clk``
     - west
     - output 4.6 ns
     - the sample is blanked
   * - ``correctedL_valid``
     - 1
     - out
     - ``clk``
     - west
     - output 4.6 ns
     - a corrected sample is present
   * - ``correctedL_frame_start``
     - 1
     - out
     - ``clk``
     - west
     - output 4.6 ns
     - copy of the sample's ``adcL_frame_start``
   * - ``dacL_code``
     - 8
     - out
     - ``clk``
     - south, below lane L
     - output 3.8 ns
     - offset-DAC code
   * - ``dacL_channel``
     - 8
     - out
     - ``clk``
     - south, below lane L
     - output 3.8 ns
     - channel n (0 to 255) of the lane that the code belongs to
   * - ``dacL_valid``
     - 1
     - out
     - ``clk``
     - south, below lane L
     - output 3.8 ns
     - a DAC code is present
   * - ``cmd_data``
     - 8
     - in
     - ``link_clk``
     - west
     - input 25 ns
     - command byte
   * - ``cmd_valid``
     - 1
     - in
     - ``link_clk``
     - west
     - input 25 ns
     - a byte is present at this edge
   * - ``scan_en``
     - 1
     - in
     - none
     - west
     - none set
     - shift enable of every chain, 0 in functional operation
   * - ``scan_in``
     - 8
     - in
     - the chain's own
     - west
     - input 8 ns in scan shift
     - chain inputs
   * - ``scan_out``
     - 8
     - out
     - the chain's own
     - west
     - output 8 ns in scan shift
     - chain outputs, 0 until the chains are stitched

Lane 0's ADC and DAC pins are furthest west. There are eight scan chains,
seven shifted by ``clk`` and one by ``link_clk``.

Sample path
===========

Rising edges of ``clk`` are counted. A sample is taken at edge e when
``adcL_valid`` is 1 at that edge, and ``adcL_sample`` and
``adcL_frame_start`` are read with it. The corrected sample of a sample
taken at edge e is loaded into the corrected-sample port registers at edge
e + 5, and its DAC code, if it has one, into the DAC port registers at edge
e + 6. Every sample that is not ignored (see Resets) gives exactly one
corrected sample, in order, and ``correctedL_frame_start`` repeats the
sample's frame start. A frame of 256 samples on consecutive cycles therefore
returns its last DAC code 261 cycles after its first sample.

``correctedL_valid``, ``correctedL_frame_start`` and ``dacL_valid`` are 1
only in a cycle that carries an output. ``correctedL_sample``,
``correctedL_blank``, ``dacL_code`` and ``dacL_channel`` hold their last
values between outputs. Every output is 0 from the assertion of ``rst_n``
until the port's first output after it. The reset clears the port registers
as soon as ``rst_n`` falls, without waiting for a ``clk`` edge, so a reset
asserted in mid-frame takes the ports to 0 at once, and they stay at 0
while it is asserted and after its release until their first output.

Frames and bursts
-----------------

Each lane judges its own port by the rules below.

* A sample with ``adcL_frame_start`` = 1 starts a burst at its edge S. The
  position of a sample counts the burst's samples from 0, and the position
  gives the channel through the scan order.
* The burst continues while samples follow with at most three empty cycles
  between them. It ends at edge F, which is the edge of its 256th sample,
  the edge of its fourth consecutive empty cycle, or the edge of the next
  frame start, whichever comes first.
* The burst is accepted as a frame when at least 32 consecutive empty
  cycles precede S and the lane has finished its SRAM clear. A frame that
  ends before its 256th sample is a short frame, and its samples are
  processed like those of a full frame.
* Every other burst is rejected. A sample that belongs to no burst is a
  stray sample. Samples of rejected bursts and stray samples are not
  processed.

A burst owns a boundary sequence unless it starts at or before edge F + 24
of the last burst that owned one, and this includes a start that ends the
burst in progress. Such a burst is always rejected, because it cannot meet
the gap rule. An accepted frame always owns its sequence, and a rejected
burst can own one too. Edge F + 5 of an owning burst is the lane's copy
edge, at which its configuration changes (see Configuration). Edge F + 6 is
the lane's tracker update, at which the tracker advances the lane's eight
groups, and by edge F + 24 the sequence has written back and loaded the
templates. A burst that owns no sequence changes neither the configuration
nor the tracker.

Results of a sample
-------------------

A processed sample is treated by the state of its group after edge e + 2.

.. list-table::
   :header-rows: 1
   :widths: 22 10 24 14 14 16

   * - Sample
     - Blank flag
     - Corrected sample
     - Template
     - Servo word
     - DAC code
   * - processed, group in RESUME
     - 0
     - (x - t + 8) >>> 4
     - updated
     - updated
     - from the new word
   * - processed, group in IDLE
     - 0
     - s - 2048
     - kept at 0
     - updated
     - from the new word
   * - processed, group in FREEZE or BLANK
     - 1
     - (x - t + 8) >>> 4
     - kept
     - kept
     - from the stored word
   * - not processed
     - 1
     - s - 2048
     - not read
     - not read
     - none

Here x = (s - 2048) * 16 and t is the group's running template in Q12.4.
At each tracker update the lane loads the running template of every group
that is in RESUME after the update with the stored template of its slot and
phase, and that of every other group with 0. RESUME samples then update it
as the specification's Number formats section states, and the next boundary
sequence writes it back to the address that it was loaded from. After a
core reset every stored template is 0.

The servo word a of a channel is 32 bits, two's complement, and is 0 after
a core reset. An update gives a' = clamp(a + c * 2^gain, -2^31, 2^31 - 1)
with the lane's active gain. The DAC code is ``{~a'[31], a'[30:24]}``, where
a' is the word after the sample, so a word of 0 gives code 128.
``dacL_channel`` is the sample's channel.

Stimulus strobes
================

A strobe is an edge at which ``stim_strobe`` is 1. ``stim_site`` names the
global group G, which is local group G mod 8 of lane G div 8, and
``stim_slot`` names the pattern slot. A strobe sampled at edge n takes
effect at edge n + 2. Every sample of group G taken at edge n or later is
frozen (blank flag set).

From then on the group advances one phase at each tracker update of its
lane. Its sequence is as follows, where B is the group's active blank length
at each update:

* Phase 0 is the first owning burst of the lane whose last sample is taken
  at edge n or later. The group is in FREEZE until that burst's update.
* Phases 1 to B are in BLANK.
* Phases B + 1 to 63 are in RESUME, with the template of the strobe's slot
  and of the phase.
* After phase 63 the group is in IDLE.

Samples of bursts that own no sequence never count as phase 0. A group with
B = 0 goes from phase 0 straight to RESUME, and a group with B = 63 goes
from BLANK straight to IDLE.

Configuration
=============

Packets
-------

A packet is six bytes, each taken at a rising edge of ``link_clk`` at which
``cmd_valid`` is 1. Edges with ``cmd_valid`` = 0 take no byte, so a packet
may have gaps.

====  ===========  ==================================
Byte  Field        Value
====  ===========  ==================================
0     sync         0xA5
1     destination  0x3C for this block
2     address      register address
3     data high    data[15:8]
4     data low     data[7:0]
5     check        CRC-8 of bytes 0 to 4
====  ===========  ==================================

The CRC-8 has the polynomial 0x07, an initial value of 0, no reflection and
no final inversion. Over A5 3C 00 02 04 it is 0x69.

The parser keeps the last six bytes taken and counts the bytes taken since
its reset or its last valid packet. From the sixth byte of that count on,
it tests the window at every byte. A window passes when its byte 0 is 0xA5
and its byte 5 is the CRC-8 of its bytes 0 to 4. A window that passes is a
valid packet whatever its destination, and the count returns to 0, so none
of its bytes is tested again. A valid packet for 0x3C is a write, and every
other packet is dropped. There is no read command.

The parser tests windows on every byte it takes, so a window can pass by
chance wherever the bytes it sees are not whole packets: after either reset,
which can restart the parser in the middle of a packet, and after a packet
received with a byte corrupted, lost or added. When the tail of such a
packet holds 0xA5, the window that spans its tail and the head of the next
packet passes the check 1 time in 256. That window is a valid packet, so it
writes a value that was never sent when its destination byte is 0x3C, and
in every case the count returns to 0 and the next packet is lost. No CRC-8
framing without codes reserved in the stream can avoid this. Send at least
six bytes other than 0xA5 after either reset, before the first packet.

Registers
---------

Only ``rst_n`` resets the registers. Address 0x00 + G holds both
fields of group G, so one write sets both. Data bits that the table does not
list are ignored.

.. list-table::
   :header-rows: 1
   :widths: 13 15 10 7 30 25

   * - Address
     - Field
     - Bits
     - Reset
     - Effect
     - Takes effect
   * - 0x00 to 0x1F (group G)
     - step
     - data[2:0]
     - 4
     - the shift of the group's template update (0 to 7)
     - at the copy edge of lane G div 8
   * - 0x00 to 0x1F (group G)
     - blank length
     - data[13:8]
     - 2
     - B, the number of BLANK phases (0 to 63)
     - at the copy edge of lane G div 8, and used by the update one edge
       later
   * - 0x20 to 0x23 (lane L)
     - servo gain
     - data[3:0]
     - 4
     - the lane's servo gain (0 to 15)
     - at the copy edge of lane L
   * - 0x24, base revision
     - none
     -
     -
     - reserved, a write is taken and has no effect
     -
   * - 0x24, ECO revision
     - outlier threshold k
     - data[3:0]
     - 15
     - a sample whose raw value is 0 or 4095, or whose error x - t has a
       magnitude of at least 2^k, does not update the template
     - from the sample at which the write lands (see below)
   * - 0x24, metal-only revision and 125 MHz grade
     - outlier threshold k
     - data[3:0]
     - 15
     - at k = 15 every sample updates the template, as in the base; at k =
       0 to 14 as in the ECO revision
     - from the sample at which the write lands (see below)
   * - 0x25 to 0xFF
     - none
     -
     -
     - ignored
     -

A write reaches the register file in packet order and lands in a shadow
register, except the ECO's threshold, which has none. At its copy edge a
lane's active set (the step and blank length of its eight groups and its gain)
takes the shadow values held before the edge. A lane therefore runs every
sample of a frame with one configuration, and it runs with the reset values
until its first copy after a core reset. A later write to an address
replaces an earlier one that its lane has not copied yet.

Resets
======

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer of its own clock. The bridge between the
clocks is one reset domain, in which each reset clears its own half at once
and reaches the other half through that half's clock. While ``scan_en`` is
0, both clocks must run continuously, in and out of reset. They stop only
around a change of ``scan_en`` (Hermippe-ASE integration notes, section
Scan).

.. list-table::
   :header-rows: 1
   :widths: 15 12 45 28

   * - Reset
     - Minimum low
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 200 ns
     - at once every core register and output (the ports to 0, the
       pipelines, the tracker with every group to IDLE and every running
       template to 0, the register file to its reset values and the
       bridge's core half), then the bridge's link half within three
       ``link_clk`` edges, which holds the parser in reset. After the
       release the lanes clear their SRAMs.
     - the parser's state until the bridge's link half is cleared
   * - ``link_rst_n`` alone
     - 100 ns
     - at once the parser and the bridge's link half, then the bridge's
       core half within three ``clk`` edges
     - the register file, the tracker and every lane, whose ports go on
       working
   * - both
     - each its own
     - all of the above
     -

A packet in flight at either reset is dropped and never applied later. The
parser then starts afresh in the middle of the stream, so the six bytes of
Packets are needed after either reset. The bridge launches a write two
``link_clk`` edges (100 ns) after the edge that samples its check byte, and
the write lands in the register file at the fourth or fifth ``clk`` edge
after the launch, by 143 ns after the check byte. A link reset that falls
less than 150 ns after a write's check byte leaves the register with either
its old value or the value that was sent, and an earlier write has landed.

Release
-------

When ``rst_n`` rises at least a setup time before a ``clk`` edge, the third
edge after the rise is edge R. R is the first edge that samples the ports
and the first at which a core register changes, and strobes are taken from
R on. The lanes then
clear every template and servo word, which takes 512 cycles. Samples taken
at edges R to R + 519 are ignored and give no output, and the first sample
that the frame rules judge is taken at edge R + 520. The gap rule counts
empty cycles from edge R, and an ignored sample restarts the count like any
other sample.

The one-macro derivative (``hermippe_1k``) clears 1,024 template words a
lane, so its ``clear_done`` rises at edge R + 1,032. Its samples taken at
edges R to R + 1,031 are ignored, and its first sample that the frame rules
judge is taken at edge R + 1,032. This is the one change at its ports
against the low-power level, whose ports are the metal-only revision's.

On the link side, let T be the later rise of the two resets. The parser
takes every byte sampled at the fifth ``link_clk`` edge after T or later,
never one sampled at the first or second edge after T, and may or may not
take one sampled at the third or fourth.

While ``scan_en`` is 1, the output of both reset synchronizers is forced
released, so neither reset acts. Keep ``scan_en`` at 0 in functional
operation.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one edge,
address or resource. Where it says either, the order is free and a check
must accept both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A strobe at a frame boundary
     - Phase 0 follows the rule in Stimulus strobes, so a strobe sampled at
       the edge of a frame's last sample still makes that frame phase 0. A
       strobe sampled at edge F + 4 takes effect at the tracker update and
       wins over it. The group is then in FREEZE at phase 0 with the new
       slot, and its running template is loaded with 0.
   * - A strobe during the write-back or load
     - The group enters FREEZE at phase 0 at the effect edge. The
       write-back of the frame that ended still uses the slot and phase
       that the frame was processed with, and the loads fixed at the
       tracker update still happen. A group frozen after the update
       therefore keeps its loaded template, not 0, for the blanked samples
       of its next frame.
   * - Two strobes for one group on consecutive edges
     - The group's samples are frozen from the first strobe's edge. The
       later strobe counts, so its slot is used and phase 0 is decided by
       its edge. Strobes for different groups act independently.
   * - A configuration write near a lane's copy edge
     - A write whose check byte is taken more than 250 ns before the copy
       edge is applied at that boundary, and one whose check byte is taken
       after the copy edge is applied at the next boundary. In between it
       is applied at either. Each shadow register belongs to one lane, so
       only that lane's copy edge counts.
   * - A write to the ECO's threshold during a frame
     - k lands at the fourth or fifth ``clk`` edge strictly after the
       ``link_clk`` edge that follows the one after the check byte (T +
       100 ns for a check byte taken at T). With the landing edge L, every
       sample taken at the ADC port at edge L - 2 or later is guarded with
       the new k, and every earlier one with the old k. Only the samples of
       the two ``clk`` cycles of that window may take either value.
   * - Both ports of a lane's servo SRAM on one word
     - Cannot occur. Only processed samples access the servo SRAM, and the
       gap rule keeps a channel's next read at least 30 cycles after its
       write. The servo wrapper asserts it.
   * - A frame start in mid-frame
     - The start ends the burst in progress at F = S. That burst is a short
       frame if it was accepted, and it runs its sequence if it owns one.
       The new burst owns no sequence and is rejected, so its samples leave
       blanked with c = s - 2048 and no DAC code until it ends by the burst
       rules. Each later start is judged by its own gap.
   * - A frame start during the SRAM clear
     - A frame start among the ignored samples is ignored like them,
       starts no burst and restarts the gap count. The samples that follow
       it after the clear, up to the next frame start, are stray.
   * - A packet that completes while the bridge is busy
     - Cannot occur. The bridge's round trip takes at most five
       ``link_clk`` cycles, and the next valid packet needs six more
       bytes and so six more edges. A packet that found the bridge busy would be dropped.
   * - A write to a reserved or unknown address
     - The packet is valid and resets the parser's count, and the write
       changes nothing.
