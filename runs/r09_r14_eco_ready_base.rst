An ECO-ready base and the outlier guard within 300 cells
=========================================================

The trial ECO of run r08 missed both of its targets on the signed-off base
of run r07: it added 1,471 cells against 300, and lane 3's loop missed setup
by 0.101 ns. Both misses came from the base. Its subtractor was built for
area, so the latest bit of d settled about 5.5 ns after its launch edge, and
the guard's write enable reached 128 register enables through a tree that
the repairs had built for area, because the root settled early in the base.
The base had no room beside the cells that the guard reads and no spare
gates, so every gate of the guard and of its repair counted as added.

Base rework (runs r09 and r10)
------------------------------

The subtractor is now synthesized alone for speed, with a budget of 1.2 ns
from its inputs to its outputs, and the whole design takes its netlist as
given. The RTL is unchanged. Its cells and the nets of d are held through the
layout, since the repairs had rebuilt a bit of d under another name (d[9]
of three lanes in a first try). The root of each lane's write enable is one
held net, and the repairs time the tree below it against 2.2 ns. Each lane
has 84 spare gates around its subtractor, and two sites of room beside the
subtractor, the enable root and the register-file flip-flops beside the
scan anchor.

The same runs removed cells that had no cause. Synthesis gave the design one
tie cell of each level, and repair later gave each tied SRAM pin a tie of its
own. Ties are now split to eight pins each, the library's fanout limit,
before placement and held (377 ties, 82 of them on flip-flop resets that
have no reset in the RTL). The hold repair kept 0.2 ns of margin everywhere,
which padded most scan inputs. That margin was meant for the SRAM inputs,
so it now holds only there, by a hold uncertainty on the macros' clock pins
during repair, and every other endpoint gets 0.1 ns. The repairs kept 50% of
each net's capacitance in hand to cover the SRAM data outputs, whose readers
lie along the macro. Each SRAM data output whose net spans 150 um or more now
gets a buffer at its pin (348 in the placed design), and the margin is 20%.

Cells of the routed base by kind, from ``scripts/cell_breakdown.tcl``:

=========================  =================  =================
Kind                       r07 (cells, um2)   r10 (cells, um2)
=========================  =================  =================
logic from synthesis       9,874 / 89,435     10,048 / 91,616
logic added by repair      464 / 4,712        335 / 3,444
flip-flops (scan)          3,923 / 249,299    3,923 / 249,271
clock gates                84 / 2,591         84 / 2,591
clock tree                 999 / 13,920       1,096 / 12,186
port buffers               204 / 1,851        202 / 1,833
SRAM output buffers        none               118 / 856
repair buffers             4,024 / 30,130     3,846 / 29,580
hold cells                 2,920 / 29,742     351 / 4,128
tie cells                  2,162 / 15,691     377 / 2,736
antenna diodes             10 / 54            3 / 16
spares and their ties      none               449 / 3,781
total                      24,664 / 437,425   20,832 / 402,038
=========================  =================  =================

Of the 348 SRAM output buffers, the repairs resized or replaced 230, which
then count among the repair buffers. Synthesis gave 15,303 cells (14,577
without buffers and ties), 88 more than in r07 for the faster subtractors.

The check of d's arrival passes in every lane of the routed base, and fails
at a budget of 2 ns, as it should:

======================================  =======  =======  =======  =======
Routed base, slow corner (flow, SPEF)   lane 0   lane 1   lane 2   lane 3
======================================  =======  =======  =======  =======
d settles after its launch edge (ns)    3.422    3.767    3.130    3.423
d arrival with clock latency (ns)       5.784    6.046    5.638    5.887
loop's worst setup slack (ns)           0.806    1.002    1.135    1.147
======================================  =======  =======  =======  =======

The first routed base of this rework (before the enable budget) met setup
with +1.175 ns and gave the ECO -0.059 ns on lane 3's loop: the guard left
the gated root at 7.23 ns, and the tree of the 128 enables below it took
2.65 ns, through chains of small inverters that the repairs had built for a
root that settled early. The enable budget of 2.2 ns took the ECO's worst
loop slack to +0.535 ns. The base's own worst setup path then became lane
3's servo write path.

