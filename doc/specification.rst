==========================
Hermippe-ASE specification
==========================

Hermippe-ASE removes stimulation artifacts from the 1,024 recording channels
of the neural interface chip and tracks the amplifier offset of every channel.
It is one flat block in IHP SG13G2. The core runs on ``clk`` at 117.6 MHz
(8.5 ns) and the command path on ``link_clk`` at 20 MHz. This document is the
plan that the RTL, the reference model and the testbench are written from.
The port-level behaviour is restated for verification in the interface
description.

The block has ``LANES`` = 4 identical lanes. Each lane owns 256 channels in
eight electrode groups of 32, takes one 12-bit sample per cycle from its ADC
port, subtracts a per-group artifact template, and returns a 14-bit corrected
sample and an 8-bit offset-DAC code for every channel. One shared stimulus
tracker decides for each of the 32 groups whether its samples are frozen,
blanked or corrected. Configuration arrives as packets on the downlink command
stream.

Units
=====

======================  ==========================================  ===========================================================
Unit                    Modules                                     Job
======================  ==========================================  ===========================================================
Sample ingest           ``sample_ingest``                           port registers, frame and burst rules, scan-order table, x
Stimulus tracker        ``stimulus_tracker``, ``group_sequencer``   strobe decode, 32 group state machines and phase counters
Template engine         ``template_engine``, ``template_error``     eight running templates, the one-cycle loop, d = x - t
Template store          ``template_store``                          two 512x64 SRAMs, write-back and load, clear after reset
Offset servo            ``offset_servo``                            one 256x32 two-port SRAM, integrator, DAC code
Output stage            ``sample_output``, ``dac_output``           transport and port registers
Command path            ``command_parser``, ``config_bridge``,      packet framing and CRC, clock crossing, register file
                        ``config_registers``
Wrappers                ``sram_512x64``, ``sram_256x32``,           every macro, clock gate and synchronizer
                        ``sram_512x32``, ``clock_gate``,
                        ``sync_bits``, ``reset_sync``
======================  ==========================================  ===========================================================

The template engine, template store, offset servo and output stage are
instantiated once per lane. ``sram_512x32`` serves the servo of a two-lane
build (512 channels per lane) and is not instantiated at four lanes. The
one-macro derivative's store holds one 1024x64 SRAM in the wrapper
``sram_1024x64`` in place of the two 512x64 (see One-macro derivative).

Number formats
==============

A raw sample ``s`` is 12-bit offset binary (0 to 4095, mid-scale 2048). Every
quantity of the loop is in Q12.4, two's complement.

=========  ==========  =============================================================
Quantity   Width       Definition
=========  ==========  =============================================================
x          16 signed   ``(s - 2048) * 16``, range -32768 to 32752
t          16 signed   running template of the sample's group
d          17 signed   ``x - t``, range -65520 to 65520
c          14 signed   corrected sample ``(d + 8) >>> 4``, range -4095 to 4095
t'         16 signed   updated template ``t + (d >>> n)``, n = the group's step
=========  ==========  =============================================================

``>>>`` is an arithmetic shift, so it rounds toward minus infinity. The update
always lies between t and x, so t stays within the range of x and never
overflows. The loop computes t' in the reassociated form

    t' = t - (t >>> n) + (x >>> n) - b,  with b = 1 when x mod 2^n < t mod 2^n,

which equals ``t + ((x - t) >>> n)`` for every input. The corrected sample of a
sample that is not processed (see Frames and bursts) is ``s - 2048``, which is
also the value that the formula gives with t = 0.

Scan order
==========

The front end delivers the 256 channels of a lane in a fixed order. Position
``p`` (0 to 255) of a frame is split into a round ``r = p div 32`` and a slot
``q = p mod 32``. Channel ``n`` of a lane belongs to group ``n div 32``, and its
index in the group is ``n mod 32``.

* For q = 0 to 3, the group is g = r and the index is 4r + q.
* For q = 4 to 31, let m = q - 4, u = m mod 7 and v = m div 7. The group is
  g = (r + 1 + u) mod 8 and the index is 4r + v.

The channel is ``n = 32 g + index``. Every round therefore opens with a run of
four consecutive samples of one group, which is the case that forces the
template loop to close in one cycle, and then visits the other seven groups in
turn. The first round reads as follows (group and index of each position):

======  ========  ======  ========  ======  ========  ======  ========
p       g, index  p       g, index  p       g, index  p       g, index
======  ========  ======  ========  ======  ========  ======  ========
0       0, 0      8       5, 0      16      6, 1      24      7, 2
1       0, 1      9       6, 0      17      7, 1      25      1, 3
2       0, 2      10      7, 0      18      1, 2      26      2, 3
3       0, 3      11      1, 1      19      2, 2      27      3, 3
4       1, 0      12      2, 1      20      3, 2      28      4, 3
5       2, 0      13      3, 1      21      4, 2      29      5, 3
6       3, 0      14      4, 1      22      5, 2      30      6, 3
7       4, 0      15      5, 1      23      6, 2      31      7, 3
======  ========  ======  ========  ======  ========  ======  ========

The full table is generated by ``model/scan_order.py`` and used by the RTL
through ``rtl/scan_order_table.svh``, which that script writes.

Electrode group numbering
-------------------------

The stimulator names a site by a global group number ``stim_site`` (0 to 31).
Global group G is local group ``G mod 8`` of lane ``G div 8``, so its channels
are ``32 (G mod 8)`` to ``32 (G mod 8) + 31`` of that lane.

Pipeline
========

Stages count from the clock edge that samples the ADC port. A sample taken at
edge e is in stage Pn during the cycle after edge e + n.

=====  ===============================================  ==================================================
Stage  Corrected-sample path                            Servo path
=====  ===============================================  ==================================================
P0     ADC port registers                               
P1     position, burst state, channel and group, x,     servo read address registered
       the group's step, one-hot group
P2     the loop: select t, update, d = x - t            servo SRAM read on port A
P3     corrected sample and blank flag registered       read data registered at the SRAM pins
P4     transport toward the west edge                   integrator update, DAC code, write on port B
P5     corrected-sample port registers                  DAC code transport
P6                                                      DAC port registers
=====  ===============================================  ==================================================

A sample taken at edge e leaves on the corrected-sample port at edge e + 5 and
its DAC code at edge e + 6. The latency is 5 cycles against a limit of 7. A
frame of 256 samples occupies 256 consecutive cycles at every lane, so the four
lanes return 1,024 corrected samples in 256 cycles, and the last DAC code of a
frame leaves 261 cycles (2,218.5 ns) after the first sample, against the limit
of 6 us.

The loop
--------

The loop holds the eight running templates of the lane in registers. In P2 it
selects the template of the sample's group by the one-hot group from P1,
forms t' in the reassociated form, and writes t' back when the write enable is
set. The terms ``x >>> n`` and ``x mod 2^n`` are formed in P1. The write enable
is the AND of the sample's ``process`` flag (an accepted frame) and the
group's RESUME bit, which comes straight from the tracker's state register
without a register between them. In the same cycle ``template_error`` forms
d = x - t from the selected t, and P3 registers c and the blank flag.

The template registers take a multiplexer enable, not a clock gate, because
the enable arrives late in the cycle.

Frames and bursts
=================

Each lane judges its ADC port on its own. A sample is a cycle with
``adcL_valid`` = 1. A sample with ``adcL_frame_start`` = 1 starts a burst.

* A burst continues while samples keep arriving with gaps of at most three
  cycles. Positions count the burst's samples from 0.
* A burst ends at its 256th sample, at the fourth consecutive cycle without a
  sample, or at the next frame start. The edge at which it ends is called F:
  the edge of the 256th sample, the edge of the fourth empty cycle, or the edge
  of the next frame start.
* A burst is accepted as a frame when at least 32 consecutive cycles without a
  sample precede its first sample (the gap rule) and the lane has finished its
  SRAM clear. A frame that ends before 256 samples is a short frame. Its samples
  were processed normally.
* A burst that breaks the gap rule is rejected. Its samples are not processed.
* A sample that belongs to no burst is a stray sample, and is not processed.
* Samples that arrive while the lane clears its SRAMs after reset are ignored
  and produce no output.

A processed sample updates its group's template and its channel's servo word
as described below and produces a DAC code. The output ports are registers.
``correctedL_valid``, ``correctedL_frame_start`` and ``dacL_valid`` are 1 only
in a cycle that carries an output, and the other output bits hold their last
values between outputs (all zero after reset). A sample that is not processed
leaves the corrected-sample port with ``c = s - 2048`` and the blank flag set,
reads and writes no SRAM, and produces no DAC code. Every sample that is not
ignored produces exactly one corrected sample, and ``correctedL_frame_start``
repeats the input's frame start.

Boundary sequence
-----------------

After a burst ends, the lane runs its boundary sequence. It copies the
lane's shadow configuration to its active set, advances the tracker for the
lane's eight groups, writes back the running templates of the frame and loads
the templates of the next frame. The sequence occupies the edges F + 1 to
F + 24, and its observable edges are fixed:

==========  ==================================================================
Edge        Action
==========  ==================================================================
F + 5       the lane's active configuration takes the shadow values held
            before this edge
F + 6       the tracker update of the lane's groups; the set of groups to be
            loaded and their addresses are fixed here
F + 24      the latest edge at which the sequence ends
==========  ==================================================================

A burst that starts at an edge S with S <= F + 24 of the previous burst that
owns a sequence, including a start that ends the burst in progress, is merged
with that sequence: it is rejected and gets no sequence of its own. Every
other burst owns a sequence, rejected or not, so that the artifact phase
advances once for each frame period and a lane recovers at its next good
frame with the correct phase. An accepted frame always owns its sequence,
because the gap rule puts its start after F + 28 of the previous burst. The
copy edge comes after the last sample of a frame has left P4, where the servo
reads the gain, so every sample of a frame sees one set of values.

A burst that owns a sequence is called an owning burst.

Stimulus tracker
================

The tracker holds for each of the 32 groups a state, a phase (0 to 63), the
slot of the sequence in progress, a newly latched slot and a ``seen`` flag.
``stim_strobe``, ``stim_site`` and ``stim_slot`` are sampled in port registers.
A strobe sampled at edge n takes effect at edge n + 2: the group enters FREEZE
with phase 0, latches ``stim_slot`` as its new slot and clears ``seen``.
Samples of that group taken at edge n or later are therefore frozen, and the
freeze decision gates the loop's write enable in the same cycle.

``seen`` is set at the end of every cycle in which a sample of an owning burst
of the group's lane is in P2 while the group is in FREEZE. A strobe that takes
effect at the same edge clears it, so the strobe wins. So a frame is the
group's phase 0 when a strobe is sampled no later than the frame's last
sample. A strobe that falls between frames makes the next frame phase 0.

At its lane's tracker update (edge F + 6) each group that takes no strobe at
that edge moves as follows. B is the group's active blank length.

=======================  ================================  ==================
State before             Condition                         State after, phase
=======================  ================================  ==================
IDLE                     (always)                          IDLE, 0
FREEZE                   ``seen`` = 0                      FREEZE, 0
FREEZE                   ``seen`` = 1, B >= 1              BLANK, 1
FREEZE                   ``seen`` = 1, B = 0               RESUME, 1
BLANK, phase p           p + 1 <= B                        BLANK, p + 1
BLANK, phase p           p + 1 > B, p + 1 <= 63            RESUME, p + 1
BLANK, phase p           p = 63                            IDLE, 0
RESUME, phase p          p <= 62                           RESUME, p + 1
RESUME, phase p          p = 63                            IDLE, 0
=======================  ================================  ==================

When the group leaves FREEZE, its slot takes the latched new slot. A strobe
that takes effect at the tracker update edge wins over the update. A second
strobe for the same group restarts the sequence with its own slot, so of two
strobes on consecutive cycles the later one counts.

Legal transitions
-----------------

A transition is the pair of states before and after a strobe's effect edge or
a tracker update edge. The twelve legal pairs are listed below; the testbench
covers one bin for each, and the other four (IDLE to BLANK, IDLE to RESUME,
FREEZE to IDLE, RESUME to BLANK) are illegal.

