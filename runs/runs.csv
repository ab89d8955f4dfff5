run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice_synth_first,vru_slice,synthesis,-3,,,,,9236.6,"41,530 cells; miss by the layout estimate"
slice_synth_e541a20,vru_slice,synthesis,-2,,,,,9225.6,"40,480 cells; miss by the layout estimate"
slice_place_lists_ends,vru_slice,placement,35.6,0,-10.1,3,,10795.7,"list macros at the ends; 61.2% utilization; trial global route 430,767 um"
slice_place_lists_centre,vru_slice,placement,34.8,0,-7.9,1,,10832.0,"list macros beside the compactor; 61.5%; trial global route 436,823 um"
slice_place_slice_id_timed,vru_slice,placement,-50.8,-14234.9,-9.1,,,10699.9,"slice_id under the 400 ps input budget"
slice_place_slice_id_bounded,vru_slice,placement,34.9,0,-7.5,,,10671.1,"slice_id bounded by set_max_delay; 8 um port band"
slice_place_band_3um,vru_slice,placement,33.5,0,-7.0,,,10665.9,"3.24 um port band; 60.5% utilization"
top_synth_8,vru,synthesis,2,,,,,2209.4,"14,032 cells at 8 slices, slices as black boxes; met by the layout estimate"
top_synth_6,vru,synthesis,2,,,,,1980.0,"12,568 cells at 6 slices"
top_synth_4,vru,synthesis,17,,,,,1746.2,"11,075 cells at 4 slices"
top_place_no_fences,vru,placement,-99.8,-7796.7,-93.0,,,3105.4,"provisional slice view; die 908.1 x 203.9 um"
top_place_station_fences,vru,placement,-150.3,-61539.2,-91.3,,,3160.4,"stations fenced to their pairs, returns free"
top_place_return_fences,vru,placement,-173.6,-830.3,-104.8,,,3182.4,"return stages fenced pair by pair; 9 ends from rst_n fail"
top_place_reset_layer,vru,placement,-120.9,-723.7,-106.0,,,3145.4,"rst_n on M6 and M7, reachable ends closed"
top_place_p2_outer_free,vru,placement,-146.1,-694.9,-91.5,,,3145.4,"outer pass-two stages free; registers +34.1 ps"
top_place_port_registers,vru,placement,-237.6,-2036.3,-91.3,,,3155.4,"port registers in the end columns; registers +26.4 ps"
top_place_slice_latency,vru,placement,-237.1,-2061.0,20.8,,,3075.4,"slice clock pins 150 ps early; no hold buffers; registers +34.4 ps"
top_place_4_slices,vru,placement,24.4,0,20.8,,,2320.7,"same flow at 4 slices, die 472.6 um wide"
top_place_6_slices,vru,placement,-114.1,-1004.7,20.9,,,2681.6,"same flow at 6 slices, die 690.3 um wide"
top_place_slice_placed_views,vru,placement,-290.6,-2571.8,20.6,,,3483.4,"abstract and slow view from the slice's placed database; registers +14.7 ps"
slice_cts_trial_location_order,vru_slice,clock tree trial,12.7,0,5.4,,,,"chains in location order; 5,872 hold buffers; 63.6% after repair"
slice_cts_trial_window_10um,vru_slice,clock tree trial,12.7,0,5.7,,,,"chains by clock branch in 10 um windows; 2,570 hold buffers; 62.3%"
slice_cts_trial_window_20um,vru_slice,clock tree trial,25.6,0,5.0,,,,"20 um windows; 1,972 hold buffers; 62.2%"
slice_place_scan_windows,vru_slice,placement,33.7,0,-7.8,,,,"committed flow with 10 um scan windows"
slice_place_hb_free,vru_slice,placement,34.6,0,-6.9,,,10637.2,"HB delay cells free, 5 ps hold margin for the tree; 60.3% utilization"
slice_cts_trial_hb_free,vru_slice,clock tree trial,20.9,0,5.9,,,,"committed settings; 2,635 hold buffers; 62.3% after repair"
top_synth_8_reset_relays,vru,synthesis,1,,,,,4126.9,"27,622 cells at 8 slices on RTL 8f10faa; met by the layout estimate"
top_place_reset_relays,vru,placement,52.7,0,20.2,,,5320.4,"RTL 8f10faa, provisional slice view, clock pins 150 ps early"
top_place_reset_relays_slice_views,vru,placement,18.5,0,20.2,,,5824.4,"RTL 8f10faa, the slice's placed views; worst the error counters"
top_place_committed_flow,vru,placement,53.9,0,20.2,,,5321.4,"RTL 8f10faa, provisional slice view; no tool settings for the reset"
top_place_committed_flow_slice_views,vru,placement,20.8,0,20.5,,,5825.4,"RTL 8f10faa, the slice's placed views; worst the error counters"
slice_route_no_skew_bound,vru_slice,routed,21.7,0,5.6,2,0,11029.9,"tree without a skew bound; 3,866 hold buffers (3.2%); sign-off setup +29.8 ps, hold +5.3 ps, skew 24.2 ps"
slice_cts_skew_40,vru_slice,clock tree,24.9,0,5.9,,,10942.5,"tree bounded to 40 ps of skew; 2,635 hold buffers; 62.1%"
slice_grt_skew_40,vru_slice,global route,26.9,0,6.8,3,,11047.9,"1,175 more hold buffers at the 5 ps margin; edges over the 25% layer reserve, none over the tracks"
slice_route_skew_40,vru_slice,routed,25.0,0,5.5,3,0,11047.9,"committed; sign-off setup +29.7 ps, hold +5.4 ps, skew 24.8 ps, mean clock arrival 192.3 ps at SS; 3,825 hold buffers (3.1%); 62.7%"
top_place_slice_latency_192,vru,placement,-78.3,-3919.4,-112.8,,,,"routed slice views with 192 ps of latency set on the slices' pins; the views' insertion counted twice"
top_place_routed_slice_views,vru,placement,14.9,0,20.4,,,5575.0,"routed slice views, no latency set; hold at SS; 35,545 cells"
top_cts_trunk_110um,vru,clock tree,0.2,0,6.1,,,5500.1,"BUFx12f trunk repeaters 110 um apart; slices' pins 374.1 ps at SS"
top_grt_trunk_110um,vru,global route,-6.0,-34.9,5.3,,,5784.2,"same tree on the global routes; slices' pins 411.5 ps, stations up to 646.9 ps at SS"
top_grt_bufx16f_repair_tree,vru,global route,-43.8,-158.4,3.0,,,5510.6,"BUFx16f repeaters 160 um apart, tree repaired on the global routes; far pass-two hops"
top_grt_bufx16f_160um,vru,global route,-33.1,-153.6,7.5,,,5553.0,"BUFx16f repeaters 160 um apart"
top_grt_bufx16f_110um,vru,global route,-76.1,-494.7,7.1,,,5556.4,"BUFx16f repeaters 110 um apart"
top_grt_bufx12f_160um,vru,global route,-3.5,-25.4,3.6,,,5739.8,"BUFx12f repeaters 160 um apart; no design repair; 570 pins over the slew limit"
top_route_no_design_repair,vru,routed,10.9,0,5.5,,0,5739.8,"no design repair on the global routes; 553 pins over the slew limit, the scan enable's tree at 2.7 ns"
top_grt_spacing_rule,vru,global route,-93.5,-7376.6,0.3,,,6820.4,"trunk rule of double spacing alone; slices' pins 437 ps after the tree; stopped"
top_cts_committed,vru,clock tree,1.3,0,6.1,,,5500.3,"committed; slices' pins 354.6 ps at SS; 1,379 hold buffers (1.9%)"
top_grt_committed,vru,global route,-19.3,-94.7,5.7,85,,6653.5,"committed; design repair added 13,415 buffers; 85 edges over the 25% layer reserve, none over the tracks"
top_route_committed,vru,routed,3.6,0,6.9,85,0,6659.4,"committed; slices' pins 353.3 ps, stations 531-563 ps at SS; 3,531 hold buffers (3.5%); 726,788 um of wire"
top_signoff_layout,vru,sign-off,8.0,,6.4,,0,6660.5,"seven layout and timing groups passed; mean clock arrival 564.0 ps at SS, skew 45.9 ps, port skew 8.9 ps"
slice_route_tile_grid,vru_slice,routed,16.8,0,6.4,3,0,11030.7,"M5 straps of 0.216 um over each tile-buffer macro; IR drop 0.45% VDD, 0.40% VSS (leaf buffers beside the tile row); sign-off setup +24.1 ps, hold +6.4 ps"
slice_route_wide_m5,vru_slice,routed,30.6,0,4.9,17,0,11041.0,"as above with 0.216 um slice M5 straps; IR drop 0.45% VDD, 0.41% VSS; sign-off setup +35.3 ps, hold +4.8 ps; not kept"
slice_route_m5_1p35,vru_slice,routed,14.7,0,4.9,15,0,11047.0,"committed; tile-buffer grid and slice M5 at 1.35 um; IR drop 0.28% on both rails, at the tile macros; sign-off setup +20.8 ps, hold +5.4 ps; 62.7%"
top_route_setup_margin,vru,routed,5.1,0,5.2,,0,6604.9,"trial reroute of the committed global route with 5 ps of setup margin in the repair on extracted wires (+0.12 ps before)"
slice_route_budgets_use,vru_slice,routed,7.4,0,6.2,,0,8063.8,"port budgets of the top's use plus 20 ps; sign-off run stopped: shift-mode hold on rst_n -8.7 ps, its derived earliest time 50 ps above the flat 0"
top_route_budgets_use,vru,routed,5.6,0,5.3,,0,6623.8,"on the slice of the first budgets; used more than its budget on 7 ports (ready by 108 ps)"
slice_route_budgets_half,vru_slice,routed,-0.1,-0.1,-13.8,,0,8081.0,"budgets of use plus half the gap with 10 ps; bcast_data setup and input hold missed; stopped"
slice_route_budgets_committed,vru_slice,routed,0.6,0,1.8,,0,8083.2,"committed; use plus 40% of the gap, earliest times at most 0; sign-off PASS, setup +3.5 ps, hold +0.4 ps"
top_route_hold5,vru,routed,10.1,0,5.3,,0,,"on the committed slice; flat hold at FF -1.5 ps on 37 pri_data inputs"
top_route_hold12,vru,routed,6.9,0,12.1,,0,6742.4,"hold margin 12 ps; flat timing met (+7.5 ps, +4.1 ps); sign-off: hold -2.4 ps at 18 input ports at FF, 6 scan-enable pins 0.1 ps over the slew limit"
top_eco_trial,vru,ECO,7.5,0,8.4,,0,,"slew at SS with scan_en free against 290 ps (333 resized, 78 buffers), hold at FF alone; no slew over the limit"
top_eco_own_views,vru,ECO,5.8,0,12.1,,0,6762.9,"slices by their own views; sign-off OPEN, setup +2.3 ps, hold +8.0 ps; budget-check: sur_valid 8 ps over its budget"
top_eco_budget_views,vru,ECO,6.4,0,11.8,,0,6727.3,"committed; slices by their budget views; sign-off OPEN, setup +19.7 ps, hold +6.7 ps; budget-check passes; 306 station pairs beyond the 25 ps target"
top_trial_scan_rtl,vru,clock tree,-50.5,-338.4,12.0,,,,"scan chains through the slices in the RTL; latches placed by the placer: latch-to-slice paths miss setup"
top_trial_latches_placed,vru,ECO,0.0,0,12.1,,0,,"latches next to the scan inputs they feed; without design repair on the global routes: grt hold buffers 8.2%, route 9.4%"
top_trial_skew12_norepair,vru,ECO,-7.9,,11.2,,0,6251.5,"tree bound 12 ps, no design repair on the global routes: 41,328 cells at grt, hold buffers 8.1% after routing; rejected"
top_trial_skew12,vru,ECO,0.0,0,11.3,,0,6836.3,"tree bound 12 ps with design repair (4 threads); sign-off equiv, rtl, structure, crossings pass"
top_grid_skew12,vru,ECO,0.0,0,11.9,,0,7029.0,"new top grid and bumps, 8 threads; hold buffers 8.1% of cell area after routing"
top_grid_grt_hold,vru,ECO,0.0,0,12.0,,0,,"hold on the global routes repaired only beyond -9 ps; hold buffers 6.3% (layout metrics); 0 station pairs beyond 25 ps; committed"
slice_fifo40,vru_slice,routed,15.1,0,-8.4,,0,12039.7,"40-entry primitive FIFO, die 246.402 x 99.36 um; reset input short of hold; three repairs tried; not kept"
release_1_0_slice,vru_slice,sign-off,3.5,0,0.4,,0,8011.9,"clean clone of 6cf9a58, make signoff whole: SIGNOFF PASS, 28 checks; --release PASS; final DEF as signed off (runs/release.rst)"
release_1_0_top,vru,sign-off,0.0,0,11.5,,0,6980.0,"clean clone of 6cf9a58: SIGNOFF OPEN, 26 passed; --release fails on ir, drc (6,058 M4.W.3 over memories) and the interleaved goal alone; final DEF as signed off"
slice_gated_first,vru_slice,routed,13.7,0,-4.8,,0,8093.7,"memory clock gates; rst_n short of hold at FF against its 0 ps earliest time (sign-off -8.5 ps on rst_n, -2.3 ps on bcast_data)"
slice_gated_skew20,vru_slice,routed,1.2,0,-7.6,,0,8114.9,"tree bound 20 ps: mean arrival 222 ps at SS, over the 200 ps share; rejected"
slice_gated_earliest,vru_slice,routed,23.2,0,7.2,,0,8087.2,"earliest input times from the top's use (rst_n 45 ps); sign-off +29.5 ps setup, +7.2 ps hold, power 60.2 mW"
top_gated_first,vru,ECO,0.0,0,11.1,,0,,"release 1.0 settings on the gated slice: hold buffers 5.39%, repair buffers 19,065"
top_noise_cures_off,vru,ECO,6.2,0,8.0,,0,5677.7,"crosstalk cures off, hold margin 8 ps: repair buffers 4,105; hold buffers 6.52% against the slice's 0 ps output times"
top_scan_nested,vru,ECO,5.9,0,8.5,,0,,"spine scan out and back, nested: 5 hops over 50 um (77.6 um)"
top_output_budgets,vru,ECO,4.6,0,0.4,,0,5503.5,"slice output times from its own clock-to-output: hold buffers 3.65%; one scan hop of 50.2 um; insertion 670.0 ps at SS (clock report over 650)"
top_tree_slew40,vru,ECO,5.4,0,8.1,,0,5538.7,"tree slew aim 40 ps: taps drive the slice pins directly, insertion 641.3 ps; sign-off setup -3.0 ps on two west inputs"
top_tree_slew36,vru,ECO,6.0,0,8.3,,0,,"slew aim 36 ps: two taps still buffer the slice pins; rejected"
top_setup_margin14,vru,ECO,7.6,0,8.2,,0,,"setup margin 14 ps: sign-off setup -2.2 ps on two west inputs; committed"
release_1_1_slice,vru_slice,sign-off,41.5,0,7.8,,0,7981.5,"clean clone of 5ee2fc0, make signoff whole: SIGNOFF PASS, 28 checks; power 60.3 mW; final DEF as in the work tree (runs/release_1_1.rst)"
release_1_1_top,vru,sign-off,-2.2,0,7.8,,0,5546.7,"clean clone of 5ee2fc0: SIGNOFF OPEN, 26 passed; open slack (2 west inputs), drc (6,774 M4.W.3 over memories), interleaved goal; power 511.7 mW"
top_recovery_a,vru,sign-off timing,9.1,0,8.7,,,,"hold-cell recovery on the global routes and one-way outer scan chains; one spine hop 52.7 um (runs/top_hold_recovery.rst, runs/top_scan_order.rst)"
top_scan_walk_b,vru,sign-off timing,2.4,0,8.4,,,,"scan parts walked from the nearer lane end: longest spine hop 47.0 um; flat timing -7.2 ps on scan_in[5] into slice 0 (ECO had sized its input buffer to HB1xp67)"
top_eco_inputs_c,vru,sign-off timing,7.2,0,8.4,,,,"ECO early inputs on port-register inputs alone: flat timing -0.6 ps on pri_data[209]; sign-off input hold +20.2 ps"
top_eco_inputs_e,vru,sign-off timing,15.1,0,8.4,,,,"ECO early inputs 5 ps: sign-off input hold +9.4 ps, flat timing met; top hold cells 3,030 (3.57%)"
work_1_1_1_slice,vru_slice,sign-off,41.5,0,7.8,,0,7981.5,"working tree, release 1.1.1 content, make signoff whole from an empty build/ (2,951 s with the top): SIGNOFF PASS, 29 checks with lock; the release 1.1 slice layout"
work_1_1_1_top,vru,sign-off,15.1,0,8.4,,0,5475.5,"working tree, release 1.1.1 content: SIGNOFF OPEN, 28 passed with lock; open drc (6,471 M4.W.3 over memories, tool row, tried again), interleaved goal; power 511.3 mW; latches at 0.0 ps borrow"
release_1_1_1_slice,vru_slice,sign-off,41.5,0,7.8,,0,7981.5,"clean clone of 04126c7, make signoff whole (2,933 s with the top): SIGNOFF PASS, 28 checks; the release 1.1 slice layout (runs/release_1_1_1.rst)"
release_1_1_1_top,vru,sign-off,15.1,0,8.4,,0,5475.5,"clean clone of 04126c7: SIGNOFF OPEN, 27 passed; open drc (6,471 M4.W.3 over memories, tool row), interleaved goal; power 511.3 mW; latches at 0.0 ps borrow; routed DEF as the working tree's"
eco_first,vru,ECO,-62.0,,,,0,,"slice mask inserted on the routed top: register where its loads averaged, clocked from leaves 76 ps late, INVx1 into 8.4 fF; setup at SS from slice_mask[2] to main_data[58] (runs/eco.rst)"
eco_anchored,vru,ECO,-18.8,,,,0,,"register at each slice's dealer gate and on the dealer's leaves; SDFHx1 QN slew 165 ps"
eco_sized,vru,ECO,-12.0,,,,0,,"SDFHx3 flops; counter hold AO22x1 on link_errors[9]"
eco_equiv,vru,ECO,0.0,,9.0,,0,,"AO22x2; equivalence INCONCLUSIVE twice (counter reset priority, refused write on a zero mask), then EQUIVALENT"
eco_electrical,vru_eco,sign-off,15.0,0,8.4,,0,5490.6,"working tree: sign-off electrical FAIL, 18 scan_en pins at 347 ps on the one branch the mask flops took"
work_1_2_top,vru_eco,sign-off,15.0,0,8.4,,0,5490.6,"working tree, release 1.2 content: SIGNOFF OPEN, 29 passed with lock (record first in error, rows then recorded); open drc (6,471 M4.W.3 over memories, tool row), interleaved goal; frozen: 151 cells added, none moved; power 578.8 mW over the sustained window; masked rate 56.01"
release_1_2_slice,vru_slice,sign-off,41.5,0,7.8,,0,7981.5,"clean clone of 75af3fe, make signoff whole (3,696 s with the ECO top): SIGNOFF PASS, 28 checks; the release 1.1 slice layout (runs/release_1_2.rst)"
release_1_2_top,vru_eco,sign-off,15.0,0,8.4,,0,5490.6,"clean clone of 75af3fe: SIGNOFF OPEN, 28 passed; open drc (6,471 M4.W.3 over memories, tool row), interleaved goal; frozen 151 cells added, none moved; base top's routed DEF as release 1.1.1's, ECO's as the working tree's"
fold_1_3,vru,function,,,,,,,"fold of the slice mask into rtl/ and tb/: signoff lock, design, bench pass; masked 56.01, interleaved 59.93, sustained 63.97, round trip 10"
int1_1_3_top,vru,layout,0.0,0,8.1,,0,,"working tree, hop chains, spacing rules and clock branch rule on release 1.2's slice, 8 threads: flat timing and clock report met; bound setup -172.2 ps (576 ends), hold -53.4 ps (1,060 ends)"
clock_trunk_a,vru,layout,0.0,0,,,0,,"trial, 4 threads: trunk M6 spacing x4, 80 um segments, rule on every tree level; bound setup -179.5 ps, hold -54.2 ps; insertion 682.3 ps over 650, not kept"
clock_trunk_b,vru,layout,-28.1,,,,0,,"trial, 4 threads: as A with M6 width x3 and BUFx24 repeaters; flow setup -28.1 ps, bound setup -348.5 ps, not kept"
int2_1_3,vru,layout,0.0,0,8.2,,0,5827.2,"working tree, new slice and top, 8 threads: flat timing, clock report, top checks met; bound setup -175.3 ps (626 ends), hold -55.5 ps (1,292 ends)"
work_1_3_slice_1,vru_slice,sign-off,29.7,0,7.7,,0,8128.8,"working tree: SIGNOFF FAIL on record alone (window power 68.95 mW and new figures), rows then recorded"
work_1_3_top_1,vru,sign-off,0.0,0,-0.3,,0,5827.2,"working tree: SIGNOFF FAIL on slack (p2_req[23] hold -0.3 ps at FF), levels and record; the ECO's input hold padding raised from 5 to 15 ps"
work_1_3_slice_2,vru_slice,sign-off,29.7,0,7.7,,0,8128.8,"working tree, make signoff whole: SIGNOFF PASS, 29 passed with lock"
work_1_3_top_2,vru,sign-off,0.0,0,2.5,,0,5829.4,"working tree, make signoff whole (47 min with the slice and own checks, exit 0): SIGNOFF OPEN, 28 passed; open drc (6,058 M4.W.3 over memories, tool row), interleaved goal; power 584.5 mW, IR 2.02%; crosstalk bound open, 24 classes with rows"
release_1_3_slice,vru_slice,sign-off,29.7,0,7.7,,0,8128.8,"clean clone of 0a4655b, make signoff whole (3,514 s, exit 0): SIGNOFF PASS, 28 checks; routed DEF identical to the working tree's (runs/release_1_3.rst)"
release_1_3_top,vru,sign-off,0.0,0,2.5,,0,5829.4,"clean clone of 0a4655b: SIGNOFF OPEN, 27 passed; open drc (6,058 M4.W.3 over memories, tool row), interleaved goal; crosstalk bound open, 24 classes with rows; handoff exit 0; signoff-selftest exit 2 on crosstalk-bound-selftest alone"
ci_1_3,vru,ci,,,,,,,"clean clone of 0a4655b, .ci/run with env emptied but PATH and empty HOME: exit 0 in 1,638 s"
combined_1_4_slice,vru_slice,sign-off,17.6,0,7.4,,0,8120.3,"working tree of release 1.4: slice with the repair under the bound and the scan exceptions; failed record alone (exceptions 5, excepted ends 13,426), rows written (runs/vru_slice_signoff.rst)"
combined_1_4_top,vru,sign-off,22.0,0,7.7,,0,5812.4,"working tree of release 1.4: trunk keep-out, bound step with setup repair; open drc (5,704 M4.W.3, tool row) and interleaved goal, failed record and levels before the rows were written (runs/vru_signoff.rst)"
combined_1_4_bound,vru,crosstalk bound,-17.0,,-2.7,,,,"working tree of release 1.4: setup -17.0 ps at 17 ends, hold met at SS and -2.7 ps at 2 ends at FF; 5 keys open with rows (runs/crosstalk_classes_1_4.rst)"
release_1_4_slice,vru_slice,sign-off,17.6,0,7.4,,0,8120.3,"clean clone of baaae57, make signoff whole (3,489 s, exit 0): SIGNOFF PASS, 28 checks; routed DEF identical to the working tree's (runs/release_1_4.rst)"
release_1_4_top,vru,sign-off,22.0,0,7.7,,0,5812.4,"clean clone of baaae57: SIGNOFF OPEN, 27 passed; open drc (5,704 M4.W.3 over memories, tool row), interleaved goal; crosstalk bound open, 5 keys with rows; masked rate open under its row; handoff exit 0"
ci_1_4,vru,ci,,,,,,,"clean clone of baaae57, .ci/run with env emptied but PATH and empty HOME: exit 0 in 1,748 s"
combined_1_5_slice,vru_slice,sign-off,17.6,0,6.8,,0,8182.7,"working tree of release 1.5: 34 spare groups (510 cells) on release 1.4's routed slice; SIGNOFF PASS, 30 checks with frozen (476 cells added, 66 nets rerouted) (runs/vru_slice_signoff.rst, runs/spare_stage.rst)"
combined_1_5_top,vru,sign-off,22.7,0,7.7,,0,5919.0,"working tree of release 1.5: 58 spare groups (870 cells) and pair 1's tap root a BUFx5 on release 1.4's routed top; open drc (5,704 M4.W.3, tool row) and interleaved goal; frozen: 812 cells added, 1 resized, none moved, 105 nets rerouted (runs/vru_signoff.rst)"
combined_1_5_bound,vru,crosstalk bound,-16.6,,-2.9,,,,"working tree of release 1.5: setup -16.6 ps at 18 ends, hold met at SS and -2.9 ps at 2 ends at FF; the same 5 keys open with rows, none newly missed (runs/spare_stage.rst)"
release_1_5_slice,vru_slice,sign-off,17.6,0,6.8,,0,8182.7,"clean clone of 8566523, make signoff whole (3,724 s, exit 0): SIGNOFF PASS, 29 checks; routed DEF identical to the working tree's (runs/release_1_5.rst)"
release_1_5_top,vru,sign-off,22.7,0,7.7,,0,5919.0,"clean clone of 8566523: SIGNOFF OPEN, 28 passed; open drc (5,704 M4.W.3 over memories, tool row), interleaved goal; crosstalk bound open, 5 keys with rows; masked rate open under its row; handoff exit 0 (runs/release_1_5.rst)"
ci_1_5,vru,ci,,,,,,,"clean clone of 8566523, .ci/run with env emptied but PATH and empty HOME: exit 0 in 1,870 s"
rebuild_1_5,vru,layout,,,,,0,,"rebuild of commit 8566523 on a new machine, 8 threads (make slice-layout slice-views top-layout): the reference for the layouts of the pass-two change (runs/p2_unbuilt.rst)"
combined_1_6_slice,vru_slice,sign-off,17.6,0,6.8,,0,8182.7,"working tree with unbuilt slice fields refused: synthesized netlist, routed DEFs and views identical to the rebuild of 8566523; SIGNOFF PASS, 30 checks with lock (runs/p2_unbuilt.rst)"
combined_1_6_top,vru,sign-off,22.7,0,7.7,,0,5919.0,"working tree: routed DEF identical to the rebuild of 8566523; SIGNOFF OPEN, 29 passed with lock; open drc (5,704 M4.W.3, tool row tried again) and the interleaved goal, its row now giving 58.52 to 59.93 over seeds 1 to 8; make signoff exit 0, every own check as in release 1.5 with p2-unbuilt and interleaved-rate added"
release_1_6_slice,vru_slice,sign-off,17.6,0,6.8,,0,8182.7,"clean clone of adbf5ed, make signoff whole (5,075 s beside CI, exit 0): SIGNOFF PASS, 29 checks; routed DEFs identical to the working tree's and to release 1.5's (runs/release_1_6.rst)"
release_1_6_top,vru,sign-off,22.7,0,7.7,,0,5919.0,"clean clone of adbf5ed: SIGNOFF OPEN, 28 passed; open drc (5,704 M4.W.3, tool row) and the interleaved goal (58.52 to 59.93 over seeds 1 to 8); crosstalk bound open on the same 5 keys; masked and interleaved rates open under their rows; p2-unbuilt passed; handoff exit 0 (runs/release_1_6.rst)"
ci_1_6,vru,ci,,,,,,,"clean clone of adbf5ed, .ci/run with env emptied but PATH and empty HOME: exit 0 in 2,276 s"
combined_1_7_slice,vru_slice,sign-off,17.6,0,6.8,,0,8182.7,"working tree of 74714c8 on the layouts of release 1.6, make signoff exit 0 in 3,274 s: SIGNOFF PASS, 30 checks with lock"
combined_1_7_top,vru,sign-off,22.7,0,7.7,,0,5919.0,"working tree of 74714c8 on the layouts of release 1.6: SIGNOFF OPEN, 29 passed with lock; open drc (5,704 M4.W.3, tool row tried again) and the interleaved goal; interleaved-rate open under its row and four documents with 57.32 to 60.55, median 59.09, over seeds 1 to 256; every other own check as in release 1.6"
release_1_7_slice,vru_slice,sign-off,17.6,0,6.8,,0,8182.7,"clean clone of 0aba2db, make signoff whole (5,441 s beside CI, exit 0): SIGNOFF PASS, 29 checks; routed DEFs identical to the working tree's and release 1.6's (runs/release_1_7.rst)"
release_1_7_top,vru,sign-off,22.7,0,7.7,,0,5919.0,"clean clone of 0aba2db: SIGNOFF OPEN, 28 passed; open drc (5,704 M4.W.3, tool row) and the interleaved goal (57.32 to 60.55, median 59.09, over seeds 1 to 256); crosstalk bound open on the same 5 keys; masked and interleaved rates open under their rows; handoff exit 0 (runs/release_1_7.rst)"
ci_1_7,vru,ci,,,,,,,"clean clone of 0aba2db, .ci/run with env emptied but PATH and empty HOME: exit 0 in 2,246 s"
