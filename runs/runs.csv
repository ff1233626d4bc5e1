run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001_first_synthesis,2026-12-20,66ff708 (work tree),synthesis,7 (estimate),,,,,17909.4,44071
001_first_synthesis (later RTL),2026-12-20,66ff708 (work tree),synthesis,3 (estimate),,,,,18002.8,45046
002_first_placement,2026-12-20,66ff708 (work tree),detailed placement,128.6,0,-5.7,0.099 (7 edges at trial route),not routed,19347,49522
003_grid_for_ir_drop,2026-12-20,66ff708 (work tree),detailed placement,127.7,0,-5.8,0.099 (15 edges at trial route),not routed,19347,49522
004_channel_width (13.0 um try),2026-12-20,66ff708 (work tree),detailed placement,144.0,0,-3.2,0.099 (16 edges at trial route),not routed,19341,49370
004_channel_width,2026-12-20,66ff708 (work tree),detailed placement,144.0,0,-1.2,0.099 (10 edges at trial route),not routed,19341,49392
005_bad_names,2026-12-20,66ff708 (work tree),floorplan (failed on purpose),,,,,not routed,,
005_bad_gaps,2026-12-20,66ff708 (work tree),global placement (failed on purpose),,,,,not routed,,
006_first_route (global route try),2026-12-20,5ffda0f (work tree),global route,126.0,0,10.1,5 edges over adjusted capacity (all with free tracks),not routed,,
006_first_route,2026-12-20,5ffda0f (work tree),GDS (clock skew check failed),135.5,0,6.6,0,3,19576,
007_routed,2026-12-20,3d69c3d (work tree),GDS,153.6 (sign-off 161.8),0,8.3 (sign-off 7.7),0,3,19595,51341
008_new_rtl_hold (first try),2026-12-20,8024332 (work tree),GDS (hold 0.2 ps and overflow after repair),83.6,0,0.2,2 edges over adjusted capacity (all with free tracks),3,19551,
008_new_rtl_hold (hold margin 20 try),2026-12-20,8024332 (work tree),GDS,83.7,0,7.4,2 edges over adjusted capacity (all with free tracks),3,19879,
008_new_rtl_hold,2026-12-20,8024332 (work tree),GDS,83.1 (sign-off 95.4),0,10.8 (sign-off 10.1),0,3,19557,50744
009_rtl_fixes,2026-12-20,32ec74b,GDS,132.1,0,10.8,0,3,19580,
009_abut_try (macros abutting, not kept),2026-12-20,32ec74b (work tree),global route (stopped on overflow),124.9,0,9.8,4 edges over adjusted capacity (M2 and M4; all with free tracks),not routed,19602,
010_signoff (whole sign-off on run 009),2026-12-20,48177f9,sign-off,140.1 (sign-off SS),0,8.5 (sign-off FF),0,0 (sign-off drc),19580,50744
011_scan_outputs,2026-12-20,67dc4dd,GDS,101.9,0,7.8,0,3,19599,
011_gap_try (back-to-back SRAMs 0.074 um apart; not kept),2026-12-21,308eead (work tree),global route (stopped on overflow),114.3,0,0.9,2 edges over adjusted capacity (M4; all with free tracks),not routed,19544,
011_signoff (whole sign-off on run 011),2026-12-21,1701fc9 (RTL and bench),sign-off (electrical failed),124.2 (sign-off SS),0,5.9 (sign-off FF),0,0 (sign-off drc),,
012_scan_out_buffer,2026-12-21,308eead,GDS,82.9,0,10.6,0,3,19611,51706
012_make_signoff (make signoff from a clean checkout),2026-12-21,465ed8d,sign-off (SIGNOFF PASS),106.2 (sign-off SS),0,9.9 (sign-off FF),0,0 (sign-off drc),19611,51706
013_outline_gaps_grid,2026-12-21,d228a9d,sign-off (record failed: wire length),97.6 (sign-off SS),0,10.2 (sign-off FF),0,0,19585,50821
014_release (record at 424c85d, release at f5f3a41),2026-12-21,f5f3a41,sign-off (SIGNOFF PASS under the release bars),97.6 (sign-off SS),0,10.2 (sign-off FF),0,0 (sign-off drc),19585,50811
015_eco_store_flag (make gds RUN=eco),2026-12-21,89611d8,ECO final (layout checks of the sign-off pass),81.4 (flow estimate SS),0,10.4 (flow estimate FF),0,0,19601 (flow),50980 (release 1.0 50811 with 232 added and 63 removed)
016_feed_swap (ir only on the release 1.0 layout),2026-12-21,4318a5f,sign-off ir (VDD fails 3.08% with the arrays swapped),,,,,,,
017_models (views and own checks on the release 1.0 layout),2026-12-21,41331a7,views (model_arcs and view_sdc pass),,,,,,,
018_release_1_1_record (record at 849de77),2026-12-21,849de77,sign-off (SIGNOFF PASS; make exit 2 from the log folder),92.5 (sign-off SS),0,10.2 (sign-off FF),0,0 (sign-off drc),19597 (flow),50961 (sign-off placed cells)
018_release_1_0_config (make signoff_release_1_0 on the run 018 build),2026-12-21,6671546,sign-off (SIGNOFF PASS; record equal to run 014),97.6 (sign-off SS),0,10.2 (sign-off FF),0,0 (sign-off drc),19585 (flow),50811
018_release_1_1 (release at 51007a2 from a clean checkout),2026-12-21,51007a2,sign-off (SIGNOFF PASS under the release bars; record equal),92.5 (sign-off SS),0,10.2 (sign-off FF),0,0 (sign-off drc),19597 (flow),50961 (sign-off placed cells)
019_first_placement_1ghz (first placement at 1.000 ns),2026-12-21,c0ed23a (work tree),detailed placement,10.8,0,,not routed,not routed,19303,49442
019_first_placement_1ghz (first global route),2026-12-21,c0ed23a (work tree),global route (stopped on overflow),51.6,0,-3.8,2 edges over adjusted capacity (M2 and M4; all with free tracks),not routed,19579,
019_first_placement_1ghz (band at 50% above the way row),2026-12-21,c0ed23a,GDS (sign-off slack and electrical pass),67.6 (sign-off SS),0,5.7 (sign-off FF),0,0 (router),,
020_grid_1ghz (grade's grid),2026-12-21,ded3cd4,GDS (sign-off ir passes; swapped feed fails VDD at 4.07%),79.7 (flow SS),0,13.1 (flow FF),0,0 (router),19596 (flow),
021_release_1_2_record (record at 87bdefe),2026-12-21,87bdefe,sign-off (SIGNOFF PASS; 13 of 13 own checks),96.1 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),19596 (flow),52020 (sign-off placed cells)
021_release_1_2 (release at fecfd07 from a clean checkout),2026-12-21,fecfd07,sign-off (SIGNOFF PASS under the release bars; record equal; 13 of 13 own checks),96.1 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),19596 (flow),52020 (sign-off placed cells)
022_release_1_1_again (make signoff_release_1_1 at f129bfa),2026-12-21,f129bfa,sign-off (stopped by the out-of-memory killer after 5 checks),,,,,,,
023_spare_cells (54 islands),2026-12-22,18daabc (work tree),GDS (spare insertion; frozen passes),79.6 (flow SS),0,13.1 (flow FF),0,0 (router),7589.7 (sign-off),52806 (sign-off placed cells)
024_throughput_trace,2026-12-22,bench only,bench (seeds 1 to 20 at 1.111 and 1.000 ns),,,,,,,
025_model_purge_start,2026-12-22,model only,protocol models (pass; FIX_MR1 and FIX_MR2 fail their properties),,,,,,,
026_purge_start_tests,2026-12-22,bench only,bench (new steps fail on release 1.3 and pass on release 1.4),,,,,,,
027_metal_revision (17 spares),2026-12-22,88218d4 (work tree),GDS (metal-only; frozen base_layers passes; equiv_final proven),26.8 (flow SS),0,13.1 (flow FF),0,0 (router),,
028_release_1_3_record (record at 18daabc),2026-12-22,18daabc,sign-off (SIGNOFF PASS; 13 of 13 own checks),96.1 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),7589.7 (sign-off),52806 (sign-off placed cells)
028_release_1_3 (release at 50fa439 from a clean checkout),2026-12-22,50fa439,sign-off (SIGNOFF PASS under the release bars; record equal; 13 of 13 own checks),96.1 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),7589.7 (sign-off),52806 (sign-off placed cells)
029_release_1_4_record (record at eef8f1b),2026-12-22,eef8f1b,sign-off (SIGNOFF PASS; own checks in the record),37.0 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),7589.7 (sign-off),52806 (sign-off placed cells)
030_release_1_0_again (make signoff_release_1_0 at 7b09056),2026-12-22,7b09056,sign-off (SIGNOFF PASS; record equal to run 014; 13 of 13 own checks),97.6 (sign-off SS),0,10.2 (sign-off FF),0,0 (sign-off drc),7474.0 (sign-off),50811 (sign-off placed cells)
031_release_1_4 (release at 7b09056 from a clean checkout),2026-12-22,7b09056,sign-off (SIGNOFF PASS under the release bars; record equal; 13 of 13 own checks),37.0 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),7589.7 (sign-off),52806 (sign-off placed cells)
032_release_1_1_again (make signoff_release_1_1 at 99b9737),2026-12-22,99b9737,sign-off (SIGNOFF PASS; record equal to run 018; 13 of 13 own checks),92.5 (sign-off SS),0,10.2 (sign-off FF),0,0 (sign-off drc),7486.7 (sign-off),50961 (sign-off placed cells)
033_release_1_3_at_1_4 (make signoff_release_1_3 --release at 7b09056 from a clean checkout),2026-12-22,7b09056,sign-off (SIGNOFF PASS under the release bars; record equal to run 028; 13 of 13 own checks),96.1 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),7589.7 (sign-off),52806 (sign-off placed cells)
034_feed_swap_1_3_1_4 (ir only on the release 1.3 and 1.4 layouts),2026-12-22,7b09056,sign-off ir (VDD fails 4.07% with the arrays swapped on both; VSS 1.49%),,,,,,,
035_release_1_2_at_1_4 (make signoff_release_1_2 --release at 7b09056 from a clean checkout),2026-12-22,7b09056,sign-off (SIGNOFF PASS under the release bars; record equal to run 021; 13 of 13 own checks),96.1 (sign-off SS),0,12.9 (sign-off FF),0,0 (sign-off drc),7485.5 (sign-off),52020 (sign-off placed cells)
036_release_1_5_first_layout (first sign-off of the new layout in the work tree),2026-12-23,321f0fa,sign-off (SIGNOFF FAIL: design 14 runs; shift output setup; gatesim nru_meet from two random starts; coverage read sources being rewritten),-841.8 (sign-off shift SS output; func +112.9),,13.2 (sign-off FF),0,0 (sign-off drc),7442.8 (sign-off),45043 (synthesized)
037_release_1_5_second_signoff (rebuilt layout of b2c9d0c in the work tree),2026-12-23,9c8d1f0,sign-off (SIGNOFF FAIL: electrical port_buffers on op_req_valid),102.7 (sign-off SS),0,12.8 (sign-off FF),0,0 (sign-off drc),7499.7 (sign-off),45141 (synthesized)
038_release_1_5_record (make signoff --record on a clean clone of 767e755),2026-12-23,767e755,sign-off (SIGNOFF PASS; 13 of 13 own checks),102.7 (sign-off SS),0,12.8 (sign-off FF),0,0 (sign-off drc),7499.7 (sign-off),52349 (sign-off placed cells)
039_release_1_5 (make signoff --release on a clean checkout of 4d93f19),2026-12-23,4d93f19,sign-off (SIGNOFF PASS under the release bars; record 17 of 17 equal to run 038; 13 of 13 own checks),102.7 (sign-off SS),0,12.8 (sign-off FF),0,0 (sign-off drc),7499.7 (sign-off),52349 (sign-off placed cells)
040_feed_swap_1_5 (ir only on run 038's build with the arrays swapped),2026-12-23,767e755,sign-off ir (VDD fails 4.05% with the arrays swapped; VSS 1.48%),,,,,,,