===  ================  =================================================
Bin  Transition        Cause
===  ================  =================================================
1    IDLE to IDLE      tracker update
2    IDLE to FREEZE    strobe
3    FREEZE to FREEZE  strobe, or tracker update with ``seen`` = 0
4    FREEZE to BLANK   tracker update, ``seen`` = 1, B >= 1
5    FREEZE to RESUME  tracker update, ``seen`` = 1, B = 0
6    BLANK to BLANK    tracker update, phase + 1 <= B
7    BLANK to RESUME   tracker update, phase + 1 > B, phase < 63
8    BLANK to IDLE     tracker update, phase 63 (B = 63)
9    BLANK to FREEZE   strobe
10   RESUME to RESUME  tracker update, phase <= 62
11   RESUME to IDLE    tracker update, phase 63
12   RESUME to FREEZE  strobe
===  ================  =================================================

Treatment of samples by state
-----------------------------

Samples of a group in FREEZE or BLANK leave with the blank flag set, do not
update the template and hold the servo word. Their corrected value is still
``(x - t + 8) >>> 4`` with the group's running template. Samples of a group in IDLE or
RESUME leave with the blank flag clear and update the servo word. Only a group
in RESUME updates its template. The running template of every group that is
not in RESUME after the tracker update is loaded with zero, so an IDLE group's
output is ``s - 2048``. A group frozen in the middle of a RESUME frame keeps
the template that it had reached.

Template store
==============

On the four-lane levels up to the low-power level, each lane keeps a
template for every group, slot (8) and phase (64) in two 512x64 single-port
SRAMs, and the one-macro derivative keeps them in one 1024x64 SRAM (see
One-macro derivative). Template (group, slot, phase) lies in macro
``group[2]``, at word ``{group[1:0], slot, phase[5:2]}``, in the 16-bit field
``phase[1:0]`` (bits 16 f + 15 to 16 f). Writes use the bit mask to change one
field.

At the tracker update each group that enters or stays in RESUME is marked for
loading, with the address of its new slot and phase. The sequence then writes
back the running template of every group that was loaded for the frame that
just ended, to the address that it was loaded from, and loads the marked
groups. A strobe during the sequence changes the group's state but neither the
write-back nor the load, so the write-back always uses the slot and phase that
the frame was processed with.

Offset servo
============

Each channel has a 32-bit servo word, the integrator ``a`` in two's
complement, at address ``channel`` of the lane's 256x32 two-port SRAM. The
word is read on port A in P2 and written on port B in P4. For a processed
sample whose blank flag is clear,

    a' = clamp(a + c * 2^gain, -2^31, 2^31 - 1)

with ``gain`` the lane's active servo gain (0 to 15), and ``a'`` is written
back. A processed sample with the blank flag set writes nothing. The DAC code
of a processed sample is ``{~a'[31], a'[30:24]}`` where ``a'`` is the word
after this sample (the stored word when nothing is written), so a cleared word
gives code 128. ``dacL_channel`` carries the channel and ``dacL_valid`` is set
for each processed sample.

A channel's word is read once a frame and written two cycles later. The gap
rule keeps the next read of any channel at least 30 cycles after its write,
and a sample that is not processed does not access the SRAM, so the two ports
never address one word in the same cycle. The wrapper asserts this.

Configuration
=============

Register map
------------

Writes carry an 8-bit address and 16 data bits. Fields not listed are ignored.

=============  ==================  ==========================  ===========
Address        Register            Field                       Reset
=============  ==================  ==========================  ===========
0x00 to 0x1F   group G = address   step, data[2:0]             4
                                   blank length, data[13:8]    2
0x20 to 0x23   lane L = addr-0x20  servo gain, data[3:0]       4
0x24           outlier threshold   k, data[3:0] (ECO levels)   15
=============  ==================  ==========================  ===========

Other addresses are ignored. A reset of the core returns the shadow registers
and every lane's active set to the reset values, so the first frame after a
reset runs on them. In the base revision address 0x24 is reserved:
a write to it is accepted and has no effect. In the ECO revision k = 0 to 15
sets the outlier guard's threshold. In the metal-only revision of release 1.2
k = 15 turns the guard off, and k = 0 to 14 set the threshold as in the ECO
revision.

Writes land in the shadow registers. At its copy edge (F + 5) each lane copies
the shadow fields of its eight groups and its own gain to its active set, so a
write takes effect at a frame boundary and never between two samples of a
frame. The copy takes the shadow values that the register file held before the
copy edge. A write whose CRC byte is sampled on ``link_clk`` more than 250 ns
before a lane's copy edge is applied at that boundary. A write whose CRC byte
is sampled after the copy edge is applied at the next one. In between it may
apply at either.

Packets
-------

A packet is six bytes on ``cmd_data``, each taken at a ``link_clk`` edge at
which ``cmd_valid`` = 1:

====  ===========  ============================
Byte  Field        Value
====  ===========  ============================
0     sync         0xA5
1     destination  0x3C for this block
2     address      register address
3     data high    data[15:8]
4     data low     data[7:0]
5     check        CRC-8 over bytes 0 to 4
====  ===========  ============================

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of
0, no reflection and no final inversion. Over the bytes A5 3C 00 02 04 it is
0x69.

The parser keeps the last six bytes and a count of the bytes taken since its
reset or since its last valid packet. When the count reaches six, and at every
byte after that, it tests the window: byte 0 equals the sync byte and byte 5
equals the CRC of bytes 0 to 4. A window that passes is a valid packet
whatever its destination, and the count returns to zero, so none of its six
bytes can be part of a later packet. A valid packet for this block is handed
to the bridge; one for another destination is dropped. The sliding test at
every byte position means that a false lock on data cannot hold the parser
beyond one window, and the discard after a valid packet means that two valid
packets cannot overlap.

Because the test runs on every byte taken, a window can pass by chance
wherever the bytes are not whole packets: after either reset, which can
restart the parser in the middle of a packet, and after a packet received
with a byte corrupted, lost or added. The Hermippe-ASE interface, section
Packets, gives this chance match, what it writes and loses, and the rule
that the sender follows after either reset.

Clock crossing
--------------

``config_bridge`` carries a write from ``link_clk`` to ``clk`` as a toggle
request with held data. The core half synchronizes the request through three
stages, writes the shadow register on the toggle and returns the toggle as an
acknowledge, which the link half synchronizes through two stages. The round
trip takes at most five ``link_clk`` cycles, less than the six bytes of the
next valid packet, so no packet finds the bridge busy. A packet that did would
be dropped.

Clocks and resets
=================

``clk`` and ``link_clk`` are asynchronous. ``rst_n`` and ``link_rst_n`` are
active low, asserted asynchronously and released through a two-stage
``reset_sync`` of their own clock. Each ``reset_sync`` output is forced
released while ``scan_en`` = 1, so that shifting through its flip-flops cannot
reset a domain.

=====================  =================================  =================================
Reset                  Clears                             Leaves
=====================  =================================  =================================
``rst_n`` alone        the whole core domain: ports,      the parser's own state until the
                       pipelines, tracker, register file  bridge's link half is reset
                       (to reset values), the bridge's    through its synchronizer
                       core half; then the SRAM clear
``link_rst_n`` alone   the parser and the bridge's link   the register file, the tracker
                       half; the bridge's core half       and every lane
                       through a ``clk`` synchronizer
both                   everything above
=====================  =================================  =================================

The Hermippe-ASE interface, section Resets, states when the clocks must run
and when they may stop.

The bridge is one reset domain. Each reset clears its own half of the bridge
asynchronously and reaches the other half only through that half's clock
synchronizer, so the other half is cleared at a clock edge and never between
two edges. The request synchronizer in the core half has one more stage than
the reset synchronizer, so a request toggle that a link reset causes can never
reach the register file before the synchronized reset blocks it. The held
address and data have no reset and stay stable while a write completes. The
parser takes no byte until both halves are out of reset, so a packet in flight
at either reset is dropped and never applied later, and the register file
holds either its old value or the value that was sent. The parser then starts
afresh in the middle of the stream, so the interface's rule for the bytes
after a reset (Hermippe-ASE interface, section Packets) holds after either
reset.

Minimum reset lengths
---------------------

=================  ==============  ======================================================
Reset              Minimum low     What it must clear
=================  ==============  ======================================================
``rst_n``          200 ns          the bridge's link half through its two-stage
                                   synchronizer (up to three ``link_clk`` edges) with one
                                   edge of margin; the core domain clears at once
``link_rst_n``     100 ns          two ``link_clk`` edges; the bridge's core half through
                                   its ``clk`` synchronizer needs three ``clk`` edges
=================  ==============  ======================================================

Release
-------

When ``rst_n`` rises at least a setup time before a ``clk`` edge, the
synchronizer's stages take the rise at that edge and the next one, and the
third edge after the rise, called R, is the first that samples the ports and
the first at which the core's registers change. Strobes are accepted from edge
R. The lanes then clear every SRAM word to zero, which takes 512 cycles on
the four-lane levels up to the low-power level. ADC samples taken at edges R
to R + 519 are ignored and produce no output, and the first sample that is
judged by the frame rules is taken at edge R + 520. The one-macro
derivative clears 1,024 words and judges samples from edge R + 1,032 (see
One-macro derivative). The
gap rule counts from edge R, and an ignored sample restarts the count like any
other sample. On the link side, let T be the later of the two rises. A byte sampled at the
fifth ``link_clk`` edge after T or later is taken by the parser, a byte sampled
at the first or second edge after T never is, and bytes in between may or may
not be taken.

Scan
====

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL, with the
outputs tied low until the layout flow stitches the chains. Eight chains are
stitched by location after the first global placement: seven on ``clk`` and
one on ``link_clk``. Chains 0 to 6 (``scan_in[0]`` to ``scan_in[6]``) shift on
``clk`` and chain 7 on ``link_clk``. No chain ends on a synchronizer's first
stage. In mode ``scan_shift`` both clocks run at 25 MHz and ``scan_en`` is 1,
and in mode ``func`` it is 0, so ``scan_en`` has no timing budget of its own.

Clock gating
============

Release 1.0 drew 10.23 mW on the workload, of which 3.73 mW went to the clock
tree and 6.05 mW to the flip-flops, nearly all of it on their clock pins
(runs record, run r29). Every lane is busy 2,048 of the workload's 28,466
cycles, yet the running templates, the tracker's sequencers and the lanes'
flags were clocked every cycle. Release 1.1 therefore stops the clock of
every bank that has nothing to do. Each gate is ``clock_gate``
(``sg13g2_slgcp_1``) with its test enable on ``scan_en``, so that every
flip-flop shifts in scan mode. Each enable is a register output or a decode of
register outputs one or two levels deep, never a port, the loop's write enable
or the freeze decision, so it settles early in the cycle before the edge that
it opens. A gate is open during reset, so that every flip-flop behind it takes
its reset value at a clock edge even where the reset has been low since power-up.

A flag may sit behind a gate only if that gate is also open while the flag is
1, because a flag behind a closed gate would hold its last 1 and replay the
last sample through the gap. The lane's flag gate is open while any of its
flags is 1 or the ADC port register holds a sample, so every flag falls back
to 0 in the cycle after its predecessor does.

=================================  ========  ==============================================  =========
Gate                               Flops     Enable, one cycle ahead of the edge it opens    Behind
=================================  ========  ==============================================  =========
lane gate (``u_lane_gate``)        gates     lane flags busy, or the clear or the boundary   ``clk``
                                             sequence under way (``~clear_done`` or a
                                             non-zero ``sequence_step``)
lane flags (``u_flag_gate``)       19        ``p0_valid``, ``p1_valid``, ``p2_valid``,       lane gate
                                             ``p3_valid``, the servo's ``sample_valid`` and
                                             ``dac_valid``, the transport and port valids
running templates                  128       a sample in P2 (``p2_valid``) or a load from    lane gate
(``u_template_gate``)                        the store (boundary steps 10 to 13)
P1, P2, P3 data                    31, 58,   the previous stage's valid                      lane gate
                                   23
