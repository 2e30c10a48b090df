Release 1.7: the low-power level
================================

Release 1.7 adds the level ``hermippe-lp``: release 1.2's function, built
from synthesis up at 8.5 ns in release 1.0's outline, pins and pin order,
with a sleep gate that stops the clock of the whole block between frames.
Its RTL is the metal-only level's with ``eco/sleep.patch`` applied after the
two others, and its ports behave as the metal-only level's, cycle for cycle.
The five released levels keep their RTL, layouts and views. The hooks added
to the tree, global-route and picture stages are inert for them, and their
tree and global-route databases and pictures stayed byte-equal.

Where the metal-only level's power goes
---------------------------------------

The plan started from the metal-only level's power at 0.1.4, broken down
from run r106's sign-off run (``make power-table``,
``runs/power_r106_meco.rst``). It draws 3.522 mW on the workload, of which
1.259 mW is clock tree and 1.923 mW flip-flops. Of its 3,927 flip-flops,
3,631 sit behind a clock gate and 296 run on a free clock (``clk`` and
``link_clk``; the parser's 61 and the bridge's link half are on
``link_clk``). The tree above the units (0.815 mW) runs at every edge, and
so do 41 of each lane's 138 ingest flip-flops (the port registers, the gap
count, the burst tracking and the boundary sequence), which keep the four
ingests at 1.000 mW, although each lane is busy for about a tenth of the
workload.

Timing basis before the layout
------------------------------

The level's routed stages time with the kit's library 0.1.4 on sign-off's
extraction, and its global route on per-layer wire values fitted to that
extraction on release 1.6's base (commit b948c30). The router's own
global-route estimate gave 0.315 of the extracted wire resistance in total.
The fitted values give 1.000 of the resistance and 0.978 of the
capacitance. The tolerance of ``make lp-basis-offset`` was fixed at 0.05 ns
before the level was laid out.

The first measurement timed both corners in one session and read the output
budgets up to 1.338 ns apart from sign-off at the fast corner. The session
had folded the budgets at the slow corner and counted them from the flow's
own reference register. Commit b19bcef times each corner in a session of
its own and takes every port budget from sign-off's reference register of
that corner (``scripts/signoff_references.tcl``, which the post-layout
sessions also source). On release 1.6's routed base it then gave (run r113,
``runs/basis_offset_r113.txt``):

=====  ======  ===============  ===========  ============
Check  Corner  Register groups  Input ports  Output ports
=====  ======  ===============  ===========  ============
setup  slow    0.013            none         0.002
setup  fast    none             none         0.000
hold   slow    0.005            0.003        0.001
hold   fast    0.007            0.001        0.001
=====  ======  ===============  ===========  ============

The largest offset is 0.013 ns (setup, slow, lane 3 ``u_store``) over 225
rows. The global-route basis is reported only: its register groups read up
to 0.356 ns from sign-off in setup at the slow corner and 0.238 ns in hold
at the fast corner. The level's timing-ECO margins, 0.015 ns setup and
0.03 ns hold, stand above the measured 0.013 and 0.007 ns.

Trial after the clock tree
--------------------------

The workload was run on the netlist after the tree, with propagated clocks
and ``+case=workload_meco`` (the stimulus of ``workload_lp``), and priced
with wires estimated from placement: 2.330 mW (run r114, ``make
level-lp-trial TRIAL_PLUSARGS="+case=workload_meco +link_phases=2"``). In RTL
simulation of the same workload (56,932 edges) the units were awake for
these shares of the edges:

==============  ===========
Part            Awake share
==============  ===========
sleep gate      10.09%
each lane       10.04%
tracker         7.38%
register file   0.17%
==============  ===========

First routed attempt
--------------------

Run r115 on commit 3850a32 built the level through the timing ECO. The tree
stage stands the sleep gate at the ``clk`` pin and hangs the SRAM branches
on ``core_clk``, so that the free tree of ``clk`` reaches only the sleep
gate, the five port gates and the 24 free flip-flops on ``clk``::

    Sleep gate u_sleep_gate.u_cell beside the clock port, gating core_clk
    Trunk of clk: 28 buffers, 5 port gates, 24 flip-flops and the sleep gate, listed in build/hermippe_lp/route_eco/trunk.txt

