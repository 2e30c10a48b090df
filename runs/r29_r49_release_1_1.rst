Release 1.1: clock gating
=========================

Release 1.0.1 clocked every register bank in every cycle while each lane is
busy 2,048 of the workload's 28,466 cycles. Release 1.1 stops the clock of
every bank and SRAM that has nothing to do, with the RTL change, the clock
tree and the closure recorded here. The ports, the traces of every locked
case, the outline, the pins and the macro places are unchanged.

Power before the change (run r29)
---------------------------------

Sign-off's power check alone (``--only power``) on release 1.0.1's layouts
gave 10.230 mW for the base and 10.270 mW for the ECO revision.
``scripts/power_breakdown.py`` books every instance of the check's table to
a unit and a kind, following the nets of the cells that have no unit
prefix (``runs/power_r29_base.rst`` and ``runs/power_r29_eco.rst``). Of the
base's 10.23 mW, 3.61 mW is clock tree cells and 6.05 mW flip-flops, nearly
all of it clock pins: the running templates draw 2.02 mW, the tracker's
sequencers 1.87 mW, and the tree above the units 1.65 mW. The script fails
on a line that it cannot read, which ``make power-table-selftest`` shows
with one line of the table cut short::

    power_breakdown: error: build/power_table/cut.tsv line 1000: 5 columns, expected 6
    PASS: the breakdown reads the good table and rejects the cut one

Trials after the clock tree (runs r30 to r32)
---------------------------------------------

Each trial runs the workload on the netlist after the tree and prices it
with OpenROAD's power analysis and wires estimated from placement (``make
trial``). The routed figure is sign-off's power check on the same RTL, run
alone.

=====  ==========================================  ===========  ========  ================
Run    Gates added                                 After tree   Routed    Clock tree cells
=====  ==========================================  ===========  ========  ================
r29    none (release 1.0.1)                        --           10.230    3.607
r30    the plan's banks: running templates,        5.366        5.220     2.584
       tracker groups, strobe decode, clear count
r31    also each SRAM's clock and each lane's      4.226        4.224     2.028
       valid and process flags
r32    also a coarse gate per lane and one for     3.562        3.559     1.345
       the register file, in front of the gates
=====  ==========================================  ===========  ========  ================

Figures in mW. The plan's banks alone left 5.2 mW, because the part that
keeps running was larger than its budget: 282 free flip-flops at about
3.9 uW each, 0.70 mW in the twelve SRAM branches, and a free tree of about
1.5 mW for some 380 sinks, about 4 uW a sink. The SRAM branches ran every
cycle for macros that are accessed a few hundred times a frame. Each SRAM
now takes its clock from a gate enabled by its own request register, and
the gate stands at the head of the early branch, so that the long wire to
the macro stops too (0.70 mW to 0.03 mW). The lane's 19 valid and process
flags go behind one gate that is open while any of them is 1 (the rule of
the power plan's review, P1). The 97 fine gates were then the largest group
of free sinks, so each lane's gates and the register file's 40 gates sit
behind a coarse gate whose enable covers every fine enable below it. The
free part is now 206 flip-flops, the clock pins of ten bank gates and
twelve SRAM gates, and the tree above them.

An earlier trial priced the same netlist in the router's own power report,
which read 4.34 mW against 5.37 mW (tools/README.rst), so every trial runs
OpenROAD, as sign-off does.

Clock tree and closure (runs r33 to r35)
----------------------------------------

The first whole sign-off of the gated base (run r33) passed every check but
the record, whose power, cell area and wire length had moved from release
1.0.1's. The placer had left gates up to 730 um from the flip-flops behind
them, pulled towards their enable logic, so the tree stage now places each
gate at the centre of its sinks and legalizes before the tree is built. The
SRAM gate adds about 0.3 ns to each early branch, and the tree reached lane
3's store macros only at 0.69 ns on full nets: their clock led the interface
registers by 0.44 to 0.49 ns, under the specification's 0.5 ns (own clock
check). A buffer beside the root buffer now starts a trunk that a far
branch may take, and free nets within 1,200 um count too. Every lead is now
0.81 to 1.19 ns.

Run r34 then failed the electrical check on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    lane[2].u_store.macro[0].u_sram.u_macro/A_DOUT[51] 73.11 fF (at most 64)