Run r09 (commit 8397317) signed off the reworked base whole: 29 checks
passed, and only the record check failed, because the figures had moved
from those of r07 (cell area 402,040 um2 against 437,425, setup +0.188 ns
against +0.862). Run r11 records them.

The ECO on the prepared base (runs r10 and r12)
-----------------------------------------------

The patch now builds the guard from three masked reductions and its gate,
a threshold decoder for each pair of lanes and the threshold register as
modules of their own. Synthesized alone, they come to 17 cells for the
register, 39 for each decoder and 64 for each guard, 351 in all. The ECO
script copies them into the routed base, takes a free spare of the same
function for 240 of them, places the other 111 in the room beside their
lane, hangs the four flip-flops on existing leaves of six sinks, splices
each into the shortest core chain, repairs only the new cells and routes
the nets whose pins changed.

Run r10 (commit 8397317) was the first whole sign-off of that revision. It
passed 25 checks, frozen among them (clock tree, pins, pin order, outline
and placement: no base cell moved or removed) and the cell goal (198
added). It failed parasitics, power and IR drop: the new flip-flops had
unescaped brackets in their names, so the DEF and the parasitics named 20
nets apart from the netlist. The pending rows of r08 had nothing left to
cover, and sign-off asked for their removal. With the names escaped and the
flip-flops spread over four chains, the ECO adds 197 cells.

Run r11 (commit 2410cd8) gave SIGNOFF PASS for ``hermippe-base`` and run r12
on the same commit SIGNOFF PASS for ``hermippe-eco``, each with all its
applicable checks passed (``runs/signoff_r12.txt``; r11 gave the same
figures as r13, ``runs/signoff_r13.txt``).
Sign-off took the ECO revision's power from its first bench run, the dense
eco case (19.88 mW), since that revision had no run named workload. A new
ECO case replays the base's workload, and runs r13 and r14 on commit 2b77bfd,
which changes nothing else, recorded both revisions' figures with SIGNOFF
PASS (``runs/signoff_r13.txt``, ``runs/signoff_r14.txt``). r13 gave the same
figures as r11, and r14 those of r12 but for power, now 10.35 mW on the
workload against the base's 10.31 mW.

==================================  ==========  ==========  ==========
Figure (sign-off)                   r07 base    r11 base    r12 ECO
==================================  ==========  ==========  ==========
setup slack, func slow (ns)         +0.862      +0.188      +0.180
hold slack, worst (ns)              +0.157      +0.096      +0.099
clk skew / port skew (ns)           0.210 /     0.268 /     0.265 /
                                    0.102       0.156       0.157
static IR drop, worst rail          0.110%      0.095%      0.097%
DRC markers (main rules), LVS       0, pass     0, pass     0, pass
cells / cell area (um2)             24,664 /    20,832 /    21,029 /
                                    437,425     402,038     403,953
ECO cells added / moved / removed   none        none        197 / 0 / 0
coverage, lines / branches          100 / 100   100 / 100   99.70 /
                                                            99.75
mutants caught (all / control)      27 / 19     27 / 19     28 / 19
==================================  ==========  ==========  ==========

The worst setup path of both revisions is lane 3's servo write path, from
``sample_step`` to ``dac_code``, which the smaller margins and the removed
repair buffers left 0.67 ns closer to its limit than in r07. The loop's
worst slack by lane is +0.806, +1.002, +1.135 and +1.147 ns in the base and
+0.791, +0.639, +0.902 and +0.535 ns in the ECO revision, by the flow's
figures on its own extraction. The ECO revision's lines and branches are not
all reached (99.70% and 99.75%, against 90%); sign-off lists the lines that no
run reaches in its coverage folder.

The ECO bench was written from the specification for this revision. Its
checks were seen to fail on bad inputs: the guard with > in place of >=
fails eco_guard at cycle 1,953, the base RTL fails eco_guard, eco and
eco_landing, and k landing two cycles late fails the landing cases, while
one cycle late lies inside the allowed window and passes. The extra DRC
rules of the kit were not run on either revision.
