run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
01_delay_line_taps,floorplan (failed),,,,,,
02_delay_line_loads,place,-6.024,,-9.714,0.099,,
03_placement_repair before,place,-1.221,,-9.765,0.099,,
03_placement_repair after,place,0.000,0.000,-9.765,0.099,,
04_placement_repair_full_rtl before,place,-0.435,,-0.540,0.100,,782489
04_placement_repair_full_rtl after,place,0.000,0.000,-0.399,0.099,,782489
05_uplink_port_cells,place,0.000,0.000,-0.547,0.099,,785590
06_early_signoff_port_delays,place,0.000,0.000,-0.548,0.099,,777819
07_fifo_depth_trial depth 4,synthesis,,,,,,2398017
07_fifo_depth_trial depth 2,synthesis,,,,,,2359107
08_clock_tree_structure builder alone,cts (trial),,,,,,
08_clock_tree_structure clock stage,cts,0.000,0.000,-0.030,,,
09_uplink_window first tree,cts (trial),-0.310,,-0.280,,,
09_uplink_window cut and moved,final,0.000,0.000,-0.041,9,0,
09_uplink_window pad buffer,final,0.000,0.000,-0.836,45,0,
09_uplink_window centred by timing,final,0.000,0.000,0.004,9,0,773666
10_global_route_overflow first,route,,,,50,0,
10_global_route_overflow upright eased,final,0.000,0.000,-0.492,9,0,
10_global_route_overflow every gap kept,final,0.000,0.000,-0.836,45,0,
10_global_route_overflow bank gap kept,final,0.000,0.000,-0.692,15,0,
11_shift_hold before,final,0.000,0.000,-0.492,9,0,
11_shift_hold after,final,0.000,0.000,0.004,9,0,773666
10_global_route_overflow eased twice,final,0.000,0.000,0.051,1,0,774789
12_routed_chip first fill,final,0.000,0.000,0.114,2,0,
10_global_route_overflow Metal3 0.15,final,0.000,0.000,0.049,0,0,774950
13_signoff_probe on d8de758,signoff (no function group),0.000,0.000,0.089,0,97,774990
08_clock_tree_structure SRAMs three levels up,final,0.000,0.000,0.043,1,0,
10_global_route_overflow walk table moved,final,0.000,0.000,0.071,0,0,772062
12_routed_chip last fill and ECO,final,0.000,0.000,0.071,0,0,772062
13_signoff_findings TopMetal2 pins,final,0.000,0.000,0.041,0,0,776028
13_signoff_findings Metal5 pins,final,0.000,0.000,-0.015,0,0,776028
13_signoff_findings drive-4 tree buffers,final,0.000,0.000,0.001,0,0,775123
14_whole_signoff first,signoff (OPEN: drc),0.000,0.000,0.047,0,102243,775123
14_whole_signoff 1 um fill,signoff (FAIL: stale pending row),0.000,0.000,0.047,0,0,775123
14_whole_signoff pending removed,signoff PASS,0.000,0.000,0.047,0,0,775123
14_whole_signoff bench checks,signoff PASS,0.000,0.000,0.047,0,0,775123
16_release_bars,signoff PASS (--release),0.000,0.000,0.047,0,0,775123
15_uplink_window before,final,0.000,0.000,0.001,0,0,
15_uplink_window uplink branch,final,0.000,0.000,0.035,0,0,
15_uplink_window data pad buffers,final,0.000,0.000,0.065,0,0,
17_kit_fill kit metal fill alone,gds (density fail: 11 window markers),,,,,,
17_kit_fill kit and tiles,gds,,,,,0,
18_release first on 4fa0d39,signoff FAIL (electrical fanout; faults),0.000,0.000,0.073,0,0,775170
18_release 1.0 on 6b0969d,signoff PASS (--release),0.000,0.000,0.067,0,0,
19_release_1_1 ECO at the nearest fillers,signoff --only frozen and goals FAIL (6 nets rerouted; except on a filler),,,,,,
19_release_1_1 1.0 rebuilt on 6e00988,signoff PASS (--release),0.000,0.000,0.067,0,0,774925
19_release_1_1 1.1 ECO on 6e00988,signoff PASS (--release),0.000,0.000,0.067,0,0,774934
20_speed_grade_trial placed at 7.5 ns,place,0.000,0.000,,,,
20_speed_grade_trial routed at 7.5 ns,signoff --only timing PASS (7.5 ns),0.000,0.000,0.079,0,0,777138
21_spares_both_grades 2.0 on 8369644,signoff PASS (8.51 ns); OPEN (7.5 ns: bench control run),0.000,0.000,0.087,0,0,788999
22_release_2_0 on bba62cd,signoff PASS --release (8.51 ns); FAIL --release (7.5 ns: the four pending bench items only),0.000,0.000,0.087,0,0,788999
23_asynchronous_link_bench on dbc81a9,signoff --only lock design bench PASS (7.5 ns and 8.51 ns),,,,,,
24_both_grades_signed_off on dbc81a9,signoff PASS (7.5 ns and 8.51 ns),0.000,0.000,0.087,0,0,788999
25_release_2_0_1 on b90067f,signoff PASS --release (7.5 ns and 8.51 ns),0.000,0.000,0.087,0,0,788999
26_interface_eco on d1c24e1,signoff PASS --record (tdc_chip_133_eco2 and tdc_chip_eco2),0.000,0.000,0.087,0,0,788999
27_release_2_1 on 25c798b,signoff PASS --release (tdc_chip_133 tdc_chip_133_eco2 tdc_chip tdc_chip_eco2),0.000,0.000,0.087,0,0,788999
28_compact_die_trials 60% on d868d60,global route,0.000,0.000,,3,,
28_compact_die_trials 65% on d868d60,global route,0.000,0.000,,2,,
28_compact_die_trials 70% on d868d60,global route,0.000,0.000,,6,,
28_compact_die_trials 70% on d868d60,final,-0.477,-0.477,0.060,6,0,
28_compact_die_trials 70% reset source centred,final,-0.431,-2.646,0.037,,0,
29_new_base_two_dies tdc_chip_133 on 56ee904,signoff PASS --record (frozen die),0.000,0.000,0.091,,0,789522
29_new_base_two_dies tdc_chip on 3e720d8,signoff FAIL --record (frozen die; the outline_drift patch did not apply),0.000,0.000,0.091,,0,789522
29_new_base_two_dies tdc_chip_compact_133 on 3e720d8,signoff FAIL --record (compact die; the outline_drift patch did not apply),0.000,0.000,0.076,,0,788250
29_new_base_two_dies tdc_chip_compact on 3e720d8,signoff FAIL --record (compact die; the outline_drift patch did not apply),0.000,0.000,0.076,,0,788250
30_release_3_0 tdc_chip_133 on 7bc5ca4,signoff PASS --release (frozen die),0.000,0.000,0.091,,0,789522
30_release_3_0 tdc_chip_compact_133 on 7bc5ca4,signoff PASS --release (compact die),0.000,0.000,0.076,,0,788250
31_release_3_0_all_levels tdc_chip_133 on 07523c9,signoff PASS --release (frozen die),0.000,0.000,0.091,,0,789522
31_release_3_0_all_levels tdc_chip_compact_133 on 07523c9,signoff PASS --release (compact die),0.000,0.000,0.076,,0,788250
31_release_3_0_all_levels tdc_chip on 07523c9,signoff PASS --release (frozen die),0.000,0.000,0.091,,0,789522
31_release_3_0_all_levels tdc_chip_compact on 07523c9,signoff PASS --release (compact die),0.000,0.000,0.076,,0,788250
32_release_3_0 tdc_chip_133 on e2494a3,signoff PASS --release (frozen die),0.000,0.000,0.091,,0,789522
32_release_3_0 tdc_chip_compact_133 on e2494a3,signoff PASS --release (compact die),0.000,0.000,0.076,,0,788250
32_release_3_0 tdc_chip on e2494a3,signoff PASS --release (frozen die),0.000,0.000,0.091,,0,789522
32_release_3_0 tdc_chip_compact on e2494a3,signoff PASS --release (compact die),0.000,0.000,0.076,,0,788250
33_reset_trees_compact_70 compact 70% 3.0 plan on 9fb6cc0,final,0.000,0.000,0.036,6,0,
33_reset_trees_compact_70 compact 70% columns 70 um apart,final,-0.593,-8.761,0.040,,0,
33_reset_trees_compact_70 compact 70% columns 80 um from the east edge on 7585afd,final,0.000,0.000,0.040,,0,
33_reset_trees_compact_70 compact 70% pair moved on 4d63adf without the setup ECO,final,-0.006,-0.006,0.042,,0,
33_reset_trees_compact_70 compact 70% repair with 0.1 ns setup margin,final,-0.178,-0.415,0.045,,0,
33_reset_trees_compact_70 tdc_chip_133 on fd69645,signoff --record --only (frozen die),0.000,0.000,0.083,1,0,787515
33_reset_trees_compact_70 tdc_chip_compact_133 on fd69645,signoff --record --only (compact die),0.000,0.000,0.084,2,0,788246
34_release_3_1 tdc_chip_133 on 14f22f9,signoff PASS --release (frozen die),0.000,0.000,0.083,1,0,787515
34_release_3_1 tdc_chip_compact_133 on 14f22f9,signoff PASS --release (compact die),0.000,0.000,0.084,2,0,788246
34_release_3_1 tdc_chip on 14f22f9,signoff PASS --release (frozen die),0.000,0.000,0.083,1,0,787515
34_release_3_1 tdc_chip_compact on 14f22f9,signoff PASS --release (compact die),0.000,0.000,0.084,2,0,788246
35_event_path_mends frozen die on 1a72163,final (record of four levels),0.000,0.000,0.040,1,0,785766
35_event_path_mends compact die on 1a72163,final (record of four levels),0.000,0.000,0.088,1,0,780606
36_release_3_2 tdc_chip_133 on 38cb033,signoff FAIL --release (frozen die; parasitics alone),0.000,0.000,0.040,1,0,785766
36_release_3_2 tdc_chip_compact_133 on 38cb033,signoff FAIL --release (compact die; record alone),0.000,0.000,0.047,1,0,785445
37_revision_trial_markers tdc_chip_133 on 03233b3,signoff PASS --release (frozen die; the revision trial failed),0.000,0.000,0.040,1,0,785766
37_revision_trial_markers tdc_chip_compact_133 on 03233b3,signoff PASS --release (compact die; the revision trial failed),0.000,0.000,0.047,1,0,785445
37_revision_trial_markers tdc_chip on 03233b3,signoff PASS --release (frozen die; the revision trial failed),0.000,0.000,0.040,1,0,785766
37_revision_trial_markers tdc_chip_compact on 03233b3,signoff PASS --release (compact die; the revision trial failed),0.000,0.000,0.047,1,0,785445
38_release_3_2 tdc_chip_133 on 886764e,signoff PASS --release (frozen die),0.000,0.000,0.040,1,0,785766
38_release_3_2 tdc_chip_compact_133 on 886764e,signoff PASS --release (compact die),0.000,0.000,0.047,1,0,785445
38_release_3_2 tdc_chip on 886764e,signoff PASS --release (frozen die),0.000,0.000,0.040,1,0,785766
38_release_3_2 tdc_chip_compact on 886764e,signoff PASS --release (compact die),0.000,0.000,0.047,1,0,785445