Timing repair at global route had remapped the reader of that output
230 um from the pin after the placement stage had set its buffers, and a
second ``repair_design`` did not see it. The global-route stage now buffers
every SRAM output with a reader over 150 um away (26 of them), and the
electrical, slack and clock checks pass on both revisions. The trial on the
final tree reads 3.570 mW (run r35, ``runs/power_r35_trial.rst``).

The tree stage reports each gate, the flip-flops behind it, its distance
from their centre and the free leaf nearest the ECO's scan anchor
(``build/STAGE/gates.rpt``). On the final base of commit 30475b7:

=================================  ==========================================
Item                               Base, routed
=================================  ==========================================
clock gates                        118, of which 12 SRAM, 5 coarse
flip-flops behind gates            3,717 of 3,923
free-running flip-flops            206
largest banks                      store interface 178, tracker groups 120,
                                   running templates 128 per lane
free leaf for the ECO              6 sinks, 22 um from the scan anchor
worst gate enable, slow corner     +2.012 ns at ``u_tracker.u_decode_gate.u_cell``,
                                   whose clock pin is at 1.530 ns
clock tree cells' power            1.204 mW (run r42), was 3.607 mW
=================================  ==========================================

On the layout of run r36, sign-off's extraction gave the worst gate enable
1.677 ns of slack at the slow corner where the flow read 1.980 ns, read with
OpenROAD on that run's parasitics. Every gate's enable check lies in
sign-off's setup and hold items, which pass in both modes at every corner.

Tests
-----

The locked cases pass unchanged on the gated RTL and on the routed
netlists (sign-off's bench and gate-level checks). The gating case adds
single strobes to one site per lane followed by 68 frames without a strobe,
a frame that ends on a group in RESUME followed by 2,000 idle cycles, two
writes and a strobe in the gap, strobes at the first and last sample of a
burst, and a core reset in the gap. Each fault of the plan's review,
planted by hand in a copy of the 1.1 RTL, fails it:

* the lane's flag gate enabled by ``p0_valid`` alone (P1): ``expect.mem
  cycle 713 lane 0 corrected sample: expected 95 got 12``, and every
  locked run fails;
* the decode gate enabled by the registered strobe alone (P2):
  ``expect.mem cycle 801 lane 1 corrected blank: expected 0 (0x0) got 1
  (0x1)``, and seven of the eight locked runs fail.

The mutant draws changed with the RTL. The base catches 28 of 30 and 18 of
20, the ECO revision 29 of 30 and 18 of 20 (runs r42 and r43). The
survivors are argued by name in the design review's Known limitations:
number 31 (gap count bit 4, equivalent), number 5 (a flag's reset, which
the gates, open in reset, restore at the next edge), number 96 (an enable
that only holds the lane's flag gate open) and number 109 (the bridge's held
data at 20 MHz). Coverage is 100% of lines and 99.75% of branches on the
base. The branch left out is the hold of the clear count, whose gate closes
once the clear is done.

First sign-off and the pins (runs r36 to r40)
---------------------------------------------

The whole sign-off with ``--record`` then passed on both revisions with the
lock check passing (``runs/signoff_r36.txt`` and ``runs/signoff_r37.txt``):
3.574 mW and 3.612 mW, setup +1.013 and +0.343 ns, hold +0.099 and
+0.096 ns. The kit's extra DRC rules found no marker on either GDS (runs r38
and r39, 869 s and 873 s), and the view checks passed (run r40,
``runs/check_views_r40.txt``).

The pin table of the integration guide, written again from that abstract,
then showed that 148 of the 231 signal pins had moved: each stayed on its
edge and layer, but the pin placer had placed the lane and corrected-sample
pins differently for the gated netlist, up to 597 um along the south edge
and out of release 1.0's order. Sign-off froze nothing on the base, so
runs r36 and r37 did not see it, and they do not stand for release 1.1.
Every signal pin now takes its place from ``flow/pin_places.txt``, which
``scripts/pin_places.py`` writes from release 1.0's abstract, and the
base's ``[frozen]`` check starts from a frame of release 1.0's DEF
(``signoff/release_1_0_frame.def``, written by ``scripts/def_frame.py``:
the die, the rows, the 12 macros and the pins). It compares pins, pin
order, outline and macro places, and fails on one pin moved by 0.96 um::

    fail pins: 1 changes: adc0_valid (was Metal2 486.62 0.0 486.82 0.72, is Metal2 485.66 0.0 485.86 0.72)

