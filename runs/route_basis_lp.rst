Global route against the routed layout, low-power level
========================================================

The low-power level's global route read lane 2's template loop at -0.096 ns,
where sign-off read +0.451 ns on the routed layout of run r115 (run r116).
The comparison below takes that layout apart path by path. It read these
databases and wires, and wrote nothing beside them:

* ``build/hermippe_lp/global_route/hermippe.odb``, timed on its estimate with
  the level's wire values (``flow/levels/hermippe_lp_wire_rc.tcl``), slow corner
* ``build/hermippe_lp/route_eco/hermippe.odb`` with sign-off's own extraction,
  ``build/signoff/hermippe-lp/parasitics/slow_1p08V_125C.spef`` (run r118),
  and the level's post-layout extraction of the same database
* ``build/hermippe_lp/detail_route/hermippe.def`` and
  ``build/hermippe_lp/route_eco/hermippe.def`` for the drawn wires
* sign-off's reference registers of run r118 (``timing/func/*/sta.tsv``)

Both sides propagate the clock tree and take the port budgets from sign-off's
reference registers. On this basis the routed database reads the loop at
+0.452 ns, 0.001 ns from sign-off.

Where the 0.547 ns comes from
-----------------------------

The loop's worst path is the same in both databases, from
``u_config.u_threshold/threshold[3]`` through ``lane_pair[1].u_mask`` and lane
2's guard into ``lane[2].u_engine.templates[2][12]``. No cell on it changed
after global route. The detailed router drew every net of the path along its
guides, with no detour: over the whole level the guides and the drawn wires
agree within 3% in every length class. The fitted wire values also hold in
total, and the estimated resistance of the path's long nets is within 17% of
the extraction, which moves the loop by 0.003 ns. The difference lies in the
capacitance of a few long nets and of the clock tree.

The router is timing-driven, and it draws nets with little slack on other
layers than their guides and spaces them. Nets with less than 1 ns of setup
slack on the global route lie 39 to 47% on Metal1 and Metal2 once routed,
against 6 to 12% of their guides, while nets with more slack keep about 20%
there on both sides. At the slow corner the extraction gives about
0.116 fF/um on Metal1 and Metal2, and the estimate prices long nets on their
guides' upper layers at about 0.16 fF/um, so these nets come out lighter:

================  =============  =============  =========  ==========  ============  ============
Net               Guides, um     Drawn, um      Drawn      Estimate,   Extraction,   Driver delay,
                  (Metal5)       (Metal1)       vias       fF          fF            ns (GR/routed)
================  =============  =============  =========  ==========  ============  ============
``net5547``       857 (742)      863 (721)      20         129.3       118.7         0.823 / 0.768
``_02706_``       785 (677)      782 (682)      13         117.1       112.6         0.750 / 0.720
``_02718_``       749 (662)      755 (32)       19         112.9       91.0          0.709 / 0.609
``net4418``       677 (619)      669 (625)      4          96.2        66.6          0.888 / 0.688
================  =============  =============  =========  ==========  ============  ============

Each of the four is driven by an ``inv_1`` or a ``buf_1``, so its load sets
the delay of its driver and the slew into the next cell
(``remap5393`` takes 0.67 ns of slew on the global route and 0.49 ns routed).
``_02718_`` stays on Metal5 and still comes out 19% lighter, which its
layers do not explain. The clock nets are estimated 14% heavier than extracted (1,405
nets), which puts the launch register's clock 0.088 ns and the capture
register's 0.058 ns later on the global route.

The split was measured on the global route's own database, by scaling the
estimated wires of a set of nets to their extracted capacitance and
resistance and timing the path again, one set after another:

==========================================================================  ======
Component                                                                   ns
==========================================================================  ======
clock nets at their extraction (launch 0.100 ns earlier, capture 0.069)      +0.034
21 late nets drawn on Metal1 and Metal2 above their guides' layers          +0.284
the other 1,021 nets with less than 1 ns of slack                           +0.230
all other nets                                                              -0.000
rest: cell delays, RC distribution, the basis against sign-off              -0.002
**total**, the path from -0.093 to +0.451 ns                                **+0.545**
==========================================================================  ======

With every net at its extraction the global route reads the loop at
+0.454 ns. Scaling the resistance alone of the path's nets moved it by
-0.003 ns, and their capacitance alone by +0.314 ns.

Correction for the derivative
-----------------------------

``flow/levels/hermippe_1k_basis.tcl`` takes the low-power level's basis and
adds a forecast of the routed wires: after the global-route stage's last
estimate, the wire capacitance of every clock net is scaled by 0.879, and
that of every net with 200 um of guides or more and less than 1 ns of setup
slack by 0.903 (``scripts/route_basis_wires.tcl``). The factors are the
extracted over the estimated capacitance of those nets on this layout, which
``make route-basis`` prints::

    Routed over estimated wire capacitance, plain estimate
    clock nets: 0.879 over 1407 nets
    long late nets (guides from 200 um, slack below 1 ns): 0.903 over 23 nets

The stage applies it through a hook in ``flow/global_route.tcl`` that runs
only where the level's settings define ``global_route_forecast``. The repairs
of the stage still run on the plain estimate, so the forecast changes the
stage's reports and not its layout.

