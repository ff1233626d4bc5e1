run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001_first_synthesis,2026-12-20,66ff708 (work tree),synthesis,7 (estimate),,,,,17909.4,44071
001_first_synthesis (later RTL),2026-12-20,66ff708 (work tree),synthesis,3 (estimate),,,,,18002.8,45046
002_first_placement,2026-12-20,66ff708 (work tree),detailed placement,128.6,0,-5.7,0.099 (7 edges at trial route),not routed,19347,49522
003_grid_for_ir_drop,2026-12-20,66ff708 (work tree),detailed placement,127.7,0,-5.8,0.099 (15 edges at trial route),not routed,19347,49522
004_channel_width (13.0 um try),2026-12-20,66ff708 (work tree),detailed placement,144.0,0,-3.2,0.099 (16 edges at trial route),not routed,19341,49370
004_channel_width,2026-12-20,66ff708 (work tree),detailed placement,144.0,0,-1.2,0.099 (10 edges at trial route),not routed,19341,49392
005_bad_names,2026-12-20,66ff708 (work tree),floorplan (failed on purpose),,,,,not routed,,
005_bad_gaps,2026-12-20,66ff708 (work tree),global placement (failed on purpose),,,,,not routed,,
