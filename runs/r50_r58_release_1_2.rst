Release 1.2: guard off at k = 15, metal only
============================================

Release 1.1's ECO revision skips the template update at the ADC rails at
every k, so with k at its reset value of 15 its traces differ from the
base's wherever a sample sits at a rail. Release 1.2 adds the level
``hermippe-meco``, in which k = 15 turns the guard off, built as a change of
wires and vias alone on release 1.1's ECO revision. The base and the ECO
revision stay as released.

Spares and ties
---------------

``make spare-table`` counts the free spares of release 1.1's ECO netlist:
24 in each lane (9 inverters, 5 nand2, 2 each of a21oi, nor2 and nor3, and
one each of a22oi, and2, nand3 and nor4), 96 of the 336 placed. Six tie
cells hold the guard's mask bits 15, one of each value for each lane pair
and a copy of each for lane 3, and each lane has three gates that read them
beside d[15]. The specification's section Metal-only revision gives both
tables.

In release 1.1's timing, no path runs through the a22oi's d[15] pin, whose
partner in the AND is the tied-low below[15], while the d[15] pins of the
o21ai and the nand2 are timed (lane 3, ``report_checks -through`` on the
ECO database)::

    === through spare_lane3_1/A1
    No paths found.
    === through spare_lane3_55/A1
    lane[3].u_engine.templates[7][6]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    9.967    9.451    0.515 (MET)
    === through spare_lane3_40/A
    lane[3].u_engine.templates[7][6]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    9.967    9.506    0.461 (MET)

So only the a22oi takes k = 15 on both of its A inputs, and the other two
gates move only their tie pins.

The stage
---------

``make meco`` (``flow/meco.tcl``) opens the ECO database after ``make
released-eco`` has found its eight view checksums equal to the committed
ones. It finds each lane's three gates by their connection to d[15] and to a
tie cell, and the rail compares by the sign inverter that they share, and
stops where the netlist differs from that structure. It takes the nearest
free spares of the lane, moves the pins, checks that every cell keeps its
master, place and orientation, and routes the nets whose pins changed.

Two trials on the routed level changed the stage before sign-off:

* The first drove the new k = 15 pins from the decoder's below[14], which
  gave lane pair 0's below[14] 13 loads and the level a fanout of 13
  against the limit of 8. Each lane now takes k from at_or_above[14]
  through a spare inverter pair of its own (``guard_off`` and
  ``guard_on``), and the worst fanout is 8 again.
* The second took the freed tie cells off their nets. Sign-off's frozen
  check then counted six cells removed (run r50, whose bench failed as well
  because the new cases were not written yet). The tie cells now keep their
  nets, which have no reader and no wire, and a frozen check of that
  layout found 0 cells added, removed, moved or resized.

The final stage takes 20 spares, moves 72 pins and reroutes 52 nets in
about 10 s. The router's global pass moved 16 neighbouring nets out of its
congestion, so sign-off counts 68 nets rerouted. No clock net changed.

``make pictures`` marks the taken spares and the freed tie cells
on the routed level, beside the four lanes' guards.

.. image:: ../doc/layout_meco_changes.png
   :alt: Routed metal-only level with its taken spares and freed tie cells marked
   :width: 640

Timing
------

Flow report of each routed database at the slow corner (``make
loop-clocks``, ``build/loop_clocks/1.1-eco.rpt`` and ``1.2-meco.rpt``),
times in ns:

====  ===================  ===================  ==================  ==================
Lane  Loop slack, 1.1 ECO  Loop slack, 1.2      d settles, 1.1 ECO  d settles, 1.2
====  ===================  ===================  ==================  ==================
0     +0.434               +0.420               3.765               3.764
1     +0.352               +0.352               3.855               3.866
2     +0.575               +0.563               3.539               3.526
3     +0.154               +0.153               4.084               4.051
====  ===================  ===================  ==================  ==================

The launch and capture arrivals of every lane are within 3 ps of release
1.1's, and lane 3's worst path still runs from ``p2_group_select`` into a
running template. The loop loses at most 14 ps (lane 0), in the logic of a
path that passes the guard, and d settles earlier on lane 3, whose d[15]
lost the a22oi's pin. Sign-off gives setup +0.209 ns against +0.210 ns and
hold +0.067 ns, as in release 1.1 (run r52 against r43).

