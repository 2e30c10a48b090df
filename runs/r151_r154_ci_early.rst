CI's early check on every level
===============================

Up to commit ac68fdd, ``make ci`` ran ``signoff run --early`` on two of the
seven levels: the base on its placed DEF (``make early``) and the low-power
level on its synthesized netlist (``make early-lp``). The ECO revision, the
metal-only level, the 125 MHz grade, the two-lane derivative and the
one-macro derivative got no early run on a landing, although CI placed the
two-lane derivative. An edit of the shared constraints that named a port
that only the four-lane top has, or an edit of the 125 MHz grade's SDC
that dropped its uncertainty, would have landed and shown only in the
release run.

Commit 3a17b0c adds ``make early-levels``, which ``make ci`` calls last.
It runs the early check on the base and the two-lane derivative on the DEF
that CI places, and on the synthesized netlists of the ECO revision
(``make eco-synth``), the metal-only level (``make meco-synth``), the
125 MHz grade, the low-power level and the one-macro derivative
(``level-125-synth``, ``level-lp-synth`` and ``level-1k-synth``), four of
these five at a time once their patched RTL and shared subtractor are
written. No RTL, constraint or layout step changed, so no level was laid
out again and the committed layout and timing checksums stand.

Runs
----

r151
   ``.ci/run`` on commit 3a17b0c in a clean clone with an empty HOME and
   an empty build folder: exit status 0 in 845 s on this machine's 15
   cores, ending in "ci: all checks passed". All seven early runs ended in
   SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed (4
   passed) and placement not applicable: ``hermippe-base`` and
   ``hermippe-2lane`` on their placed DEFs ("this kit needs none" for
   taps), ``hermippe-eco``, ``hermippe-meco``, ``hermippe-125``,
   ``hermippe-lp`` and ``hermippe-1k`` on their netlists ("a netlist has no
   taps to judge"). The early runs took about 90 s of the 845 s, from the
   two-lane pin table check's end to the last verdict, by the build
   folder's file times. The landing CI run of ac68fdd, before the change,
   took 947 s, so the spread between runs is larger than the early runs'
   share. A scratch clone ran r152 to r154 beside this run.

r152
   Bad input, in a scratch clone of 3a17b0c: ``constraints/func_125.sdc``
   with ``core_setup_uncertainty`` set to 0.0. ``make early-levels`` passed
   the base and the two-lane derivative, then ended with exit status 2:
   the 125 MHz grade's early run failed its sdc check with "fail
   uncertainty/func: clk setup: 0 ns (above 0 and at least 0.24)" and
   SIGNOFF FAIL, and make stopped on it. The other four netlist levels
   passed.

r153
   Bad input, same clone: ``constraints/common.tcl`` given one more line,
   an input delay of 3.0 ns max on ``adc3_sample[0]``. ``make
   early-levels`` ended with exit status 2 at the first level: the base's
   early run failed its sdc check on ``input_delay/func`` and
   ``input_delay/scan_shift`` for ``adc3_sample[0]``, below its limit of
   3.4 ns. This input broke the base as well, so r154 repeats it at the
   limit.

r154
   Bad input, same clone: the same line at 3.4 ns max, which the base
   meets. ``make early-levels`` passed the base and ended with exit status
   2 at the two-lane derivative: "fail read/func: constraints/common.tcl:50:
   port 'adc3_sample[0]' not found", the same for scan_shift, and SIGNOFF
   FAIL. The two-lane derivative's synthesis and its placement through
   detailed placement had read the same constraints with a warning and
   gone on, so before commit 3a17b0c CI would have passed this edit.

What the early runs leave out
-----------------------------

The five levels that CI does not place are judged on synthesized
netlists, whose scan chains the layout stitches later. Their early runs
therefore leave out, as sign-off's early check states, the inputs that
drive nothing yet, the scan outputs' delays and whether each exception
matches a path. No early run judges slack. The whole sign-off run of
``make signoff`` judges all of these on every level; it was not run for
this change.