store interface                    178       the clear or the boundary sequence              lane gate
clear count (``u_clear_gate``)     10        ``~clear_done``                                 lane gate
servo read, sample, code, write    8, 70,    the request of each register                    lane gate
                                   16, 40
transport and port data            15, 15,   the previous register's valid                   lane gate
                                   16
SRAM clock (three per lane)        macros    the macro's own request (``sram_enable``, or    ``clk``
                                             the servo's read or write enable)
tracker groups, one per lane       120       a decoded strobe of one of the lane's groups,   ``clk``
(``lane_gate[L]``)                           the lane's seen and update pulses
strobe decode (``u_decode_gate``)  35        the registered strobe or any set bit of the     ``clk``
                                             decode register itself, so that a bit clears
                                             in the cycle after its strobe
register file (``u_file_gate``)    gates     a write from the bridge or any lane's copy      ``clk``
                                             pulse
register file banks                9, 4, 76  the bank's write or the lane's copy pulse       file gate
=================================  ========  ==============================================  =========

The counts are per gate and per lane, from the routed base. The running
templates keep their enable multiplexers behind the coarse gate, so the
loop's write enable and its freeze qualification are as in release 1.0 and
the loop stays one cycle. A group's freeze still changes at the edge after
its strobe, because the decode register and the tracker gate both open at
that edge.

The following registers stay on the free-running clock, 206 flip-flops in
all:

* each lane's ADC port registers (sample, valid and frame start) and the
  gap count, which watch the port in every cycle and time the gap rule;
* the burst tracking (``in_burst``, its process and owning flags, the
  position and the empty-cycle count), the boundary sequence and the copy and
  update pulses that it decodes, which time the frame rules;
* the store's SRAM requests and ``clear_done``, and the servo's write
  request, which the clear drives as well as the samples;
* the stimulator port registers;
* the reset synchronizers and the bridge's core half, which take their inputs
  from another clock or from an asynchronous reset.

The macros keep their early clock branches (see Clocking), with each SRAM's
gate at the head of its branch, so that the long wire to the macro also stops
while the macro is idle.

Size
====

``LANES`` is 4, the largest value in its range, and the first synthesis
(run r01 of the runs record) gave 15,266 cells, 14,555 without buffers and
ties, of which 3,923 are flip-flops, against the 31,000 estimated before any
synthesis. A two-lane build would be smaller still, so the planned size is
corrected here to about 15,300 cells at synthesis. The largest units are the
tracker (about 2,860 cells, of which 524 flip-flops), each lane's template
engine (about 1,000), template store (770), offset servo (525) and sample
ingest (450), and the register file (684). Scan, the clock tree and timing
repair add to this in the layout, as the floorplan below allows for. With the
subtractor built alone for speed (see ECO revision), synthesis gives 15,303
cells. The clock gates of release 1.1 bring it to 15,481 cells, of which 118
are clock gates and 3,923 flip-flops as before.

Floorplan
=========

The outline is an L. The stimulator's current DACs fill a notch at the
north-east corner, and the block's pins for the stimulator strobes lie on
the notch edges at the inner corner. The die is drawn as a polygon, with rows
only in the L, and every figure below is counted over the L.

The twelve macros stand in facing pairs around the notch, one R0 above one MX
with their pin edges facing a 50 um channel that holds their interface
registers. Every pair keeps 40 um from the other pairs, from the outline and
from the notch, and every channel opens at both ends onto a 60 um street that
leads to its lane's logic. No signal layer crosses a macro, so a channel with
one exit would carry all of its lane's SRAM nets out one end.

==========  ================================================  =======================
Place       Pairs, from the notch outward                     Lanes served
==========  ================================================  =======================
west        template pair of lane 1 above that of lane 0      0 and 1
column A    template pair of lane 2 above servo pair 0 and 1  2 (templates), 0 and 1
column B    template pair of lane 3 above servo pair 2 and 3  3 (templates), 2 and 3
==========  ================================================  =======================

Lanes 0 and 1, the tracker and the register file are placed in the south-west
block below the west column. Lanes 2 and 3 are placed in the band between the
servo pairs and the south edge, lane 2 under column A and lane 3 under column
B. Each lane's ADC and DAC pins lie on the south edge below its logic, lane 0
furthest west. The corrected-sample pins, the command stream and the scan ports
lie on the west edge. ``clk`` and ``rst_n`` enter the south edge at the elbow.

The outline is sized for 53% utilization (cells and macros over the L-shaped
core) from the final cell area, which is the routed design's cell area with
its clock tree, repair and hold cells. The first outline took 1.2 times the
placed area for that, which overestimated the growth, so the outline is now
sized from the routed area of run r06 (443,004 um2). The logic bands are
scaled together until that figure is reached, and the ring is then laid out
around them. The outline below is the one frozen with the RTL (run r07):

==============================  ===========================================
Figure                          Value
==============================  ===========================================
die polygon (um)                (0, 0), (0, 2067.66), (1017.12, 2067.66),
                                (1017.12, 1028.16), (2766.72, 1028.16),
                                (2766.72, 0)
bounding box                    2,766.72 x 2,067.66 um (5,720,618 um2)
notch                           1,749.60 x 1,039.50 um (32% of the box)
L-shaped die / core             3,901,927 um2 / 3,828,567 um2
macros                          1,585,886 um2
final cells (24,664)            437,425 um2
utilization over the L          52.8%
==============================  ===========================================

Signal routing uses Metal1 to Metal5. The grid uses Metal1 rails,
horizontal Metal5 straps that also cross every macro and its Metal4 supply
pins, and vertical TopMetal1 straps, which are the block's supply pins.
TopMetal2 belongs to the chip and carries nothing of the block.

Clocking
========

``clk`` enters at the elbow of the south edge and ``link_clk`` on the west
edge. The fanout limit of 8 of the kit's library holds on the trees too. The
leaves near the register file carry at most six sinks, so that the ECO's new
flip-flops can join existing leaves.

Each SRAM's clock pin is fed from a branch of the tree about 1 ns earlier
than its interface registers. The macros' inputs need 1.05 ns of hold on data
and mask and 0.85 ns on address at the slow corner, which a register next to
the pins misses by about 0.76 ns, and the early clock meets that while it adds
the same time to the read path, the worst path of the placed design. Hold
that is left is repaired with delay cells, which count in the area.

Each SRAM's clock gate stands at the head of its branch, beside the net that
feeds it, so the long wire to the macro stops with the gate. Where the tree
reaches a macro too late, its branch is fed from a trunk on the root buffer's
output, for which every net of the tree keeps one load free (a fanout of 7
while the tree is built). The root buffer is an ``sg13g2_buf_4``, so the
clock port carries one buffer as in release 1.0. Each register bank's gate
is placed at the centre of the flip-flops behind it before the tree is
built, and a coarse gate at the centre of the gates behind it.

The port registers arrive within sign-off's port skew of the mean clock
arrival, because the port budgets count from that arrival. Over all
registers the skew of ``clk`` stays within 5% of the period (0.425 ns), the
share that the setup uncertainty of 3% and the early and late derates leave
to the tree, and each SRAM's clock pin leads its interface registers by
0.5 to 1.2 ns.

RTL freeze
==========

The RTL and the outline are frozen at commit cf66928. Up to release 1.0.1
the RTL did not change after it was first committed at full size (commit
aea2f50), which runs r01 to r29 of the runs record used. From here on every RTL change needs a
reason from a report, a review or a failing test, and changes after freeze
are made as ECOs on the routed database. The base was later prepared for the
ECO in synthesis and layout alone, with the RTL and the outline unchanged.
The routed base then held 402,038 um2 of cells, 51.9% over the L with the
macros, since cells with no cause were removed (runs record, runs r09 to
r14). For release 1.0 the stimulator pins were moved flush with the notch
edges and each SRAM output buffer was fixed beside its pin, again without an
RTL change. The released base holds 20,718 cells and 403,036 um2 of cells,
51.9% over the L (run r16).

Release 1.1 changes the RTL for power, with the breakdown of the power
check as its reason (Clock gating, runs record run r29). The ports, the
traces on every case, the outline, the pins and the macro places are those
of release 1.0.

ECO revision: outlier guard
===========================

The ECO revision skips the template update of a sample whose raw value is 0
or 4095, or whose error magnitude ``|d|`` is at least ``2^k``. Here d = x - t
is the 17-bit error from which the corrected sample is rounded, and the test
is exact: a positive d is an outlier when one of d[15:k] is 1, and a negative
d when one of d[15:k] is 0 or when d[k-1:0] is all 0, so d = -2^k is an
outlier and d = -(2^k - 1) is not. A skipped update leaves the group's
running template as it was. The corrected sample, the blank flag and the
servo are unchanged. The patch lies in ``eco/`` and is applied to a copy of
the RTL.

The threshold k is one 4-bit register at address 0x24 (reset 15). It has no
shadow copy, because the revision may add only four flip-flops, so k applies
from the sample at which it lands, not from a frame boundary:

* The CRC byte of the write is sampled at a ``link_clk`` edge at time T. The
  parser tests the window at the next ``link_clk`` edge, and the bridge
  launches the request at the edge after that, T + 100 ns. Its core half
  writes the register at the fourth ``clk`` edge strictly after the launch
  in simulation. In silicon the first synchronizer stage may take the
  toggle one edge later, so k lands at the fourth or fifth ``clk`` edge
  after T + 100 ns, within 150 ns of T.
* The new k guards the update of every sample whose P2 stage begins at or
  after the landing edge, and the old k every sample before it.

k is a start-up setting. If you change it while frames run, the samples in
the landing window of two ``clk`` cycles may take either value.

What the base provides
----------------------

The guard must decide within the loop's one-cycle write enable, and the ECO
may add or move at most 300 cells. The base is therefore built to take it:

* ``template_error`` is synthesized on its own for speed, with a budget of
  1.2 ns from its inputs to its outputs, and the whole design takes its
  netlist as given. Its cells and the nets of d are held through the layout,
  so no repair renames them. The latest bit of d must settle within 4.0 ns
  of the clock edge at the registers that launch it, at the slow corner in
  every lane. A check of the routed base fails when it does not, and every
  stage reports the figure with the loop's worst slack in each lane.
* Each lane's template write enable has one root net, ``update_enable``
  (P2 valid and the group in RESUME), held through synthesis and layout,
  which feeds the eight group enables. The guard gates that net once, not
  the 128 register enables below it.
* Each lane's subtractor, its enable root and the root's readers, and the
  register-file flip-flops beside the scan anchor of the new register keep
  two sites of room on each side through every legalization of the base.
* Each lane has 84 spare gates (16 a22oi, 12 nor2, 12 inv, 8 nand2, 8 o21ai,
  6 nand4, 4 nor4, 4 a21oi, 4 nand3, 4 or2, 2 nor3, 2 and2 and 2 xnor2)
  placed around its subtractor after global placement, with their inputs on
  tie cells of eight pins each. A new gate of the same function takes a free
  spare nearest its nets in place of a new cell.
* The clock leaves near the register file carry at most six sinks, so the
  four new flip-flops join existing leaves.

The guard reads d[16:3] from the held nets and takes d[2:0] from the low
bits of t, since the low four bits of x are zero. It is built from three
masked reductions: a one of d at or above k, a zero of d at or above k, and a
one of d below k. k travels as four bits to each pair of lanes, where a
decoder turns it into the two masks, at or above k and below k. Synthesized
on their own, the register and its address decode take 17 cells, each
pair's decoder 39 and each lane's guard with its gate 64.

The ECO script copies these cells into the routed base, takes free spares for
the gates it can, places the rest in the room beside their lane, and hangs
the new flip-flops on existing leaves near the scan anchor. It splices each
new flip-flop into the shortest core chain, after the flip-flop of that
chain nearest to it, so the core chains stay within one flip-flop of each
other. It then repairs only the new cells and the nets they touch, and
routes the nets whose pins changed.

Metal-only revision: guard off at k = 15
========================================