The new placement needed three more closure fixes. The trunk on the clock
port had raised the port's capacitance in the timing model from 6.5 fF to
28.7 fF, so the tree now keeps one load free on every net (``set_max_fanout
7``) and the trunk hangs on the root buffer's output, whose cell is fixed to
``sg13g2_buf_4`` as in release 1.0 (the port now reads 8.5 fF). The router
drew one SRAM address net 1,145 um long where global routing had estimated
730 um, and sign-off read 308 fF on its ``sg13g2_buf_1`` against 300 fF. A
second ``repair_design`` after timing repair at global route did not see
it, so the routed design is now repaired once on its extracted wires and
routed again (one buffer and three resized cells in the final base).

Release 1.1 sign-off (runs r41 to r47)
--------------------------------------

.. image:: ../doc/layout.png
   :alt: Routed layout of the base revision of release 1.1
   :width: 640

The routed base of commit 30475b7, drawn by ``make pictures``. The ECO
revision is drawn in ``doc/layout_eco.png``, with its added cells marked in
``doc/layout_eco_changes.png``.

The trial on the final tree reads 3.505 mW (run r41,
``runs/power_r41_trial.rst``). The whole sign-off with ``--record`` passed
on both revisions on commit 30475b7, with the lock check and the base's
frozen check passing (``runs/signoff_r42.txt`` and ``runs/signoff_r43.txt``)::

    PASS  frozen       4 of 4 items passed, 17 s
    SIGNOFF PASS hermippe-base: 31 passed; not applicable: levels, faults, record
    PASS  frozen       6 of 6 items passed, 119 s
    SIGNOFF PASS hermippe-eco: 31 passed; not applicable: levels, faults, record

==========================  ======================  ======================
Figure                      base, r27 / r42         ECO, r28 / r43
==========================  ======================  ======================
power on the workload, mW   10.23 / 3.455           10.27 / 3.494
setup slack, ns             +0.393 / +0.614         +0.390 / +0.210
hold slack, ns              +0.095 / +0.074         +0.096 / +0.067
scan shift setup, ns        +4.529 / +4.341         +3.785 / +3.898
static IR drop              0.093% / 0.038%         0.094% / 0.042%
port skew, ns               0.110 / 0.133           0.111 / 0.136
placed cells                20,718 / 21,412         20,932 / 21,648
cell area, um2              403,036 / 407,349       405,097 / 409,539
ECO cells added, moved      --                      214, 0 / 236, 0
==========================  ======================  ======================

The ECO revision's setup is set by lane 3's template loop, which the guard
lengthens, and its worst path in sign-off runs from ``p2_group_select`` into
a running template. The power tables of both runs are
``runs/power_r42_base.rst`` and ``runs/power_r43_eco.rst``. The kit's extra
DRC rules ran once on each revision's GDS (``make extra-drc``): 862 rules
and 0 markers, in 879 s for the base (run r44) and 883 s for the ECO
revision (run r45). The view checks pass on both revisions (run r46,
``runs/check_views_r46.txt``), with the worst hold of the integration SDC at
the fast corner, +0.033 ns on the base and +0.031 ns on the ECO revision,
and the self-test's single-number file failing as it must::

    FAIL slack single_number slow: hold slack -0.687 ns at u_hermippe/adc1_sample[6]

With the chip's straps twice as far apart (``make ir-200um``, 297 feed
points for VDD and 227 for VSS) the drop is 0.417 mV on VDD (0.039%) and
0.352 mV on VSS (run r47).


Release runs (runs r48 and r49)
-------------------------------

Release 1.1 is commit e27b852. It was cloned into a folder beside the lock
folder, with an empty build folder, and ``make signoff
SIGNOFF_OPTIONS=--release`` rebuilt both revisions from the RTL, found the
rebuilt base's view checksums equal to the committed ones (``PASS: the base
equals the released base (8 views)``), built the ECO revision on it, and
ran the whole sign-off of each with the release bars and the project's own
checks. It exited 0 after 1,097 s (``runs/signoff_r48.txt`` and
``runs/signoff_r49.txt``)::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 87 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hermippe-base: 32 passed; not applicable: levels, faults
    SIGNOFF PASS hermippe-eco: 32 passed; not applicable: levels, faults

Every figure equals that of runs r42 and r43: 3.455 mW and 3.494 mW, setup
+0.614 ns and +0.210 ns, hold +0.074 ns and +0.067 ns, and 236 ECO cells
added and none moved.

Not run
-------

The kit's density rules were not run, because the block has no metal fill.