Sign-off
--------

Run r52 (commit c897a3d, ``signoff run signoff/hermippe.toml -D
variant=meco --record``) ended in SIGNOFF PASS with 31 checks passing, in
511 s. Its excerpt is ``runs/signoff_r52.txt``::

    PASS  frozen       5 of 5 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  power        4 of 4 items passed, 202 s
    SIGNOFF PASS hermippe-meco: 31 passed; not applicable: levels, faults, record
    power_mw=3.49396
    setup_slack_ns=0.208786
    hold_slack_ns=0.06748
    cells_added=0
    cells_moved=0
    cells_removed=0
    cells_resized=0
    nets_rerouted=68

Power is 3.494 mW on ``workload_meco``, equal to the ECO revision's on
``workload_eco``, whose stimuli it runs. The kit's extra DRC rules (862 with
the main ones) found no marker on the level's GDS in 876 s (run r51,
``make extra-drc-meco``). The view checks pass on all three revisions (run
r53, ``runs/check_views_r53.txt``), and the project's own checks pass on
the level (``make meco-final-checks``): the scan shift through all eight
chains of the ECO revision, with 3,927 flip-flops, the reset check, the
clock-tree check and the floorplan check.

Tests
-----

The level's bench runs twelve cases in 19 s (run r52): ``workload_meco``,
``meco_eco``, ``meco_guard``, ``meco_probe`` and the locked base cases
smoke, tracker, frames, numerics, config, parser, resets and gating, which
never write address 0x24 and pass with the base's own expectations. The
base's workload writes k = 7 and is left out. ``make meco-case-faults``
runs the four new cases on two faulty RTL copies:

===============  ============================  ================================
Case             Release 1.1's ECO RTL         below[15] planted as k >= 14
===============  ============================  ================================
workload_meco    passes, a listed miss         passes, a listed miss
meco_eco         fails at cycle 4060           fails at cycle 1989
meco_guard       fails at cycle 6067           fails at cycle 5771
meco_probe       fails at cycle 1714           passes, a listed miss
===============  ============================  ================================

``workload_meco``'s expectations equal the ECO revision's: no rail sample or
error of 2^15 or more meets a group in RESUME before its write sets k = 7,
so neither fault shows. ``meco_probe``'s only samples at k = 14 are rails,
which the rail compare skips whatever the masks hold. ``make
meco-case-faults-selftest`` runs the check on the unchanged RTL, where it
fails with every case passing.

Coverage reaches 100% of the lines and 99.75% of the branches; the clear
count's hold branch stays unreached, as in release 1.1. The mutant check
catches 29 of 30 and 18 of 20. Its survivors are numbers 5, 96 and 109 of
release 1.1's draws, argued in the design review's Known limitations, and
no mutant was drawn in the guard-off logic.

Masks
-----

``make mask-list`` compares the ECO revision's GDS with the level's, flat
and merged on each layer. On the views' GDS files, whose library cells are
left for the chip's merge, it took 23 s (run r54,
``runs/mask_list_r54.rst``)::

    =========  ==============  ==========  ==========  ================  =============
    GDS layer  name            old shapes  new shapes  changed polygons  changed texts
    =========  ==============  ==========  ==========  ================  =============
    8/0        Metal1.drawing  122010      122010      79                0
    10/0       Metal2.drawing  290693      290767      245               0
    19/0       Via1.drawing    141014      141032      95                0
    29/0       Via2.drawing    132113      132137      272               0
    30/0       Metal3.drawing  180837      180938      193               0
    49/0       Via3.drawing    77628       77661       127               0
    50/0       Metal4.drawing  90588       90715       141               0
    66/0       Via4.drawing    701102      701139      141               0
    67/0       Metal5.drawing  88908       88976       68                0
    =========  ==============  ==========  ==========  ================  =============

    9 layers differ, 9 layers equal: 10/2 10/25 30/2 30/25 125/0 126/0 126/2 126/25 189/4
    122279 cells placed in the old layout, 122279 in the new, 0 placements in one of them alone