============  ==============================================================
Stage         Flow figures
============  ==============================================================
synthesis     16,027 cells, 3,933 registers
clock tree    setup +0.276 ns, hold +0.264 / +0.088 ns (slow / fast),
              insertion 2.256 to 2.466 ns, port skew 0.089 ns, SRAM clocks
              0.93 to 1.04 ns ahead of their interface registers
global route  WNS -0.096 ns (TNS -1.607 ns) on lane 2's loop, overflow 0
detail route  setup +0.452 ns, 0 router markers
timing ECO    setup +0.452 ns, hold +0.309 / +0.093 ns, 149 cells added and
              4 resized, 22,643 cells, 420,371 um2, 52.4% over the L
============  ==============================================================

The global route's miss did not survive detailed routing. On this layout
the global-route basis reads lane 2's loop 0.547 ns below sign-off (run
r116), so that stage's timing is not a judge of the loop. The template
loops have +1.124, +0.968, +0.452 and +0.616 ns of slack on lanes 0 to 3.

Sign-off ran by parts (``--only``) on the routed attempt, and slack, clocks,
electrical, power, ir, routing, antenna, drc, lvs, placement, frozen,
structure and equiv all passed. Setup is +0.451 ns at the slow corner and
+2.949 ns at the fast one, hold +0.309 and +0.093 ns, the clock skew
0.283 ns and the port skew 0.117 ns. The project's own checks passed on the
routed netlist and database (``make level-lp-final-checks``): the scan
shift through eight chains with all 3,933 flip-flops, the four-state reset
check, the clock check (3,847 pins, skew 0.355 ns against 0.425 ns), the
floorplan check and the settling of d (3.207 to 3.852 ns).

Power before and after
----------------------

Sign-off's power check read 2.343 mW on the workload
(``runs/power_r115_lp.rst``, ``make lp-power-table``) against the
metal-only level's 3.522 mW. Rows are sums of the rounded unit figures.
The low-power level books the ``link_clk`` tree with the always-on tree.

==============================  ===========  ===========
Unit                            metal-only,  low-power,
                                r106, mW     r115, mW
==============================  ===========  ===========
stimulus tracker                0.235        0.195
sample ingest, four lanes       1.000        0.388
template engines, four lanes    0.329        0.333
template stores, four lanes     0.270        0.184
offset servos, four lanes       0.576        0.551
output stages, four lanes       0.151        0.151
lane gates, four lanes          0.008        0.004
register file                   0.025        0.011
bridge, parser, resets          0.108        0.086
sleep control                   none         0.024
always-on clock tree            none         0.313
clock tree above the units      0.815        0.098
shared logic                    0.003        0.004
**total**                       **3.522**    **2.343**
==============================  ===========  ===========

==============================  ===========  ===========
Kind                            metal-only,  low-power,
                                r106         r115
==============================  ===========  ===========
clock tree cells, mW            1.259        0.727
clock gates, mW                 0.051        0.033
flip-flops, mW                  1.923        1.287
SRAMs, mW                       0.075        0.075
logic, mW                       0.214        0.220
flip-flops                      3,927        3,933
behind a gate                   3,631        3,823
on a free clock                 296          110
clock gates                     118          124
==============================  ===========  ===========