In the metal-only revision of release 1.2, k = 15 turns the outlier guard
off. Every sample of a group in RESUME then updates its template, rail
samples and large errors included, exactly as in the base revision. k = 0 to
14 keep the ECO revision's rule. Because k resets to 15, the revision gives
the base's corrected-sample and DAC traces after every core reset, until you
write k below 15. A write that takes k to 15 or from it lands in the window
that the ECO revision states, and no other behaviour differs from the ECO
revision.

Where it is built
-----------------

The revision is built as a metal-only change of release 1.1's ECO revision,
as if that revision's base layers were already on wafers. Its sign-off level
is ``hermippe-meco``. The RTL is the ECO revision's with a second patch,
``eco/guard_off.patch``, applied after the guard's. It states the rule
directly: a decoder output ``guard_off`` (k = 15) clears the guard's outlier
decision. The layout is not synthesized again. ``make meco`` starts from the
released ECO database once ``make released-eco`` finds its views equal to the
committed ones, rewires free spare gates and the tie nets of the guard, and
routes the changed nets.

=====================  ======================================================
                       Metal-only revision
=====================  ======================================================
may change             wires and vias on Metal1 to Metal5, the connections of
                       free spare gates and of the tie cells that hold the
                       guard's mask bits 15
may not change         any cell, its master, place or orientation (fill
                       included), the clock tree, the pins, their order and
                       the outline, and the gates on the path from d through
                       the outlier test to the write-enable root
=====================  ======================================================

Spares and ties
---------------

The guard of release 1.1 took 240 of the 336 spare gates. The free ones,
whose outputs drive nothing, are counted below by lane and kind from release
1.1's ECO netlist (``make spare-table``).

=======  ======  ======  ======  ======
Spare    Lane 0  Lane 1  Lane 2  Lane 3
=======  ======  ======  ======  ======
a21oi_1  2       2       2       2
a22oi_1  1       1       1       1
and2_1   1       1       1       1
inv_1    9       9       9       9
nand2_1  5       5       5       5
nand3_1  1       1       1       1
nor2_1   2       2       2       2
nor3_1   2       2       2       2
nor4_1   1       1       1       1
free     24      24      24      24
placed   84      84      84      84
=======  ======  ======  ======  ======

The guard was synthesized on its own, so it reads its mask bits 15 from tie
cells: at_or_above[15] is held at 1 and below[15] at 0. Each lane pair's
decoder has one tie cell of each, and repair gave lane 3 its own copies. Three
gates of each lane read them, each beside d[15].

==========================  =====  ===========  =====================  =========
Tie cell                    Holds  Lanes        Read by                Pin
==========================  =====  ===========  =====================  =========
lane_pair[0].u_mask/_045_   0      0, 1         a22oi, o21ai           A2, A2
lane_pair[0].u_mask/_046_   1      0, 1         nand2                  B
lane_pair[1].u_mask/_045_   0      2            a22oi, o21ai           A2, A2
lane_pair[1].u_mask/_046_   1      2            nand2                  B
spare_lane3_1_6740          0      3            a22oi, o21ai           A2, A2
spare_lane3_40_6741         1      3            nand2                  B
==========================  =====  ===========  =====================  =========

The change
----------

Each lane takes five free spares of its own and moves the pins below. A
spare inverter pair carries k from the pair's decoder into the lane:
``guard_off`` is the inverse of at_or_above[14], which is 1 exactly at
k = 15, and ``guard_on`` is its inverse. below[14] would give k = 15 without
an inverter, but four more loads in each lane would put 13 on lane pair 0's
below[14], over the fanout limit of 8.

=================================  =========  =====================  ==========================
Gate                               Pin        Release 1.1            Release 1.2
=================================  =========  =====================  ==========================
a22oi, one of d below k, bit 15    A1, A2     d[15], below[15] (0)   ``guard_off``
o21ai, zero of d at or above k     A2         below[15] (0)          ``guard_off``
nand2, one of d at or above k      B          at_or_above[15] (1)    ``guard_on``
nand4, raw 4095                    A          sign of the term,      sign inverted AND
                                              inverted               ``guard_on`` (spare and2)
nor4, raw 0                        D          sign of the term,      sign inverted OR
                                              inverted               ``guard_off`` (spare nor2
                                                                     and inverter)
=================================  =========  =====================  ==========================

At k = 15 the test then finds no one of d at or above k, no zero of d at or
above k, and a one below k for every d, -65536 included, and neither rail
matches, so no sample is an outlier. At k = 0 to 14 every moved pin carries
the value that its tie held. The routed netlist is proved equal to the
synthesized RTL of the revision by sign-off's equivalence check, and to the
RTL itself by its RTL check.

The k = 15 term enters where it is early: on the masks, which the
configuration register drives, and on the rail compares, which read P2's
registered term. It never enters in series on the path from d through the
outlier test to the write-enable root, and no gate on that path is replaced.
The a22oi ANDs d[15] with the tied-low below[15], so release 1.1's timing
switched the arc from d[15] through it off, and repair never sized the gate
for it. Driving below[15] from k would open that arc, so both of the gate's A
inputs take ``guard_off`` and its d[15] pin leaves the net. In the o21ai and
the nand2 the tie does not block d[15], so its arc was timed in release 1.1
and only the tie pin moves. The sign register of the term also starts d, so
the rail gating reads the sign's inverter, which had only the two rail
compares as loads, and gives the register no new load.

The six tie cells keep their nets, which now have no reader and no wire, so
that no cell counts as removed.

Bench runs
----------

The locked testbench runs the revision with new case folders and no change
of its own, in twelve runs.

===========================  ================================================
Run                          What it shows
===========================  ================================================
``workload_meco``            the power workload, on ``workload_eco``'s
                             stimuli with this revision's expectations; k
                             stays 15 until a write sets k = 7 in mid-frame
``meco_eco``                 the ``eco`` case's probes with the templates
                             steered at k = 14, so that d = 2^k, 2^k - 1,
                             -2^k and -2^k + 1 and the rails are probed at
                             k = 0, 4 and 14, and updates at k = 15
``meco_guard``               the ``eco_guard`` case's directed probes of every
                             k from 0 to 14, steered at k = 14, and a last
                             frame at k = 15 in which the boundary errors,
                             the runs and every rail sample update
``meco_probe``               rail samples and errors from -65520 to 65520 at
                             k = 15, and k changed from 14 to 15 and back in
                             mid-frame over a frame of rails, at three link
                             phases
``smoke``, ``tracker``,      the locked base cases that keep k at 15, with
``frames``, ``numerics``,    the base's own expectations, so that k = 15 is
``config``, ``parser``,      the base bit for bit
``resets``, ``gating``
===========================  ================================================

The base's ``workload`` is not among them, because it writes k = 7. Each new
case fails on release 1.1's ECO RTL and on the new RTL with below[15]
planted as k >= 14 (``make meco-case-faults``), but for two listed misses.
``workload_meco`` shows neither fault, because no rail sample or error of
2^15 or more meets a group in RESUME before k = 7 lands, and its
expectations equal the ECO revision's. ``meco_probe`` does not show the
second fault, because its only samples at k = 14 are rails, which the rail
compare skips whatever the masks hold.

Masks
-----

The hand-off of the revision names the masks to make. ``make mask-list``
compares release 1.1's ECO GDS with the revision's, layer by layer, and
lists each layer that differs with its count of changed shapes. Metal1 to
Metal5 and Via1 to Via4 change. Metal1 and Via1 change where the router
lands on the moved pins, and the upper layers because the router reroutes
each touched net as a whole, d[15] and the lane pairs' at_or_above[14]
among them, which cross the lanes on Metal4 and Metal5. The front-end
layers, TopVia1 and TopMetal1 do not change, and sign-off's frozen check
holds the base layers.

125 MHz grade
=============

The grade ``hermippe-125`` is release 1.2's function closed at 125 MHz
(8.0 ns), for a chip whose core clock runs faster. It is a full-layer
implementation from synthesis up of the base RTL with the outlier guard's
patch and the guard-off patch applied, so k = 15 turns the guard off as in
the metal-only revision. It drops into the same slot of the chip: the
outline, the pins and the pin order are release 1.0's, and sign-off's frozen
check holds them against the frame of release 1.0's DEF. The front end's
conversions, the frame rate and the stimulator do not change, so a frame of
256 cycles takes 2.05 us and the last DAC code comes back earlier than at
117.6 MHz.

What stays and what changes
---------------------------

The RTL, the patches and the flow are shared with the released levels. The
grade therefore takes its period, its bounds, its synthesis aim, its
floorplan and its tree from settings of its own, which default to the
released values, and builds in ``build/hermippe_125``. ``make
level-125-STAGE`` runs any stage of the flow with those settings, and the
base, the ECO revision and the metal-only level rebuild equal to their
released views.

==========================  ==============================  ==================================
Item                        Released levels                 125 MHz grade
==========================  ==============================  ==================================
RTL                         base, ECO patch, guard-off      base with both patches, as
                            patch                           released
pins, pin order, outline    release 1.0's                   release 1.0's
core clock                  8.5 ns, 0.255 ns setup          8.0 ns, 0.24 ns setup uncertainty
                            uncertainty                     (3%)
bounds on the resets and    8.5 ns                          8.0 ns, one core period
crossings
port budgets                ADC in 3.4 ns, DAC out 3.8 ns,  the same nanoseconds, since the
                            strobes in 3.0 ns, corrected    neighbours' delays do not shrink
                            samples out 4.6 ns, commands    with the core clock
                            in 25 ns on ``link_clk``
link clock, scan shift      20 MHz, 25 MHz                  20 MHz, 25 MHz
synthesis aim               one period of 7.0 ns            the functional constraints at
                                                            6.5 ns, with the template loop
                                                            bounded at 6.0 ns
subtractor, d, selected     held as synthesized for the     left to the repairs
template                    ECO
spare gates                 84 a lane beside the            84 a lane of the same kinds,
                            subtractor                      spread over the lane's logic, each
                                                            with a tie of its own
last stage                  detailed routing                a timing ECO on the routed database
macros                      release 1.0's places            release 1.0's places, since the
                                                            trial's placement showed no group
                                                            that a move would help
==========================  ==============================  ==================================

The constraint files are ``constraints/func_125.sdc``,
``constraints/scan_shift_125.sdc`` and ``constraints/synthesis_125.sdc``,
which set the period and read the common files, and the layout settings are
``flow/levels/hermippe_125.tcl``.

Loop budget
-----------

The template loop must stay one cycle. On the metal-only level at 8.5 ns,
lane 3's loop has +0.153 ns with a data path of 7.63 ns, of which 3.06 ns
are buffers and inverters on the multiplexer's select lines and in the
write-enable tree behind the guard. Cutting the period by 0.5 ns removes
only 0.015 ns of uncertainty, and the same routed layouts timed with the
grade's constraints read -0.33, -0.13 and -0.07 ns on lanes 3, 1 and 0 and
+0.08 ns on lane 2 (run r59). Lane 3 therefore needs about 0.35 ns, and
every lane some margin on top.

The gain cannot come from the clock tree. The loop's launch and capture
share the lane gate's leaf and part only at two clock gates of the RTL, with
-0.09 to -0.16 ns of skew, so the tree can give about 0.1 ns at most. It
cannot come from a looser aim either: synthesis already maps at 7.0 ns for
the released levels, because at the real period the loop's adders were left
up to 1 ns short. The grade's synthesis times the functional constraints at
6.5 ns, 1.5 ns under its period, and bounds every path into the running
templates at 6.0 ns as a group of its own. The placement is left to keep
each lane's loop compact beside its store, and the subtractor, d and the
selected template, which the base holds for the ECO, are left to the
repairs. The flow's routed figure must reach 0.35 ns more than sign-off's
zero, because sign-off's maximum-RC wires loaded the weak drivers of long
nets about 8% more than the flow's extraction, which cost 0.28 ns on lane
3's loop in the grade's first routed layout (run r61).

Path groups
-----------

Every group of paths within 0.6 ns of failing at 8.5 ns on a released level
is listed below with its slack on the routed layouts cut to 8.0 ns, which
is what the grade must gain (``make path-groups``, run r59). A group is
named by its endpoints, and the slacks are at the slow corner on extracted
wires. The servo's write path runs from the sample step to the DAC code.