On the merged GDS files, with every library cell and SRAM drawn
(``make mask-list MASK_OLD=build/eco/hermippe.gds
MASK_NEW=build/meco/hermippe.gds``, run r55, 288 s, ``runs/mask_list_r55.rst``), the same nine layers
differ and the other 25 are equal, the front-end layers among them::

    8/0        Metal1.drawing  9932764     9932764     84                0
    10/0       Metal2.drawing  4758725     4758799     245               0
    19/0       Via1.drawing    3425038     3425056     95                0
    ...
    9 layers differ, 25 layers equal: 1/0 5/0 6/0 8/2 8/25 8/29 10/2 10/25 10/29 14/0 16/0 25/0 30/2 30/25 30/29 31/0 50/2 50/25 63/0 99/31 125/0 126/0 126/2 126/25 189/4
    122279 cells placed in the old layout, 122279 in the new, 0 placements in one of them alone

So the spin needs nine masks, Metal1 to Metal5 and Via1 to Via4, and every
front-end mask, TopVia1 and TopMetal1 stay as they are.

Metal1 and Via1 change at the 72 moved pins, where the router lands on the
cells' pins. Metal2, Via2 and Metal3 carry the local routes of the new nets
and of the rerouted ones. Via3, Metal4, Via4 and Metal5 change because the
router reroutes each touched net as a whole: d[15] of lanes 1 to 3, the
lane pairs' at_or_above[14] and below[15], and lane 2's sign inverter ran on
Metal4 or Metal5 in release 1.1. Keeping those layers would need the old
wires trimmed and joined in place, which the flow does not do.

Template loop slack from release 1.0.1 to 1.1
---------------------------------------------

The template loop of every lane runs from the P2 registers of the sample
ingest (``p2_group_select``, ``p2_step``, ``p2_term``) and from the running
templates themselves into the running templates, in one cycle. Its setup
slack fell from release 1.0.1 to release 1.1 on every lane, by 0.40 to
0.67 ns. ``make loop-clocks`` times each release at the slow corner with
propagated clocks and wires extracted with the platform's rules, and
writes ``build/loop_clocks/1.0.1-base.rpt`` (from release 1.0.1's routed
DEF, which the same target routes from commit 6c9613a), ``1.1-base.rpt``,
``1.1-eco.rpt`` and ``1.2-meco.rpt``. Each report gives the worst loop path
of each lane, the clock arrivals over every register bank that starts the
loop and over the 128 running templates, and both clock paths of the worst
path down to the point where they part.

In the table, launch is the late clock arrival at the launch register and
capture the early arrival at the capture register, as the setup check takes
them. Skew is capture minus launch plus the clock reconvergence credit of
the common part (0.175 to 0.207 ns in every row). The data path runs from
the launch register's clock pin to the template's D pin. Times are in ns.

====  =======  ======  =======  ======  =========  =====
Lane  Release  Launch  Capture  Skew    Data path  Slack
====  =======  ======  =======  ======  =========  =====
0     1.0.1    2.123   1.806    -0.112  6.557      1.215
0     1.1      2.180   1.827    -0.149  6.923      0.816
1     1.0.1    2.096   1.792    -0.100  6.444      1.358
1     1.1      2.289   1.929    -0.161  7.036      0.687
2     1.0.1    2.110   1.803    -0.100  6.477      1.327
2     1.1      2.212   1.918    -0.091  7.071      0.718
3     1.0.1    2.131   1.824    -0.102  6.570      1.219
3     1.1      2.153   1.881    -0.098  7.008      0.783
====  =======  ======  =======  ======  =========  =====

The clocks do not explain the loss. In release 1.0.1 the P2 registers
already sat behind ``u_p2_gate`` on a leaf of the free-running tree, and the
running templates hung on the free-running tree itself. In release 1.1 both
sit behind the lane gate ``u_lane_gate`` and part after its leaf buffer,
one branch through ``u_p2_gate`` and the other through ``u_template_gate``.
Both sides became later by about the same time, so the skew that the check
sees moved by -0.061 to +0.009 ns. The lane with the largest clock share is
lane 1, whose launch arrives 0.193 ns later and whose capture 0.137 ns later
(``1.1-base.rpt``)::

    lane[1].u_ingest.u_p2_gate.u_cell/GCLK                     sg13g2_slgcp_1          0.158    1.752
    lane[1].u_ingest.p2_group_select[0]$_DFF_PP0_/CLK          sg13g2_sdfrbpq_1        0.001    2.289
    lane[1].u_engine.u_template_gate.u_cell/GCLK               sg13g2_slgcp_1          0.142    1.538
    lane[1].u_engine.templates[3][15]$_DFFE_PP0P_/CLK          sg13g2_sdfrbpq_1        0.000    1.929

