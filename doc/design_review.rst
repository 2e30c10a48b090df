==========================
Hermippe-ASE design review
==========================

The plan of Hermippe-ASE was reviewed against the requirements before design
work began, by working concrete cases through it by reading and small
calculations, with no flow run. Every finding was shown with a failing
case, and the specification was changed as the table states (R1 to R11). A
second pass over the revised specification found four more cases (S1 to
S4). After the first trial of the ECO revision, its plan was reviewed in the
same way (E1 to E8), together with what the runs record showed of the base.
Before release 1.0, the first version of the integration notes and the
closure runs were read as the chip team would read the hand-off (H1 to H6).
Release 1.0 was then read again as a chip team reads a hand-off before it
accepts it (V1 to V3). The power plan of release 1.1 was read against the
released RTL and flow scripts before the RTL changed (P1 to P5). Release
1.1 was rebuilt and read as received (W1), and the plan of release 1.2, a
metal-only change of the ECO revision, was read against the released ECO
patch, the spare placement and the case list (M1 to M5). The plan of release
1.3, a 125 MHz grade of release 1.2's function, was read against the locked
limits of the grade, the runs record of release 1.2, the synthesis script,
the constraints, the testbench and the case data (G1 to G5). Release 1.2's
three low findings as received are kept in the README's list of open items.
Release 1.3 was rebuilt and read as received (K1 to K3), and the plan of
release 1.4, a two-lane derivative, was read against the requirements, the
locked limits of the new level, the specification, the RTL, the model, the
testbench and the SRAM abstracts of the kit (D1 to D5). Release 1.4 was
rebuilt and read as received (L1 to L3), and the plan of release 1.5, one
timing basis for the hand-off, was read against the requirements, the flow,
view and report scripts, the Makefile and the release 1.4 records (B1 to
B4). Release 1.5 was rebuilt and read as received (F1 and F2), and the
plan of release 1.6, sign-off at the kit's library revision, was read
against sign-off's help on corners and frozen checks, the level
configurations, the ECO, metal-only and routing scripts, the Makefile and
the release 1.5 records (T1 to T5). Release 1.6 was rebuilt and read as
received (A1), and the plan of release 1.7, a low-power level that sleeps
between frames, was read against the requirements, the specification's
sections on frames, the boundary sequence, the tracker, clock gating and
clocking, the RTL of the ingest, tracker, bridge, register file, store and
servo, and the power tables of releases 1.1 and 1.6 (C1 to C5). Release
1.7 was read as received (I1 to I3), and the plan of release 1.8, a
derivative of the low-power level with one 1024x64 template SRAM a lane, was
read against the low-power level's specification, RTL, floorplan, power
tables and bench (J1 to J4).