The 110 free flip-flops are the 24 on ``clk`` (each lane's ``p0_valid`` and
``p0_frame_start``, ``strobe_port``, the core reset synchronizer, the
bridge's core half and the six awake flags) and the 86 on ``link_clk``. The
56 sample, site and slot flip-flops count behind their port gates, and
the other 3,767 gated flip-flops sit behind the sleep gate. The six new
gates are the sleep gate and those five port gates.

The always-on tree draws 0.313 mW, of which the 28 trunk buffers take
0.274 mW and the ``link_clk`` tree 0.035 mW, against the 0.2 mW that the
plan allowed. The trunk is delayed to the insertion delay of the gated tree,
because the free port registers launch into gated stages and must arrive
within the port skew, and its buffers switch at every edge. The tree under
the sleep gate draws 0.414 mW, 0.098 mW of it above the units. The
breakdown reads::

    Sleep gate u_sleep_gate.u_cell: 3767 flip-flops behind it, 64 clock tree cells outside it
    Booked 122791 instances, 2.343 mW

.. image:: ../doc/layout_lp.png
   :alt: Routed low-power level, its sleep gate and always-on trunk marked
   :width: 600

The picture (``make pictures``, commit 7bdb1ef) marks the sleep gate beside
the ``clk`` pin on the south edge and highlights the always-on trunk with
its buffers, port gates and free flip-flops. ``make lp-trunk-selftest``
shows that the trunk list refuses the routed base, whose ``clk`` reaches
every unit.

Timing basis on the level
-------------------------

Run r116 on commit 7bdb1ef timed run r115's layout on the level's basis
against run r115's sign-off timing (``runs/basis_offset_r116.txt``). The
largest offset is 0.011 ns (hold, slow, lane 1 ``u_lane_gate``) over 235
rows, and the comparison passes at 0.05 ns. The offsets stay within the
timing ECO's margins of 0.015 ns setup and 0.03 ns hold, as on release
1.6's base (0.013 and 0.007 ns). Timed against run r118 on the same layout,
the comparison gives the same offsets.

Port budgets from sign-off's reference register
-----------------------------------------------

The post-layout reports now count every port budget from sign-off's
reference register of each corner (commit 5ba6108). The output budgets of
the ECO revision and the metal-only level, which release 1.6's reports
counted from another register, come within 0.001 ns of sign-off. The
largest group difference per level is 0.013 ns on the base, 0.013 ns on the
ECO revision, 0.014 ns on the metal-only level, 0.006 ns on the grade and
0.013 ns on the derivative, so the tolerance returns from 0.03 to 0.02 ns.

Extra DRC and the whole sign-off
--------------------------------

The kit's extra DRC rules, 862 with the main ones, found no marker on the
level's GDS (run r117, ``make extra-drc-lp``, 1,125 s,
``runs/extra_drc_r117.txt``).

Run r118 is the whole sign-off of run r115's layout with ``--record`` on
commit 68802a8 (``runs/signoff_r118.txt``). It ended in SIGNOFF PASS with
31 checks passed, and wrote the level's 17 figures into
``runs/signoff.csv``:

============================  =================  ===============================
Figure                        Limit              Run r118
============================  =================  ===============================
setup, ``func``, slow         0 ns               +0.451 ns (typical +2.496, fast
                                                 +2.949)
hold, ``func``, equal in      0 ns               +0.309, +0.184, +0.093 ns
``scan_shift``                                   (slow, typical, fast)
scan shift setup, slow        0 ns               +4.836 ns
clock skew, port skew         0.5 ns (port       0.283 ns, 0.117 ns
                              skew)
power on the workload         2.5 mW             2.343 mW
static IR drop                3% per rail        0.032% (VDD), 0.030% (VSS)
throughput, latency, last     256 cycles, 7      256, 5 cycles, 2,218.5 ns
DAC code                      cycles, 6,000 ns
coverage                      90%                100% lines, 99.75% branches
mutants                       85% all, 70%       28 of 30, 19 of 20 (r125)
                              control
cells                         31,000             16,015 synthesized, 22,643
                                                 placed
outline, pins, pin order      release 1.0's      0 changes
die area                      5,720,000 to       5,720,636 um2
                              5,721,000 um2
============================  =================  ===============================

The rebuilt check found the committed views (commit 28b139d) equal to the
ones just built, and the equivalence, LVS and main DRC checks passed. The
one branch left unreached is the clear count's hold branch
(``template_store.sv`` line 51 after the patches), which the base and the
ECO revision do not reach either, because its clock gate closes once the
clear is done.

Bench and faults
----------------

The twelve ``*_lp`` cases (commit 68802a8) pass on the metal-only RTL and
on the low-power RTL. ``make lp-case-faults`` plants four wakes one edge
late (``runs/case_faults_lp.txt``):

