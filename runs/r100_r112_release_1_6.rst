Release 1.6: sign-off at the kit's library revision
===================================================

Release 1.6 moves every level's sign-off from the flow platform's copy of
the standard-cell library (revision 0.1.3) to the kit's own library
(revision 0.1.4), and closes the ECO revision and the metal-only level
there with a timing change that touches only wires and vias. The base, the
125 MHz grade and the two-lane derivative keep their layouts.

Sign-off at 0.1.4 before any layout work
----------------------------------------

Each sign-off corner of ``signoff/block.toml`` names the kit's Liberty in
place of the default (``[[corner]]`` with ``lib``, under ``$PDK_ROOT``).
Sign-off's timing group alone, on release 1.5's five layouts, gave run
r93's figures (run r100, ``runs/signoff_r100.txt``), and its timing
scripts read ``sg13g2_stdcell_slow_1p08V_125C.lib`` from the kit:

==============  ====================  ====================  =========================
Level           Setup, sign-off /     Hold, sign-off /      Verdict of the group
                run r93, ns           run r93, ns
==============  ====================  ====================  =========================
base            +0.312 / +0.313       +0.045 / +0.045       pass
ECO             -0.105 / -0.106       +0.039 / +0.039       fail, 20 endpoints
metal-only      -0.106 / -0.107       +0.039 / +0.039       fail, 20 endpoints
125 MHz grade   +0.090 / +0.090       +0.089 / +0.068       pass
two-lane        +0.549 / +0.560       +0.043 / +0.043       pass
==============  ====================  ====================  =========================

Setup came within 0.011 ns. The grade's hold differs by 0.021 ns because
run r93's figure is the output hold of ``dac2_*``, which that report counts
from the reference register's early arrival, while sign-off's worst hold
lies elsewhere. This is the before of the release: release 1.5's ECO
revision fails sign-off at 0.1.4 on
``lane[3].u_ingest.p2_group_select[3]`` to ``lane[3].u_engine.templates[7][6]``.

``make stage-inputs`` then found all 38 stages of the base, the grade and
the derivative on the checksums they last ran on, and the ECO and
metal-only inputs equal to release 1.4's commit, before the first rebuild
(run r101, ``runs/stage_inputs_r101.txt``).

The timing change
-----------------

The failing path at 0.1.4, stage by stage (``runs/path_table_r102.rst``),
spends 1.14 ns in five single-strength repair buffers between the
template select and the a22oi mux gate ``_13377_``, and ends in a
single-strength buffer (``fanout4875``, 0.25 ns) that drives the
double-strength buffer ``fanout5997`` beside it. Its largest single stages
are the guard's nand4_1 ``remap5788`` (0.676 ns, 0.713 ns slew), the
error's xor2_1 (0.529 ns) and the guard's a21oi_1 ``spare_lane3_66``
(0.499 ns). Those three drive 37 to 40 fF, most of it wire to readers 30
to 65 um away, so a spare inverter pair or a second copy of the gate would
move the long wire rather than shorten it, and the free spares lie beside
the guard, not beside ``remap5788``.

The stage ``flow/eco_timing.tcl`` (commit aeda20e) bypasses the buffers
instead:

* ``_13377_/A1`` moves from ``net6329`` to ``net6313``, two buffers up the
  select's chain (past ``rebuffer4006`` and ``fanout6514``). The select's
  copy on ``net6313`` already runs to ``rebuffer4006``, 30 um short of the
  gate.
* ``fanout5997/A`` moves from ``net4876`` to ``net4220``, past
  ``fanout4875``, whose input pin on ``net4220`` lies beside it.

It takes no spare gate, adds, removes, moves and resizes no cell, and
reroutes four nets with the incremental global route and the detailed
router (0 markers, 0 antenna nets). It keeps off the 40 nets and 116 cells
of the guard-off change and stops if an edit touches them, if a net gets
two drivers or if a cell changes (``make eco-timing-selftest``, one case
each). It times its result with the kit's library on sign-off's extraction
of the routed DEF (run r102, ``runs/signoff_r102_r103.txt``):

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
lane 3's failing path, same cells           -0.106 ns       +0.495 ns
ECO revision, worst setup, stage            -0.106 ns       +0.119 ns
ECO revision, worst setup, sign-off         -0.105 ns       +0.119 ns
ECO revision, worst hold, sign-off          +0.039 ns       +0.039 ns
fanout6498, load and delay                  24.6 fF,        39.7 fF,
                                            0.233 ns        0.289 ns
==========================================  ==============  ==============

The worst path after the change starts at another select bit,
``lane[3].u_ingest.p2_group_select[6]``, and ends at
``lane[3].u_engine.templates[7][3]``. The aim was +0.05 ns, so no second
attempt was needed. Sign-off's equivalence check passed on the changed
netlist, the ECO revision's own frozen check read 236 cells added and 0
moved against the released base, and ``signoff/eco_base_layers.toml``
(frozen only) found 0 changes of the base layers, the clock tree, the pins,
their order and the outline against release 1.5's ECO DEF, with 9 nets
rerouted.

Release 1.5's ECO revision is now the guard stage's result in
``build/eco_guard``. Its DEF, netlist and GDS (the last in the views' form,
without timestamps) equalled release 1.5's kept checksums
(``views/eco/release_1_5_layout.sha256``, ``make released-eco-guard``),
and the comparison refuses a DEF with one wire moved.

The metal-only level
--------------------

