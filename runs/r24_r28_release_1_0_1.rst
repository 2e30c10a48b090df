Release 1.0.1: mutants answered, constraints per corner
========================================================

Release 1.0 was read again as a chip team reads a hand-off before it accepts
it. Three findings came out (design review, V1 to V3): survivors of the
mutant check that nothing answered, an integration SDC whose hold figures
were wrong at the slow and typical corners, and release runs that could not
run the lock check. Release 1.0.1 changes only the bench, the views'
constraints, the documents and the records. The RTL, the outline, the
layout and the ECO are those of release 1.0, and every view that sign-off
compares byte for byte (the abstract, the Liberty files and the checksums of
the GDS, DEF, database, netlists and SPEF) is unchanged.

Integration constraints per corner (run r24)
--------------------------------------------

Release 1.0's integration SDC gave each port delay one number, the ``-max``
from the slow corner's clock arrival at the reference register and the
``-min`` from the fast corner's. The timing models carry each corner's own
clock latency, so at the slow corner a ``-min`` delay that assumes the fast
corner's early arrival (0.770 ns against 1.775 ns) reads as a hold miss
that does not exist. Each mode now has a file per corner,
``hermippe.MODE.CORNER.sdc``, with both delays from that corner's arrivals.
The view check reads each with its corner's model and now fails on a
negative slack. Worst slacks in run r24 (commit 9b428b3), func mode; the
scan-shift mode gives the same hold slacks and 8.578 to 8.650 ns of setup:

=========  ===================  ===================  ===================
Corner     release 1.0, base    release 1.0.1, base  release 1.0.1, ECO
           setup / hold, ns     setup / hold, ns     setup / hold, ns
=========  ===================  ===================  ===================
slow       1.609 / -0.673       1.609 / 0.164        1.610 / 0.194
typical    2.977 / -0.199       2.347 / 0.070        2.347 / 0.095
fast       3.079 / 0.022        2.799 / 0.022        2.801 / 0.041
=========  ===================  ===================  ===================

The check fails on release 1.0's own file (``git show
ff9f7fa:views/base/hermippe.func.sdc``) at the slow corner::

    Slack func slow: setup 1.609 ns, hold -0.673 ns
    FAIL slack func slow: hold slack -0.673 ns at u_hermippe/stim_site[0]

Its self-test writes such a file from the slow and fast arrivals, which
differs from release 1.0's only in two comment lines, and requires the same
failure. Sign-off's ``rebuilt`` check now compares 11 views on each
revision, the six SDC files included (``runs/check_views_r24.txt``).

Surviving mutants (runs r25 and r26)
------------------------------------

The release runs left four survivors on the base's draw and three on the
ECO's. Two of them drop the reset of a port register of lane 0, the DAC
channel and the corrected-sample valid. Their clock gates open in reset, so
such a register takes its upstream reset value at the next ``clk`` edge,
and it differs from the real design only between an asynchronous assertion
of ``rst_n`` and that edge. The bench compared the ports once a cycle and
never in that window. It now reads every corrected-sample and DAC port a
quarter period after ``rst_n`` falls and holds each port at 0 until its
first output, as the interface's section Sample path states. The resets
case has two core resets in mid-frame that find every port carrying an
output, and its generator refuses the case otherwise.

=============================  ===============  ===============  =========================
Mutant                         release 1.0      release 1.0.1    answered by
=============================  ===============  ===============  =========================
DAC channel never reset        survived (9,     caught (9, 10)   smoke, and resets at
                               10)                               edge 6653
corrected valid never reset    survived (12,    caught (12, 14)  smoke or parser at the
                               14)                               first reset, and resets
                                                                 at edge 18647
gap count bit 4 inverted       survived (31)    survived (31)    equivalent, argued in
                                                                 the design review
bridge launch stuck at 1 for   survived (107)   survived (107)   not observable at
held data                                                        20 MHz, argued in the
                                                                 design review
=============================  ===============  ===============  =========================

Numbers are those of the base's draw, then the ECO's. Mutants 9 and 12 are
caught first by smoke at the reset that starts a repetition, which the bench
applies with the clocks stopped. The same command files run on the resets
case with every variable starting at 0 fail at the mid-frame resets::

    case resets: DAC port of lane 0 reads 0x08000 2.125 ns after rst_n fell
        behind edge 6653, expected 0 until its first output
    case resets: corrected-sample port of lane 0 reads 0x10000 2.125 ns after
        rst_n fell behind edge 18647, expected 0 until its first output

Without a mutant the same commands pass (``rst_n fell 17 time(s); every port
read 0 before the next clk edge and until its first output``). The run
record of each command is in ``runs/mutants_r25_r26.txt``.

Mutant 31 inverts bit 4 of the gap count for every reader, the counter's
own increment included, which keeps bit 5, the only bit that the gap rule
reads, equal to the real design's in every cycle. The frames case now starts
bursts after 0, 16, 24, 25, 31 and 32 empty cycles and passes with the
mutant, as an equivalent mutant must. Mutant 107 loads the bridge's held
data at every ``link_clk`` edge, and the core takes the data at most
42.5 ns after the launch, before the next edge at 50 ns. Both arguments are
in the design review's Known limitations.

Results: base mutants 29 of 30 and 19 of 20 (27 and 19 before), ECO 30 of 30
and 19 of 20 (28 and 19 before). Coverage is unchanged (base 100% and 100%,
ECO 99.70% and 99.75%), the runs are unchanged in number (8 and 11), and
the bench check took 15 s on each revision. The draw did not move.

The ECO's case files eco and eco_guard are regenerated. They had not been
written again after the generator's landing edges moved to the launch at
T + 100 ns, and the ECO bench passes on them. Every committed case now
equals the generator's output.

Release runs (runs r27 and r28)
-------------------------------

Release 1.0's runs read the lock check as not applicable, because their
clone had no lock folder beside it. Release 1.0.1 was cloned from commit
6c9613a into a folder beside the lock folder, with an empty build folder,
and ``make signoff SIGNOFF_OPTIONS=--release`` rebuilt both revisions from
the RTL, compared the rebuilt base with the released one (8 views equal),
ran the whole sign-off of each revision and the project's own checks. It
exited 0 after 1,023 s (``runs/signoff_r27.txt`` and
``runs/signoff_r28.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    SIGNOFF PASS hermippe-base: 31 passed; not applicable: frozen, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 119 s
    SIGNOFF PASS hermippe-eco: 32 passed; not applicable: levels, faults

Every figure equals release 1.0's but the mutant scores:

==========================  ====================  ====================
Figure                      r22 / r23 (1.0)       r27 / r28 (1.0.1)
==========================  ====================  ====================
setup slack, ns             +0.393 / +0.390       +0.393 / +0.390
hold slack, ns              +0.095 / +0.096       +0.095 / +0.096
power, mW                   10.23 / 10.27         10.23 / 10.27
placed cells                20,718 / 20,932       20,718 / 20,932
ECO cells added             214                   214
mutants, all draw           90.0% / 93.3%         96.7% / 100%
mutants, control draw       95% / 95%             95% / 95%
lock check                  not applicable        passes
==========================  ====================  ====================

The project's own checks passed on both revisions in the same run: the
scan shift, the four-state reset, the clock report, the floorplan and scan
check, the base's arrival of d, and the view checks with their self-test,
whose new case rejects the single-number SDC at the slow corner with hold
-0.673 ns. CI passed on commit 6c9613a in 149 s. Not run again for this
release: the extra DRC rules (runs r18 and r19 judged the same GDS, whose
checksum is unchanged) and the drop at twice the strap pitch (run r20).