===========================  ====================  ====================  ============================
Group                        8.5 ns, base, ECO,    8.0 ns, base, ECO,    Budget at 8.0 ns
                             metal-only            metal-only
===========================  ====================  ====================  ============================
lane 3 template loop         +0.78, +0.15, +0.15   +0.30, -0.33, -0.33   0 at sign-off, and 0.35 ns
                                                                         at the flow's routed figure
lane 1 template loop         +0.69, +0.35, +0.35   +0.20, -0.13, -0.13   as lane 3
lane 0 template loop         +0.82, +0.43, +0.42   +0.33, -0.05, -0.07   as lane 3
lane 2 template loop         +0.72, +0.58, +0.56   +0.23, +0.09, +0.08   as lane 3
lane 3 servo write           +0.43, +0.42, +0.42   -0.06, -0.06, -0.06   0 at sign-off
===========================  ====================  ====================  ============================

The template store's read paths, from each SRAM's data outputs into the
read field, come within 0.6 ns only at 8.0 ns (+0.27 to +0.48 ns), and are
held to 0 at sign-off like the rest. Every other group has more than 0.6 ns
at 8.0 ns on every released level.

Power at 125 MHz
----------------

The metal-only level draws 3.494 mW on its workload at 117.6 MHz. The clock
tree and the free-running flip-flops scale with the clock, to about
3.71 mW at 125 MHz, and faster cells add to it. That leaves about 0.3 mW
against the target of 4.0 mW, so cells are upsized only where timing needs
it. The grade's workload keeps the front end's 30 kS/s, so its frames are
4,166 and 4,167 cycles apart.

Bench runs of the grade
-----------------------

The locked testbench runs the grade unchanged at 8.0 ns through its period
option. The cases of the other levels were made at 8.5 ns, with commands
timed in link cycles and resets in core cycles, so at 8.0 ns their commands
drift by up to 1,500 cycles, the resets case's core reset misses the packets
placed around it, and bytes after a case's last cycle are dropped. The
grade therefore runs twelve new case folders, made by the case generator at
8.0 ns, each with the intent of the metal-only level's run that it
replaces. The generator refuses a case whose command bytes would be sampled
after its last cycle at any link phase (``make case-generator-selftest``
shows the refusal).

===================  ================================================  =====================  ===================
Run                  Intent                                            At 8.5 ns              On release 1.1's
                                                                                              ECO RTL
===================  ================================================  =====================  ===================
``workload_125``     the power workload at 30 kS/s; k stays 15 until   fails                  miss
                     a write sets k = 7 in mid-frame
``eco_125``          the ``eco`` probes with the templates steered at  miss                   fails
                     k = 14
``guard_125``        the ``eco_guard`` probes of every k below 15,     fails                  fails
                     steered at k = 14, and a last frame at k = 15
``probe_125``        rails and errors of 2^15 and more at k = 15, and  fails                  fails
                     k from 14 to 15 and back in mid-frame, at three
                     link phases
``smoke_125``        both resets, the SRAM clear and three frames      miss                   
``tracker_125``      every legal tracker transition                    miss                   
``frames_125``       frame and burst rules                             miss                   
``numerics_125``     loop and servo arithmetic, with rail samples in   fails                  fails
                     RESUME
``config_125``       configuration writes around frame boundaries at   fails                  
                     17 link phases
``parser_125``       packet framing                                    fails                  
``resets_125``       link and core resets in mid-traffic, each inside  fails                  
                     the packets placed around it, and two core
                     resets in mid-frame that find every port
                     carrying an output
``gating_125``       hazards of the clock gates                        fails                  
===================  ================================================  =====================  ===================

``make g125-case-faults`` runs the cases at 8.5 ns and those that probe
k = 15 on release 1.1's ECO RTL, and requires every case to fail but the
listed misses, whose outputs cannot show the fault. At 8.5 ns,
``smoke_125`` has no packet and counts its only reset in core cycles,
every write of ``frames_125`` lands during the SRAM clear at either period,
the writes of k in ``eco_125`` land before the first frame or in a frame
whose groups are all in FREEZE, and the earlier writes of ``tracker_125``
reach groups that are IDLE, or in RESUME past their blank length with the
step unchanged. ``workload_125`` shows no difference on release 1.1's RTL,
because no rail sample or error of 2^15 or more meets a group in RESUME
before k = 7 lands.

Two-lane derivative
===================

The derivative ``hermippe-2lane`` is a second product of the block for a
chip whose front end has two ADC lanes instead of four. It has ``LANES`` = 2,
the other value in the range, and keeps the 1,024 channels, the stimulator,
the downlink and the compression block. Each lane owns 512 channels in 16
groups of 32 and takes one sample per cycle, so a frame takes 512 cycles.
The function is release 1.2's: the base, the outlier guard, and k = 15 (the
reset value) turning the guard off. The derivative is closed at 117.6 MHz
(8.5 ns) in an L-shaped outline of its own. Its top module is
``hermippe_2lane``, so a chip library can hold both blocks, and it is built
from synthesis up in ``build/hermippe_2lane`` with ``make level-2lane-STAGE``.

The rest of this specification holds for both products, with the numbers
that this section changes.

Units at two lanes
------------------

The four released levels keep their RTL, patches and netlists, and their
mutant draw follows the text of their units. The derivative therefore takes
every unit whose logic does not change from release 1.2's RTL as it stands
(the command path, the register file and the tracker with ``LANES`` = 2,
the sequencers, the guard, the threshold decoder, ``template_error``,
``sample_output`` and the wrappers), and has a module of its own for every
unit whose widths change. Generalizing those in place would change the text
of the released units and of the two patches that apply to them, and so the
released levels' mutant draw.

==============  ===========================  ============================================================
Unit            Two-lane module              Change from four lanes
==============  ===========================  ============================================================
Sample ingest   ``sample_ingest_2lane``      512-sample frames, 9-bit channel, 16 groups, the scan table
                                             below
Template        ``template_engine_2lane``    16 running templates, 16-way select, the loop in one cycle
engine
Template store  ``template_store_2lane``     four 512x64 SRAMs, groups 4m to 4m + 3 in macro m
Offset servo    ``offset_servo_2lane``,      one 512x32 two-port SRAM, cleared over all 512 words, whose
                ``sram_512x32_gated``        wrapper has the clock gate and scan enable of
                                             ``sram_256x32``
Output stage    ``dac_output_2lane``         9-bit DAC channel
Top             ``hermippe_2lane``           two lanes, a threshold decoder beside each lane
==============  ===========================  ============================================================

The threshold k is decoded beside each lane, not once for a pair of lanes,
because on the 125 MHz grade the worst path ran from the threshold register
through a decoder shared by two lanes into the farther lane's templates.

Ports at two lanes
------------------

The derivative has 137 ports on the same edges and with the same budgets as
the four-lane block.

========================================  =========  ==================================================
Port                                      Direction  Function
========================================  =========  ==================================================
``clk``, ``rst_n``                        in         core clock and reset
``link_clk``, ``link_rst_n``              in         command clock and reset
``adcL_sample[11:0]``,                    in         lane L's ADC samples, L = 0 and 1
``adcL_valid``, ``adcL_frame_start``
``dacL_code[7:0]``,                       out        lane L's offset-DAC codes, with a 9-bit channel
``dacL_channel[8:0]``, ``dacL_valid``
``correctedL_sample[13:0]``,              out        lane L's corrected samples
``correctedL_blank``,
``correctedL_valid``,
``correctedL_frame_start``
``stim_strobe``, ``stim_site[4:0]``,      in         stimulator strobes
``stim_slot[2:0]``
``cmd_data[7:0]``, ``cmd_valid``          in         command stream
``scan_en``, ``scan_in[7:0]``,            in, out    scan access
``scan_out[7:0]``
========================================  =========  ==================================================

Global group G (``stim_site``) is local group ``G mod 16`` of lane
``G div 16``.

Scan order at two lanes
-----------------------

Position ``p`` (0 to 511) of a frame is split into a round ``r = p div 32``
(0 to 15) and a slot ``q = p mod 32``.

* For q = 0 and 1, the group is g = r and the index is 2r + q.
* For q = 2 to 31, let m = q - 2, u = m mod 15 and v = m div 15. The group
  is g = (r + 1 + u) mod 16 and the index is 2r + v.

The channel is ``n = 32 g + index``. Every round opens with a run of two
samples of one group, which exercises the loop's one-cycle case, and then
visits each of the other 15 groups twice. The table is generated by
``model/scan_order.py`` into ``rtl/two_lane/scan_order_table_2lane.svh``.

Frames, sequence and clear
--------------------------

A burst ends at its 512th sample, at the fourth empty cycle or at the next
frame start. The gap rule, the merge window and the boundary sequence's
edges (copy at F + 5, tracker update at F + 6, end by F + 24) are those of
the four-lane block. The template store serves groups 4m to 4m + 3 from
macro m = group[3:2] at word ``{group[1:0], slot, phase[5:2]}``, in field
``phase[1:0]``. The four macros work in parallel on the four-lane steps of
the sequence:

=================  ==========================================================
Sequence step      Action in each of the four macros
=================  ==========================================================
3 to 6             write back groups 4m to 4m + 3, one a step
6                  capture the marks, slots and phases of the tracker update
7 to 10            read groups 4m to 4m + 3, one a step
10 to 13           load the read templates into the running templates
=================  ==========================================================

The sequence therefore takes the same 24 edges. After reset each lane clears
all 512 words of its four template macros and of its servo macro in the
first 512 cycles and takes samples from edge R + 520, as the four-lane
levels up to the low-power level do.

The register file keeps the steps and blank lengths of the 32 groups. The
gains of lanes 0 and 1 are at 0x20 and 0x21, and 0x22 and 0x23 are reserved
like every other unused address. k is at 0x24, as in release 1.2.

Frame, latency and DAC deadline
-------------------------------

The latency stays 5 cycles to the corrected-sample port and 6 to the DAC
port. A frame occupies 512 cycles at each lane, so the two lanes return
1,024 corrected samples in 512 cycles, and the last DAC code of a frame
leaves 517 cycles (4,394.5 ns) after the first sample, against 6 us.

Size at two lanes
-----------------

The plan estimated about 13,000 cells at synthesis: per lane an engine of
about 1,900 cells, a store of about 1,300 with its four macro interfaces, a
servo of 550 and an ingest of 550, with the tracker, the register file, the
command path, the guard and the clock gates. Synthesis with the grade's
method (run r77) gives 12,950 cells with the ten macros, of which 3,233 are
flip-flops and 80 clock gates, so the estimate stands. The routed design
holds 17,962 cells, with scan, the clock tree, repair and spares (run r81).

Floorplan at two lanes
----------------------

The derivative keeps the rules of the four-lane floorplan: facing pairs
around 50 um pin channels that open onto 60 um streets, 40 um halos, and
release 1.0's notch of 1,749.6 x 1,039.5 um in the north-east with the
strobe pins on its edges. The L is sized around the notch for 53%
utilization over the L.

==========  =========================================  ==================================
Place       Pairs                                      Lane
==========  =========================================  ==================================
west        two template pairs, stacked from the top   0
column
notch       two template pairs side by side, filling   1
row         the notch's width with a street on each
            side
south-west  servo pair at the south edge, east          0 and 1
block       against the elbow's street
==========  =========================================  ==================================

Lane 0, the tracker and the register file are placed in the south-west
block, and lane 1 in the band under its template pairs. Lane 0's ADC and DAC
pins lie west of lane 1's on the south edge, and the corrected samples, the
command stream and the scan ports on the west edge.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
die polygon (um)                (0, 0), (0, 1942.92), (1017.12, 1942.92),
                                (1017.12, 903.42), (2766.72, 903.42),
                                (2766.72, 0)
bounding box                    2,766.72 x 1,942.92 um (5,375,516 um2)
notch                           1,749.60 x 1,039.50 um (34% of the box)
L-shaped core                   3,485,363 um2
macros                          1,502,120 um2
routed cells (17,962)           336,373 um2 (run r81)
utilization over the L          52.7%
==============================  ===========================================

