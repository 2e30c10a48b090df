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
(``build/STAGE/gates.rpt``). On the final base:

=================================  ==========================================
Item                               Base, routed
=================================  ==========================================
clock gates                        118, of which 12 SRAM, 5 coarse
flip-flops behind gates            3,717 of 3,923
free-running flip-flops            206
largest banks                      store interface 178, tracker groups 120,
                                   running templates 128 per lane
free leaf for the ECO              6 sinks, 40 um from the scan anchor
worst gate enable, slow corner     +1.980 ns at ``lane[3].u_lane_gate``,
                                   whose clock pin is at 0.909 ns
clock tree cells' power            1.293 mW (run r36), was 3.607 mW
=================================  ==========================================

Sign-off's extraction gives the same gate enable 1.677 ns of slack at the
slow corner, read with OpenROAD on run r36's parasitics. Every gate's
enable check lies in sign-off's setup and hold items, which pass in both
modes at every corner.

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
20, the ECO revision 29 of 30 and 18 of 20 (runs r36 and r37). The
survivors are argued by name in the design review's Known limitations:
number 31 (gap count bit 4, equivalent), number 5 (a flag's reset, which
the gates, open in reset, restore at the next edge), number 96 (an enable
that only holds the lane's flag gate open) and number 109 (the bridge's held
data at 20 MHz). Coverage is 100% of lines and 99.75% of branches on the
base. The branch left out is the hold of the clear count, whose gate closes
once the clear is done.

Release 1.1 sign-off (runs r36 to r40)
--------------------------------------

The whole sign-off with ``--record`` passed on both revisions with the lock
check passing (``runs/signoff_r36.txt`` and ``runs/signoff_r37.txt``)::

    SIGNOFF PASS hermippe-base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hermippe-eco: 31 passed; not applicable: levels, faults, record

==========================  ======================  ======================
Figure                      base, r27 / r36         ECO, r28 / r37
==========================  ======================  ======================
power on the workload, mW   10.23 / 3.574           10.27 / 3.612
setup slack, ns             +0.393 / +1.013         +0.390 / +0.343
hold slack, ns              +0.095 / +0.099         +0.096 / +0.096
scan shift setup, ns        +4.529 / +4.325         +3.785 / +3.949
static IR drop              0.093% / 0.037%         0.094% / 0.037%
placed cells                20,718 / 21,608         20,932 / 21,833
cell area, um2              403,036 / 410,901       405,097 / 413,155
ECO cells added, moved      --                      214, 0 / 225, 0
==========================  ======================  ======================

The ECO revision's setup is set by lane 0's loop,
which the guard lengthens, as in release 1.0. The kit's extra DRC rules ran
once on each revision's GDS (``make extra-drc``): 862 rules and 0 markers,
in 869 s for the base (run r38) and 873 s for the ECO revision (run r39).
The view checks pass on both revisions (run r40,
``runs/check_views_r40.txt``), with the integration SDC meeting setup and
hold at every corner with its corner's model. The worst hold is at the fast
corner, +0.051 ns on the base and +0.057 ns on the ECO revision.

Not run
-------

The drop with the chip's straps twice as far apart was not judged for
release 1.1 at the time of these runs. The kit's density rules were not
run, because the block has no metal fill.