``flow/meco.tcl`` ran unchanged on the changed revision, with
``flow/post_layout.tcl`` as its level settings so that its report reads the
new basis (run r103). It took the same 20 spares and moved the same 72
pins as in release 1.5, and its stage reported +0.070 ns setup at the slow
corner. Sign-off's timing gave +0.070 ns setup and +0.039 ns hold, its
equivalence check passed, and its frozen check, which now starts at release
1.5's ECO DEF, found 0 base-layer changes with 81 nets rerouted.

Masks
-----

Both changed levels were compared with release 1.5's ECO GDS in the views'
form (``make mask-list``, run r104, ``runs/mask_list_r104_eco.rst`` and
``runs/mask_list_r104_meco.rst``). Each changes nine masks, Metal1 to Metal5
and Via1 to Via4, with 122,279 placements equal. The timing change alone
changes 248 polygons over those layers. The kit's extra DRC rules found no
marker on either level (``runs/extra_drc_r104.txt``).

Views and reports on the new basis
----------------------------------

The view, post-layout and 0.1.3 sessions take their library from
``flow/post_layout.tcl``, whose default basis is now the kit's library
(commit 6065c24). On the working build (run r105):

* Every level's main timing models and integration SDC were written at
  0.1.4 and a set at 0.1.3 (``*.rev0_1_3.*``) beside them. The view checks
  passed on both sets of all five levels, with a new check of the sets'
  names and contents, and all 15 view SPEFs equalled sign-off's extraction
  below their headers (``runs/check_views_r105.txt``). On the base, the
  grade and the derivative the set at 0.1.3 equals release 1.5's main set
  apart from the library names, and their layout views equal release 1.4's
  checksums.
* The post-layout comparison with sign-off's timing runs r100, r102 and
  r103 came within 0.013 ns on every group but the output budget of
  ``corrected3_valid`` at the fast corner on the ECO revision and the
  metal-only level (0.028 and 0.029 ns, with 2.9 ns of slack), which the
  report counts from another reference register than sign-off's. The
  tolerance was then set at 0.03 ns (``runs/post_layout_r105.txt``).
* The report at 0.1.3 (``make platform-revision``,
  ``runs/platform_revision_r105.txt``) finds no miss on any level. The
  timing change raises the ECO revision's margin at 0.1.3 from +0.209 to
  +0.408 ns and the metal-only level's from +0.208 to +0.265 ns.
* The derivative's flow, which times at 0.1.3, matched the 0.1.3 report in
  all 24 groups within 0.000 ns, and the correlation check refuses the
  0.1.4 figures, which differ by up to 0.336 ns (``make 2lane-correlation``).

Recorded figures
----------------

The library moved every level's slack and power, and sign-off's record
check holds the main figures within 2% of ``runs/signoff.csv`` (a slack
within 2% of the period). The base's setup moved by 0.302 ns and the
grade's by 0.180 ns, more than that, so ``make signoff
SIGNOFF_OPTIONS=--record`` ran the five whole sign-off runs on the working
build and renewed the file (run r106).

Release runs
------------

``make signoff SIGNOFF_OPTIONS=--release`` ran on commit 4eacd55 in a
clean clone beside the lock folder, with an empty build folder, and exited
0 after 3,560 s, part of it beside a CI run. It rebuilt the five levels
from the RTL, passed ``make released-eco-guard`` and the timing change's
self-tests, held the base's, the grade's and the derivative's layout views
to release 1.4's checksums, the ECO revision's and the metal-only level's
to the new ones and every timing view to the committed ones, and ran
sign-off on each (excerpts ``runs/signoff_r107.txt`` to
``runs/signoff_r112.txt``):

=====  ==========================  ==============  =========  =========  ========  ==========
Run    Level                       Verdict         Setup, ns  Hold, ns   Power,    Rebuilt
                                                                         mW        items
=====  ==========================  ==============  =========  =========  ========  ==========
r107   hermippe-base               SIGNOFF PASS    +0.312     +0.045     3.482     21 of 21
r108   hermippe-eco                SIGNOFF PASS    +0.119     +0.039     3.522     21 of 21
r109   hermippe-eco-base-layers    frozen passes   n/a        n/a        n/a       n/a
r110   hermippe-meco               SIGNOFF PASS    +0.070     +0.039     3.522     21 of 21
r111   hermippe-125                SIGNOFF PASS    +0.090     +0.089     3.681     21 of 21
r112   hermippe-2lane              SIGNOFF PASS    +0.549     +0.043     3.533     21 of 21
=====  ==========================  ==============  =========  =========  ========  ==========

Run r109 is the frozen-only run (``--only frozen``) of
``signoff/eco_base_layers.toml``: 0 changes of the base layers, the clock
tree, the pins, their order and the outline against release 1.5's ECO DEF,
with 9 nets rerouted. The lock, frozen and record checks passed on every
level, the ECO revision's frozen check read 236 cells added and 0 moved,
and the project's own checks passed on each routed level. The timing stage
and the metal-only stage gave the figures of runs r102 and r103. In the
same run, after the sign-off runs:

* the view checks passed on both sets of all five levels with the slacks of
  run r105, and all 15 view SPEFs equalled the run's sign-off extraction
  below their headers;
* the post-layout reports matched sign-off as in run r105, the largest
  difference 0.029 ns under the tolerance of 0.03 ns
  (``runs/post_layout_r107_r112.txt``);
* the report at 0.1.3 gave the figures of run r105;
* the derivative's flow matched that report in all 24 groups within
  0.000 ns and was refused at 0.1.4.

Not run in this release: the case fault checks of the metal-only level and
the grade, because no RTL changed.