The last column names the bench run, check or report that covers each
finding. An item marked planned does not exist yet or has not been run. An
item marked passes has passed in sign-off's bench check on the RTL of the
commit that marked it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A strobe at cycle 1,000 of a 3,920-cycle frame period froze the
       group only from the boundary after the next frame. That frame,
       which carries the most artifact, left with no blank flag and no
       subtraction while the servo integrated the artifact into 32 DAC
       codes. Most strobes fall between frames.
     - high
     - FREEZE is treated like BLANK from the first frozen sample (blank
       flag set, servo word held, no template update). The frame in which
       the group is frozen is phase 0, BLANK covers phases 1 to B and
       RESUME covers phases B + 1 to 63.
     - Bench run tracker, with strobes between frames, in mid-frame and
       during BLANK at B = 0 and B = 2, checking the flags and that the
       servo words stay unchanged (passes).
   * - R2
     - A step change from 2 to 6 that reached the core between two samples
       of one group moved the template by about 23 LSB, depending on the
       phase of the link clock, so no model could match the trace.
     - medium
     - Writes land in shadow registers, which each lane copies to its
       active set at its frame boundary. A write that reaches the core near
       the copy edge applies at that boundary or the next, within the
       window that the Hermippe-ASE interface gives in its section Where
       requests meet.
     - Bench run config, with the same traffic at 17 link clock phases
       giving identical traces that equal the model (passes).
   * - R3
     - After an odd number of packets, a core reset alone made the core see
       the request toggle again and rewrite the last value. A link reset
       alone made the core write the held register, and a packet that
       completed during a core reset was lost while it was reported as
       delivered.
     - high
     - The bridge is one reset domain. Each reset clears its own half and
       is released in each clock through that clock's synchronizer, and
       the parser takes no byte until both halves are out of reset, so a
       packet in flight at either reset is dropped.
     - Bench run resets, with each reset alone after one and after two
       packets, and a packet ending in each link cycle from three before to
       three after each reset edge (passes). Sign-off's gate-level runs of
       the same case from three random start states and from all ones pass
       on the synthesized and the routed netlist (run r07).
   * - R4
     - The bit-exact loop never forms d = x - t, so four outlier guards
       with their own 17-bit subtractors came to about 440 cells against
       the ECO's limit of 300 cells added or moved.
     - high
     - The base RTL forms d in its own module (``template_error``) in P2
       and rounds the corrected sample from it. The guard taps d, k is
       carried as four bits, and the guard is counted at the first
       synthesis. A trial ECO runs on the first routed database.
     - The ECO bench at k = 0, 4 and 15 with raw samples 0, 1, 4094 and
       4095 (passes on the patched RTL and fails on the base RTL), and the
       ECO's frozen figures cells_added + cells_moved <= 300, which the
       trial ECO misses with 1,471 cells added (run r08, open).
   * - R5
     - The servo's two-port SRAM has no conflict handling. A frame start at
       position 2 made port A read the word that port B wrote in the same
       cycle.
     - medium
     - A burst that breaks the gap rule is rejected, and its samples never
       access the servo SRAM. For processed samples the gap rule keeps each
       channel's next read at least 30 cycles after its write. The servo
       wrapper asserts that the two ports never address one word at one
       edge.
     - Bench run frames, with frame starts at positions 1, 2, 3 and 200 and
       gaps of 0, 31 and 32 cycles, with the servo wrapper's port assertion
       armed (passes on RTL). In the netlists the wrapper is flattened and the
       assertion is gone, so gate-level runs check only the traces.
   * - R6
     - With the reset synchronizers in the scan chains, a 0 that reached
       the second stage reset the core for one shift cycle, so an
       alternating pattern failed every chain.
     - medium
     - The output of each reset synchronizer is forced released while
       ``scan_en`` is 1, and this bypass is listed among the clock-domain
       crossings of the scan shift mode.
     - The scan shift simulation through every chain with alternating and
       walking patterns (passes on the routed netlist, run r07).
   * - R7
     - A packet whose data bytes equal the sync and destination codes let
       the sync-byte framing lock onto its data after a link reset in
       mid-packet. It then swallowed the next packet, and in one case wrote
       a false value.
     - medium
     - The parser tests a six-byte window at every byte position, and the
       check byte is a CRC-8 over the packet.
     - Bench run parser, with ``link_rst_n`` released at each byte position
       of such a packet, followed back to back by packets to the same and
       to other addresses, each applied exactly once (passes). See the
       limitation below.
   * - R8
     - Two template pairs of 784.48 um and the 90 um corner gap filled the
       1,660 um edge under the notch exactly, with no halo and lane 3 flush
       with the outline. With 40 um halos the row was 79 um too long.
     - high
     - The floorplan counts halos of 40 um, and the macros under the notch
       stand in two columns with streets between them.
     - The floorplan check script, which holds the macros, halos and streets
       (passes), and the global route of the whole design with no overflow
       (run r07). A route of the macros alone was not run.
   * - R9
     - No signal layer crosses a macro, so lane 3's SRAM channel, closed at
       the outline, routed west through lane 2's channel. That is about
       2.9 mm for a 0.56 mm drop, with nearly every track of the channel
       used.
     - high
     - Every pair channel opens at both ends onto a street at least 60 um
       wide that leads to its own lane's logic.
     - The floorplan check script (passes) and the global route of the whole
       design, with no overflow anywhere and the longest SRAM net of lanes 2
       and 3 at 738 um (run r07).
   * - R10
     - The outline was sized without the 15 to 20% that the tree and repair
       add. The macro inputs need 1.05 ns of hold (data and bit mask) and
       0.85 ns (address) at the slow corner, which a register at the pins
       misses by about 0.76 ns on 1,720 pins.
     - medium
     - The outline is sized from the projected final area. Each macro's
       clock pins are fed from a branch of the tree about 1 ns earlier than
       its interface registers, and the hold that is left is repaired with
       delay cells that are counted in the area.
     - Hold at the macro pins after the tree, +0.367 ns at the slow corner
       and +0.181 ns at the fast one, with sign-off's hold met at every
       corner, the macro clocks 0.77 to 1.09 ns ahead of their interface
       registers, and 52.8% over the L on the final layout (run r07).
   * - R11
     - The plan registered the freeze decision once more near each lane,
       which added a cycle between the tracker and the loop's write. The
       direct path from the tracker to lane 3's write enable is about
       4.7 ns with derates and uncertainty, so that register was not
       needed.
     - medium
     - The group's RESUME bit goes from the tracker's state register
       straight into the loop's write enable, and the tracker is placed at
       the inner corner so that its path to every lane closes.
     - Bench run tracker, with a strobe in the middle of a same-group run
       of a RESUME group compared with the model cycle by cycle, and the
       slow-corner report of the tracker-to-loop paths, whose worst slack is
       +3.263 ns in lane 3 (run r07).
   * - S1
     - A link reset alone cleared the bridge's core half asynchronously.
       If it fell just before a ``clk`` edge at which the bridge wrote a
       register, some bits could take the new value and others not, and a
       clock gate could emit a runt pulse. The register then held a value
       that nobody sent and that the CRC cannot catch.
     - high
     - Each reset reaches the other half of the bridge only through that
       half's clock synchronizer, so that half is cleared at an edge. The
       held address and data have no reset, the request synchronizer has
       one stage more than the reset synchronizer, and the write enable is
       gated by the synchronized reset.
     - Bench run resets, with ``link_rst_n`` asserted in each cycle of a
       write (passes). Simulation shows only the outcome at each edge, so
       the synchronizer structure rests on the crossings check of sign-off,
       which passes (run r07).
   * - S2
     - Packet 1 carries the data 0xA53C with check byte c, and packet 2
       has the address byte b = CRC-8(A5, 3C, c, A5, 3C). The window made
       of the last three bytes of packet 1 and the first three of packet 2
       passed as a packet that wrote 0xA53C to register c, and the real
       packet 2 then found the bridge busy.
     - medium
     - After any window that passes the check, whatever its destination,
       the parser discards its six bytes before it tests again.
     - Bench run parser, with that pair of packets (passes).
   * - S3
     - The subtraction and update of a group in IDLE were not defined. A
       group that left RESUME with a template other than 0 kept
       subtracting it and learning in IDLE.
     - high
     - At each tracker update every group that is not in RESUME afterwards
       has its running template loaded with 0, and the loop's write enable
       requires RESUME.
     - Bench run tracker, with groups leaving RESUME for IDLE and for
       FREEZE, checking that IDLE samples leave as s - 2048 (passes).
   * - S4
     - A short or rejected frame had no defined end, so a group's phase
       could slip against the frame period or the lane could stop.
     - high
     - A burst ends at its 256th sample, at its fourth empty cycle or at
       the next frame start. Every owning burst, rejected or not, runs the
       boundary sequence and advances the phase, and each start is judged
       only by its own gap.
     - Bench run frames, with short and rejected frames and frame starts in
       mid-frame, checking the phase of the following frames (passes).
   * - E1
     - The threshold register has no shadow copy, so a write of k takes
       effect as it lands while every other field waits for a frame
       boundary, and some lane is in a frame 6.5% to 26% of the time. The
       specification only asked you to write k between frames.
     - medium
     - k keeps its four flip-flops, since it is a start-up setting. The
       specification states that k applies from the sample at which it
       lands, and the window of two ``clk`` edges in which a write lands,
       and the model follows it.
     - ECO bench runs eco_landing and eco_raise, which lower and raise k
       in mid-frame at six ``link_clk`` phases; each trace must equal the
       model's for a landing edge inside the window (passes). Their first
       runs showed k landing one link period later than the first rule
       said, since the parser tests the window one edge after the check
       byte, and the rule was corrected to T + 100 ns.
   * - E2
     - The trial guard tested ``|d| >= 2^k`` with a decode that missed
       d = -2^k, which has all bits below k at zero and ones above.
     - medium
     - The specification and the model define the test bit by bit, and the
       guard uses three masked reductions, one of them for no one below k.
     - ECO bench run eco_guard, with d = 2^k, 2^k - 1, -2^k and -2^k + 1 at
       all 16 values of k, each rail, one group guarded and updated on
       consecutive cycles, and guarded samples in FREEZE, BLANK and RESUME
       (passes). The guard with > in place of >= fails it.
   * - E3
     - The budget for the guard was set on the sign of d, but the guard
       reads every bit. In the area-built subtractor of run r08 the latest
       bit settled about 5.5 ns after its launch edge, and the guarded
       enable missed by 0.10 ns.
     - high
     - The subtractor is synthesized alone for speed and held through the
       layout. The latest bit of d must settle within 4.0 ns of its launch
       edge at the slow corner in every lane, and the enable tree below the
       root is repaired against 2.2 ns.
     - Error arrival check on the routed base, seen to fail at a budget of
       2 ns. Every stage reports the figure and the loop's slack by lane.
   * - E4
     - The ECO had nowhere to put its cells: the base offered no room and
       no spares, so legalizing the guard would move base cells, and each
       gate of the guard counted against the 300 cells.
     - high
     - The base keeps two sites of room beside each subtractor, enable
       root and anchor flip-flop, and 84 spare gates a lane. The ECO takes
       spares where their function matches and locks every base cell while
       its own cells are legalized.
     - ``[frozen]`` placement and the ``eco_cells`` goal of the ECO
       revision's sign-off.
   * - E5
     - The ECO revision's ``[frozen]`` table kept the clock tree, pins and
       outline but not the placement, so a macro moved by one site would
       have passed.
     - medium
     - ``[frozen]`` also keeps the placement: no base cell, macro or
       standard cell, may move or go. The four new flip-flops are the
       only listed exception, for the clock tree.
     - ``frozen`` check of the ECO revision's sign-off.
   * - E6
     - The base's repair kept 50% of capacitance in hand on every net to
       cover one class, the SRAM data outputs whose readers lie along the
       macro. It cost setup slack and cells everywhere.
     - low
     - Each SRAM data output whose net spans 150 um or more gets a buffer
       at its pin, and the margin falls to 20%.
     - Sign-off's electrical check on the routed base, and the runs
       record's figures before and after.
   * - E7
     - The routed base had 24,664 cells against 15,215 at synthesis, and
       some kinds had no cause: a tie cell for each tied SRAM pin (2,160)
       and hold cells on most scan inputs under a margin meant for the
       SRAM inputs (2,920 in all).
     - low
     - Ties are split to eight pins each before placement and held. The
       hold margin is 0.2 ns at the SRAM inputs and 0.1 ns elsewhere.
     - Cell breakdown by kind of the routed base, in the runs record.
   * - E8
     - A guard gating each of the 128 template register enables would
       need 128 gates or a new buffer tree in each lane.
     - medium
     - Each lane's enable has one root net, ``update_enable``, held through
       synthesis and layout, which the guard gates once.
     - ECO script, which fails when a root net is missing, and the
       ``eco_cells`` goal.
   * - H1
     - The LEF abstract gave one obstruction over the bounding box on every
       layer, the notch and TopMetal2 included, and the notes told the
       chip team to edit it. Read as delivered, it closed the notch to the
       stimulator and kept the chip's straps off the block.
     - high
     - The abstract gives the L as a polygon on the overlap layer and
       obstructs only the two legs, on GatPoly to TopMetal1 and their cuts,
       with an opening around each signal pin on its own layer. The notch,
       TopVia2 and TopMetal2 are free.
     - Abstract check (``make check-views``) on both revisions, seen to fail
       on the earlier abstract with 253 faults, and its self-test.
   * - H2
     - The nine stimulator pins stood 0.24 um inside the notch edges,
       because the router took a flush pin for a short with the notch. The
       chip's wires would have had to cross the outline to reach them.
     - medium
     - The floorplan obstructs the notch flush with the outline on every
       layer, and the router counts a pin touching an obstruction as a
       short. The obstructions on Metal1 to Metal5 and their cuts now start
       0.24 um inside the notch, and the pins touch the outline.
     - The abstract check's rule that every pin touches the outline, and
       the router's marker count on the routed base (0).
   * - H3
     - The abstract's pins carried no antenna figures that the notes
       explained, so the chip's router could not judge the nets crossing
       the edge.
     - medium
     - Each input pin carries its gate area and each output its diffusion
       area, with the partial metal areas, written from the routed
       database. The integration notes say how they were derived.
     - Abstract check (a pin without its figure fails), and sign-off's
       antenna check on both revisions.
   * - H4
     - The ECO revision had no abstract or timing model, and the base's
       views lacked the typical corner, the DEF, a database that OpenROAD
       reads and the netlist with supply pins.
     - high
     - ``make views-base`` and ``make views-eco`` write the full set for
       each revision, each corner in a session of its own, with identical
       bytes on a rebuild. The LEF, Liberty and SDC views are committed and
       the rest is pinned by checksum.
     - Sign-off's ``rebuilt`` check on both revisions, and the integration
       SDC check with each corner's model.
   * - H5
     - The ECO started from whatever base the build folder held, so the
       frozen check could pass against a base that differed from the one
       delivered.
     - medium
     - The ECO starts only once the base's view checksums equal the
       committed ones (``make released-base``), and its frozen check
       starts from that base's DEF.
     - ``released-base`` in ``make signoff``, and sign-off's ``frozen``
       check of the ECO revision.
   * - H6
     - The kit's extra DRC rules had never run on this die, and the chip's
       DRC will run them.
     - medium
     - Both revisions' GDS are checked with the extra rules in runs of
       their own (``make extra-drc``).
     - Runs r18 and r19 in the runs record.
   * - V1
     - Sign-off's mutant check left survivors that were neither answered nor
       listed: lane 0's DAC channel and corrected-sample valid without
       their reset, bit 4 of lane 0's gap count inverted, and the bridge's
       held data loaded at every ``link_clk`` edge. No run looked at the
       ports between an asynchronous core reset and the next ``clk`` edge.
     - medium
     - The bench checks every corrected-sample and DAC port a quarter
       period after ``rst_n`` falls, and in each cycle until the port's
       first output after it. The resets case holds two core resets that
       find every port carrying an output, and the frames case starts
       bursts after gaps of 16, 24, 25 and 31 empty cycles. The gap-count
       and bridge mutants cannot be shown (Known limitations).
     - Bench runs smoke and resets, which catch the reset mutants of both
       draws (runs r25 and r26), and the mutants' own command files.
   * - V2
     - The integration SDC gave each port delay one number, the maximum from
       the slow corner's clock arrival and the minimum from the fast
       corner's. Read with the models, it missed hold by 0.673 ns at the
       slow corner and 0.199 ns at the typical corner, where sign-off meets
       hold, so a chip team could add hold buffers for misses that do not
       exist.
     - medium
     - Each mode has an SDC for each corner, with every delay from that
       corner's own clock arrival.
     - The view check (``make check-views``), which fails on a negative
       slack and passes on both revisions at every corner (run r24), and its
       self-test, which rejects release 1.0's kind of file.
   * - V3
     - Release 1.0's runs read the lock check as not applicable, because
       their clone had no lock folder beside it.
     - low
     - Release 1.0.1 runs in a clean clone placed beside the lock folder.
     - Release runs r27 and r28, with the lock check passing.
   * - P1
     - With ``p1_valid`` and ``p1_process`` behind the P1 gate, which
       ``p0_valid`` opens, both stayed 1 in the first idle cycle after a
       frame's last sample and kept the P2 gate open. The last sample was
       then replayed through the whole gap: ``corrected_valid`` stayed high,
       a group in RESUME rewrote its template in every cycle and the servo
       added its step to the last channel in every cycle.
     - high
     - A flag sits behind a gate only if that gate is also open while the
       flag is 1. The lane's flags share one gate whose enable is the OR of
       ``p0_valid`` and every valid flag of the lane, so each flag falls
       back to 0. The store's read field is gated by the boundary steps,
       not by the read.
     - Every bench run, whose gaps follow every frame, and the gating run,
       whose frame ends on a group in RESUME before a 2,000-cycle gap. With
       the flag gate's enable cut down to ``p0_valid`` by hand, the gating
       run fails at cycle 713 and every locked run fails.
   * - P2
     - A strobe decode register enabled by the registered strobe alone kept
       its last set bit, so after one strobe for site 13 group 13 restarted
       FREEZE in every cycle and lane 1's tracker gate never closed.
     - high
     - The decode gate is open while the registered strobe or any bit of
       the decode register is 1, so a bit clears in the cycle after its
       strobe.
     - The tracker run, and the gating run, which strobes one site in each
       lane and then runs 68 frames without a strobe. With the decode
       gate's enable cut down to the registered strobe by hand, the gating
       run fails at cycle 801 and seven of the eight locked runs fail.
   * - P3
     - The budget counted the clock that keeps running as saved: the free
       flip-flops, the pins of the gates, the macros' branches and the top
       of the tree. At release 1.0's 3.8 uW a flip-flop this part alone
       comes to about 2.0 mW.
     - medium
     - The target stays 4.0 mW. The power of every run is broken down by
       unit and kind (``make power-table``), so the part that keeps running
       can be read.
     - The breakdown of runs r29 (release 1.0.1), the trial after the
       clock tree and the sign-off runs of release 1.1.
   * - P4
     - The trial was to be judged on the placed netlist, which has no
       clock tree, at a duty of 6.5% where the workload's is 7.2%.
     - medium
     - The trial runs the workload on the netlist after the clock tree, with
       propagated clocks and wires estimated from placement (``make
       trial``), and is priced by the same power analysis as sign-off.
     - The trials of release 1.1 (runs r30 to r32, r35 and r41), each
       beside the routed figure of the same RTL, and the record's table of
       them.
   * - P5
     - With the register file's neighbours gated, the free leaf beside the
       register file on which the ECO hangs its four threshold flip-flops
       could vanish, so the new flip-flops would land where no room is kept
       and base cells would move.
     - medium
     - Every stage reports the free leaf of at most six sinks nearest the
       ECO's scan anchor (``build/STAGE/gates.rpt``).
     - The tree stage's report of the nearest free leaf of at most six
       sinks, and the ECO revision, which adds 236 cells, moves none and
       passes the frozen check (run r43).
   * - W1
     - From release 1.0.1 to 1.1 the base's template-loop slack fell on
       every lane (lane 0 +1.229 to +0.816 ns, lane 1 +1.365 to +0.687 ns,
       lane 2 +1.327 to +0.718 ns, lane 3 +1.212 to +0.783 ns), and lane 3
       of the ECO revision sat at +0.154 ns, with no reason given.
     - medium
     - The record gives the clock arrivals at the loop's launch and capture
       banks by lane in both releases and explains the loss, with no change
       to the base.
     - ``make loop-clocks``, whose reports of release 1.0.1's base, both
       revisions of release 1.1 and the metal-only level the record of
       release 1.2 reads. The skew between launch and capture moved by
       -0.061 to +0.009 ns, and the data path grew by 0.366 to 0.594 ns, so
       the loss lies in the loop's logic, synthesized anew for the gated
       RTL, and not in the gated branches.
   * - M1
     - The guard reads its mask bits 15 from tie cells. Timing switches off
       the arc from d[15] through the gate that ANDs it with the tied-low
       below[15], so release 1.1 never timed or sized that gate for it.
       Driving below[15] from k would open the arc in every lane, and
       nothing may be resized.
     - high
     - Where a gate combines d[15] with below[15] (the a22oi of each lane),
       both of its inputs take the k = 15 net and its d[15] pin leaves the
       net. In the o21ai and the nand2 the tie does not block d[15], so only
       the tie pin moves.
     - The loop slack by lane beside release 1.1's (flow report of the new
       level: +0.420, +0.352, +0.563, +0.153 ns against +0.434, +0.352,
       +0.575, +0.154 ns), and sign-off's setup of +0.208 ns against
       +0.210 ns (run r52 against r43).
   * - M2
     - The fallback let a spare with one more input replace the guard's
       last gate, on the ECO revision's worst path into the write-enable
       root. A spare is the smallest size, sits elsewhere and adds a series
       transistor.
     - medium
     - The k = 15 term enters only on the rail compares and the mask nets,
       and no gate on the path from d to the write enable is replaced.
     - Sign-off's frozen check (no cell added, removed, moved or resized,
       run r52), the same loop report and sign-off's setup.
   * - M3
     - The plan's runs came to 13 or 14 against twelve, and none was named
       workload, so sign-off would have priced the first run.
     - medium
     - The specification names the twelve runs. The power run is
       ``workload_meco``, on ``workload_eco``'s stimuli with the new
       level's expectations. These turned out equal to the ECO revision's,
       because no rail sample or large error meets a group in RESUME before
       the run sets k = 7.
     - The new level's power check, which prices ``workload_meco``
       (run r52).
   * - M4
     - Dropping eco and eco_guard would lose the boundary probes below 15,
       and a slip such as below[15] = (k >= 14) would then pass.
     - medium
     - ``meco_eco`` and ``meco_guard`` are generated again by the new model
       with their templates steered at k = 14.
     - ``make meco-case-faults``: with below[15] planted as k >= 14,
       ``meco_eco`` and ``meco_guard`` fail, as every new case but
       ``workload_meco`` fails on release 1.1's RTL.
   * - M5
     - A front-end comparison of the GDS would repeat what the frozen
       check's base layers already hold.
     - low
     - ``scripts/mask_list.py`` only lists the layers that differ with their
       shape counts, and fails only where it cannot read its input.
     - ``make mask-list`` in the runs record, and ``make
       mask-list-selftest``, which sees it fail on a missing and on a
       truncated file.
   * - G1
     - The plan counted on a looser synthesis aim and on a tree that puts
       the loop's launch and capture on one branch. Synthesis already aims
       at 7.0 ns, and launch and capture already share the lane gate's leaf
       with -0.09 to -0.16 ns of skew. Cut to 8.0 ns as built, the loops
       read -0.33, -0.13 and -0.07 ns on lanes 3, 1 and 0.
     - high
     - Synthesis times the functional constraints at 6.5 ns and bounds the
       paths into the running templates at 6.0 ns as a group of their own.
       The subtractor, d and the selected template are left to the repairs,
       and a timing ECO on the routed database sizes cells against a margin
       of 0.35 ns. The macros keep their places, because the trial's
       placement showed the loops with +0.70 to +1.79 ns and no group that a
       macro move would help.
     - The trial's loop report by lane (runs r61 and r66), and the routed
       level's loop slacks beside the metal-only level's in the README
       (flow report: +1.121, +0.850, +0.507, +0.473 ns; sign-off setup
       +0.270 ns, run r67).
   * - G2
     - Paths outside the loop had no budget. Lane 3's servo write from the
       sample step to the DAC code is at -0.06 ns when cut to 8.0 ns, and
       the base's worst path lies outside the loop.
     - high
     - ``make path-groups`` lists every group within 0.6 ns of failing on
       each level, and the specification gives each group of the released
       levels its slack at 8.0 ns and its budget.
     - The table in the specification (section 125 MHz grade, Path groups,
       run r59), the trial's groups (run r66), and sign-off's setup of the
       routed level, in which only the loops of lanes 2 and 3 come within
       0.6 ns.
   * - G3
     - Cases made at 8.5 ns test less at 8.0 ns. The resets case's core
       reset no longer meets the packets placed around it, its last five
       bytes fall after the case and are dropped without a message, and
       the workload's last write lands 1,526 cycles later.
     - high
     - Twelve new case folders made by the case generator at 8.0 ns, each
       with the intent of the metal-only level's run that it replaces. The
       generator refuses a case whose bytes would be sampled after its last
       cycle at any link phase.
     - ``make case-generator-selftest``, which sees the generator refuse the
       locked resets case at 8.0 ns, and ``make g125-case-faults``: 8 of 12
       cases fail at 8.5 ns and 4 of 5 on release 1.1's ECO RTL, the rest
       listed misses with their reasons (specification, Bench runs of the
       grade).
   * - G4
     - The released levels share the constraints and the flow that the
       grade must change, and the committed integration SDC holds the
       8.5 ns bounds, so editing them in place breaks the released levels'
       rebuilt checks.
     - high
     - The grade builds in a folder of its own and takes its period,
       bounds, aim, floorplan and tree from settings of its own, which
       default to the released values.
     - The release run, in which the base, the ECO revision and the
       metal-only level rebuild equal to their released views, and the
       same comparison after each change of the shared flow.
   * - G5
     - The plan judged the grade at placement and global route, where this
       block's estimates once read 0.34 ns apart, more than lane 3's gap.
     - medium
     - The offset between the loop slack at global route and the routed,
       extracted one was measured on the released base before any attempt
       was judged, and the grade was judged on sign-off's routed and
       extracted figures only.
     - The runs record of release 1.3 (run r60: -0.02 to +0.13 ns by lane
       on the released base; on the grade the flow's routed figure read
       0.13 ns above sign-off's).
   * - K1
     - The flow's routed timing and sign-off's differed by up to 0.2 ns in
       either direction on the released levels, so the grade sized cells
       against a margin of 0.35 ns.
     - medium
     - The causes were found on the released base and grade by timing the
       same routed databases both ways: the standard-cell library (sign-off
       reads the flow platform's copy), the router's extraction (about 0.3
       times sign-off's wire resistance), the capacitance scale by corner,
       and output budgets counted from the early arrival of their
       reference. ``flow/timing_match.tcl`` removes them for the
       derivative, whose timing ECO then sizes against the measured residual
       of 0.015 ns. The released levels keep their settings.
     - Run r76 (the base and the grade re-timed so: every path group within
       0.014 ns of sign-off's, against up to 0.31 ns before), and ``make
       2lane-correlation`` on the derivative's routed attempts (runs r80 and
       r83: every group within 0.015 ns).
   * - K2
     - The grade's worst path ran from the threshold register through a
       decoder shared by lanes 2 and 3 into lane 3's templates.
     - low
     - The derivative decodes k beside each lane (``lane[L].u_mask``).
     - The derivative's routed loops by start point (run r83, timed as
       sign-off times): the worst paths into each lane's templates start at
       the one-hot group select of P2 (+1.603 ns on lane 0, +1.500 ns on
       lane 1), and the worst from the threshold register has +2.997 and
       +1.816 ns. Sign-off's worst setup path ends at lane 1's lane gate
       enable (+0.666 ns, run r82).
   * - K3
     - Each of the grade's 336 spare gates had a tie cell of its own.
     - low
     - The derivative places its 84 spares a lane in clusters of four
       neighbours that share their ties, and its spare table counts the ties
       with the spares. The grade is unchanged.
     - The derivative's spare table: 84 spares and 42 ties a lane, 226 tied
       pins (run r81).
   * - D1
     - A notch sized at 30% of a smaller block would have been about
       1.52 mm2, while the stimulator fills release 1.0's 1.82 mm2.
     - high
     - The notch keeps release 1.0's 1,749.6 x 1,039.5 um and the L is sized
       around it, with lane 1's template pairs under the notch and the servo
       pair in the south-west block.
     - The frozen frame of the derivative: bounding box 2,766.72 x
       1,942.92 um (5,375,516 um2, against a ceiling of 5,600,000 um2),
       52.7% over the L (run r82), and trial placement's congestion of the
       south-west block, one gcell edge over capacity (run r77).
   * - D2
     - The loop's budget was taken from the metal-only level, whose guard
       was added after routing, not from the grade.
     - medium
     - The first trial took the straight generalization with the grade's
       synthesis method, to be restructured only if its placed loop missed
       5% of the period.
     - The trial's placed loops, +1.78 and +1.66 ns at 8.5 ns (run r77), so
       the engine was kept; sign-off of the routed loops +1.604 and
       +1.385 ns (run r82).
   * - D3
     - ``sram_512x32`` had no clock gate and no scan enable, and the released
       servo clears only addresses below 256.
     - low
     - The derivative's servo uses ``sram_512x32_gated``, with the gate and
       scan enable of ``sram_256x32``, and clears all 512 words.
     - The derivative's gating case (passes), its reset check, which reads
       back code 128 from every one of the 512 servo words of each lane
       after a reset from an unknown state, and its power table (servo SRAMs
       0.045 and 0.043 mW, run r82).
   * - D4
     - A byte-equal netlist does not keep the released levels' mutant draw,
       which follows the RTL's text.
     - medium
     - The derivative changes no released unit's text: every unit whose
       widths change has a two-lane module of its own, and the shared units
       are taken from release 1.2's RTL as they stand. The released levels'
       bench, coverage and mutant checks run again in the release run.
     - The release run (runs r87 to r91), in which the four released levels
       pass sign-off with their released draws and rebuild equal to their
       views.
   * - D5
     - The store's estimate was low, and the model's DAC record packed the
       channel below a valid bit at bit 16, which a 9-bit channel overlaps.
     - low
     - The estimate is 13,000 cells, and the model's DAC record is 9 plus
       the channel's bits wide (18 at two lanes).
     - Trial synthesis, 12,950 cells (run r77), and the model's two-lane
       cases, whose self-test sees a flipped bit 8 of lane 1's DAC channel
       refused.
   * - L1
     - The four-lane levels' SPEF and timing models were written with the
       router's own extraction (about 0.3 times sign-off's wire resistance)
       and the kit's library (revision 0.1.4), while sign-off times with
       the platform's copy (0.1.3) and OpenROAD's extraction of the routed
       DEF. A chip team reading them timed the block on a basis that no
       check used.
     - medium
     - Every level's views are written from sign-off's extraction of the
       routed DEF, its capacitance scaled by corner, and with the library
       that sign-off reads (``flow/post_layout.tcl``). The layouts are
       unchanged.
     - The views rebuilt on all five levels (run r92): every view SPEF
       equals sign-off's extraction of the same DEF below its header
       (``make check-views-spef``, which fails on the router's own
       extraction of the base), the derivative's views are unchanged, and
       the integration guide's section Timing bases lists the largest
       change from release 1.4's views by level and corner.
   * - L2
     - The released levels' loop slack by lane was the flow's figure, up to
       0.2 ns from sign-off's either way.
     - medium
     - Post-layout reports open each level's saved final database in
       sessions of their own on sign-off's basis: path groups, the loop by
       lane, d settling and the clock check at three corners.
     - ``make post-layout`` (run r94) and the release run: every level's
       loop by lane on sign-off's basis in the README's targets table, and
       a table per level of the reports' worst slack per path group against
       sign-off's.
   * - L3
     - The derivative's gating case stated that channel 479 is the last
       sample before its gap, and its generator no longer checked it.
     - low
     - The generator replays the model and refuses a case whose last sample
       before the gap is another channel.
     - ``make cases-2lane-check``: the generator's self-test refuses a gap
       after channel 478, a description naming 478, one naming no channel
       and a sample inside the gap (passes).
   * - B1
     - Putting the new basis into the stages' settings would have repaired
       at another library and laid every level out again, and a changed
       base DEF stops the ECO and metal-only builds.
     - high
     - No input of a layout stage changes. The new basis lives in
       ``flow/post_layout.tcl``, which only the view and post-layout
       sessions read.
     - ``make stage-inputs`` before the first rebuild: all 38 stages of the
       base, the grade and the derivative on the checksums they last ran
       on, and the ECO and metal-only inputs equal to release 1.4's commit
       (run r92). The release run rebuilt every layout view equal to
       release 1.4's checksums.
   * - B2
     - One checksum file covered the layout and the SPEFs, so committing new
       views would have made the layout's comparison compare the build with
       itself.
     - high
     - The layout views' checksums are in ``layout.sha256`` at release
       1.4's values, which no view build rewrites, and the timing views'
       in ``timing.sha256``. Sign-off's rebuilt check and ``make
       released-LEVEL`` compare both.
     - The release run, with both files compared on all five levels, and
       the SPEF check's self-test on the router's extraction.
   * - B3
     - The base moved by 0.31 ns with the library alone, so the ECO revision
       and the metal-only level, at +0.21 ns, might miss at the kit's
       revision, and only 0.1.3 models would be handed off.
     - medium
     - Models and integration SDC at revision 0.1.4 on the same extraction
       are handed off beside the others (``rev0_1_4``), and every level is
       timed at 0.1.4 in both modes at three corners.
     - The view checks on both sets (run r92), and ``make kit-revision``
       (run r93, ``make platform-revision`` at 0.1.3 since release 1.6): the ECO revision and the metal-only level miss setup at
       0.1.4 by 0.106 and 0.107 ns on lane 3's loop, listed as open in the
       README with the fix that they need.
   * - B4
     - The flow-to-sign-off comparison read setup in one mode at one corner
       on two levels, while the largest differences had been in hold.
     - medium
     - The comparison covers setup and hold in both modes at the slow and
       fast corners on all five levels, and its tolerance was set after the
       ECO revision and the metal-only level were measured.
     - ``make post-layout`` (run r94) and the release run.
   * - F1
     - Sign-off timed every level with the flow platform's copy of the
       standard-cell library (revision 0.1.3) because its configuration
       named none, while a chip built from the kit signs off with the kit's
       own library (0.1.4). At 0.1.4 the ECO revision and the metal-only
       level missed setup by 0.106 and 0.107 ns.
     - medium
     - Every level's sign-off configuration names the kit's Liberty for the
       slow, typical and fast corners (``signoff/block.toml``), reached
       through ``$PDK_ROOT``. The views, the post-layout reports and the
       ECO revision's timing change take the same basis.
     - ``signoff run --only timing`` on release 1.5's five layouts at 0.1.4
       (run r100): the run r93 figures within 0.011 ns setup, and the ECO
       revision failing at -0.105 ns. The release run passes all five
       levels at 0.1.4 (runs r107 to r112).
   * - F2
     - Upsizing the failing path's inverters and buffers would have undone
       the metal-only level, whose base layers are held as if on wafers,
       and the path's largest stages were elsewhere.
     - medium
     - A metal-only timing change (``flow/eco_timing.tcl``) starts from the
       path's stage delays at 0.1.4. It moves two reader pins past three
       single-strength repair buffers of the template select and the enable
       tree, and changes no cell.
     - The stage's table of the path before and after
       (``make eco-path-table``, run r102): lane 3's failing path from
       -0.106 to +0.495 ns, the ECO revision's worst setup +0.119 ns and
       the metal-only level's +0.070 ns in sign-off (runs r102 and r103),
       and sign-off's frozen check of the base layers.
   * - T1
     - One frozen check could not both measure the requirements' ECO bound
       against the released base and hold the changed revision's base
       layers, and nothing would hold the new start.
     - high
     - The ECO revision's own frozen check keeps its start at the released
       base. Release 1.5's ECO layout checksums are kept in
       ``views/eco/release_1_5_layout.sha256`` and checked on the guard
       stage's DEF, GDS and netlist (``make released-eco-guard``) before the
       change, and ``signoff/eco_base_layers.toml`` holds the changed
       revision's base layers, clock tree, pins, pin order and outline
       against that DEF.
     - Both frozen checks in the release run: 236 cells added and 0 moved
       against the bound of 300, and 0 base-layer changes. The comparison's
       self-test refuses a DEF with one wire moved.
   * - T2
     - The metal-only level's mask list compared with the ECO revision in
       the build, which now carries the timing change too, so its layers
       would be missing from the list.
     - medium
     - Both changed levels' mask lists compare with release 1.5's ECO GDS,
       in the views' form whose checksum is kept (``make mask-list``).
     - The mask lists of run r104, both on Metal1 to Metal5 and Via1 to
       Via4.
   * - T3
     - The derivative's flow times at 0.1.3, so its correlation check
       against sign-off at 0.1.4 would fail, and its timing-ECO margins and
       the grade's 0.35 ns hold only at 0.1.3.
     - medium
     - The derivative's correlation compares its flow with the report at
       0.1.3 (``make 2lane-correlation``), and the README says which
       library and extraction each layout flow times with and that those
       margins hold only at 0.1.3.
     - ``make 2lane-correlation`` (run r105): 24 groups within 0.000 ns of
       the 0.1.3 report, and refused at 0.1.4 (0.336 ns).
   * - T4
     - The metal-only stage expects exactly the guard's gates on each lane's
       ``error[15]`` and reroutes the nets whose pins it moves, so a timing
       change on those nets would stop it or be undone, and the stage timed
       on the four-lane flow's basis.
     - medium
     - The timing change keeps off each lane's ``error[15]`` and its readers,
       the guard's sign net, the threshold mask nets and the spares that the
       guard-off change takes, and stops if an edit touches them. The
       metal-only stage runs unchanged and times its result on the new
       basis (``flow/post_layout.tcl`` as its level settings).
     - The metal-only stage rerun on the changed revision (run r103): the
       same 20 spares and 72 moved pins as in release 1.5, +0.070 ns setup
       at the slow corner in its stage report, and the timing change's
       self-test refusing an edit of a guard-off cell.
   * - T5
     - A fallback for a sign-off that could not take the kit's Liberty had
       no place to stand.
     - low
     - Not needed: sign-off took the kit's Liberty on every corner.
     - Run r100, whose timing scripts read
       ``sg13g2_stdcell_slow_1p08V_125C.lib`` from the kit.
   * - A1
     - The post-layout comparison's tolerance was widened from 0.02 to
       0.03 ns after the ECO revision and the metal-only level read 0.028
       and 0.029 ns on the output budget of ``corrected3_valid`` at the fast
       corner, a difference of method, since the report counted the budget
       from another reference register than sign-off's.
     - low
     - Each post-layout session takes every clock's reference register
       from the level's sign-off run, counts the input and output budgets
       from it, and stops if the sign-off run names none. The tolerance is
       0.02 ns again.
     - ``make post-layout post-layout-selftest`` on the five released
       levels: every port group within 0.001 ns and every level within
       0.014 ns, and the self-test refusing a sign-off table without
       reference registers. The release run.
   * - C1
     - The bridge's term in the sleep enable was the synchronized request,
       a toggle that stays 1 after an odd number of writes, so the block
       would stay awake through about 10,900 gap cycles of the workload,
       and a second write in one gap would be lost.
     - high
     - The register file's awake term and the start term that wakes the
       block are the bridge's write strobe, ``(request_in_core ^
       acknowledge) & link_reset_in_core``, as the file gate takes it.
     - ``config_lp``, with two writes in one gap while asleep, and every
       probe case's write while asleep, all equal to the metal-only RTL's
       traces. ``make lp-case-faults``: the write wake one edge late fails
       10 of the 12 cases. The register file is awake on 0.17% of the
       workload's edges (run r114).
   * - C2
     - No term held the sleep gate open at the release of the core reset,
       so ``clear_done`` would rise late, and a lane that read the clear's
       SRAM writes would fall asleep with the clear count stopped.
     - medium
     - The awake flags reset to 1, and lane quiescence requires
       ``clear_done``, so the gate is open through reset and the whole
       clear.
     - ``frames_lp`` and ``resets_lp``, each with a burst across the end of
       the clear. ``make lp-case-faults``: awake flags that reset to 0 fail
       10 of the 12 cases, ``frames_lp`` on the sample at R + 520.
   * - C3
     - The metal-only level fills sign-off's twelve runs, so sleep cases
       would have pushed out base cases without naming them.
     - medium
     - Twelve new case folders (``*_lp``), each with one metal-only run's
       intent and sleep probes, named in the specification's section
       Low-power level.
     - The level's bench in sign-off (run r118 and the release run), every
       case passing on the metal-only RTL too, and the four late-wake
       faults of ``make lp-case-faults``.
   * - C4
     - The budget priced the sleeping parts at the busy share of 7.2%,
       while they are awake from a frame's first sample until the gap count
       saturates and through reset and the clear.
     - low
     - The trial after clock tree synthesis was judged with propagated
       clocks and the workload run on its netlist, and each gated part was
       priced again at the awake share measured there.
     - Run r114: the sleep gate open on 10.09% of the workload's edges,
       each lane 10.04%, the tracker 7.38%, and 2.330 mW. Sign-off reads
       2.343 mW on the routed level (run r115) against the goal of
       2.5 mW. The power table of every run of the level is in the runs
       record.
   * - C5
     - A lone strobe in a gap opened the gate for the edge at which the
       decode register takes it, but not for the next edge, at which the
       group enters FREEZE and the decode bit clears.
     - low
     - The tracker's awake term includes every bit of the strobe decode
       register and the lanes' seen and update pulses.
     - The probe cases' strobes deep in a gap and at the first edge that
       the block misses, with the strobed groups followed through the next
       frame (``tracker_lp`` through three), equal to the metal-only RTL's
       traces. ``make lp-case-faults``: the strobe wake one edge late fails
       all 12 cases.
   * - I1
     - The low-power level's always-on tree drew 0.313 mW against the
       0.2 mW planned (runs r115 and r118). Its trunk of 28 buffers drew
       0.274 mW to clock 24 flip-flops, five port gates and the sleep gate,
       because it was delayed to the gated tree's insertion delay of 2.26
       to 2.47 ns, of which about 1 ns is the lead of the SRAM branches.
     - medium
     - The derivative's tree gives the trunk its delay with the fewest
       cells, one delay line at the root and a star to the port gates and
       the free flip-flops (``flow/levels/hermippe_1k_tree.tcl``). The
       gated tree's insertion delay is left as the tree builder makes it.
       Its SRAM branches lead their registers by 0.9 to 1.2 ns, so it
       stands 0.4 to 0.7 ns above what the lead of 0.5 ns needs, and
       shortening it stays open.
     - The always-on tree's row in the derivative's power table (``make
       1k-power-table``, run r132): 0.228 mW against the budget of
       0.2 mW, missed by 0.028 mW. The trunk of ``clk``, 17 cells, draws
       0.174 mW, of which 0.103 mW is the three star drivers' wires to the
       port gates and flip-flops across the die, and the ``link_clk`` tree
       0.051 mW. On sign-off's extraction the registers' insertion delay
       is 2.207 to 2.615 ns, with SRAM leads of 0.898 to 1.193 ns (clock
       check, run r133).
   * - I2
     - The low-power level's global route read lane 2's loop 0.547 ns below
       sign-off (run r116), so the level's timing before detailed routing
       could not judge the loop.
     - low
     - The offset was taken apart path by path on that layout: +0.034 ns
       from the clock nets, which the estimate makes 14% heavier than the
       extraction, +0.284 ns from 21 late nets that the timing-driven router
       drew on Metal1 and Metal2 where their guides lay higher, and
       +0.230 ns from the other 1,021 late nets. The derivative's global
       route reports with the capacitance of clock nets scaled by 0.879 and
       of long late nets by 0.903 (``flow/levels/hermippe_1k_basis.tcl``).
       On the low-power level's own database that puts lane 2's loop
       0.162 ns from sign-off, and lanes 0, 1 and 3 within 0.15 ns.
     - The derivative's first routed attempt (``make 1k-basis-offset``
       and ``make 1k-route-basis``, run r129): the routed layout is within
       0.006 ns of sign-off. On the global route lanes 0 and 1's loops are
       within 0.06 ns of the routed layout, but lanes 2 and 3's read 0.339
       and 0.281 ns low. Their long late nets from the threshold register
       come out 11 to 19% lighter than estimated, where the forecast
       assumes 9.7%, so the aim of 0.15 ns is missed for these two lanes
       (Known limitations).
   * - I3
     - No check counted the edges at which a gate is open. The low-power
       level's survivors 16 and 97 only hold a gate open, which changes no
       trace, so neither the bench nor sign-off's mutant check can show
       them. The plan calls the first of them number 6, but in the level's
       draw (run r118) ``u_sleep.file_awake`` stuck at 1 is number 16, and
       number 6 is lane 2's ``transport_valid`` never reset.
     - low
     - The gate activity check (``make gate-activity-lp``, ``make
       gate-activity-1k``) counts the open edges of the sleep gate and of
       each lane gate in RTL simulation of every case, and holds them edge
       for edge to the model's count from the specification's sleep rules.
     - ``make gate-activity-selftest``: the check fails on the register
       file's awake flag stuck at 1 and on lane 3's servo busy term stuck
       at 1, the faults of mutants 16 and 97, and names the sleep gate and
       lane 3's gate (run r128).
   * - J1
     - A capture of the groups to load at step 10, after the last
       write-back, would let a strobe sampled at F + 5 to F + 8 change the
       loads. Lane 0's group 3 in RESUME at slot 2, updated to phase 10 at
       F + 6 and strobed at F + 6, is captured by the low-power level at
       F + 7 and loads T(3, 2, 10). A capture at F + 11 sees FREEZE and
       loads 0, so each of the group's 32 samples in frame N + 1 leaves as
       (x + 8) >>> 4 instead of (x - T + 8) >>> 4.
     - high
     - The capture stays at step 6. Groups 0 to 3, whose write-backs are
       issued by then, go straight into the frame set, and groups 4 to 7
       into a next set, which the frame set takes at step 10 with group 7's
       write-back command.
     - ``tracker_1k``, with strobes for groups in RESUME at each edge from
       F + 4 to F + 9. ``make 1k-case-faults``: ``capture_at_step_10``
       fails ``tracker_1k`` (run r128).
   * - J2
     - The plan sized the box for 53% over the die, not over the project's
       core, which is the die less its margins and the notch. Over the core,
       53% needs about 5.40 to 5.49 mm2 of box, not 5.32 mm2, and a ceiling
       of 5.45 mm2 would have left room for only 6% more cell area.
     - medium
     - The floorplan sizes the L over the core (specification, section
       One-macro derivative), and sign-off's die-area goal for the level
       is 5.6 mm2.
     - The layout check's utilization and sign-off's die area on every run
       (52.7% and 5,417,348 um2, run r132).
   * - J3
     - The doubled clear was not priced. With the low-power level's gating,
       in which every register of the store runs through the clear, it adds
       about 0.15 mW, which puts the workload at about 2.49 mW against the
       limit of 2.5 mW.
     - medium
     - Each register of the store is gated by what loads it, so only the
       enable, address, data, mask and count registers, about 45 a lane,
       run through the clear (48 in the RTL), and the estimate is about
       2.35 mW.
     - The first trial after the clock tree, with the workload run on
       its netlist (``make 1k-trial``, run r130): 2.172 mW, the four
       stores 0.122 mW against 0.184 mW on the low-power level (run
       r118). Sign-off's power on every run (2.168 mW, run r132).
   * - J4
     - Three of the plan's test statements failed on its own cases. A burst
       across the end of the clear is taken by the low-power level from
       R + 520 and by the derivative only from R + 1,032, so it cannot give
       one trace on both RTLs. The reset top judged 640 edges, about 390
       short of ``clear_done``. Loads up to 8 edges late would still pass a
       probe at the earliest start.
     - medium
     - The expectations come from the model at a clear of 1,024 words.
       Only the cases with no sample before R + 1,032 are compared with the
       low-power RTL, the reset top's checked edges follow the clear
       (1,152), and the earliest-start probe is seen failing with the
       first load at F + 32.
     - The derivative's bench (run r132), ``make
       1k-bench-check`` and its self-test, ``make 1k-lp-compare`` on ten
       cases, and ``make 1k-case-faults`` (run r128): ``first_load_f32``
       fails ``tracker_1k`` at its earliest-start frame. Loads that end
       at F + 32 with a uniform delay (``loads_end_f32``) fail 9 runs, but
       because a late load is lost when the lane's clock stops, not
       through the probe (Known limitations).

