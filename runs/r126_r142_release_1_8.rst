Release 1.8: the one-macro derivative
=====================================

Release 1.8 adds the level ``hermippe-1k``: the low-power level's RTL with
each lane's two 512x64 template SRAMs replaced by one 1024x64, written by
``eco/one_macro.patch`` after the three released patches (commit 90f93eb).
The six released levels keep their RTL, layouts and views. The hooks added
to the tree, placement, global-route and timing-ECO stages are taken only
where a level's settings name them, and the release run rebuilt every
released layout equal to release 1.7's checksums.

Where the low-power level's global route parted from sign-off
-------------------------------------------------------------

Before the derivative's first global route, the low-power level's own
databases were taken apart path by path (``make route-basis``,
``runs/route_basis_lp.rst``, commit 76a9a3a). Lane 2's loop read 0.547 ns
below sign-off on the global route. No cell on the path changed after
global route, the drawn wires follow their guides within 3% in every
length class, and the fitted resistance is within 17% on the path's long
nets. The difference is capacitance: the timing-driven router draws nets
with little slack on Metal1 and Metal2, and the estimate makes the clock
nets 14% heavier than the extraction. The clock nets account for
+0.034 ns, 21 long late nets for +0.284 ns and the other 1,021 late nets
for +0.230 ns. The derivative's global route reports with the capacitance
of clock nets scaled by 0.879 and of long late nets by 0.903
(``flow/levels/hermippe_1k_basis.tcl``), which on the low-power level's
database puts lane 2's loop 0.162 ns from sign-off and the other lanes
within 0.15 ns.

Floorplan
---------

The outline keeps release 1.0's width of 2,766.72 um and notch of
1,749.60 x 1,039.50 um. For a die of height H the core, less margins of
7.68 um on the west and east and 7.56 um on the south and north, and less
the notch, is

    core = 2,751.36 x (H - 15.12) - 1,818,709 um2

The macros take 4 x 263,946 + 4 x 96,267 = 1,440,851 um2. The first
synthesis (run r126) gives 306,432 um2 of cells and 60,514 um2 more with
scan. Times 1.16507, the low-power level's growth from its floorplan
(360,811 um2) to its routed design (420,371 um2, run r115), that projects
427,519 um2 of routed cells, so 53% needs a core of
(1,440,851 + 427,519) / 0.53 = 3,525,226 um2. The floorplan log reads::

    Outline: 2766.72 x 1958.04 um, notch 1749.60 x 1039.50 um, box 5417348 um2
    Projected 427519 um2 of routed cells, 1440851 um2 of macros, core 3526963 um2 for 3525226 um2 wanted

At H = 1,958.04 um the core is 2,751.36 x 1,942.92 - 1,818,709 =
3,526,963 um2. One row lower, at 1,954.26 um, it would be 3,516,563 um2,
short of the need. The box is 5,417,348 um2, under the limit of
5,600,000 um2, and the routed cells (417,045 um2, run r131) fill 52.7% of
the core.

First routed attempt
--------------------

Run r126 built the level from synthesis through the timing ECO. The tree
stage rebuilt the tree builder's always-on trunk::

    Trunk from the tree builder: 25 buffers, 5 port gates, 24 flip-flops
    Delay line of 4 cells (dlygate4sd3_1, dlygate4sd3_1, dlygate4sd2_1, buf_4), the first 2 shared, port gates -0.026 ns and flip-flops -0.037 ns from their arrivals
    Trunk of clk rebuilt: 16 cells for 25 buffers, port gates -0.026 ns, flip-flops -0.029 ns from their arrivals

============  ==============================================================
Stage         Flow figures
============  ==============================================================
synthesis     15,091 cells, 4,169 flip-flops, 136 clock gates
placement     loops +1.381 to +1.911 ns, template reads +0.252 to
              +0.264 ns, ideal clocks
clock tree    setup +0.719 ns, hold +0.299 / +0.094 ns (slow / fast),
              insertion 2.199 to 2.418 ns, SRAM leads 0.99 to 1.19 ns
global route  setup +0.731 ns on lane 2's loop, overflow 0, 2 crowded edges
detail route  setup +0.905 ns, 0 router markers
timing ECO    setup +0.905 ns, hold +0.296 / +0.092 ns, 65 cells added and
              27 resized, 20,764 cells, 417,042 um2, 52.7% over the L,
              insertion 2.207 to 2.644 ns
============  ==============================================================

The whole sign-off with ``--record`` passed on this layout (run r127,
``runs/signoff_r127.txt``): setup +0.906 ns, hold +0.092 ns, 2.168 mW. The
post-layout clock report of run r128 then failed::

    FAIL registers: skew 0.437 ns against 0.425 ns

The final checks' clock check had passed the same database at 0.302 ns,
because it read the placement estimate. The latest registers were lane 1's
servo write registers, at 2.644 ns, and the earliest the trunk's
``u_sleep.lane_awake[0]``, at 2.207 ns. The write registers stand about
770 um below their write gate, and their branch runs back down the west
leg on one long wire into two ``sg13g2_inv_1``.