The loss lies in the data path, which is 0.366 ns (lane 0), 0.592 ns
(lane 1), 0.594 ns (lane 2) and 0.438 ns (lane 3) longer in release 1.1.
The setup time of the capture register adds at most 0.023 ns. Every worst
path still starts at a bit of ``p2_group_select`` and runs through the
template multiplexer and the update adder into a running template's enable
multiplexer, but the loop's logic was synthesized and repaired anew for
the gated RTL. It now passes 30 or 31 cells after the launch register,
where release 1.0.1 passed 27 to 30, and its slowest stages are slower.
The multiplexer's ``sg13g2_nand4_1`` takes 0.67 to 0.75 ns in every lane
of release 1.1, against 0.32 to 0.65 ns on the worst paths of lanes 1 to 3
before, and in lanes 1 to 3 the adder's top bit is now an
``sg13g2_xor2_1`` that drives eight loads in 0.58 to 0.62 ns. Lane 1
shows both (``1.1-base.rpt``)::

     6    0.042    0.787    0.745    4.363 v remap5779/Y (sg13g2_nand4_1)
     8    0.045    0.603    0.617    9.114 ^ remap5837/X (sg13g2_xor2_1)

The ECO revision keeps the base's clocks (lane 3 skew -0.113 ns) and adds
the outlier guard to the data path, which grows to 7.630 ns in lane 3.
Of that, 3.060 ns are buffers and inverters, on the multiplexer's select
lines and after the guard in the write-enable tree, which leaves lane 3 at
+0.154 ns (``1.1-eco.rpt``).

The release 1.1 slacks equal the flow's figures of both revisions. Those of
release 1.0.1 are read from its DEF and extracted again here, and differ
from the recorded flow figures (+1.229, +1.365, +1.327 and +1.212 ns) by
up to 0.014 ns. The reports cover setup at the slow corner only. Hold, the
other corners and the placement of the banks were not compared, and
OpenROAD itself could not time the 1.0.1 DEF, because it did not match the
escaped instance names of the SPEF that it had written, so every report
comes from the layout tool of the flow.

Release runs
------------

Release 1.2 is commit 6e2bb8c. On that commit, ``make signoff
SIGNOFF_OPTIONS=--release`` ran in a clean clone beside the lock folder,
with an empty build folder, and exited 0 after 1,643 s. It routed the base
again and found it equal to the released base (8 view checksums), built the
ECO revision on it and found it equal to the released one (8 checksums),
then built the metal-only level, its views and its sign-off:

====  ================  ==============================================================
Run   Level             Verdict
====  ================  ==============================================================
r56   hermippe-base     SIGNOFF PASS, 32 checks, setup +0.614 ns, hold +0.074 ns,
                        3.455 mW, ``runs/signoff_r56.txt``
r57   hermippe-eco      SIGNOFF PASS, 32 checks, setup +0.210 ns, hold +0.067 ns,
                        3.494 mW, ``runs/signoff_r57.txt``
r58   hermippe-meco     SIGNOFF PASS, 32 checks, setup +0.209 ns, hold +0.067 ns,
                        3.494 mW, 0 cells added, removed, moved or resized, 68 nets
                        rerouted, ``runs/signoff_r58.txt``
====  ================  ==============================================================

The lock, frozen, rebuilt and record checks pass on all three, with the
release bars. The project's own checks passed on each level, and the view
checks and their self-tests on all three. Every figure equals that of the
runs r42, r43 and r52 that the records hold.

Not run
-------

The kit's density rules were not run, because the level has no metal fill,
like the revisions it is built on. The static drop was judged at the
assumed 100 um strap pitch only. No run compared the level with the ECO
revision at the typical corner apart from the view checks.
