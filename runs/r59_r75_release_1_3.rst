Release 1.3: a 125 MHz grade
============================

Release 1.3 adds the level ``hermippe-125``, release 1.2's function closed
at 8.0 ns from synthesis up in release 1.0's outline and pins. The base, the
ECO revision and the metal-only level keep their released views.

Budgets before synthesis
------------------------

``make path-groups`` timed the routed base, ECO revision and metal-only
level at their own 8.5 ns and with the grade's constraints (run r59).
Cut to 8.0 ns, the loops of lanes 3, 1 and 0 of the two guarded levels
fail, and so does lane 3's servo write from the sample step to the DAC code
on all three::

    == meco-8.0
    lane 3 template loop           -0.332  lane[3].u_ingest.p2_group_select[3]$_DFF_PP0_/Q -> ...templates[7][...
    lane 1 template loop           -0.133  lane[1].u_ingest.p2_group_select[0]$_DFF_PP0_/Q -> ...
    lane 0 template loop           -0.065  lane[0].u_ingest.p2_group_select[5]$_DFF_PP0_/Q -> ...
    lane 3 u_servo                 -0.063  lane[3].u_servo.sample_step[0]$_DFF_PP0_/Q -> ...write_data[23]...
    lane 2 template loop            0.078  lane[2].u_ingest.p2_group_select[6]$_DFF_PP0_/Q -> ...

The specification's section 125 MHz grade lists every such group with its
budget, and ``runs/path_groups_r59_r66.txt`` holds the reports.

Before any attempt was judged, the loop slack by lane at global route was
read against the routed, extracted figure on the released base, from the
flow's stage reports of its rebuild (run r60, 8.5 ns):

======  ============  ======  ======
Lane    Global route  Routed  Offset
======  ============  ======  ======
0       +0.722        +0.816  +0.094
1       +0.704        +0.687  -0.017
2       +0.634        +0.718  +0.084
3       +0.655        +0.783  +0.128
======  ============  ======  ======

The estimate at global route reads up to 0.13 ns low, and the flow's routed
figure is itself not sign-off's: the base's routed flow report read setup
+0.426 ns where sign-off read +0.614 ns. The grade was therefore judged on
sign-off's timing of routed, extracted layouts only.

Trial
-----

Synthesis of the grade with its own constraints (6.5 ns, the paths into the
running templates bounded at 6.0 ns) gave 16,124 cells, and its estimate of
lane 1's worst loop path arrived at 6.38 ns, where the metal-only level's
synthesis at 7.0 ns had lane 3's at 7.64 ns. Placement with the base's
settings read (run r61, ideal clocks, estimated wires)::

    lane  loop slack  template read slack  servo read slack (ns)
       0       1.442               -0.002             1.212
       1       1.790                0.031             1.212
       2       0.933                0.043             1.410
       3       0.696                0.030             1.869

Only the template store's read paths came near zero, and the tree's early
SRAM branches give them back about 1 ns after placement. No group called for
a macro to move, so the twelve macros keep release 1.0's places and the
floorplan is not redrawn.

Routed attempts
---------------

Each attempt was routed, extracted and timed by sign-off (``--only`` with
every timing, layout and logic check) before it was judged.

* Run r62: routed, the flow read lane 3's loop at -0.040 ns, and a timing ECO
  on the routed database that sized cells against a margin of 0.05 ns read
  +0.187 ns. Sign-off read -0.095 ns on the same path, from the threshold
  register through lane pair 1's mask decoder to lane 3's templates: its
  maximum-RC wires loaded the mask nets' weak drivers about 8% more (166 fF
  against 153 fF on one inverter), which added 0.34 ns of arrival. Five nets
  also broke the fanout limit (11 on ``lane[1].u_engine.selected[0]``),
  because the floorplan held d and the selected template untouched for an
  ECO that this level never gets. Both were changed: the grade leaves those
  nets to the repairs, and its timing ECO sizes against a margin of 0.35 ns.
* Run r63: the flow read +0.442 ns, and sign-off's equivalence check found
  lane 3's servo SRAM clocked from below the lane gate. The tree stage's
  list of nets that may feed an SRAM's branch kept the nets between a bank's
  gate and the register it started from. The list now starts again at each
  gate (commit 565525f), and the released levels rebuild equal to their
  views, because none of them had picked such a net.
* Run r64: the flow read +0.380 ns, and sign-off passed every check run,
  setup +0.251 ns and hold +0.090 ns. The whole sign-off of this layout
  (run r65) passed every check but the record, which had no row for the
  level yet, at 3.666 mW.