Skew repair
-----------

Three changes were tried on a copy of the build:

===============================================  ==========================
Change                                           Routed skew, slow corner
===============================================  ==========================
none (run r126)                                  0.437 ns
tree builder bounded by ``-max_skew 0.30``       0.437 ns, tree unchanged
late leaves sized up, one step a pass            0.462 ns after one pass,
                                                 0.448 ns at the end
best single size change a pass, up or down,      0.402 ns in the ECO,
every inverter and buffer above the late         0.408 ns routed
registers (commit 7f11126)
===============================================  ==========================

The builder reported that the bound was met by its own count, and left the
tree as it was. Sizing the leaves made the skew worse, because their larger
inputs load the small inverters at the end of the long wire. The third
plan sized those two inverters to ``sg13g2_inv_2``::

    Skew pass 0: 0.437 ns over 4083 registers, aim 0.395 ns
    Skew pass 1: 0.429 ns over 4083 registers, aim 0.395 ns
    Skew pass 2: 0.402 ns over 4083 registers, aim 0.395 ns
    Skew repair stopped: no size change of 5 clock cells lowers the skew

Run r131 is the level with that plan in its timing ECO. Only the ECO
changed, and the frame written from run r126's DEF holds unchanged. The
whole sign-off passed again (run r132, ``runs/signoff_r132.txt``) with the
same setup, hold and power, and sign-off's own skew figure fell from 0.383
to 0.358 ns. The final checks, now reading the ECO's extraction, and the
post-layout report both read 0.408 ns (run r133):

======  =======================  =======================
Corner  Skew, run r126           Skew, run r131
======  =======================  =======================
slow    0.437 ns                 0.408 ns
typ     not run                  0.372 ns
fast    not run                  0.308 ns
======  =======================  =======================

Timing basis
------------

The level's routed stages follow sign-off within 0.006 ns in every path
group on both attempts (``make 1k-basis-offset``, runs r129 and r133,
``runs/basis_offset_r129.txt``), under the timing ECO's margins of
0.015 ns setup and 0.03 ns hold. The global route, with the forecast,
reads the loops by lane (run r129):

====  ===========  ===========  ==========
Lane  Global route Routed       Difference
====  ===========  ===========  ==========
0     +1.013 ns    +1.071 ns    +0.057 ns
1     +1.134 ns    +1.099 ns    -0.035 ns
2     +0.731 ns    +1.071 ns    +0.339 ns
3     +0.901 ns    +1.182 ns    +0.281 ns
====  ===========  ===========  ==========

Lanes 2 and 3 miss the aim of 0.15 ns. Their difference lies in the data
path (-0.404 and -0.349 ns), on long late nets from the threshold register
to the lanes under the notch, which come out at 0.836 of their estimate
where the forecast assumes the low-power level's 0.903.

Power
-----

The trial after the clock tree, with ``workload_1k`` run on the tree's
netlist and wires estimated from placement, read 2.172 mW, the four stores
0.122 mW (run r130, ``runs/power_r130_1k_trial.rst``). Sign-off reads
2.168 mW (run r132, ``runs/power_r132_1k.rst``), the stores 0.125 mW
against 0.184 mW on the low-power level. The always-on tree draws
0.228 mW against the plan's 0.2 mW::

    Sleep gate u_sleep_gate.u_cell: 4003 flip-flops behind it, 48 clock tree cells outside it
    Booked 117427 instances, 2.168 mW

Of it the ``clk`` trunk's 17 cells draw 0.174 mW, the three
``sg13g2_buf_8`` star drivers 0.103 mW of that, and the ``link_clk`` tree
0.051 mW. The stars' wires reach the port gates and free flip-flops near
their lanes' pins along the south edge and near the bridge on the west
edge, which the trunk cannot shorten.

Cases, faults and gate activity
-------------------------------

Run r128 on the derivative's RTL:

=======================  ======================================================
Check                    Result
=======================  ======================================================
``1k-bench-check``       three derived tops differ from the locked files in
                         lines 19 and 34, 12 and 28, and 19 alone; the
                         self-test refuses one more changed line and the
                         locked clear
``1k-model-check``       every locked four-lane case equal at 512 words
``1k-lp-compare``        10 of 10 cases equal the low-power RTL's traces;
                         ``frames_1k`` and ``resets_1k`` left out
``capture_at_step_10``   ``tracker_1k`` fails, 11 listed misses
``loads_end_f32``        9 of 12 fail, 3 listed misses
``first_load_f32``       ``tracker_1k`` fails at cycle 14,507, 11 listed misses
``gate-activity-lp``     12 runs, 160 counts equal to the model's, 32 s
``gate-activity-1k``     12 runs, 160 counts equal to the model's, 42 s
``gate-activity-         ``file_awake_stuck`` fails 32 counts and
selftest``               ``lane3_servo_busy_stuck`` 64, in 12 cases each
=======================  ======================================================