The outline was sized from an estimate of 340,000 um2 of routed cells, and
the routed design came within 2% of it, so the outline was kept. The
outline, the pins and the pin order were frozen at the RTL freeze (RTL of
commit a2a14bd, layout of run r79) in a frame DEF of the derivative's own,
which sign-off's frozen check holds on every run. Trial placement found the
south-west block uncongested (one gcell edge over capacity) and the
overflow in lane 0's lower template channel, which routing cleared.

Timing at two lanes
-------------------

The derivative synthesizes the guard with the RTL, as the grade does. Its
placed loops read +1.78 ns (lane 0) and +1.66 ns (lane 1) at the slow
corner with scan flip-flops, clock gates, derates and uncertainty (run r77),
so the straight generalization was kept and the engine was not restructured.

The flow times its routed stages as sign-off does: with the flow platform's
cell library, OpenROAD's extraction from the DEF, the capacitance scaled by
corner (1.12, 1.0, 0.88) and output budgets counted from their reference
register's late arrival. Its worst slack in each path group then stays
within 0.015 ns of sign-off's (runs r80 and r83), and the timing ECO on the
routed database sizes cells against that residual (0.015 ns) instead of the
grade's 0.35 ns. The write-enable root of each lane drives 16 templates, so
the repairs buffer it, and the clock tree repeats its wires over 400 um.

Bench runs at two lanes
-----------------------

The derivative's bench (``tb/hermippe_2lane_tb.sv``) reads the same case
format at two lanes: an input word of 40 bits (the lanes' 14 bits each,
then strobe, site, slot and the two resets from bit 28) and an output word
of 70 bits (the corrected records of 17 bits, then the DAC records of
18 bits with the 9-bit channel). Its ten runs are made by the model at two
lanes with ``tests/make_cases_2lane.py``:

=============  ====================================================================
Run            Intent
=============  ====================================================================
``workload``   eight full frames on both lanes at 30 kS/s with strobes and writes
               in mid-frame, at two link phases; the power activity
``smoke``      both resets, the SRAM clear and three frames
``tracker``    every legal tracker transition on groups of both lanes
``frames``     frame and burst rules, the 512th-sample end included
``numerics``   loop and servo arithmetic at every step, rails and saturation
``config``     configuration writes around frame boundaries at 17 link phases,
               the reserved 0x22 and 0x23 included
``parser``     packet framing and check bytes
``resets``     core and link resets in mid-traffic, in the SRAM clear and in a
               boundary sequence
``gating``     hazards of the clock gates
``guard``      the outlier guard's probes at k below 15, and k = 15 turning it
               off
=============  ====================================================================

ECO revision: timing change at the kit's library
================================================

From release 1.6 sign-off times every level with the kit's own
standard-cell library, revision 0.1.4, in place of the flow platform's copy,
revision 0.1.3. The same 84 cells are about 3.5% slower on the loop's
stages at the slow corner, and release 1.5's ECO revision missed setup
there by 0.106 ns on lane 3's template loop, from the template select
``lane[3].u_ingest.p2_group_select[3]`` to the templates. The metal-only
level, which keeps that loop, missed by 0.107 ns.

The ECO revision is closed at 0.1.4 by a timing change that touches only
wires and vias, as if release 1.5's ECO revision were on wafers. It is a
stage of its own (``flow/eco_timing.tcl``) on the routed database that the
guard stage writes into ``build/eco_guard``, and it times its result with
the kit's library on sign-off's extraction of the routed DEF. The metal-only
level's guard-off change then runs unchanged on the changed revision.

=====================  ======================================================
                       Timing change
=====================  ======================================================
may change             wires and vias on Metal1 to Metal5, and which net of a
                       buffered signal a reader takes
may not change         any cell, its master, place or orientation (fill
                       included), the clock tree, the pins, their order and
                       the outline, each lane's ``error[15]`` and the cells
                       that read it, the guard's sign net and its readers,
                       the threshold mask nets, and the spares that the
                       guard-off change takes
=====================  ======================================================

The failing path at 0.1.4 spends 1.14 ns in five single-strength repair
buffers between the template select and the a22oi mux gate that it drives,
and ends in a single-strength buffer of the enable tree that drives a
double-strength one beside it. Both are bypassed:

================  ============================  ==============================  =========
Reader pin        From net (driver)             To net (driver)                 Bypassed
================  ============================  ==============================  =========
``_13377_/A1``    ``net6329`` (``fanout6514``)  ``net6313`` (``fanout6498``)    2 buffers
``fanout5997/A``  ``net4876`` (``fanout4875``)  ``net4220`` (``rebuffer4220``)  1 buffer
================  ============================  ==============================  =========

The select's copy two buffers up already runs past the mux gate to the next
buffer, so the gate reads it with little more wire, and the inverter that
drives the bypassed enable buffer has its pin beside the double-strength
buffer. Every net of a buffer chain carries the same signal, so the logic
is unchanged. The change takes no spare gate. The guard's own gates on the
path (the nand4_1 ``remap5788`` at 0.68 ns and the a21oi_1
``spare_lane3_66`` at 0.50 ns) and the error's xor2_1 keep their loads,
because a spare inverter pair or a second copy of a gate would move a
long wire rather than shorten it.

The stage stops if an edit touches a cell of the guard-off change, leaves
a net with two drivers, or adds, removes, moves, turns or resizes a cell.
Sign-off's frozen check holds the changed revision's base layers, clock
tree, pins, pin order and outline against release 1.5's ECO DEF
(``signoff/eco_base_layers.toml``), while the ECO revision's own frozen
check keeps measuring the patch against the released base (236 cells
added, 0 moved, against the bound of 300).

Low-power level
===============

The low-power level ``hermippe-lp`` is release 1.2's function, built from
synthesis up at 8.5 ns in release 1.0's outline, pins and pin order, that
stops the clock of the whole block between frames. Each lane is busy 2,048
of the workload's 28,466 cycles, yet the metal-only level draws about half
of its power in the gaps, in the flip-flops on the free-running clock and
the tree above the units. The level's RTL is the metal-only level's with a
third patch, ``eco/sleep.patch``, applied after the outlier guard and the
guard-off change. Its ports behave exactly as the metal-only level's, cycle
for cycle.

Sleep gate
----------

One gate beside the clock root, ``u_sleep_gate``, gates ``clk`` into
``core_clk``. Every unit and every gate of release 1.1 hangs on
``core_clk``: the lane gates, the tracker's gates, the register file's gate
and the SRAM gates. The cascade is therefore at most three gates deep (sleep
gate, unit gate, bank gate). The gate is open during reset and in scan shift
(test enable on ``scan_en``).

The gate's enable is the OR of six awake flags and three start terms, all
register outputs:

==================  ====================================================
Term                Set for the edge after any cycle in which
==================  ====================================================
lane L awake        lane L is not quiescent (one flag per lane)
tracker awake       the tracker is not quiescent
file awake          the register file is not quiescent
sample waiting      lane L's ``p0_valid`` is 1 (taken directly)
strobe waiting      the strobe register ``strobe_port`` is 1 (directly)
write waiting       the bridge's write strobe is 1 (directly)
==================  ====================================================

The awake flags (``u_sleep``) are on ``clk`` and reset to 1, so the gate is
open through reset and the SRAM clear until ``clear_done`` keeps each lane
awake by itself. A flag lags its unit by one edge, so the block stays awake
one edge after it falls quiescent. The start terms open the sleep gate at
the same edge as the lane gate and the bank gate behind it, so a sample,
strobe or write reaches its first gated stage at the same edge as in
release 1.2 and no cycle is added.

A register may sit behind a gate only if that gate is open at every edge at
which the register's next value differs from its present one. A unit is
quiescent when none of its registers behind ``core_clk`` can change:

* A lane is quiescent when ``p0_valid`` is 0, the gap count is saturated at
  32, ``clear_done`` is 1, ``in_burst`` is 0, ``sequence_step`` is 0, the copy
  and update pulses are 0, every valid and process flag of the lane is 0,
  and no SRAM request (template SRAM enable or write, servo read or write
  enable) is 1. The gap count saturates 33 edges after the lane's last
  sample, which is later than the end of any boundary sequence. Quiescence reads ``clear_done``, not the clear's SRAM
  writes, because the clear count runs on to 520 after its last write at 512.
* The tracker is quiescent when the strobe register and every bit of the
  strobe decode register are 0 and no lane's seen or update pulse is 1. A
  lone strobe in a gap thus still reaches FREEZE and clears its decode bit at
  the following edge.
* The register file is quiescent when the bridge's write strobe,
  ``(request_in_core ^ acknowledge) & link_reset_in_core``, and every lane's
  copy pulse are 0. The synchronized request itself is a toggle, which stays
  1 after an odd number of writes, and is not used.

Free and gated registers
------------------------

Only registers that must see a port in every cycle, or that take their input
from another clock or an asynchronous reset, stay on ``clk``:

=========================================  ======  ==========================================================
Register                                   Flops   Reason
=========================================  ======  ==========================================================
``p0_valid``, ``p0_frame_start``, a lane   2       watch the ADC port in every cycle and wake the lane
``p0_sample``, a lane                      12      loads through ``u_port_gate``, enabled by ``adcL_valid``
``strobe_port``                            1       watches the stimulator port and wakes the tracker
``site_port``, ``slot_port``               8       load through the tracker's ``u_port_gate``, enabled by
                                                   ``stim_strobe``
core reset synchronizer                    2       asynchronous reset input
bridge core half                           7       link reset synchronizer, ``core_ready``, request
                                                   synchronizer and ``acknowledge``, inputs from ``link_clk``
awake flags (``u_sleep``)                  6       decide the sleep gate's enable
=========================================  ======  ==========================================================

The two port gates take their enable straight from the port, which arrives
3.4 ns (``adcL_valid``) or 3.0 ns (``stim_strobe``) into the cycle and is
timed as every gate's enable. A sample or site register holds its last value
between valids, which no later stage reads.

Every other register is behind the sleep gate. Those that were on the
free-running clock in release 1.2 are kept by these terms:

==========================================  ==============================================================
Registers behind ``core_clk`` alone         The term that keeps the gate open while they can change
==========================================  ==============================================================
gap count, ``ports_live``                   lane awake: the count is below 32, or ``p0_valid``
burst tracking, boundary sequence, copy     lane awake: ``in_burst``, a non-zero ``sequence_step``, or the
and update pulses                           pulses themselves
``clear_done``                              lane awake: ``clear_done`` is 0
template SRAM requests                      lane awake: ``sram_enable`` or ``sram_write`` is 1
servo write request                         lane awake: the servo's read or write enable is 1
tracker decode and group registers          tracker awake, and the lanes' seen and update pulses
register file and threshold register        file awake, write waiting, and the lanes' copy pulses
==========================================  ==============================================================

The gates of release 1.1 keep their own enables below the sleep gate.

Clock tree of the low-power level
---------------------------------

The sleep gate stands at the ``clk`` pin on the south edge, in the first row,
so that the tree of ``core_clk`` starts at the root. That tree reaches every
gate of release 1.1 and the SRAM branches, which hang on it about 1 ns before
their interface registers as in the other levels. A separate always-on trunk
runs from the ``clk`` port to the sleep gate, the two port gates and the free
flip-flops, which lie along the south edge (ADC ports), at the notch's inner
corner (strobes) and on the west edge (bridge). In the gaps the trunk is all
of the tree that runs.

The free port registers launch into the gated first stages behind them (the
gap count, the burst tracking and P1), so the trunk is delayed to the
insertion delay of the gated tree, and the port registers arrive within the
port skew of the mean clock arrival. The skew of ``clk`` over all registers
stays within 0.425 ns, and each SRAM's clock pin leads its interface
registers by 0.5 to 1.2 ns, as in the other levels.

The wake step, at which the whole gated tree starts in one cycle, draws the
clock power of the whole block from one edge to the next. It is a dynamic
supply event that the static drop check does not see.

Power of the low-power level
----------------------------