* Run r66: the spare gates, 84 a lane of the base's kinds, had been placed
  in one block beside each subtractor. They are now spread over each lane's
  logic with a tie cell each (commit bfa2083). The flow read -0.101 ns after
  detailed routing and +0.473 ns after the timing ECO, which added 68
  cells and resized 7, and sign-off read setup +0.270 ns and hold
  +0.104 ns.

The whole sign-off with ``--record`` then passed (run r67, commit 94bfec7,
``runs/signoff_r67.txt``):

============================  ==================  ==================
Figure                        Metal-only (r52)    125 MHz grade (r67)
============================  ==================  ==================
period                        8.5 ns              8.0 ns
setup, slow corner            +0.209 ns           +0.270 ns
hold, every corner            +0.067 ns           +0.104 ns
scan shift, slow corner       +3.898 ns           +4.293 ns
power on the workload         3.494 mW            3.658 mW
static IR drop                0.042%              0.056%
last DAC code after start     2,218.5 ns          2,088 ns
latency, frame                5, 256 cycles       5, 256 cycles
cells after synthesis         15,982              16,112
placed cells                  21,648              21,944
============================  ==================  ==================

The template loop's worst slack and the settling of d by lane, from the
flow's reports on each routed database:

======  =====================  =====================  ==================  ==================
Lane    Loop, metal-only       Loop, grade            d settles,          d settles, grade
        (8.5 ns)               (8.0 ns)               metal-only
======  =====================  =====================  ==================  ==================
0       +0.420 ns              +1.121 ns              3.764 ns            3.552 ns
1       +0.352 ns              +0.850 ns              3.866 ns            3.598 ns
2       +0.563 ns              +0.507 ns              3.526 ns            3.241 ns
3       +0.153 ns              +0.473 ns              4.051 ns            3.815 ns
======  =====================  =====================  ==================  ==================

The grade's worst loop paths now start at the threshold register, whose
mask decoder feeds the guard of each lane, and no longer at P2's group
select: the loop logic that synthesis built for 6.0 ns took the select
lines off the critical path.

Checks beside sign-off
----------------------

The kit's extra DRC rules found no marker on the grade's GDS (run r68, 862
rules with the main ones, ``runs/signoff_r68.txt``). The view checks pass on
all four levels (run r69, ``runs/check_views_r69.txt``): the grade's
abstract matches its DEF, and its integration SDC meets setup by 1.572 ns
and hold by 0.059 ns at every corner with the model of that corner. ``make
level-125-final-checks`` passes on the routed grade: the scan shift through
all eight chains, the four-state reset check, the clock-tree check, the
floorplan and scan check, and d settling within 3.815 ns on every lane.

The bench's faults (run r70, ``runs/case_faults_r70.txt``): at 8.5 ns, 8 of
the 12 new cases fail, and ``smoke_125``, ``tracker_125``, ``frames_125``
and ``eco_125`` are listed misses whose traces cannot depend on where their
commands and resets land (specification, Bench runs of the grade). On
release 1.1's ECO RTL, ``eco_125``, ``guard_125``, ``probe_125`` and
``numerics_125`` fail, and ``workload_125`` is a listed miss. The check's
self-test sees it fail at 8.0 ns on the unchanged RTL, where every case
passes, and the generators' self-tests see them refuse, among others, the
locked resets case built at 8.0 ns, whose last six bytes would be sampled
after its end.

After each change of the shared constraints and flow (commits 787c985,
565525f, 8e09d2d and bfa2083), the base, the ECO revision and the
metal-only level were rebuilt and found equal to their released views, and
their synthesized netlist was unchanged byte for byte.

Release run
-----------

CI passed on a clean checkout with an empty HOME in 176 s on commit 623e044
(run r71), with the grade's bench and the generators' self-tests added.
On that commit, ``make signoff SIGNOFF_OPTIONS=--release`` ran in a clean
clone beside the lock folder with an empty build folder and exited 0 after
2,250 s. It rebuilt the base, the ECO revision and the metal-only level equal
to their released views (8 checksums each), then the grade from synthesis
up, and ran the whole sign-off and the project's own checks on each:

=====  ==============  ============  ============  =========  ==============================
Run    Level           Setup (slow)  Hold          Power      Lock, rebuilt, frozen, record
=====  ==============  ============  ============  =========  ==============================
r72    hermippe-base   +0.614 ns     +0.074 ns     3.455 mW   pass
r73    hermippe-eco    +0.210 ns     +0.067 ns     3.494 mW   pass
r74    hermippe-meco   +0.209 ns     +0.067 ns     3.494 mW   pass
r75    hermippe-125    +0.270 ns     +0.104 ns     3.658 mW   pass
=====  ==============  ============  ============  =========  ==============================

Every level ended in SIGNOFF PASS, and the grade's figures equal run r67's.
The excerpts are ``runs/signoff_r72.txt`` to ``runs/signoff_r75.txt``.