On the workload the sleep gate is open at 2,873 of 28,466 edges (10.09%) on
the low-power level and at 3,388 of 29,066 (11.66%) on the derivative,
whose clear is 512 edges longer. ``loads_end_f32`` fails most runs because
a load that has not landed when the lane falls quiescent is lost, not
through the earliest-start probe, so ``first_load_f32`` holds the gates
open to show the probe itself.

Extra DRC
---------

The kit's extra rules ran once on the GDS of run r131 (run r134, ``make
extra-drc-1k``, ``runs/extra_drc_r134.txt``): 862 rules, 0 markers, in
1,150 s. A first run on run r126's GDS was stopped when the skew repair
changed the layout.

Release run
-----------

``make signoff SIGNOFF_OPTIONS=--release`` ran on commit cf41d09 in a clean
clone beside the lock folder, with an empty build folder, and ended after
5,768 s with exit status 0. Every level ended in SIGNOFF PASS with 32 checks
(excerpts ``runs/signoff_r135.txt`` to ``runs/signoff_r142.txt``):

=====  ========================  ========  ========  ========
Run    Level                     Setup     Hold      Power
=====  ========================  ========  ========  ========
r135   ``hermippe-base``         +0.312    +0.045    3.482 mW
r136   ``hermippe-eco``          +0.119    +0.039    3.522 mW
r138   ``hermippe-meco``         +0.070    +0.039    3.522 mW
r139   ``hermippe-125``          +0.090    +0.089    3.681 mW
r140   ``hermippe-2lane``        +0.549    +0.043    3.533 mW
r141   ``hermippe-lp``           +0.451    +0.093    2.343 mW
r142   ``hermippe-1k``           +0.906    +0.092    2.168 mW
=====  ========================  ========  ========  ========

Run r137, the frozen-only run of ``signoff/eco_base_layers.toml``, found no
change of the ECO revision's base layers, clock tree, pins, pin order or
outline against release 1.5's ECO DEF. The six released levels' layouts
were rebuilt equal to the checksums of release 1.7, and the one-macro
derivative's to the checksums committed with it, and every level's timing
views equal the committed ones. The lock, rebuilt, frozen and record checks
passed on every level, and so did the project's own checks, among them the
derivative's final checks, its trunk list's self-test, its pin table, its
bench derivation with its self-test, its case and model checks, the
comparison of ten cases with the low-power RTL, ``make 1k-case-faults``
(``runs/case_faults_1k.txt``), and the gate activity check on both levels
with its self-test (160 counts each, 32 and 64 failing counts on the two
plants). The view checks and the view SPEF check passed on all seven
levels. The post-layout comparison passed at 0.02 ns, every level within
0.014 ns and the derivative within 0.006 ns
(``runs/post_layout_r135_r142.txt``). The report at 0.1.3 and the two-lane
derivative's correlation passed. The derivative's mutant check caught 28 of
30 and 18 of 20, and its survivors are numbers 6, 15, 97 and 107, which the
design review argues.

Repeat of the release run
-------------------------

The build machine was replaced after the release run. On the replacement,
``make signoff SIGNOFF_OPTIONS=--release`` ran again on commit 20a8a50,
whose changes since cf41d09 are documents, the runs record and the tools
notes, in a clean clone beside the lock folder with an empty build folder.
It ended with exit status 0 after 10,149 s on this machine's 15 cores.
Every level ended in SIGNOFF PASS with 32 checks: r143 ``hermippe-base``,
r144 ``hermippe-eco``, r146 ``hermippe-meco``, r147 ``hermippe-125``,
r148 ``hermippe-2lane``, r149 ``hermippe-lp`` and r150 ``hermippe-1k``.
Run r145 was the frozen-only run of the ECO base layers. The excerpts
``runs/signoff_r143.txt`` to ``runs/signoff_r150.txt`` hold the same check
lines and figures as r135 to r142, and differ only in the order in which
checks finished and in their times. Every layout and timing view was again
rebuilt equal to its checksums, and every project check and self-test
passed. The post-layout digest ``runs/post_layout_r143_r150.txt`` equals
r135 to r142's below its first line. ``.ci/run`` passed on the same commit
in a clean clone with an empty HOME in 813 s on this machine.

Open and unchecked
------------------

* The always-on tree misses the plan's 0.2 mW by 0.028 mW, and the gated
  tree keeps the builder's insertion delay, 0.4 to 0.7 ns more than the
  SRAM lead needs.
* The global route reads lanes 2 and 3's loops 0.339 and 0.281 ns low.
* The wake step is a dynamic supply event that sign-off's static drop
  check does not see, as on the low-power level, and no dynamic analysis
  was run. Power was measured on the workload alone, from a simulation
  without cell delays, so glitch power is left out. The kit's density rules
  were not run, because the block has no metal fill.