The low-power level's global-route stage was run again on a copy of its
clock-tree database, with the hook in place and the level's own settings. The
DEF, the database and the reports ``summary.rpt``, ``summary.txt``,
``sram_nets.rpt``, ``sram_hold.rpt``, ``gates.rpt``, ``congestion.rpt`` and
``antenna.rpt`` are byte-equal to the committed run's, and its log differs only
in folder names and run times. A run of the script without the hook gave the
same files.

The same stage run with the forecast added to the level's settings also left
the DEF and the database byte-equal, and reported::

    Forecast of the routed wires: 1407 clock nets at 0.879, 23 long late nets at 0.903 of their estimated capacitance
    slow  setup WNS   0.289 ns TNS     0.000 ns   hold WNS   0.253 ns TNS     0.000 ns
       2              0.289                         4.276                   3.587      6.527

Check on the low-power level
----------------------------

``make route-basis`` timed the level's global route with and without the
forecast against its routed layout. The figures are setup slacks at the slow
corner, in ns:

======  ========  ========  ========  ===========  ======
Lane    Global    Global,   Routed    Offset       Offset
loop    route     forecast            before       after
======  ========  ========  ========  ===========  ======
0       1.105     1.105     1.124     +0.019       +0.019
1       0.905     0.916     0.968     +0.063       +0.052
2       -0.096    0.289     0.452     +0.547       +0.162
3       0.132     0.491     0.616     +0.484       +0.126
======  ========  ========  ========  ===========  ======

Lane 2's loop comes to 0.162 ns below sign-off, just outside the 0.15 ns
aimed at, and lanes 0, 1 and 3 within it. Over the 93 setup groups the
largest offset falls from 0.548 to 0.391 ns (``port corrected2_sample``,
with 2.3 ns of slack) and the mean from 0.103 to 0.090 ns. Over the 91 hold
groups the largest falls from 0.202 to 0.155 ns, and the mean from 0.044 to
0.043 ns. The groups with less than 1.5 ns of setup slack read:

======================  ======  ===============  ===============
Group                   Routed  Global route     Forecast
======================  ======  ===============  ===============
lane 2 template loop    0.452   -0.096 (+0.548)  0.289 (+0.163)
lane 3 template loop    0.616   0.132 (+0.484)   0.491 (+0.125)
lane 3 u_store          0.668   0.898 (-0.230)   0.898 (-0.230)
lane 1 u_store          0.872   1.175 (-0.303)   1.119 (-0.247)
lane 0 u_store          0.890   1.047 (-0.157)   0.990 (-0.100)
lane 2 u_store          0.903   1.093 (-0.190)   1.040 (-0.137)
lane 1 template loop    0.968   0.905 (+0.063)   0.916 (+0.052)
lane 3 u_servo          0.990   0.736 (+0.254)   0.853 (+0.137)
lane 1 u_servo          1.057   1.002 (+0.055)   0.996 (+0.061)
lane 3 u_lane_gate      1.121   1.204 (-0.083)   1.241 (-0.120)
lane 0 template loop    1.124   1.105 (+0.019)   1.105 (+0.019)
lane 2 u_servo          1.163   1.157 (+0.006)   1.139 (+0.024)
lane 3 u_engine         1.275   1.201 (+0.074)   1.207 (+0.068)
lane 0 u_servo          1.393   1.272 (+0.121)   1.295 (+0.098)
======================  ======  ===============  ===============

The routed layout is measured on the level's post-layout extraction, which
read the loop 0.001 ns above sign-off.

To measure the derivative's first routed attempt, run::

    make route-basis DESIGN=hermippe_1k BASIS_DIR=build/hermippe_1k/basis_offset \
        BASIS_GLOBAL=build/hermippe_1k/global_route/hermippe_1k.odb \
        BASIS_ROUTED=build/hermippe_1k/route_eco/hermippe_1k.odb \
        BASIS_SETTINGS=flow/levels/hermippe_1k.tcl BASIS_SIGNOFF=SIGNOFF_RUN

with ``SIGNOFF_RUN`` the folder of a sign-off run of that layout (``--only
timing`` will do).

``make route-basis-selftest`` with the same variables shows that the
comparison stops on a missing database, a loop report without lane 2's loop
and a group report without lane 2's loop.

Open and unchecked
------------------

* The factors come from one layout and 23 long late nets, and the check on
  that layout is not independent of them. The ratios of those nets range
  from 0.69 to 1.26, so a single factor leaves about 0.15 ns on a loop that
  runs through two or three of them. A factor of 0.893 instead of 0.903 reads
  lane 2's loop 0.125 ns below sign-off. The derivative's first routed attempt
  is the real test.
* The store's SRAM read groups read 0.10 to 0.25 ns better on the global
  route than routed, and the forecast does not correct them. On
  ``lane 3 u_store`` the macro's launch clock and the store's capture clock
  run 0.10 and 0.17 ns late on the global route, and the data net ``_09773_``
  comes out 26% heavier than estimated.
* Only the slow corner was compared. The fast corner's hold slack reads
  0.096 ns with the forecast against 0.100 ns without, and was not compared
  with sign-off's.
* The stage's repairs, and the path-group session of ``make
  lp-basis-offset``, still time the global route on the plain estimate.
* The pin-access wires were not separated from the rest of the drawn wire.
  They count in each net's extracted capacitance above.