Known limitations
=================

The parser's chance CRC match has no test that passes for every value. It
can follow either reset, which can restart the parser in the middle of a
packet, and any packet received with a byte corrupted, lost or added, as the
Hermippe-ASE interface, section Packets, states with the six bytes other
than 0xA5 that the sender sends after either reset. The bench run parser
checks the framing rule of that section, not the absence of such a match,
so it does not show the match.

The ECO bench cannot show every decision of the guard. At a step of 1 the
template moves by one or two codes, within one rounding step of the
corrected sample, so the decisions for d = 2, 3, 4 and 7 at k = 1 to 3, and
some at k up to 5, leave no trace at the outputs. At k = 0 and 1, d = 1, and
at k = 0, d = 0, are no-ops at a step of 1. The case generator lists each such
probe by name and fails on any other decision that the outputs do not show.
The metal-only level's ``meco_eco`` and ``meco_guard`` keep these probes and
these blind spots at every k below 15.

Four mutants of sign-off's draws change nothing that a legal input sequence
can show at the ports. The numbers below are those of release 1.1's draws,
which differ from release 1.0's because the RTL changed. The metal-only
level's draws (run r52) leave numbers 5, 96 and 109, the same mutants as
the ECO revision's, and draw none in the guard-off logic. The 125 MHz
grade's draws on the same RTL (run r67) leave the same three.