The metal-only level draws 3.522 mW on the workload at the slow corner at the
kit's library revision 0.1.4. About half of it is drawn between frames, by the
flip-flops on the free-running clock and the tree above the units. The plan
priced the sleeping parts at the share of the workload in which they are
awake: from a frame's first sample until the gap count saturates, and through
reset and the clear, about 10% of the workload. The shares measured in
simulation of the workload meet that estimate for the lanes and are lower
for the tracker and the register file:

==================  ===============
Part                Awake share
==================  ===============
sleep gate          10.09%
each lane           10.04%
tracker             7.38%
register file       0.17%
==================  ===============

The target is 2.5 mW on the workload in sign-off's power check. The plan's
estimate was about 2.4 mW, and the level reads 2.343 mW (runs record). The
always-on trunk draws more than the 0.2 mW that the plan allowed, because it
is delayed to balance the gated tree. If more margin is needed, the gap count
can move to the free side, so that a lane sleeps after F + 24, and the trunk
can be built for power with fewer, weaker stages within the skew limit.

Bench runs of the low-power level
---------------------------------

The locked testbench runs the level unchanged. The metal-only level fills
sign-off's twelve runs, so the level runs twelve new case folders made by the
case generator, each with the intent of one metal-only run and sleep probes
added. ``workload_lp`` keeps ``workload_meco``'s stimulus, so that the power
workload is the same. Ten of the other eleven end with a common part: a write
that lands while the block sleeps, a lone strobe deep in the sleep, a strobe
at the first edge that the block misses, a strobe at the edge at which the
awake flags fall, a full frame on all lanes starting as the flags fall, and a
second frame 33 empty cycles after it, with the strobed groups followed
through the next frame. ``smoke_lp`` takes the same part without the write,
so that it still sends no packet. The generator computes every sleep edge
from the model's state and refuses a probe that does not find the state that
it claims, or whose trace does not change when its event is dropped.

==================  ==================  ===========================================================
Run                 Intent of           Sleep probes beyond the common part
==================  ==================  ===========================================================
``workload_lp``     ``workload_meco``   none, the power workload
``eco_lp``          ``meco_eco``        the common part
``guard_lp``        ``meco_guard``      the common part
``probe_lp``        ``meco_probe``      the common part, at three link phases
``smoke_lp``        ``smoke``           the common part without its write
``tracker_lp``      ``tracker``         a lone strobe followed through three frames
``frames_lp``       ``frames``          starts after gaps of 31, 32 and 33 and at F + 24 and F + 25,
                                        a burst across the end of the clear, a burst that breaks
                                        the gap rule, and each lane alone after the block sleeps
                                        and again after 31, 32, 33 and 100 empty cycles
``numerics_lp``     ``numerics``        the common part
``config_lp``       ``config``          two writes in one gap, both while asleep
``parser_lp``       ``parser``          the common part
``resets_lp``       ``resets``          each reset alone while asleep and in the first cycle of a
                                        wake, and a burst across the end of the clear after it
``gating_lp``       ``gating``          its gap writes, gap strobe and core reset, each while asleep
==================  ==================  ===========================================================

Every case passes on the metal-only RTL as well, so the two RTLs give the
same traces. ``make lp-case-faults`` plants four faults, each making one wake
come one edge late: a sample, a strobe or a write that finds the block asleep
opens the gate only through its unit's awake flag, or the awake flags reset
to 0. Every case fails on each fault but four misses: ``workload_lp`` and
``smoke_lp`` on the late write, because the workload's writes land while the
block is awake and smoke sends no packet, and ``eco_lp`` and ``guard_lp`` on
the late reset, because no burst crosses the end of their clear and they
write every group's step and blank length before their first frame. It also
plants a lane quiescence that ignores the lane's ingest and flags, in every
lane and in each lane alone, and every such plant fails ``frames_lp``.

One-macro derivative
====================

The one-macro derivative ``hermippe-1k`` is the low-power level with one
template SRAM a lane. Each lane's two 512x64 template macros are replaced by
one ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um), so the block
holds eight macros, four 1024x64 and the four 256x32 two-port servo macros,
instead of twelve. It is laid out in an L of its own around the stimulator's
unchanged notch. Its top module is ``hermippe_1k``. The RTL is the low-power
level's with a fourth patch, ``eco/one_macro.patch``, applied after the
sleep patch. It changes the template store and the servo's clear address,
adds the wrapper ``sram_1024x64`` and renames the top. ``make 1k-rtl``
writes it into ``build/hermippe_1k/rtl``, and ``make level-1k-STAGE`` builds
the level from synthesis up in ``build/hermippe_1k``. The released units and
the three earlier patches are unchanged, so the six released levels keep
their layouts.

The derivative has the four-lane block's 231 ports. Every output takes the
value and the cycle that it takes on the low-power level, with one
exception: the SRAM clear after reset writes 1,024 words and ends 512 edges
later (see Clear after reset). The rest of this specification holds for the
derivative, with the numbers that this section changes.

Template store at one macro
---------------------------

Each lane keeps its 4,096 templates in one 1024x64 single-port SRAM.
Template (group, slot, phase) lies at the 10-bit word
``{group[2:0], slot[2:0], phase[5:2]}`` in the 16-bit field ``phase[1:0]``,
and writes change one field through the bit mask, as in the two-macro store.

One macro takes one access a cycle, so the boundary sequence issues the
eight write-backs and the eight loads one group at a time, where the
two-macro store ran two groups together. The sequence keeps its 24 steps
and its observable edges (copy at F + 5, tracker update at F + 6, end by
F + 24). Step s is the cycle after edge F + s, in which ``sequence_step`` is
s, and a register that the store loads in step s takes its value at edge
F + s + 1. For group g = 0 to 7:

=============================================  ============  ===============
Action                                         Step          Edge
=============================================  ============  ===============
write-back command of group g                  3 + g         F + 4 + g
macro write of group g                                       F + 5 + g
capture of the tracker update                  6             F + 7
handover of groups 4 to 7 to the frame set     10            F + 11
load command of group g                        11 + g        F + 12 + g
macro read of group g                                        F + 13 + g
read word (``read_word``)                                    F + 14 + g
field select and field (``read_field``)                      F + 15 + g
load into the running template of group g      15 + g        F + 16 + g
=============================================  ============  ===============

The last template is loaded at step 22 (edge F + 23), before the sequence
ends.

A write-back must use the slot and phase that its group was loaded with
for the frame that just ended, and a load those fixed by the tracker
update. The write-backs of groups 4 to 7 come after the capture, so the
capture writes groups 0 to 3, whose write-backs are issued by then, straight
into the frame set, and holds groups 4 to 7 in a next set of 40 flip-flops
(``next_mark``, ``next_slot``, ``next_phase``). The frame set takes them at
step 10, at the same edge as group 7's write-back command. A group that is
not marked gets no macro access, and its field and its loaded template are
0.

The read register ``read_word`` stands at the macro's pins and takes the
whole 64-bit word. The 16-bit field is selected into ``read_field`` by the
registered ``field_select`` in the next cycle, so the macro's output drives
only a register.

The 1024x64 macro's clock-to-output at the slow corner is 7.27 to 7.41 ns,
against 6.42 to 6.56 ns for the 512x64, so the read path is the store's
tightest. With ideal clocks at placement it has about 0.25 ns of slack; the
SRAM branch's lead over its interface registers adds about 0.8 ns once the
tree is built. Each lane's slack at the slow corner (``make
1k-lanes-STAGE``):

======  =====================  =====================  ======================
Lane    Loop, placed / routed  Template read, placed  Template read, routed
======  =====================  =====================  ======================
0       1.381 / 1.071 ns       0.252 ns               1.090 ns
1       1.392 / 1.099 ns       0.261 ns               1.080 ns
2       1.492 / 1.071 ns       0.263 ns               1.008 ns
3       1.911 / 1.182 ns       0.264 ns               0.905 ns
======  =====================  =====================  ======================

The placed figures are the first trial's (run r126), with ideal clocks, and
the routed ones are on sign-off's extraction (run r131).

The capture stays at step 6, where the two-macro store has it, so a strobe
changes the loads by the same rule as on the other four-lane levels. A
strobe sampled at edge F + 4 takes effect at F + 6 and wins over the
tracker update, so its group is not marked. A strobe sampled at F + 5 or
later takes effect at F + 7 or later, after the capture, and changes
neither the write-backs nor the loads of that sequence. Its group's next
frame is frozen and corrected with the template loaded for it. A capture at
step 10, which would need no next set, would let a strobe sampled at F + 5
to F + 8 change the loads.

Clear after reset
-----------------

The clear writes every word of the 1,024-word macro, with an 11-bit count.
``clear_done`` rises at edge R + 1,032, as the two-macro store's rises at R
+ 520 after 512 words. ADC samples taken at edges R to R + 1,031 are ignored
and give no output, and the first sample that the frame rules judge is taken
at edge R + 1,032. This is the one change at the ports against the low-power
level. Strobes are still taken from edge R, and the gap rule still counts
from R.

The servo keeps its clear of 256 words in the first 256 cycles. It takes
the clear address as ``{|clear_address[9:8], clear_address[7:0]}``, because
with the plain count its bit 8 would be 0 again in cycles 512 to 767 and
the servo would clear its words a second time.

The sleep scheme is the low-power level's, unchanged. The awake flags reset
to 1, and a lane is quiescent only with ``clear_done`` set, so the sleep gate
and the lane gates stay open through the longer clear without a new term.

Gating of the store
-------------------

The store's registers are clocked only while they can take a new value.
Its gates hang on the lane gate, and the two command flags and
``clear_done`` are on ``core_clk``:

=====================  ==================================  =====  ==============================================
Gate                   Registers                           Flops  Enable, one cycle ahead of the edge it opens
=====================  ==================================  =====  ==============================================
``u_clear_gate``       clear count                         11     ``~clear_done``, or reset
``u_store_gate``       address, field mask, data, read     34     the clear or the boundary sequence under way
                       select
``u_capture_gate``     frame set of groups 0 to 3, next    80     step 6, or reset
                       set
``u_handover_gate``    frame set of groups 4 to 7          40     step 10, or reset
``u_read_gate``        ``read_word``                       64     a read in flight (``|read_select``)
``u_field_gate``       ``field_select``, ``read_field``    20     steps 13 to 22, or reset
none (``core_clk``)    SRAM enable and write,              3
                       ``clear_done``
SRAM clock             the macro                           macro  the macro's own request (``sram_enable``)
=====================  ==================================  =====  ==============================================

These are the 252 flip-flops of each lane's store in synthesis (run
r126). The field gate stays open at step 22, one edge after the
last field is taken, so that the select and the field are 0 again when the
sequence ends and the lane may sleep. The running templates' gate opens on a
load, so at steps 15 to 22.

Through the clear a lane clocks 48 flip-flops of its store: the 34 on the
store gate, the 11 of the clear count and the 3 on ``core_clk``. The
low-power level clocks all 193 of its store's flip-flops through its clear.
The plan priced the doubled clear at about 0.15 mW with the low-power
level's gating, and at about 45 flip-flops a lane through the clear it
estimated about 2.35 mW on the workload, against the limit of 2.5 mW.
Sign-off reads 2.168 mW (run r132).

Floorplan of the derivative
---------------------------

The derivative keeps the rules of the four-lane floorplan: facing pairs
around 50 um pin channels that open onto 60 um streets, 40 um halos, and
release 1.0's notch of 1,749.6 x 1,039.5 um in the north-east, with the
strobe pins on its edges. Each lane has a column of its own, its template
macro (R0) above its servo macro (MX) across the pin channel, the servo
centred under the template.

==========  =========  ==========================================================
Column      x, um      Place
==========  =========  ==========================================================
lane 1      172.32     west leg, 40 um below the north edge
lane 0      172.32     west leg, 40 um below lane 1's column
lane 2      1,077.12   under the notch, 40 um below it
lane 3      1,921.92   under the notch, beside lane 2's column
==========  =========  ==========================================================