=====================  =============  ================================
Fault                  Cases failing  Listed misses
=====================  =============  ================================
``lane_wake_late``     12 of 12       none
``tracker_wake_late``  12 of 12       none
``file_wake_late``     10 of 12       ``workload_lp``, ``smoke_lp``
``reset_wake_late``    10 of 12       ``eco_lp``, ``guard_lp``
=====================  =============  ================================

The workload's writes land in mid-frame while the block is awake and the
smoke case sends no packet, so neither can show a late write. ``eco_lp``
and ``guard_lp`` write every group's setting before their first frame and
no burst crosses the end of their clear, so neither can show a late wake
after reset. The self-test sees the check fail on the unchanged RTL, where
all twelve cases pass.

Run r118's mutant check left four survivors: ``transport_valid`` of lane
2's output stage never reset, ``u_sleep.file_awake`` stuck at 1, lane 0's
quiescence term ``ingest_idle & ~flags_enable`` stuck at 1, and lane 3's
``sample_valid`` stuck at 1 in the servo's ``flags_busy``. The file's flag
stuck at 1 only keeps the gate open longer, so no output can show it. The
lane quiescence mutant survived because every case drove the four lanes in
step, so the other lanes' awake flags kept the shared gate open while lane
0's gap count ran on. Commit a4e4f1c adds to ``frames_lp`` a part in which
each lane runs alone after the block sleeps and again after 31, 32, 33 and
100 empty cycles, and five faults to ``make lp-case-faults`` that plant the
term in every lane and in each lane alone; each fails ``frames_lp``, at the
frame that follows 32 empty cycles (lane 0 at cycle 8,998). The release
run's mutant check catches the mutant there (28 of 30).

Release run
-----------

``make signoff SIGNOFF_OPTIONS=--release`` ran on commit a4e4f1c in a clean
clone beside the lock folder, with an empty build folder, and ended after
5,004 s with exit status 0. Every level ended in SIGNOFF PASS with 32 checks
(excerpts ``runs/signoff_r119.txt`` to ``runs/signoff_r125.txt``):

=====  ========================  ========  ========  ========
Run    Level                     Setup     Hold      Power
=====  ========================  ========  ========  ========
r119   ``hermippe-base``         +0.312    +0.045    3.482 mW
r120   ``hermippe-eco``          +0.119    +0.039    3.522 mW
r122   ``hermippe-meco``         +0.070    +0.039    3.522 mW
r123   ``hermippe-125``          +0.090    +0.089    3.681 mW
r124   ``hermippe-2lane``        +0.549    +0.043    3.533 mW
r125   ``hermippe-lp``           +0.451    +0.093    2.343 mW
=====  ========================  ========  ========  ========

Run r121, the frozen-only run of ``signoff/eco_base_layers.toml``, found no
change of the ECO revision's base layers, clock tree, pins, pin order or
outline against release 1.5's ECO DEF. The five released levels' layouts
were rebuilt equal to release 1.6's checksums, and the low-power level's to
the checksums committed with it; every level's timing views equal the
committed ones. The lock, rebuilt, frozen and record checks passed on every
level, and so did the project's own checks, among them the low-power level's
final checks, its trunk list's self-test and ``make lp-case-faults``, whose
nine faults each failed every case but their listed misses
(``runs/case_faults_lp.txt``). The view checks passed on all six levels. The
post-layout comparison passed at 0.02 ns, every level within 0.014 ns and
the low-power level within 0.010 ns (``runs/post_layout_r119_r125.txt``).
The report at 0.1.3 and the derivative's correlation passed. The low-power
level's mutant check caught 28 of 30 and 19 of 20, and its survivors are
numbers 6, 16 and 97, which the design review argues.

Open and unchecked
------------------

* The wake step, at which the whole gated tree starts in one cycle, is a
  dynamic supply event. Sign-off's static drop check does not see it, and
  no dynamic analysis was run.
* The always-on tree draws more than the plan allowed (see Power before
  and after).
* The global-route basis is reported only, and it read the level's lane 2
  loop 0.547 ns below sign-off (run r116).
* Power was measured on the workload alone, from a simulation without cell
  delays, so glitch power is left out. The kit's density rules were not run,
  and no check looks inside the SRAM macros.
