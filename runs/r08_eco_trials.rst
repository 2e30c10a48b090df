ECO trials of the outlier guard
===============================

The ECO revision adds the outlier guard on the loop's write enable, the
threshold register and its decode, on the routed base, within 300 cells
added or moved. Three different approaches were tried; all miss the limit.

First, on the flattened r05 base, the tool's netlist update took a scan
version of the patched synthesis. The base had no nets for d, which had
dissolved into the rounding of the corrected sample, so the update rebuilt
four 17-bit subtractors: 621 cells, and 1,211 added after timing repair,
with every slack met.

Second, synthesis was changed to keep ``template_error`` whole, so that d
stays as nets, and the guard was rewritten to read them, to take d[2:0] from
the low bits of t, to decode k in each lane and to select on the sign of d
last. The netlist update alone then adds 315 cells, 74 a lane for the guard.
The guard sits in the one-cycle loop: the kept subtractor is a ripple
adder, d's sign arrives about 5.3 ns into the period, and the write enable
to 128 template registers a lane missed by 4.7 to 6.9 ns before repair.
Repairing only new cells added 1,152 to 1,478 cells and left -0.70 to
-0.85 ns; sizing alone, base cells included, counted 677 cells added or
moved and left -3.3 ns.

Third, each lane's guard was kept whole and placed on its own lane's
subtractor before repair. On the r06 base this left -0.280 ns with 1,854
cells added; on the signed-off r07 base (run r08) it leaves -0.183 ns by the
flow's figures with 1,471 cells added, 31 removed and none moved, with no
router marker and no antenna. The whole sign-off run of the revision (commit
6715d51) ends in SIGNOFF OPEN with 28 checks passed, among them frozen (no
change to the clock tree, pins, pin order or outline but the four listed new
sinks), equiv and rtl against the patched RTL, drc and lvs; open are slack
(-0.1007 ns, 16 endpoints in lane 3's loop) and the cell goal (1,471).

=====================================  =======  ========  ===========
Attempt                                added    moved     slow setup
=====================================  =======  ========  ===========
flattened base, netlist update         1,211    0         met
kept d, repair of new cells            1,152    1         -0.696 ns
kept d, sizing only                    398      279       -3.325 ns
kept d, guard on its subtractor (r08)  1,471    0         -0.101 ns
=====================================  =======  ========  ===========

What limits it: the guard's own function maps to about 74 cells a lane, so
four lanes, the register and its decode come to about 315 cells before any
buffer, and in the same cycle as the loop it needs a faster d than the
base's area-built subtractor. Meeting 300 cells would take a base whose
subtractor is built for speed and a guard under about 60 cells a lane; the
base is frozen, so the target stays open.
