run,record,stage reached,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
01,01_sizing,synthesis,9f4f210,,,,,,,"CLASSES 4: 29,678 cells; CLASSES 5: 29,826 cells; 5 taken"
02,02_scan_groups,synthesis,9f4f210,,,,,,,"scan groups 933/1547/514/675 -> 915/913/919/922"
03,03_first_mutants,bench,f6d4a7a,,,,,,,"mutants 18 of 30 and 14 of 20"
04,04_mutants_answered,bench,754deb9,,,,,,,"mutants 27 of 30 and 17 of 20"
P1,,placement,f3fd871,0.00,0.00,,,,435763,"without scan; slow corner, ideal clocks, worst setup slack +1.63 ns"
05,05_first_route,routing,ac12734,0.00,0.00,0.078,0,21685,,"markers on TopVia2 under the pad straps"
06,06_test_input_hold,routing,ac12734,0.00,0.00,-0.082,0,0,,"sign-off quick check: hold in shift and capture on spi_mosi"
07,07_first_signoff,GDS,4e7824b,0.00,0.00,0.064,0,"density, NW.b1",536450,"whole sign-off: 25 checks pass, 5 fail; setup +0.825 ns"
08,08_second_signoff,GDS,d7e0a72,0.00,0.00,0.061,0,"density, NW.b1",535419,"whole sign-off: 28 checks pass, drc fails; setup +0.763 ns"
09,08_second_signoff,GDS,d7e0a72,0.00,0.00,0.061,0,"density, NW.b1",535419,"whole run of the shift case: 28 checks pass, drc open, record missing; drop 0.065%"
10,09_own_fill,GDS,e482e69,,,,0,0,,"drc2, DRC only: every rule passes with the own fill and the corner halos"
11,10_fill_coupling,GDS,e482e69,0.00,0.00,0.027,0,,,"fill as grounded metal: fill at 0.42 um cuts shift hold to 0.003 ns; kept 1.5 um from clocks, hold 0.037 ns, density passes"
12,11_closing_signoff,GDS,3587071,0.00,0.00,0.028,0,0,537159,"close-func, whole sign-off of the functional case: SIGNOFF PASS, setup +0.980 ns, drop 0.136% at 39.45 mW"
13,11_closing_signoff,GDS,3587071,0.00,0.00,0.028,0,0,537159,"close-shift, whole sign-off of the shift case: SIGNOFF PASS, drop 0.060% at 34.32 mW over 1,180 shift rounds"
14,12_activity_figures,GDS,06e2602,,,,,,,"close-activity, make activity on the layout of 3587071: toggle tables unchanged, all-net shift split 26/17/19/38% of 260.6 pF"
15,13_release,GDS,8a2b098,0.00,0.00,0.028,0,0,537159,"rel-func-8a2b098, first release run of the functional case: SIGNOFF PASS, 31 checks, figures as close-func"
16,13_release,GDS,8a2b098,0.00,0.00,0.028,0,0,537159,"rel-shift-8a2b098, first release run of the shift case: SIGNOFF PASS, 31 checks, figures as close-shift"
17,13_release,GDS,87539c0,0.00,0.00,0.028,0,0,537159,"rel-func, release 1.0: SIGNOFF PASS at the release bars, 31 checks, size bar 46,500 cells, drop 0.136% at 39.45 mW"
18,13_release,GDS,87539c0,0.00,0.00,0.028,0,0,537159,"rel-shift, release 1.0: SIGNOFF PASS at the release bars, 31 checks, drop 0.060% at 34.32 mW"
19,14_valve_mask_eco,GDS,3048235,0.00,0.00,0.026,0,,539142,"try_partial, partial sign-off of the valve mask ECO: 18 checks pass, 124 cells added, none of release 1.0 moved"
20,15_extra_drc,GDS,3048235,,,,0,0,,"eco_extra_drc, DRC with the kit's extra rules on release 1.1: 863 rules, no marker"
21,14_valve_mask_eco,GDS,f30b87e,0.00,0.00,0.026,0,0,539142,"eco-func, whole sign-off of release 1.1, functional case: SIGNOFF PASS, 32 checks, drop 0.137% at 39.55 mW"
22,14_valve_mask_eco,GDS,f30b87e,0.00,0.00,0.026,0,0,539142,"eco-shift, whole sign-off of release 1.1, shift case: SIGNOFF PASS, 32 checks, drop 0.061% at 34.97 mW"
23,16_release_1_1,GDS,3cb20d4,0.00,0.00,0.026,0,0,539142,"rel11-func, release 1.1: SIGNOFF PASS at the release bars, 33 checks, figures as eco-func"
24,16_release_1_1,GDS,3cb20d4,0.00,0.00,0.026,0,0,539142,"rel11-shift, release 1.1: SIGNOFF PASS at the release bars, 33 checks, figures as eco-shift"
25,17_table_fill_eco,GDS,b2e0113,0.00,0.00,0.026,0,0,540229,"r12_try_func, whole functional sign-off of the first complete table fill ECO: every check passes but record (no row yet), 64 cells added, none of release 1.1 moved"
26,18_table_fill_bench,RTL,8e5c377,,,,,,,"r12_bench5, bench, coverage and mutants of release 1.2: twelve runs pass, lines 98.2%, mutants 28 of 30 and 18 of 20"
27,19_release_1_2,GDS,17afadb,0.00,0.00,0.026,0,0,540229,"hre_chip_r12-func, whole sign-off of release 1.2, functional case: SIGNOFF PASS, 32 checks, drop 0.137% at 39.62 mW"
28,19_release_1_2,GDS,17afadb,0.00,0.00,0.026,0,0,540229,"hre_chip_r12-shift, whole sign-off of release 1.2, shift case: SIGNOFF PASS, 32 checks, drop 0.061% at 35.02 mW"
29,17_table_fill_eco,GDS,a10655a,0.00,0.00,0.026,0,,540229,"r12-fill-timing, fill as grounded metal on release 1.2: setup -0.572 ns at most (capture), 0.507 ns left on the new word0_stale path in shift"
30,19_release_1_2,GDS,a10655a,,,,,,,"rel12 first attempt, stopped: make activity had shown the shift run failing on the final netlist at the valve check after test mode"
31,19_release_1_2,GDS,7feaad3,,,,,,,"r12-activity, make activity on release 1.2: toggle, switched capacitance and slot tables of specification section 14"
32,19_release_1_2,GDS,7feaad3,0.00,0.00,0.026,0,0,540229,"rel12-func, release 1.2: SIGNOFF PASS at the release bars, 33 checks, figures as hre_chip_r12-func"
33,19_release_1_2,GDS,7feaad3,0.00,0.00,0.026,0,0,540229,"rel12-shift, release 1.2: SIGNOFF PASS at the release bars, 33 checks, figures as hre_chip_r12-shift"
34,20_release_1_2_probes,GDS,7feaad3,,,,,0,,"r12_extra_drc, DRC with the kit's extra rules on release 1.2: 863 rules, no marker in the design"
35,20_release_1_2_probes,GDS,7feaad3,,,,,,,"strict-antenna, strict antenna deck on the GDS of release 1.2: 31 rules, no marker; the test shows it reporting a diode joined only through Metal2"
36,20_release_1_2_probes,GDS,7feaad3,,,,,,,"r12_power_func_whole, load end to run end: 37.85 mW, drop 1.58 mV VSS"
37,20_release_1_2_probes,GDS,7feaad3,,,,,,,"r12_power_shift_whole, whole shift run of 1,606.96 us: 29.08 mW, drop 1.16 mV VSS"
38,20_release_1_2_probes,GDS,7feaad3,,,,,,,"r12_power_shift_before, reset and read before test mode: 24.21 mW, drop 1.07 mV VSS"
39,21_shift_slot_analysis,GDS,7feaad3,,,,,,540229,"r12-activity-2, make activity on the rebuilt layout of release 1.2: tables equal to r12-activity, fill slots 69.17/45.82/48.71/102.10 pF"
40,21_shift_slot_analysis,GDS,7feaad3,,,,,,,"r12-split, make activity-split on release 1.2: slot 3 heavy from group 3's multiplier operands (value 21.87 pF, u_coeffs rdata_q 8.16 pF) and the table write bus (11.51 pF)"
41,21_shift_slot_analysis,GDS,7feaad3,,,,,,,"r12_slot0 to r12_slot3, make slot-power on release 1.2: core 17.34/12.94/15.99/22.17 mW, VSS drop 0.875/0.879/0.845/1.220 mV"
42,21_shift_slot_analysis,GDS,7feaad3,,,,,,,"r12_slack and bank-slack on release 1.2: every candidate bank has positive slack, least u_scorer/value +1.254 ns"
43,22_shift_hold_and_groups,GDS,5107468,,,,,,,"hold1, hold gates on the groups of 1.2 (working tree on 5107468): activity loads stopped on four AND gates of unused coefficient bits driving nothing"
44,22_shift_hold_and_groups,GDS,5107468,,,,,,548021,"hold2, hold gates on the groups of 1.2 (working tree on 5107468): slots 44.94/45.23/52.62/48.04 pF, busiest 1.10 times the mean, 190.83 pF a round; shift power 32.60 mW"
45,22_shift_hold_and_groups,GDS,bd9b188,0.372,0.00,0.168,0,0,543269,"group1, hold gates with lane 1 in group 2 and u_ot0, u_timeline in group 0: slots 46.05/45.34/49.39/49.07 pF, busiest 1.04, 189.84 pF a round; shift power 32.54 mW (flow slack figures)"
46,22_shift_hold_and_groups,RTL,5107468,,,,,,,"hold_mutants, lock, design, bench, coverage and mutants on the RTL with the hold gates: all pass, new survivor 7 (hold gate held open)"
47,23_release_2_0,GDS,33e3e0b,0.492,0.00,0.076,0,0,543269,"hre_chip-func and hre_chip-shift, make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS with 31 checks each, every own check passed, 129 minutes"
48,23_release_2_0,GDS,33e3e0b,,,,,,,"r23-activity, make activity of the record run: slots 46.05/45.34/49.39/49.07 pF, busiest 1.041, 189.84 pF a round, largest shift or idle cycle 108.40 pF against capture 141.71 pF"
49,23_release_2_0,GDS,33e3e0b,,,,,,,"slot0 to slot3, make slot-power: core 14.97/13.36/15.84/13.97 mW, busiest 1.09 times the mean, VSS drop 0.783/0.845/0.775/0.854 mV"
50,23_release_2_0,GDS,33e3e0b,,,,,,,"make bank-slack on hre_chip-func: every held bank has positive setup slack, least u_projection/multiply_sample +1.259 ns"
51,23_release_2_0,GDS,33e3e0b,,,,,,,"make handoff: every view written; the first try, on commit 7b7e5f0, stopped on the spare gates' outputs without parasitics"
52,23_release_2_0,GDS,33e3e0b,1.725,,0.079,,,,"r23-fill, make fill-timing: fill as grounded metal costs at most 150 ps of worst setup slack (capture, 1.725 ns left; shift 0.427 ns)"
53,23_release_2_0,placement,33e3e0b,,,,,,,"ci20, .ci/run in a clean clone with an empty home directory: pass in 513 s"
54,23_release_2_0,synthesis,33e3e0b,,,,,,,"equiv-1.2: exit 2 after 1012 s; seven further jobs with other settings exit 2; a structural proof of the two RTLs stopped after 62 minutes"
55,23_release_2_0,RTL,f8e9eea,,,,,,,"fold_bench, lock, design and bench checks on the folded tree: 17 of 17 bench items, bench_lines_per_s 12204, bench_fill_time_idle 2049"
56,23_release_2_0,GDS,4f8ce73,0.492,0.00,0.076,0,0,543269,"release run, make signoff SIGNOFF_FLAGS=--release and make handoff from a clean clone: SIGNOFF PASS with 32 checks each, every own check passed, outputs byte-identical to the record build, 129 minutes"
57,24_equivalence_release_1_2,synthesis,4e6bc20,,,,,,,"make equiv-1.2 in three parts from a clean clone: clock roots, joined designs and reset window each exit 0, 59 s; make equiv-1.2-test refused all four faulty inputs, 32 s"
58,25_spare_count,ECO connections,a6d91f8,3.274,0.00,0.256,,,,"release 2.1 on the 2.0 spares, first count: 4 flops and 18 gates, all of the registers cluster; slack of the new paths by placement estimate; r21-equiv: EQUIVALENT, register by register"
59,27_bench_release_2_1,RTL,a3d8305,,,,,,,"r21_bench, design and bench checks of the release 2.1 copy: 14 of 14 and 17 of 17, bench 38 s, bench_fill_time_idle 2049"
60,27_bench_release_2_1,RTL,a3d8305,,,,,,,"r21_cov, coverage and mutants of the copy: lines 98.2%, branches 97.3%, 27 of 30 and 18 of 20 caught"
61,27_bench_release_2_1,RTL,a3d8305,,,,,,,"r21-bench-test: the new checks fail on the RTL of release 2.0 and the capture run on two changes of the patched RTL"
62,28_capture_window_and_gds_compare,GDS,a7b26d9,,,,,,,"gds20_again: 2.0 GDS built again from its final DEF with the changed fill, byte-identical but for header dates, gds_compare no difference"
63,28_capture_window_and_gds_compare,GDS,5579a31,,,,,,,"r21_dev: 2.1 GDS step on a development DEF, 141 s; gds_compare: only Metal2, Via2, Metal3 and their fill differ; gds-compare-test fails on a Metal4 box and a cut file"
64,28_capture_window_and_gds_compare,GDS,8f44447,,,,,,,"capture: power,ir of the capture edge at 79,690 ns, 126.01 mW (core 62.73 mW, 4.32 times the mean slot), drop VDD 1.41 mV, VSS 2.49 mV; slot0 to slot3 again equal run record 23"
65,26_metal_only_routing,routing,7be1fd3,,,,,7,,"route1, small patch, branch to the nearest old pin with the old wire on a second special net: 7 markers in the scratch session, no DEF written (working tree on 7be1fd3)"
66,26_metal_only_routing,routing,7be1fd3,,,,,4,,"route2, small patch, old wire held on the net itself: 4 markers in the region, antenna 0 (working tree on 7be1fd3)"
67,26_metal_only_routing,routing,7be1fd3,0.350,0.00,0.078,,40,543269,"route3, release 2.1 (43 nets), tie wires over departed pins cut and joined again: 40 markers, antenna 0, comparison pass (working tree on 7be1fd3)"
68,26_metal_only_routing,routing,cd00aa2,0.354,0.00,0.078,,39,543269,"route4, tie wires that block joined pins cut as well: 39 markers, 11 joined pins still blocked, antenna 0, comparison pass (working tree on cd00aa2)"
69,26_metal_only_routing,routing,cd00aa2,0.348,0.00,0.078,,18,543269,"route5, branches end on the net's own wire: 18 markers, antenna 0, comparison pass (working tree on cd00aa2)"
70,26_metal_only_routing,GDS,5e6b853,0.348,0.00,0.078,,16,543269,"route6, make eco-route: 16 markers, antenna 0, comparison pass; hre_chip_r21_route --only frozen,routing,antenna: frozen and antenna pass, routing fails on 27 markers and 10 shorts; upper masks of the GDS equal to 2.0"
71,26_metal_only_routing,routing,77d4918,0.353,0.00,0.078,,14,543269,"route7, probe with the Metal2 of 16 held nets also cut clear of blocked pins: 14 markers, comparison fails on the 16 held nets"
72,26_metal_only_routing,routing,042124d,0.342,0.00,0.078,,10,,"route8, spares chosen by pin access (4 flops, 20 gates in three clusters): no blocked joined pin, 10 markers on rejoined tie nets and two changed nets, antenna 0, comparison pass"
73,26_metal_only_routing,routing,fdd6ca5,0.338,0.00,0.078,,2,,"route9, pin access report with the pins off the tie net and the cells' obstructions, spares that split a tie net or share a track taken last: 2 markers (Metal2 below the minimum area on two tie nets), antenna 0, comparison pass; GDS step not finished"
74,26_metal_only_routing,GDS,e277f6e,0.350,0.00,0.078,,1,,"route10, stubs kept for the minimum area: 1 marker (repeated Via2 on the rejoined spare_registers_high_0), antenna 0, comparison pass, flops 0, 2, 3 and 4; equivalence not run"
75,26_metal_only_routing,GDS,eeadb6c,0.340,0.00,0.078,,0,,"route11, make r21: 0 markers, no tie net joined again, antenna 0, comparison pass, r21-equiv pass, r21-gds-compare pass; hre_chip_r21 --only frozen,routing,antenna: frozen 14 of 14, routing 6 of 6, antenna 1 of 1, SIGNOFF PARTIAL"
76,26_metal_only_routing,routing,bb0b067,,,,,1,,"route12, the input of a weak stacked gate farther than 250 um taken through the spare buffer nearest its driver: 1 Metal3 spacing marker beside the NAND4 _1692_ (working tree on bb0b067)"
77,26_metal_only_routing,routing,bb0b067,,,,,2,,"route13, read bit 2 takes its OR2 first: 2 spacing markers at the same place (working tree on bb0b067); probe3 on attempt 11: slew of spare_correction_or2_0/A 2.639 ns against 2.507 ns"
78,29_release_2_1,GDS,bb0b067,0.492,0.00,0.076,0,0,543269,"record run, make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF OPEN hre_chip_r21-func and -shift (30 passed, open: slew 2.639 ns on one new net), frozen and goals 0 changes, every own check passed, activity targets after the load count was mended (f1e4000), 125 minutes"
79,29_release_2_1,placement,21d6945,,,,,,,"ci21, .ci/run in a clean clone with an empty home directory beside the record run: pass in 539 s"
80,29_release_2_1,GDS,bb0b067,,,,,,,"r21_slots, make slot-power on the release 2.1 layout: busiest slot 1.09 times the mean core power, capture window 62.89 mW of core power and 2.50 mV of VSS drop"
81,29_release_2_1,placement,eb41361,,,,,,,"ci21b, .ci/run in a clean clone of the final tree with an empty home directory: pass in 660 s"
82,26_metal_only_routing,GDS,895ff53,0.332,0.00,0.078,,0,,"route14, make r21: read bit 2's term joins the half at A1 beside the o21ai through the nearest OR2 (valves cluster): 0 markers, antenna 0, comparison pass, r21-equiv pass, r21-gds-compare pass"
83,26_metal_only_routing,GDS,895ff53,0.492,0.00,0.076,,,,"a14, hre_chip_r21-func --only frozen,routing,antenna,electrical,slack,equiv,rebuilt on attempt 14: all pass, no slew over the limit; the electrical check failed only on the pending row, which was removed"
84,30_release_2_1_signoff,GDS,895ff53,0.492,0.00,0.076,0,0,543269,"record run, make signoff SIGNOFF_FLAGS=--record from a clean clone beside the lock: SIGNOFF PASS hre_chip_r21-func and -shift (32 passed each), frozen and goals 0 changes, every own check passed, 135 minutes"
85,30_release_2_1_signoff,placement,0e1076e,,,,,,,"ci22, .ci/run in a clean clone with an empty home directory beside the record run: pass in 593 s"
86,30_release_2_1_signoff,GDS,895ff53,0.427,0.00,0.076,,,,"make fill-timing on the layout of attempt 14: fill costs at most 189 ps of setup (capture, slow), worst slack with fill +0.427 ns (shift, slow)"
87,30_release_2_1_signoff,GDS,895ff53,,,,,,,"slot-power in the record build: busiest slot 1.09 times the mean core power, capture window 62.89 mW of core power and 2.50 mV of VSS drop"
88,30_release_2_1_signoff,GDS,dbcd843,0.492,0.00,0.076,0,0,543269,"release run, make signoff SIGNOFF_FLAGS=--release and make handoff from a clean clone beside the lock: SIGNOFF PASS hre_chip_r21-func and -shift (33 passed each, record 24 of 24), every own check passed, DEF, netlists, chains and views byte-identical to the record build, 132 minutes"
89,30_release_2_1_signoff,placement,a7072f3,,,,,,,"ci22c, .ci/run in a clean clone of the tree after the release run with an empty home directory: pass in 673 s"
90,31_release_2_2,GDS,4c00f58,0.330,0.00,0.078,,0,543269,"make r22, first edit: 14 spares, 47 nets routed on every layer, 0 router markers; r22-equiv EQUIVALENT, r22-equiv-test NOT-EQUIVALENT on the 2.1 netlist, r22-gds-compare: only Metal1 to Metal5 and Via1 to Via4 differ"
91,31_release_2_2,GDS,8d26001,,,,,,,"r22_partial1, crossings, frozen and equiv of hre_chip_r22-func on the first edit: 21 of 21 (without the functional cam_data waiver), 6 of 6, 6 of 6"
92,31_release_2_2,GDS,8d26001,,,,,,,"r22_partial2, size, structure, antenna, electrical, slack, clocks, routing and rtl of hre_chip_r22-func on the first edit: all pass (slack 57 of 57, electrical 28 of 28)"
93,31_release_2_2,RTL,a96cf46,,,,,,,"ci_r22_bench with the new cases in three runs of their own: design fails, 15 runs (at most 12); bench 20 of 20, coverage and mutants pass"
94,31_release_2_2,RTL,ba5ee26,,,,,,,"ci_r22_bench, cases in the resets, scenes and capture runs: design 14 of 14, bench 17 of 17, coverage pass, mutants 27 of 30 and 17 of 20 (survivors 7, 15, 16, 98, 103, 112); r22-bench-test: every case fails on release 2.1"
95,31_release_2_2,placement,68aa951,,,,,,,"ci22d, .ci/run in a clean clone with an empty home directory: pass in 516 s"
96,31_release_2_2,GDS,68aa951,-0.392,,0.079,,,,"make fill-timing on the first edit: BIST idle term into the receiver +0.199 ns without fill, -0.392 ns with fill (shift, slow), through a NAND2 486 um away"
97,31_release_2_2,GDS,9b4aaee,0.428,0.00,0.079,,0,543269,"make r22 and fill-timing on the final edit: 15 spares, 48 nets, 0 router markers, worst setup with fill +0.428 ns (shift, slow), fill costs at most 189 ps; r22-equiv and r22-gds-compare pass"
98,32_release_2_2_signoff,GDS,9b4aaee,0.491,0.00,0.076,0,0,543269,"record run, make signoff SIGNOFF_FLAGS=--record from a clean clone beside the lock: SIGNOFF PASS hre_chip_r22-func and -shift (32 passed each), every own check passed, 88 minutes; make handoff in the same build"
99,32_release_2_2_signoff,placement,140a963,,,,,,,"ci22e, .ci/run in a clean clone of the release commit with an empty home directory: pass in 586 s"
100,32_release_2_2_signoff,GDS,140a963,0.491,0.00,0.076,0,0,543269,"release run, make signoff SIGNOFF_FLAGS=--release and make handoff from a clean clone beside the lock: SIGNOFF PASS hre_chip_r22-func and -shift (33 passed each, record 24 of 24), every own check passed, DEF, netlists, chains and views byte-identical to the record build, GDS layers equal"