The width follows from the streets. Release 1.0's west band of 112.32 um
and a street put the west column at x = 172.32 um, and the macro and a
street put the notch's west edge at 1,017.12 um, each on the site grid of
the core. The two columns under the notch, with a street on each side and
one between them, need 2 x 784.48 + 3 x 60 = 1,748.96 um, which the site
grid rounds up to the notch's 1,749.60 um. The die therefore keeps release
1.0's width of 2,766.72 um. The 1024x64 macro is as wide as the 512x64.

The height is the lowest on the row grid at which cells and macros fill 53%
of the core. The core is the die less a margin of 7.68 um (16 sites) on the
west and east and 7.56 um (two rows) on the south and north, less the
notch, which is counted whole. For a die of height H,

    core = (2,766.72 - 2 x 7.68) x (H - 2 x 7.56) - 1,749.60 x 1,039.50
         = 2,751.36 x (H - 15.12) - 1,818,709 um2

and the core must reach (macros + projected cells) / 0.53. The macros take
4 x 263,946 + 4 x 96,267 = 1,440,851 um2. The projected cells are the
synthesized netlist with its scan flip-flops, times 1.165, the growth of
the low-power level from its floorplan (360,811 um2) to its routed design
(420,371 um2, run r115). They come to 427,519 um2, so the
core must reach 3,525,226 um2 and the die is 1,958.04 um
high (run r126). Sized over the die instead of the core,
the same figures give a box of about 5.32 mm2, which misses 53% over the
core. Over the range of cell areas that the plan projected, the box comes
to about 5.40 to 5.49 mm2. Sign-off's die-area goal for the level is
5.6 mm2, which leaves about 12% more cell area and stays below the
four-lane box (5,720,636 um2, run r125).

==============================  ===========================================
Figure                          Value
==============================  ===========================================
die polygon (um)                (0, 0), (0, 1958.04),
                                (1017.12, 1958.04),
                                (1017.12, 918.54),
                                (2766.72, 918.54), (2766.72, 0)
bounding box                    2,766.72 x 1,958.04 um
                                (5,417,348 um2)
notch                           1,749.60 x 1,039.50 um
L-shaped core                   3,526,963 um2
macros                          1,440,851 um2
routed cells (20,764)           417,045 um2 (run r131)
utilization over the L          52.7%
logic bands                     311.5 um under lanes 2 and 3,
                                784.0 um under lane 0's column
==============================  ===========================================

The 231 pins lie on the four-lane block's edges: the ADC and DAC pins of
each lane on the south edge, lane 0 furthest west, ``clk`` and ``rst_n`` at
the elbow, the corrected samples, the command stream and the scan ports on
the west edge, and the strobe pins on the notch's edges. Their places come
from the level's pin table (``flow/levels/hermippe_1k_pins.txt``). The
outline, the pins and the pin order are frozen at the level's RTL freeze in
a frame DEF of its own (``signoff/hermippe_1k_frame.def``, written by
``make 1k-frame``), which sign-off's frozen check holds on every run.

Clock tree of the derivative
----------------------------

The derivative takes the low-power level's clock scheme. ``u_sleep_gate``
stands beside the ``clk`` pin and gates ``clk`` into ``core_clk``, the lane,
bank and SRAM gates hang below it as in the low-power RTL, and each SRAM's
branch leaves the tree ahead of its interface registers. The free tree of
``clk`` reaches only the sleep gate, the five port gates and the 24 free
flip-flops.

The tree builder delays that free trunk to the gated tree's insertion delay
with a balanced tree of its own, 25 buffers on this layout, whose cells and
long wires switch at every edge. The clock tree stage therefore builds it
again (``flow/levels/hermippe_1k_tree.tcl``): a delay line of four cells at
the root, one star of ``sg13g2_buf_8`` drivers to the port gates and two to
buffers beside clusters of free flip-flops. Each sink keeps its arrival
within 0.03 ns on the fitted wire values, and the trunk has 17 cells with
the root buffer.

The routed skew over the registers must stay within 0.425 ns on sign-off's
extraction. The timing ECO tries one size up and one down for each inverter
and buffer above the late registers, and keeps the single change that
lowers the skew most, until the skew is within 0.395 ns or no change helps
(``flow/levels/hermippe_1k_skew.tcl``). On this layout it sized the two
inverters at the end of lane 1's servo write branch, which runs 770 um back
down the west leg, from ``sg13g2_inv_1`` to ``sg13g2_inv_2``.

=================================  ===========================================
Figure (slow corner, run r133)     Value
=================================  ===========================================
register insertion delay           2.207 to 2.615 ns
skew over the registers            0.408 ns, limit 0.425 ns
SRAM clock pins                    1.220 to 1.415 ns
SRAM lead over its registers       0.898 to 1.193 ns, limits 0.5 and 1.2 ns
always-on tree on the workload     0.228 mW, of it the ``clk`` trunk
                                   0.174 mW and the ``link_clk`` tree
                                   0.051 mW (run r132)
=================================  ===========================================

Before the repair the skew was 0.437 ns (run r128). The always-on tree
misses the plan's 0.2 mW. The three star drivers' wires to the port gates
and free flip-flops, which lie near their lanes' pins along the south edge
and near the bridge on the west edge, draw 0.103 mW of it.

Size of the derivative
----------------------

The plan estimated about 16,400 cells at synthesis. Synthesis of the
derivative gives 15,091 cells besides its eight macros, of which 4,169 are
flip-flops and 136 clock gates (run r126), against 16,015 cells
(run r125), 3,933 flip-flops and 124 clock gates on the low-power level. The
planned size is therefore corrected here to about 15,100 cells. Each lane's
store holds 59 more flip-flops:

=======================================  =======
Registers of a lane's store              Change
=======================================  =======
next set of groups 4 to 7                +40
read word at the macro's pins            +64
field select                             +4
clear count, address                     +1, +1
the second macro's interface             -51
**total**                                **+59**
=======================================  =======

Synthesis comes out below the plan, because each lane has one read path, an
8:1 selection of the group's entry into one macro's command registers, where
the low-power level had one for each macro, and because the capture sets
load through their own clock gates, without enable multiplexers. Each lane
has three more clock gates: the capture, handover, read and field gates,
less the second macro's gate.

The routed design holds 20,764 cells and 417,045 um2 of
cells, with scan, the clock tree, repair and spares (run r131).

Bench runs of the derivative
----------------------------

The locked testbench waits 520 edges for the clear (``CLEAR_EDGES``), so
the derivative runs copies of the locked tops with their module name and
the clear changed. ``make 1k-bench`` writes them into
``build/hermippe_1k/tb``: the testbench with ``CLEAR_EDGES`` = 1032, the
reset top with 1,152 checked edges, 120 past ``clear_done`` as the locked
640 are past 520, and the scan-shift top. ``make 1k-bench-check`` holds each
copy to its locked source line by line, and its self-test requires it to
fail on a copy with one more changed line and on one that keeps the locked
clear.

The twelve runs are the low-power level's, made again by the case
generator at a clear of 1,024 words, with their expectations from the model
at that clear. Each runs its low-power case's stimulus and commands with
600 empty cycles added inside each clear: the clear's 512 more cycles and
88 that keep the link clock's phase to ``clk`` (600 cycles are 5,100 ns,
102 link cycles).

=================  ===============  ============================================================
Run                Intent of        Probes beyond the low-power run
=================  ===============  ============================================================
``workload_1k``    ``workload_lp``  none, the power workload 600 cycles later
``eco_1k``         ``eco_lp``       none
``guard_1k``       ``guard_lp``     none
``probe_1k``       ``probe_lp``     none
``smoke_1k``       ``smoke_lp``     none
``tracker_1k``     ``tracker_lp``   a frame with all eight groups of every lane in RESUME at
                                    different slots and phases, followed by the next frame at
                                    the earliest start that the gap rule accepts, and strobes
                                    for groups in RESUME at each edge from F + 4 to F + 9
``frames_1k``      ``frames_lp``    a burst across the end of the clear with a sample in its
                                    last cycle and the next at ``clear_done``
``numerics_1k``    ``numerics_lp``  none
``config_1k``      ``config_lp``    none
``parser_1k``      ``parser_lp``    none
``resets_1k``      ``resets_lp``    a burst across the end of a clear, as in ``frames_1k``
``gating_1k``      ``gating_lp``    none
=================  ===============  ============================================================

A clear one edge longer or shorter shows in ``frames_1k`` and
``resets_1k``. Ten runs take no sample before R + 1,032, so they must give
the same traces on the low-power level's RTL with the locked testbench, and
``make 1k-lp-compare`` runs them there. ``frames_1k`` and ``resets_1k``
are left out, because their bursts put samples at edges R + 520 to
R + 1,031, which the low-power level judges and the derivative ignores.
Each case's description states whether it is compared and why.

``make 1k-case-faults`` plants three faults of the store's sequence in
copies of the derivative's RTL, and every run but the listed misses must
fail on each:

======================  ==========================================  ========================================
Fault                   Change                                      Result (run r128)
======================  ==========================================  ========================================
``capture_at_step_10``  the groups to load are captured at step 10  ``tracker_1k`` fails, 11 listed misses
``loads_end_f32``       every load held back nine edges, the last   9 runs fail, ``smoke_1k``, ``parser_1k``
                        reaching the running templates at F + 32    and ``resets_1k`` listed misses
``first_load_f32``      every load held back sixteen edges, group   ``tracker_1k`` fails at cycle 14,507,
                        0's reaching the templates at F + 32, with  11 listed misses
                        the sleep gate and the lane gates held open
======================  ==========================================  ========================================

Only ``tracker_1k`` strobes a group in RESUME between F + 5 and F + 8, so
the capture at step 10 shows in that run alone. The loads held back nine
edges fail most runs for another reason than the earliest start: the lane
gate closes once the lane is quiescent, and a load that has not landed by
then is lost. That fault therefore does not show that the earliest-start
probe judges the loads. With the gates held open every held-back load
lands, and only the frame that ``tracker_1k`` starts at the earliest edge
that the ingest accepts (cycle 14,502) reads group 0's template before its
load, and fails five cycles later. Note that the probe's margin counts from
the first load: a uniform delay that puts the last load at F + 32 puts the
first at F + 25, before that frame's first read at F + 31.

Gate activity
-------------

A gate that is open at more edges than its rule needs changes no register's
value, so no trace shows it. ``make gate-activity-lp`` and ``make
gate-activity-1k`` therefore count, in RTL simulation of every run of the
low-power level and of the derivative, the edges at which the sleep gate
and each lane gate are open, and hold them edge for edge to the count that
the model derives from the rules of section Low-power level.

The model steps the reference model through the run's stimulus and writes,
and sets each term for the cycle after each edge:

================  ==========================================================================
Term              Set while
================  ==========================================================================
lane L awake      a sample is in lane L's port register, its gap count is below 32, its clear
                  runs (until R plus the clear's words plus 8), a burst is open, its boundary
                  sequence runs (F + 1 to F + 24 of an owning burst), a copy or update pulse
                  is due, a sample is in flight or an output owed, or the servo reads or writes
tracker awake     a strobe is in the strobe register or the decode, or a lane's seen or update
                  pulse is due
file awake        a write lands, or a lane's copy pulse is due
start terms       a sample in a lane's port register, a strobe in the strobe register, a
                  write that lands
lane gate L       the sleep gate's terms, and a sample in the port register, a flag, the
                  clear or the boundary sequence of lane L
================  ==========================================================================

The awake flags take the unit terms one edge late and are 1 at edge R. The
sleep gate is open at an edge when an awake flag or a start term is set in
the cycle before it, and every gate is open in reset and in scan shift.
Writes land at the edges that the case generator's link rules give, and
where those rules leave a packet open beside a reset, at the edge seen in
simulation. The check fails on a count that differs from the model's, on an
opening off a ``clk`` edge and on an unknown value, and names the first
differing edge with the model's terms. ``make gate-activity-selftest``
plants the register file's awake flag stuck at 1 and lane 3's servo busy
term stuck at 1 in copies of the low-power level's RTL, and requires the
check to fail on each and to name the sleep gate and lane 3's gate
(run r128).
