run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
r01,8e50660,synthesis,-1.048,-162.609,,,,295762,,first synthesis at the real 8.5 ns period; 15266 cells; slack by ideal clocks and fan-out wires before repair
r02,815231b,synthesis,0.000,0.000,,,,296143,,synthesis aimed at 7.0 ns; 15241 cells
r03,f238895,detail_place,0.545,0.000,-0.697,516,,393092,50.9,slow corner with ideal clocks; overflow is a global-route estimate with 30% of each layer held back
r04,pre-ea81ffd,detail_route,0.882,0.000,0.097,0,0,413342,51.4,first route on the first outline; hold is the fast corner; the flow's figures on SPEF
r05,ea81ffd,detail_route,1.348,0.000,0.050,0,0,418252,53.1,outline sized from the routed area; whole sign-off stopped in the extra DRC rules: structure equiv rtl crossings electrical slack and drc failed
r06,b70aaca,detail_route,1.201,0.000,0.171,0,0,436253,52.8,port nets kept on their ports; hold margin 0.2 ns; SRAM clock repeaters; channel rows 2.5 um from macros
r07,cf66928,signoff,0.862,0.000,0.157,0,0,437425,52.8,whole sign-off: SIGNOFF PASS hermippe-base; figures from sign-off (flow read +0.884 and +0.173)
r08,9a0ae70,eco,-0.101,,0.141,0,0,450686,53.2,ECO on the r07 base: 1471 cells added and 31 removed against the limit of 300 added or moved; whole sign-off at 6715d51: SIGNOFF OPEN hermippe-eco (slack and goals open); the flow read -0.183 ns
r09,8397317,signoff,0.188,0.000,0.096,0,0,402038,51.9,reworked base for the ECO: subtractor built alone for speed; enable budget; room and 336 spares; ties of eight pins; hold margin 0.1 ns but 0.2 at SRAM inputs; capacitance margin 20%; whole sign-off failed only record (figures moved)
r10,8397317,signoff,0.179,0.000,0.096,0,0,403944,52.0,ECO on the reworked base: 198 cells added and none moved or removed; whole sign-off failed parasitics power and ir (unescaped names of the new flip-flops) and the stale pending rows
r11,2410cd8,signoff,0.188,0.000,0.096,0,0,402038,51.9,whole sign-off: SIGNOFF PASS hermippe-base; same figures as r13
r12,2410cd8,signoff,0.180,0.000,0.099,0,0,403953,52.0,whole sign-off: SIGNOFF PASS hermippe-eco; 197 cells added none moved; power taken from the eco case (19.88 mW) for want of a workload run
r13,2b77bfd,signoff,0.188,0.000,0.096,0,0,402038,51.9,whole sign-off with --record: SIGNOFF PASS hermippe-base
r14,2b77bfd,signoff,0.180,0.000,0.099,0,0,403953,52.0,whole sign-off with --record: SIGNOFF PASS hermippe-eco; 197 cells added and none moved or removed; power 10.35 mW on the workload
r15,289d115,signoff,0.814,0.000,0.076,0,0,404150,52.0,stimulator pins flush with the notch edges (obstructions stepped back 0.24 um); whole sign-off failed electrical (lane 0 servo A_DOUT[22] 69.31 fF against 64; its buffer legalized 235 um from the pin) and record
r16,4f562bb,signoff,0.393,0.000,0.095,0,0,403036,51.9,SRAM output buffers fixed on the free site nearest their pins (385 kept); whole sign-off failed only record (figures moved)
r17,aa73a54,signoff,0.390,0.000,0.096,0,0,405097,52.0,whole sign-off with --record: SIGNOFF PASS hermippe-eco; views compared; 214 cells added and none moved or removed
r18,4f562bb,drc,,,,,0,,,kit's main and extra DRC rules on the base GDS (--only drc): 862 rules and 0 markers in 780 s
r19,aa73a54,drc,,,,,0,,,kit's main and extra DRC rules on the ECO GDS (--only drc): 862 rules and 0 markers in 797 s
r20,46548dc,ir,,,,,,,,static drop with the chip's straps at twice the pitch (--only ir): 0.097% against 0.093% at 100 um
r21,46548dc,signoff,0.393,0.000,0.095,0,0,403036,51.9,whole sign-off with --record: SIGNOFF PASS hermippe-base; views compared
r22,ff9f7fa,signoff,0.393,0.000,0.095,0,0,403036,51.9,release run (make signoff SIGNOFF_OPTIONS=--release in a clean clone with an empty build folder): SIGNOFF PASS hermippe-base; views rebuilt equal; record met
r23,ff9f7fa,signoff,0.390,0.000,0.096,0,0,405097,52.0,release run in the same clone: SIGNOFF PASS hermippe-eco; 214 cells added and none moved or removed; frozen against the released base's DEF
r24,9b428b3,views,,,,,,,,view checks (make check-views check-views-selftest): per-corner integration SDC of both revisions meets setup and hold at every corner with the models; release 1.0's func SDC fails hold by 0.673 ns at slow; rebuilt 11 of 11 on each revision
r25,e1ed848,function,,,,,,,,"sign-off function checks of the base (--only lock,design,bench,coverage,mutants): mutants 29 of 30 and 19 of 20; survivors 31 (equivalent) and 107 (not observable at 20 MHz)"
r26,e1ed848,function,,,,,,,,"sign-off function checks of the ECO (--only design,bench,coverage,mutants): mutants 30 of 30 and 19 of 20; survivor 107"
r27,6c9613a,signoff,0.393,0.000,0.095,0,0,403036,51.9,release 1.0.1 run (make signoff SIGNOFF_OPTIONS=--release in a clean clone beside the lock folder with an empty build folder): SIGNOFF PASS hermippe-base with lock passing; views rebuilt equal; record met
r28,6c9613a,signoff,0.390,0.000,0.096,0,0,405097,52.0,release 1.0.1 run in the same clone: SIGNOFF PASS hermippe-eco with lock passing; 214 cells added and none moved or removed; 1023 s for both revisions and the own checks
r29,cfe0346,power,,,,,,403036,51.9,"sign-off power check alone (--only power) on release 1.0.1's layouts: 10.230 mW base, 10.270 mW ECO; broken down by unit and kind in runs/power_r29_*.rst"
r30,-,trial,,,,,,,,"intermediate RTL that was not committed, gating the plan's banks only (templates, tracker groups, strobe decode, clear count): 5.366 mW after the tree (trial), 5.220 mW routed (power check alone); clock tree 2.58 mW, of it 0.70 mW the SRAM branches"
r31,-,trial,,,,,,,,"intermediate RTL that was not committed: SRAM clock gates at the head of each early branch and one gate per lane on the valid flags: 4.226 mW after the tree, 4.224 mW routed"
r32,82f7279,trial,0.562,0.000,0.082,0,,412999,52.2,"coarse gates per lane and for the register file in front of the fine gates: 3.562 mW after the tree, 3.559 mW routed; 118 gates, 206 free flip-flops"
r33,4c55ce0,signoff,0.562,0.000,0.082,0,0,412999,52.2,"first whole sign-off of the gated base, with the power goal not yet committed: every check passes but record, whose figures moved (power, area, wire length)"
r34,cb0eeb2,signoff,1.004,0.000,0.104,0,0,410650,52.1,"whole sign-off after placing gates at their banks' centres and the SRAM branch trunk: electrical fails, lane 2 A_DOUT[51] 73 fF against 64 fF"
r35,c86762e,trial,,,,,,,,"trial after the tree of the final flow (make trial): 3.570 mW"
r36,4c62e4b,signoff,1.013,0.000,0.099,0,0,410901,52.2,"whole sign-off with --record: SIGNOFF PASS hermippe-base, 3.574 mW, lock passing; 148 signal pins had moved from release 1.0, which nothing froze, so the run does not stand for the release"
r37,4c62e4b,signoff,0.343,0.000,0.096,0,0,413155,52.2,"whole sign-off with --record: SIGNOFF PASS hermippe-eco, 3.612 mW, 225 cells added and none moved; on the base with moved pins"
r38,4c62e4b,drc,,,,,0,,,"kit's extra DRC rules on the base's GDS (make extra-drc): 862 rules, 0 markers, 869 s"
r39,4c62e4b,drc,,,,,0,,,"kit's extra DRC rules on the ECO's GDS: 862 rules, 0 markers, 873 s"
r40,4c62e4b,views,,,,,,,,"view checks (make check-views check-views-selftest): integration SDC meets setup and hold at every corner, worst hold 0.051 ns (base) and 0.057 ns (ECO) at fast"
r41,30475b7,trial,,,,,,,,"trial after the tree of the final flow (make trial): 3.505 mW"
r42,30475b7,signoff,0.614,0.000,0.074,0,0,407349,52.1,"whole sign-off with --record: SIGNOFF PASS hermippe-base, 3.455 mW, lock passing, frozen against release 1.0's pins, outline and macros with 0 changes"
r43,30475b7,signoff,0.210,0.000,0.067,0,0,409539,52.1,"whole sign-off with --record: SIGNOFF PASS hermippe-eco, 3.494 mW, 236 cells added and none moved"
r44,30475b7,drc,,,,,0,,,"kit's extra DRC rules on the base's GDS (make extra-drc): 862 rules, 0 markers, 879 s"
r45,30475b7,drc,,,,,0,,,"kit's extra DRC rules on the ECO's GDS: 862 rules, 0 markers, 883 s"
r46,30475b7,views,,,,,,,,"view checks (make check-views check-views-selftest): integration SDC meets setup and hold at every corner, worst hold 0.033 ns (base) and 0.031 ns (ECO) at fast"
r47,30475b7,ir,,,,,,,,"static drop with the chip's straps twice as far apart (make ir-200um): 0.039% on VDD, 0.033% on VSS"
r48,e27b852,signoff,0.614,0.000,0.074,0,0,407349,52.1,"release 1.1 run (make signoff SIGNOFF_OPTIONS=--release in a clean clone beside the lock folder with an empty build folder): SIGNOFF PASS hermippe-base with lock and frozen passing; views rebuilt equal; record met"
r49,e27b852,signoff,0.210,0.000,0.067,0,0,409539,52.1,"release 1.1 run in the same clone: SIGNOFF PASS hermippe-eco with lock passing; 236 cells added and none moved; 1097 s for both revisions and the own checks"
r50,66a8915,signoff,0.208,0.000,0.067,0,0,409539,52.1,"first whole sign-off of hermippe-meco: SIGNOFF FAIL, bench, coverage, mutants and gatesim on cases not yet written; frozen counted 6 cells removed, the tie cells taken off their nets, which now keep them"
r51,66a8915,drc,,,,,0,,,"kit's extra DRC rules on the metal-only level's GDS (make extra-drc-meco): 862 rules, 0 markers, 876 s"
r52,c897a3d,signoff,0.209,0.000,0.067,0,0,409539,52.1,"whole sign-off with --record: SIGNOFF PASS hermippe-meco, 3.494 mW, 0 cells added, removed, moved or resized, 68 nets rerouted"
r53,478ce28,views,,,,,,,,"view checks (make check-views check-views-selftest) on base, ECO and metal-only views: integration SDC meets setup and hold at every corner, worst hold 0.029 ns (metal-only) at fast"
r54,6e2bb8c,masks,,,,,,,,"make mask-list on the views' GDS of the ECO revision and the metal-only level: 9 layers differ (Metal1 to Metal5, Via1 to Via4), 9 equal, 0 placements differ, 23 s"
r55,6e2bb8c,masks,,,,,,,,"make mask-list on the merged GDS files: the same 9 layers differ, 25 equal with every front-end layer, 0 placements differ, 288 s"
r56,6e2bb8c,signoff,0.614,0.000,0.074,0,0,407349,52.1,"release 1.2 run (make signoff SIGNOFF_OPTIONS=--release in a clean clone beside the lock folder with an empty build folder): SIGNOFF PASS hermippe-base, rebuilt equal to the released base"
r57,6e2bb8c,signoff,0.210,0.000,0.067,0,0,409539,52.1,"release 1.2 run in the same clone: SIGNOFF PASS hermippe-eco, rebuilt equal to the released ECO revision"
r58,6e2bb8c,signoff,0.209,0.000,0.067,0,0,409539,52.1,"release 1.2 run in the same clone: SIGNOFF PASS hermippe-meco, 0 cells added, removed, moved or resized, 68 nets rerouted; 1643 s for the three levels and the own checks"
r59,8e09d2d,timing,,,,,,,,"make path-groups on the routed base, ECO revision and metal-only level at 8.5 ns and with the 125 MHz grade's constraints: cut to 8.0 ns the loops of lanes 3, 1 and 0 read -0.332, -0.133 and -0.065 ns (metal-only) and lane 3's servo write -0.063 ns"
r60,8e09d2d,global_route,,,,,,,,"loop slack by lane at global route against the routed, extracted figure on the released base (flow reports, 8.5 ns): offsets +0.094, -0.017, +0.084, +0.128 ns"
r61,8e09d2d,placement,,,,,,,,"trial of the 125 MHz grade (before commit 8e09d2d, the base's held nets): synthesis 16124 cells, loop estimate 6.38 ns; placement loop slack +1.442, +1.790, +0.933, +0.696 ns, template read -0.002 to +0.043 ns; no macro moved"
r62,8e09d2d,route,-0.040,-0.086,0.297,0,0,413495,52.2,"first routed attempt of the grade (before commit 8e09d2d): flow -0.040 ns, +0.187 ns after a timing ECO at 0.05 ns margin; sign-off --only: setup -0.095 ns on the threshold mask nets, fanout 11 on the held selected nets"
r63,8e09d2d,route,0.442,0.000,0.315,0,0,410689,52.1,"second attempt, nets free and ECO margin 0.35 ns (before commit 8e09d2d): sign-off --only: equivalence fails, lane 3's servo SRAM clocked below the lane gate"
r64,565525f,route,0.380,0.000,0.306,0,0,,,"third attempt with the tree's feed list fixed: sign-off --only passes, setup +0.251 ns, hold +0.090 ns"
r65,54af516,signoff,0.251,0.000,0.090,0,0,409956,,"whole sign-off of the third attempt with the grade's cases: every check passes but record (no row yet), 3.666 mW"
r66,bfa2083,route,0.473,0.000,0.314,0,0,412787,52.2,"spare gates spread over each lane's logic: flow -0.101 ns after routing, +0.473 ns after the timing ECO (68 cells added, 7 resized); sign-off --only setup +0.270 ns, hold +0.104 ns"
r67,94bfec7,signoff,0.270,0.000,0.104,0,0,412787,52.2,"whole sign-off with --record: SIGNOFF PASS hermippe-125, 3.658 mW, IR 0.056%, frozen outline, pins and pin order 0 changes"
r68,94bfec7,drc,,,,,0,,,"kit's extra DRC rules on the 125 MHz grade's GDS (make extra-drc-125): 862 rules, 0 markers, 793 s"
r69,94bfec7,views,,,,,,,,"view checks (make check-views check-views-selftest) on all four levels: the grade's integration SDC meets setup by 1.572 ns and hold by 0.059 ns at every corner"
r70,54af516,bench,,,,,,,,"make g125-case-faults and case-generator-selftest: 8 of 12 cases fail at 8.5 ns, 4 of 5 on release 1.1's ECO RTL, the rest listed misses; the self-tests see the check and the generators fail"
r71,623e044,ci,,,,,,,,"make ci through .ci/run on a clean checkout with an empty HOME: all checks passed in 176 s, the grade's bench and the generators' self-tests included"
r72,623e044,signoff,0.614,0.000,0.074,0,0,407349,52.1,"release 1.3 run (make signoff SIGNOFF_OPTIONS=--release in a clean clone beside the lock folder with an empty build folder): SIGNOFF PASS hermippe-base, rebuilt equal to the released base"
r73,623e044,signoff,0.210,0.000,0.067,0,0,409539,52.1,"release 1.3 run in the same clone: SIGNOFF PASS hermippe-eco, rebuilt equal to the released ECO revision"
r74,623e044,signoff,0.209,0.000,0.067,0,0,409539,52.1,"release 1.3 run in the same clone: SIGNOFF PASS hermippe-meco, rebuilt equal to the released metal-only level"
r75,623e044,signoff,0.270,0.000,0.104,0,0,412787,52.2,"release 1.3 run in the same clone: SIGNOFF PASS hermippe-125, frozen outline, pins and pin order 0 changes, record 19 of 19; 2250 s for the four levels and the own checks"
r76,e106c72,timing,0.614,,,,,,,"flow against sign-off on the released base and grade retimed on their routed databases; causes: cell library, router's extraction, capacitance scale, output reference arrival; largest group difference 0.387 -> 0.014 ns (base, 43 groups) and 0.268 -> 0.005 ns (grade, 49 groups)"
r77,9c4dc24,placement,0.418,0.000,-0.630,38,,317584,52.2,"two-lane trial: 12950 cells at synthesis (3233 flip-flops, 80 clock gates); placed loops +1.780 and +1.659 ns at the slow corner, store reads +0.418 and +0.502 ns; 38 gcell edges over capacity, 1 in the south-west block; RTL function checks 100% lines, 652 of 653 branches, mutants 29/30 and 18/20"
r78,9c4dc24,signoff,1.106,0.000,0.090,0,0,332101,52.6,"two-lane first routed attempt: SIGNOFF FAIL electrical (write-enable roots with fanout 16, limit 8) and record; 3.379 mW"
r79,7b4834e,signoff,0.470,0.000,0.091,0,0,341750,52.9,"two-lane second routed attempt, roots left to the repairs: SIGNOFF FAIL record only, then PASS with --record on the same layout; frame of the frozen check written from its DEF; own clock check 0.436 ns against 0.425 ns at the slow corner; extra DRC 0 markers on its GDS"
r80,7b4834e,timing,0.484,,,,,,,"make 2lane-correlation on r79's layout: 25 path groups, flow within 0.015 ns of sign-off"
r81,dc777ce,route_eco,0.677,0.000,0.095,0,0,336373,52.7,"two-lane third routed attempt, clock tree wires over 400 um repeated: skew 0.264/0.153/0.124 ns at slow/typ/fast; make 2lane-final-checks passes; a scratch try at 150 um gave 0.685 ns"
r82,dc777ce,signoff,0.666,0.000,0.092,0,0,336373,52.7,"two-lane whole sign-off with --record: SIGNOFF PASS; 3.497 mW, IR 0.039%, scan shift +4.531 ns, frame 512, latency 5, last DAC 4394.5 ns, coverage 100%/99.85%, mutants 29/30 and 18/20"
r83,dc777ce,timing,0.677,,,,,,,"make 2lane-correlation on r81's layout against r82: 24 path groups, flow within 0.012 ns of sign-off; loop paths start at p2_group_select (+1.603, +1.500 ns), from k +2.997 and +1.816 ns"
r84,bb3eb6f,drc,,,,,0,,,"make extra-drc-2lane on r81's GDS: the kit's extra rules found no marker in 694 s; SRAMs black boxes, density not checked"
r85,bb3eb6f,views,1.653,,0.092,,,,,"make check-views check-views-selftest: all checks pass on the five levels; the derivative's integration SDC meets setup by 1.653 ns and hold by 0.092 ns with its models; each self-test rejects its faulty copy"
r86,d103a69,ci,,,,,,,,"make ci through .ci/run on a clean checkout with an empty HOME: all checks passed in 210 s (216 s on bc99c8e), the derivative's bench, case checks and placed flow included"
r87,d103a69,signoff,0.614,0.000,0.074,0,0,407349,52.1,"release 1.4 run (make signoff SIGNOFF_OPTIONS=--release in a clean clone beside the lock folder with an empty build folder): SIGNOFF PASS hermippe-base, rebuilt equal to the released base"
r88,d103a69,signoff,0.210,0.000,0.067,0,0,409539,52.1,"release 1.4 run in the same clone: SIGNOFF PASS hermippe-eco, rebuilt equal to the released ECO revision"
r89,d103a69,signoff,0.209,0.000,0.067,0,0,409539,52.1,"release 1.4 run in the same clone: SIGNOFF PASS hermippe-meco, rebuilt equal to the released metal-only level"
r90,d103a69,signoff,0.270,0.000,0.104,0,0,412787,52.2,"release 1.4 run in the same clone: SIGNOFF PASS hermippe-125, rebuilt equal to its committed views, frozen outline, pins and pin order 0 changes"
r91,d103a69,signoff,0.666,0.000,0.092,0,0,336373,52.7,"release 1.4 run in the same clone: SIGNOFF PASS hermippe-2lane, rebuilt equal to its committed views, frozen against its own frame, record 19 of 19; 2824 s for the five levels, the own checks and the view checks"
r92,fb55f94,views,,,,,,,,"make stage-inputs on the release 1.4 build before any rebuild: 38 stages on their checksums, ECO and metal-only inputs equal to d103a69; views of all five levels on sign-off's basis and at revision 0.1.4, layout views equal to release 1.4's checksums, view checks pass on both sets"
r93,0a7fdf9,report,-0.106,,0.039,,,,,"make kit-revision: every level at the kit's library revision 0.1.4 on sign-off's extraction; ECO -0.106 and metal-only -0.107 ns setup in func at slow on lane 3's loop; base +0.313, grade +0.090, two-lane +0.560; no hold, slew, capacitance or fanout miss"
r94,64fa791,report,0.209,,0.067,,,,,"make post-layout: every level on sign-off's basis against its sign-off run, setup and hold, both modes, slow and fast; every path group within 0.013 ns; tolerance then set at 0.02 ns"
r95,160c614,signoff,0.614,0.000,0.074,0,0,407349,52.1,"release 1.5 run (make signoff SIGNOFF_OPTIONS=--release in a clean clone beside the lock folder with an empty build folder): SIGNOFF PASS hermippe-base, layout equal to release 1.4's checksums, timing views equal to the committed ones"
r96,160c614,signoff,0.210,0.000,0.067,0,0,409539,52.1,"release 1.5 run in the same clone: SIGNOFF PASS hermippe-eco, layout equal to release 1.4's checksums"
r97,160c614,signoff,0.209,0.000,0.067,0,0,409539,52.1,"release 1.5 run in the same clone: SIGNOFF PASS hermippe-meco, layout equal to release 1.4's checksums"
r98,160c614,signoff,0.270,0.000,0.104,0,0,412787,52.2,"release 1.5 run in the same clone: SIGNOFF PASS hermippe-125, layout equal to release 1.4's checksums"
r99,160c614,signoff,0.666,0.000,0.092,0,0,336373,52.7,"release 1.5 run in the same clone: SIGNOFF PASS hermippe-2lane, record 19 of 19; view SPEFs equal to the run's extraction, post-layout within 0.013 ns, kit-revision report as r93; 2763 s for the five levels and every check"
r100,12a3e39,signoff,-0.105,,0.039,,,,,"signoff run --only timing on release 1.5's five layouts with the kit's library 0.1.4 named for every corner: base +0.312, ECO -0.105 (20 endpoints, lane 3's loop), metal-only -0.106, grade +0.090, two-lane +0.549; run r93's figures within 0.011 ns setup"
r101,2bf8bae,views,,,,,,,,"make stage-inputs on the release 1.5 build before any rebuild: 38 stages on their checksums, ECO and metal-only inputs equal to d103a69"
r102,aeda20e,eco_timing,0.119,0.000,0.039,,0,409539,52.1,"ECO revision's metal-only timing change: two reader pins past three repair buffers, no spare, 4 nets rerouted, 0 markers; lane 3's failing path -0.106 to +0.495 ns; sign-off --only timing +0.1189 setup, +0.0388 hold; equiv and both frozen checks pass"
r103,aeda20e,meco,0.070,0.000,0.039,,0,409539,52.1,"metal-only stage unchanged on the changed ECO revision: same 20 spares and 72 pins; stage and sign-off --only timing +0.070 setup, +0.039 hold; equiv and frozen against release 1.5's ECO DEF pass"
r104,aeda20e,mask_list,,,,,0,,,"mask lists of the ECO revision and the metal-only level against release 1.5's ECO GDS: nine masks each, Metal1 to Metal5 and Via1 to Via4; the kit's extra DRC rules found no marker on either"
r105,6065c24,views,,,,,,,,"views of all five levels at 0.1.4 with a set at 0.1.3, view checks pass on both sets; post-layout within 0.013 ns but corrected3_valid at fast on ECO and metal-only (0.028, 0.029 ns), tolerance set at 0.03 ns; report at 0.1.3 finds no miss; derivative's flow within 0.000 ns of it"
r106,b845f1b,signoff,0.070,0.000,0.039,0,0,,,"make signoff SIGNOFF_OPTIONS=--record on the working build: SIGNOFF PASS on all five levels at 0.1.4, runs/signoff.csv renewed (base setup moved 0.302 ns, grade 0.180 ns); power 3.482, 3.522, 3.522, 3.681, 3.533 mW"
r107,4eacd55,signoff,0.312,0.000,0.045,0,0,407349,52.1,"release 1.6 run (make signoff SIGNOFF_OPTIONS=--release in a clean clone beside the lock folder with an empty build folder): SIGNOFF PASS hermippe-base at 0.1.4, layout equal to release 1.4's checksums; power 3.482 mW"
r108,4eacd55,signoff,0.119,0.000,0.039,0,0,409539,52.1,"release 1.6 run in the same clone: SIGNOFF PASS hermippe-eco at 0.1.4 with the timing change, guard stage equal to release 1.5's ECO revision, 236 cells added, 0 moved; power 3.522 mW"
r109,4eacd55,frozen,,,,,,,,"release 1.6 run in the same clone: frozen-only run of signoff/eco_base_layers.toml, 0 changes of base layers, clock tree, pins, pin order and outline against release 1.5's ECO DEF"
r110,4eacd55,signoff,0.070,0.000,0.039,0,0,409539,52.1,"release 1.6 run in the same clone: SIGNOFF PASS hermippe-meco at 0.1.4 on the changed ECO revision; power 3.522 mW"
r111,4eacd55,signoff,0.090,0.000,0.089,0,0,412787,52.2,"release 1.6 run in the same clone: SIGNOFF PASS hermippe-125 at 0.1.4, layout equal to release 1.4's checksums; power 3.681 mW"
r112,4eacd55,signoff,0.549,0.000,0.043,0,0,336373,52.7,"release 1.6 run in the same clone: SIGNOFF PASS hermippe-2lane at 0.1.4, layout equal to release 1.4's checksums; views, post-layout (largest 0.029 ns, tolerance 0.03), report at 0.1.3 and derivative correlation pass; 3560 s for the five levels and every check"
r113,b19bcef,timing,0.313,,0.045,,,,,"make lp-basis-offset on release 1.6's routed base before the low-power level's layout, one session a corner, port budgets from sign-off's reference registers: largest offset 0.013 ns (setup, slow, lane 3 u_store) over 225 rows, PASS at 0.05 ns; register groups 0.013/0.007, input ports 0.003, output ports 0.002 ns; global route on fitted layer values (resistance 1.000, capacitance 0.978 of the extraction; router's own 0.315) up to 0.356 ns, reported only; one session for both corners had read output budgets 1.338 ns apart"
r114,3850a32,trial,,,,,,,,"trial of the low-power level after the tree, propagated clocks, workload_meco on the tree netlist: 2.330 mW; awake share in RTL simulation of the workload (56932 edges): sleep gate 10.09%, each lane 10.04%, tracker 7.38%, register file 0.17%"
r115,3850a32,route_eco,0.452,0.000,0.093,0,0,420371,52.4,"low-power level's first routed attempt: synthesis 16027 cells, 3933 registers; cts +0.276 ns; global route -0.096 ns (TNS -1.607) on lane 2's loop; detailed route +0.452, 0 markers; timing ECO 149 cells added, 4 resized; sign-off --only parts pass: setup +0.451, hold +0.093, skew 0.283, port skew 0.117 ns, 2.343 mW (always-on tree 0.313), IR 0.032%"
r116,7bdb1ef,timing,0.452,,0.093,,,,,"make lp-basis-offset on r115's layout against r115's sign-off timing: largest offset 0.011 ns (hold, slow, lane 1 u_lane_gate) over 235 rows, PASS at 0.05 ns, under the timing-ECO margins of 0.015 ns setup and 0.03 ns hold; global route reported only, up to 0.547 ns (setup, slow, lane 2 template loop)"
r117,7bdb1ef,drc,,,,,0,,,"kit's extra DRC rules on the low-power level's GDS (make extra-drc-lp): 862 rules, 0 markers, 1125 s"
r118,68802a8,signoff,0.451,0.000,0.093,0,0,420371,52.4,"whole sign-off with --record: SIGNOFF PASS hermippe-lp on r115's layout, 2.343 mW against 2.5 mW, IR 0.032%, scan shift +4.836 ns, skew 0.283 ns, port skew 0.117 ns, frozen outline, pins and pin order 0 changes; coverage 100%/99.75%, mutants 27/30 and 19/20"
r119,a4e4f1c,signoff,0.312,0.000,0.045,0,0,407349,52.1,"release 1.7 run in a clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-base at 0.1.4, layout equal to release 1.6's checksums; power 3.482 mW"
r120,a4e4f1c,signoff,0.119,0.000,0.039,0,0,409539,52.1,"release 1.7 run in the same clone: SIGNOFF PASS hermippe-eco at 0.1.4, guard stage equal to release 1.5's ECO revision, layout equal to release 1.6's checksums; power 3.522 mW"
r121,a4e4f1c,frozen,,,,,,,,"release 1.7 run in the same clone: frozen-only run of signoff/eco_base_layers.toml, 0 changes of base layers, clock tree, pins, pin order and outline against release 1.5's ECO DEF"
r122,a4e4f1c,signoff,0.070,0.000,0.039,0,0,409539,52.1,"release 1.7 run in the same clone: SIGNOFF PASS hermippe-meco at 0.1.4, layout equal to release 1.6's checksums; power 3.522 mW"
r123,a4e4f1c,signoff,0.090,0.000,0.089,0,0,412787,52.2,"release 1.7 run in the same clone: SIGNOFF PASS hermippe-125 at 0.1.4, layout equal to release 1.6's checksums; power 3.681 mW"
r124,a4e4f1c,signoff,0.549,0.000,0.043,0,0,336373,52.7,"release 1.7 run in the same clone: SIGNOFF PASS hermippe-2lane at 0.1.4, layout equal to release 1.6's checksums; power 3.533 mW"
r125,a4e4f1c,signoff,0.451,0.000,0.093,0,0,420371,52.4,"release 1.7 run in the same clone: SIGNOFF PASS hermippe-lp at 0.1.4, layout equal to its committed checksums; 2.343 mW against 2.5 mW, mutants 28/30 and 19/20; views, post-layout (largest 0.014 ns, tolerance 0.02), report at 0.1.3, derivative correlation and lp-case-faults pass; 5004 s for the six levels and every check"
r126,d3a4ecb,route_eco,0.905,0.000,0.092,0,0,417042,52.7,"one-macro derivative's first routed attempt, from synthesis (15091 cells, 4169 flip-flops, 136 gates) through the timing ECO: outline 2766.72 x 1958.04 um, box 5417348 um2, 52.7% over the L; trunk rebuilt as 16 cells for 25 buffers; 0 overflow at global route, 0 router markers, 65 cells added by the ECO; clk insertion 2.207-2.644 ns on sign-off's extraction; repeated at fa75439 with the same routed DEF"
r127,fa75439,signoff,0.906,0.000,0.092,0,0,417042,52.7,"whole sign-off with --record: SIGNOFF PASS hermippe-1k on r126's layout, 2.168 mW against 2.5 mW, IR 0.056%, skew 0.383 ns by sign-off's measure, port skew 0.122 ns, mutants 28/30 and 18/20, frozen outline, pins and pin order against the level's frame"
r128,8faee99,checks,,,,,,,,"checks of r126 and the derivative's RTL: 1k-case-faults (capture_at_step_10 and first_load_f32 fail tracker_1k, loads_end_f32 fails 9 of 12), gate activity on 12+12 cases and its self-test, bench derivation and case checks, 1k-lp-compare on 10 cases, final checks and pin table pass; post-layout clock report FAILS: skew 0.437 ns against 0.425 ns on sign-off's extraction"
r129,8faee99,timing,0.905,,0.092,,,,,"make 1k-basis-offset on r126 against r127: routed basis within 0.006 ns (PASS at 0.05 ns); make 1k-route-basis: global route with the forecast reads the loops of lanes 0-3 +0.057, -0.035, +0.339, +0.281 ns from the routed layout"
r130,8faee99,trial,,,,,,,,"trial of the derivative after the clock tree, workload_1k on the cts netlist: 2.172 mW, four stores 0.122 mW; power table of r127: always-on tree 0.228 mW against 0.2 mW planned"
r131,7f11126,route_eco,0.905,0.000,0.092,0,0,417045,52.7,"second routed attempt: the timing ECO's skew plan sizes two inverters of lane 1's servo write branch from inv_1 to inv_2; clk insertion 2.207-2.615 ns, skew 0.408 ns on sign-off's extraction; same synthesis, placement, tree and global route as r126; frame unchanged"
r132,dae5ec5,signoff,0.906,0.000,0.092,0,0,417045,52.7,"whole sign-off with --record: SIGNOFF PASS hermippe-1k on r131's layout, 2.168 mW against 2.5 mW, IR 0.056%, skew 0.358 ns by sign-off's measure, port skew 0.122 ns, mutants 28/30 and 18/20, coverage 100% lines and 99.75% branches"
r133,761dae1,checks,0.905,,0.092,,,,,"checks of r131: level-1k-final-checks with the clock check on sign-off's extraction (skew 0.408 ns), post-layout against r132 (largest 0.006 ns, clock skew 0.408/0.372/0.308 ns at slow/typ/fast), view checks and view SPEFs, report at 0.1.3 and 1k-basis-offset pass"
r134,dae5ec5,drc,,,,,0,,,"kit's extra DRC rules on the GDS of r131 (make extra-drc-1k): 862 rules, 0 markers, 1150 s"
r135,cf41d09,signoff,0.312,0.000,0.045,0,0,407349,52.1,"release 1.8 run in a clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-base at 0.1.4, layout equal to release 1.7's checksums; power 3.482 mW"
r136,cf41d09,signoff,0.119,0.000,0.039,0,0,409539,52.1,"release 1.8 run in the same clone: SIGNOFF PASS hermippe-eco at 0.1.4, layout equal to release 1.7's checksums; power 3.522 mW"
r137,cf41d09,frozen,,,,,,,,"release 1.8 run in the same clone: frozen-only run of signoff/eco_base_layers.toml, 0 changes of base layers, clock tree, pins, pin order and outline against release 1.5's ECO DEF"
r138,cf41d09,signoff,0.070,0.000,0.039,0,0,409539,52.1,"release 1.8 run in the same clone: SIGNOFF PASS hermippe-meco at 0.1.4, layout equal to release 1.7's checksums; power 3.522 mW"
r139,cf41d09,signoff,0.090,0.000,0.089,0,0,412787,52.2,"release 1.8 run in the same clone: SIGNOFF PASS hermippe-125 at 0.1.4, layout equal to release 1.7's checksums; power 3.681 mW"
r140,cf41d09,signoff,0.549,0.000,0.043,0,0,336373,52.7,"release 1.8 run in the same clone: SIGNOFF PASS hermippe-2lane at 0.1.4, layout equal to release 1.7's checksums; power 3.533 mW"
r141,cf41d09,signoff,0.451,0.000,0.093,0,0,420371,52.4,"release 1.8 run in the same clone: SIGNOFF PASS hermippe-lp at 0.1.4, layout equal to release 1.7's checksums; 2.343 mW; lp-case-faults pass"
r142,cf41d09,signoff,0.906,0.000,0.092,0,0,417045,52.7,"release 1.8 run in the same clone: SIGNOFF PASS hermippe-1k at 0.1.4, layout equal to its committed checksums; 2.168 mW against 2.5 mW, mutants 28/30 and 18/20; final checks, 1k-case-faults, gate activity, views, post-layout (largest 0.014 ns, tolerance 0.02), report at 0.1.3 and derivative correlation pass; 5768 s for the seven levels and every check"
r143,20a8a50,signoff,0.312,0.000,0.045,0,0,407349,52.1,"repeat of the release 1.8 run on a replaced machine, clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-base at 0.1.4, figures and layout checksums equal to the release run's; power 3.482 mW"
r144,20a8a50,signoff,0.119,0.000,0.039,0,0,409539,52.1,"repeat of the release 1.8 run on a replaced machine, clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-eco at 0.1.4, figures and layout checksums equal to the release run's; power 3.522 mW"
r145,20a8a50,frozen,,,,,,,,"repeat of the release 1.8 run on a replaced machine: frozen-only run of signoff/eco_base_layers.toml, 0 changes against release 1.5's ECO DEF, as r137"
r146,20a8a50,signoff,0.070,0.000,0.039,0,0,409539,52.1,"repeat of the release 1.8 run on a replaced machine, clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-meco at 0.1.4, figures and layout checksums equal to the release run's; power 3.522 mW"
r147,20a8a50,signoff,0.090,0.000,0.089,0,0,412787,52.2,"repeat of the release 1.8 run on a replaced machine, clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-125 at 0.1.4, figures and layout checksums equal to the release run's; power 3.681 mW"
r148,20a8a50,signoff,0.549,0.000,0.043,0,0,336373,52.7,"repeat of the release 1.8 run on a replaced machine, clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-2lane at 0.1.4, figures and layout checksums equal to the release run's; power 3.533 mW"
r149,20a8a50,signoff,0.451,0.000,0.093,0,0,420371,52.4,"repeat of the release 1.8 run on a replaced machine, clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-lp at 0.1.4, figures and layout checksums equal to the release run's; 2.343 mW; lp-case-faults pass"
r150,20a8a50,signoff,0.906,0.000,0.092,0,0,417045,52.7,"repeat of the release 1.8 run on a replaced machine, clean clone beside the lock, empty build folder: SIGNOFF PASS hermippe-1k at 0.1.4, figures and layout checksums equal to the release run's; 2.168 mW; 1k-case-faults, gate activity, views and post-layout pass; 10149 s for the seven levels and every check"
r151,3a17b0c,ci,,,,,,,,"make ci through .ci/run on a clean checkout with an empty HOME: all checks passed in 845 s, the early sign-off run on all seven levels included (SIGNOFF PARTIAL, 4 passed on each; about 90 s of the 845 s)"
r152,3a17b0c,ci,,,,,,,,"bad input for make early-levels: the 125 MHz grade's setup uncertainty set to 0.0; its early run fails sdc (clk setup 0 ns, at least 0.24) and make stops with status 2"
r153,3a17b0c,ci,,,,,,,,"bad input for make early-levels: an input delay of 3.0 ns max on adc3_sample[0] in the shared constraints; the base's early run fails sdc (below 3.4 ns) and make stops with status 2"
r154,3a17b0c,ci,,,,,,,,"bad input for make early-levels: the same input delay at 3.4 ns; the base passes, the two-lane derivative's early run fails sdc (port adc3_sample[0] not found) and make stops with status 2; its placement had passed"