Number 31 of the base's draw inverts bit 4 of lane 0's gap count:

.. code-block:: text

   rtl/sample_ingest.sv:118: lane[0].u_ingest.gap_count[4] inverted
   (Yosys's $aldff, pin Q, bit 4 of 6)

Every reader of the count, the counter's own increment included, then sees
bit 4 inverted. Let c be the true count of empty cycles. The mutant's count
reads c with bit 4 inverted when c is even and c itself when c is odd. This
holds after a reset or a sample (c = 0, which reads 16), and each step keeps
it, because adding 1 to an even number changes only bit 0. Both counts stop
when bit 5 is set, at c = 32. Bit 5 is the only bit that the gap rule reads,
and it is the same in both designs in every cycle, so no output differs.
Sign-off's proof did not decide this within its time limit. The frames case
still starts bursts after gaps of 0, 16, 24, 25, 31 and 32 empty cycles, and
the case generator refuses the case unless only the last is processed.

Number 5 of both revisions' draws drops the reset of a flag that no port
shows:

.. code-block:: text

   rtl/sample_output.sv:37: lane[2].u_output.transport_valid is never reset

Without its reset, ``transport_valid`` keeps its value from the assertion of
``rst_n`` until the next ``clk`` edge, and then loads ``p3_valid``, which is
0 in reset. The lane gate and the flag gate are open while the core reset is
asserted, so that edge always reaches it, and the core reset lasts at least
two ``clk`` edges, because its synchronizer releases it only then. Until that
edge the flag drives only the port register ``valid``, which is held at 0 by
its own reset, and the enables of gates that the reset holds open. Every
output is therefore the same as with the reset, in every cycle. Clocks
that stop during a reset are outside the specification (Clocks and resets).

Number 96 of the control draw of both revisions keeps the lane's flag gate
open:

.. code-block:: text

   rtl/offset_servo.sv:153: lane[3].u_servo.sample_valid stuck at 1 in
   'sample_valid | dac_valid', in the logic of lane[3].u_servo.flags_busy

The term holds lane 3's flag gate and lane gate open in every cycle. Every
register behind them still takes the value of its own input at each edge,
and those inputs are unchanged, so the outputs are the same. The mutant only
spends power, which the power check reads on the workload, not per lane.

Number 109 of the control draw of both revisions loads the bridge's held
data at every ``link_clk`` edge:

.. code-block:: text

   rtl/config_bridge.sv:85: u_bridge.launch stuck at 1 as the condition of
   'if (launch) begin', in the logic of u_bridge.held_data

With it, the held data of the bridge loads the parser's data word at every
``link_clk`` edge, not only at the edge that launches a write. The held data
is read only by the configuration registers, at the ``clk`` edge that takes the
write. That edge is the fourth ``clk`` edge after the launch, or the fifth
when the first synchronizer stage takes the toggle one edge late, so it
comes at most 5 x 8.5 = 42.5 ns after the launch edge. The earliest edge at
which the mutant can load another word is the next ``link_clk`` edge, 50 ns
after the launch at the specified 20 MHz. Both designs therefore write the
same word. In simulation the write takes the fourth edge, so a bench could
show the mutant only with a link clock period under 34 ns (above 29 MHz) or
a core clock period over 12.5 ns (below 80 MHz). Both are outside the
specification, so the mutant is argued here and the RTL is left as it is.
On the 125 MHz grade the write edge comes at most 5 x 8.0 = 40 ns after the
launch, and 32 ns in simulation, still before the next ``link_clk`` edge at
50 ns, so the same argument holds.

The two-lane derivative's draws leave three mutants that no legal input
sequence can show at the ports, and its coverage leaves one branch. Numbers
28 and 104 are the mutants argued above as numbers 31 and 109, in units
that the derivative keeps. Number 106 is new to the derivative's draw.

Number 28 of the derivative's draw of all modules inverts bit 4 of lane 0's
gap count:

.. code-block:: text

   rtl/two_lane/sample_ingest_2lane.sv:118: lane[0].u_ingest.gap_count[4] inverted
   (Yosys's $aldff, pin Q, bit 4 of 6)

The two-lane ingest widens only the position and the channel. Its gap count
has the same 6 bits, the same reset and clear on a sample and the same stop
at bit 5, and the gap rule reads only bit 5, so the argument of number 31
holds unchanged and no output differs. The two-lane frames case starts
bursts after gaps of 0, 16, 24, 25, 31 and 32 empty cycles on both lanes,
and the case generator refuses it unless only the last is processed.

Number 104 of the derivative's control draw loads the bridge's held data at
every ``link_clk`` edge:

.. code-block:: text

   build/meco/rtl/config_bridge.sv:85: u_bridge.launch stuck at 1 as the condition of
   'if (launch) begin', in the logic of u_bridge.held_data

The derivative takes the bridge from release 1.2 as it stands and keeps the
8.5 ns core clock and the 20 MHz link clock. The write therefore still takes
the held data at most 42.5 ns after the launch, before the next
``link_clk`` edge at 50 ns, as for number 109, and both designs write the
same word.

Number 106 of the derivative's control draw drops the reset of a group's
phase:

.. code-block:: text

   build/meco/rtl/group_sequencer.sv:38: u_tracker.group[30].u_sequencer.phase is never reset

The core reset still clears ``freeze`` and ``resume``, so group 30 leaves
the reset in IDLE as it does with the reset. It keeps its phase, which is
not 0 only when the reset came in BLANK or RESUME. The phase is read in
three places:

* ``advance`` (``phase != 0``): each update then sets ``freeze`` to
  ``freeze & blanking`` and ``resume`` to
  ``~last_phase & (resume | (freeze & ~blanking))``, which are both 0 while
  ``freeze`` and ``resume`` are 0. The extra updates only count the phase on
  until it wraps to 0 after 63.
* ``blanking`` (``phase < blank_length``), which is read only together with
  ``freeze``.
* The template store, which captures the phase at step 6 as the word address
  of the group's write-back and load. The store enables a macro for a group
  only while the group's captured ``resume`` mark is 1, so the stale phase
  reaches only the address and field registers of a macro that is not
  enabled, and the read field of the unmarked group stays 0.

The group leaves IDLE only on a strobe, which sets the phase to 0 at the
same edge in both designs, so the two are equal from then on. No output
differs in any cycle. Sign-off's proof starts from zeros and must first
reach a core reset in mid-sequence, and it did not decide within its time
limit.

Coverage reaches every line of the derivative and all branches but one, the
hold branch of the clear count (``rtl/two_lane/template_store_2lane.sv:49``,
the arm taken when ``clear_done`` is 1), which release 1.1 and release 1.2
also leave unreached. The count is clocked through ``u_clear_gate``, whose
enable is ``~clear_done | ~reset_n``. The edge that sets ``clear_done`` still
sees it at 0, and the gate is closed at every later edge until the next
reset, so the count never sees ``clear_done`` at 1. Only ``scan_en`` = 1
opens the gate then, and ``scan_en`` must be 0 in functional operation
(Hermippe-ASE interface, section Resets).

The low-power level's draws (run r118) leave three mutants that change no
trace, and a fourth that survived until ``frames_lp`` ran each lane alone.
Numbers 6 and 97 are the metal-only level's numbers 5 and 96 in this
level's draw, and the arguments above hold with the sleep gate added,
because the awake flags reset to 1 and ``sample_valid`` stuck at 1 also
holds lane 3's awake flag, so the sleep gate stays open in every cycle.

Number 16 of the draw of all modules keeps the register file's awake flag
set:

.. code-block:: text

   rtl/sleep_control.sv:24: u_sleep.file_awake stuck at 1

The flag then holds the sleep gate open in every cycle. A gate that is open
at more edges than its rule needs changes no register's value, because
every register behind it takes its own unchanged input at each extra edge.
The mutant only spends power, which the power check reads on the workload.
Every gate enable of the level is built to this rule, so any mutant that only
forces an awake term or a gate enable to 1 can survive in a later draw for
the same reason. No test can show it at the ports, and none is weakened for
it.

Numbers 16 and 97 are shown by the gate activity check instead, which holds
the open edges of the sleep gate and of each lane gate to the model's count
on every case (specification, section One-macro derivative). ``make
gate-activity-selftest`` plants the register file's awake flag stuck at 1
and lane 3's servo busy term stuck at 1 in copies of the low-power level's
RTL, and the check fails on each (run r128). Sign-off's mutant
check still counts both as survivors, because it runs only the bench.
Number 6 holds no gate open after the reset, which opens every gate, and
stays argued as above.

Number 17 of the draw of all modules lets lane 0's quiescence ignore its
ingest and flags:

.. code-block:: text

   rtl/hermippe.sv:425: 'ingest_idle & ~flags_enable' stuck at 1 in
   'ingest_idle & ~flags_enable & ~store_busy', in the logic of u_sleep.lane_quiet

It survived the first version of the level's cases, which drove the four
lanes in step, so the other lanes' awake flags kept the shared sleep gate
open while lane 0's gap count ran on. ``frames_lp`` now runs each lane
alone after the block sleeps, and again after 31, 32, 33 and 100 empty
cycles, and sign-off's mutant check catches the mutant there. ``make
lp-case-faults`` plants the same fault in every lane and in each lane alone,
and every plant fails ``frames_lp``.

The one-macro derivative's draws (runs r127 and r132) leave four mutants, each in a
unit or term that the derivative takes unchanged from the low-power level.
Numbers 6 and 97 are the low-power level's numbers 6 and 97, number 15
(``u_sleep.file_awake`` stuck at 1) is its number 16, and number 107
(``u_bridge.launch`` stuck at 1) is the metal-only level's number 109, with
the same 8.5 ns core clock and 20 MHz link clock. The arguments above hold
for each. The gate activity check passes on the derivative's twelve cases
(``make gate-activity-1k``, run r128), but its self-test plants the two
gate faults in the low-power level's RTL only. Coverage reaches every line
and all branches but the hold branch of the clear count (line 81 of the
derivative's ``template_store.sv``), for the reason given above for the
two-lane derivative.

Four aims of the derivative are missed and stay open:

* The always-on tree draws 0.228 mW against the 0.2 mW planned (run r132).
  The trunk of ``clk`` is down from 0.274 to 0.174 mW, but three star
  drivers at the root still drive wires to the five port gates and 24
  free flip-flops, which lie near their lanes' pins across the south edge
  and near the bridge on the west edge, and the ``link_clk`` tree draws
  0.051 mW. Only moving those sinks or their ports would shorten the
  wires.
* On the global route lanes 2 and 3's loops read 0.339 and 0.281 ns below
  the routed layout (run r129), against the aim of 0.15 ns. The forecast
  scales long late nets by the low-power level's ratio of 0.903, and on the
  derivative these nets, which cross from the threshold register to the
  two lanes under the notch, come out at 0.836 of their estimate.
* The gated tree's insertion delay, 2.207 to 2.615 ns on sign-off's
  extraction (run r133), is the tree builder's. Its SRAM branches lead
  their registers by 0.898 to 1.193 ns, 0.4 to 0.7 ns more than the lead
  of 0.5 ns needs, and the trunk is delayed to match it.
* The earliest-start probe judges the first load, not the last. Loads held
  back uniformly so that the last lands at F + 32 put the first at F + 25,
  before the frame's first read at F + 31, and fail 9 of the 12 runs only
  because a late load is lost when the lane's clock stops. The probe is
  shown failing with the first load at F + 32 and the gates held open
  (``first_load_f32``, run r128).
