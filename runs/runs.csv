run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001_slice_lane_count,slice,synth 16 lanes,,,,,,11270,73263
001_slice_lane_count,slice,synth 8 lanes,,,,,,9328,56391
002_slice_first_placement,slice,detail place (209 um core),-99.9,-66198,,,,11010,88378
004_slice_placement,slice,detail place (235 um core),-120.8,-107044,-1.2,,,10910,87466
005_top_first_placement,top,detail place (first),-4339,-1650772,-654,,,,
006_top_placement,top,detail place,-247.6,-88174,-0.7,,,3684,25755
008_slice_rtl_paths,slice,detail place (202 um core),3.5,0,,,,9091,66967
009_top_placement_final,top,detail place (448 um outline),-4.6,-35,,,,3781,26279
010_slice_clock_tree_and_route,slice,clock tree,-69.1,-3936,-35.3,,,,
010_slice_clock_tree_and_route,slice,global route (25% adjustment),,,,3,,,
010_slice_clock_tree_and_route,slice,global route (20% adjustment),-71.4,-8310,-9.1,0,,,80375
010_slice_clock_tree_and_route,slice,detailed route (banks off track),,,,,17507,,
010_slice_clock_tree_and_route,slice,global route (banks on track),-66.3,-8875,-0.7,0,,,
011_top_clock_tree,top,clock tree (slices as macros),-276,,-110.3,,,,
011_top_clock_tree,top,clock tree (slices hung),-199.9,-26040,0.7,,,,
012_top_clock_tree_and_global_route,top,detail place (row pitch 117.456 um),-59.3,-88,,,,,26279
012_top_clock_tree_and_global_route,top,clock tree,-345.5,-8882,-13.2,,,,36136
012_top_clock_tree_and_global_route,top,global route,-564.8,-62573,-42.0,470718,,,36136
013_slice_route_and_signoff,slice,global route (M2 35%),-72.9,-10592,-1.1,0,,,
013_slice_route_and_signoff,slice,detailed route,,,,,0,,
013_slice_route_and_signoff,slice,sign-off func SS,-128.3,-17020,7.0,0,0,10329,81201
014_top_on_routed_slice,top,clock tree,-384.2,-13600,15.8,,,,38373
014_top_on_routed_slice,top,global route,-599.2,-214522,-137.4,472462,,,38373
015_top_global_route_m7,top,global route (M7 open),-505.7,-213192,-125.1,42438,,,
016_top_spine_and_m6,top,global route (modules in the strips),-980.4,,-253.2,268406,,,
016_top_spine_and_m6,top,global route (M6 open over the slices),-543.6,-99900,-170.3,2765,,,
017_slice_eco,slice,ECO detailed route,-74.6,-2160,8.9,,0,,
018_slice_m5_and_top_gates,slice,global route (signals on M2 to M5; stopped),,,,35546,,,
018_slice_m5_and_top_gates,top,clock tree,-385.8,-10540,-0.004,,,,
018_slice_m5_and_top_gates,top,clock tree (gates cloned),-387.6,-8928,17.0,,,,
018_slice_m5_and_top_gates,top,clock tree (request gates opened on registered signals; rejected),-233.5,-29938,-3.6,,,,
018_slice_m5_and_top_gates,top,clock tree (slice with M6; gates cloned),-235.7,-6831,-1.9,,,,
018_slice_m5_and_top_gates,top,global route (slice with M6; gates cloned),-367.6,-57301,-277.0,37654,,,
019_slice_rebuilt,slice,global route (rebuilt),-72.9,-10592,-1.1,0,,,81201
020_slice_m6_band,top,global route (12 um M6 bands),-539.2,,-214.7,12997,,,
020_slice_m6_band,top,global route (20 um M6 bands),-652.9,,-219.5,6396,,,
020_slice_m6_band,top,global route (40 um M6 bands),-479.4,-41031,-236.5,2660,,,
020_slice_m6_band,top,global route (40 um M6 bands; M5 10% M6 5% M7 10%),-439.9,,-155.8,1055,,,
020_slice_m6_band,top,global route (20 um M6 bands; M5 10% M6 5% M7 10%),-352.3,,-150.1,2628,,,
020_slice_m6_band,top,clock tree (arbiter data gate change; taken back),-154.7,-26532,1.2,,,,
020_slice_m6_band,slice,global route (40 um M6 band; stopped after five rounds),,,,,,,
020_slice_m6_band,slice,global route (20 um M6 band),-78.9,-7286,10.3,0,,,
020_slice_m6_band,top,detailed route iteration 0 (40 um M6 bands; trial),,,,,21335,,
020_slice_m6_band,top,detailed route iteration 1 (40 um M6 bands; trial),,,,,5152,,
020_slice_m6_band,top,detailed route iteration 2 (40 um M6 bands; trial),,,,,4139,,
020_slice_m6_band,top,detailed route iteration 12 (40 um M6 bands; trial),,,,,203,,
021_route_on_band,top,detailed route iteration 0 (20 um M6 bands),,,,,28758,,
021_route_on_band,top,detailed route iteration 1 (20 um M6 bands),,,,,8162,,
021_route_on_band,top,detailed route iteration 3 (20 um M6 bands),,,,,2668,,
021_route_on_band,top,detailed route iteration 10 (20 um M6 bands; stopped),,,,,1406,,
021_route_on_band,top,global route (20 um bands on M6 and M7; trial),-707.6,-139114.2,-181.9,53241,,,
021_route_on_band,slice,detailed route (20 um M6 band),,,,,0,,
021_route_on_band,slice,sign-off (20 um M6 band),-152.5,-27510,14.7,,0,10346,81315
022_mutants_and_top_grt_trials,slice,global route (20 um M6 band; 8 threads),-78.9,-7286,10.3,0,,,
022_mutants_and_top_grt_trials,top,global route (20 um M6 bands; CUGR; rejected),-7968,,,80378,,,
022_mutants_and_top_grt_trials,top,global route (30 um M6 bands at the top only; trial),-433.4,,-190.5,1330,,,
023_top_grid_and_30um_band,slice,global route (20 um M6 band; rebuilt),-78.9,-7286,,0,,,
023_top_grid_and_30um_band,top,global route (20 um M6 bands; rebuilt),-352.3,-40141,-150.1,2628,,,
023_top_grid_and_30um_band,top,global route (20 um M6 bands; M3 straps and M6 jumpers),-348.8,-41991,-185.1,1948,,,
023_top_grid_and_30um_band,slice,global route (30 um M6 band),-93.1,-12403,,0,,,
023_top_grid_and_30um_band,top,global route (30 um M6 bands; M3 straps and M6 jumpers),-369.9,-34660,-302.4,1004,,,
023_top_grid_and_30um_band,top,detailed route (30 um M6 bands; thin M3 straps; trial),,,,,165,,
023_top_grid_and_30um_band,top,final report (30 um M6 bands; thin M3 straps; trial; placed slice views),-408.6,-40668,-230.2,,165,234699,
023_top_grid_and_30um_band,top,global route (30 um M6 bands; 0.234 um M3 straps),-539.2,-49178,-244.3,1304,,,
024_routed_levels_and_signoff,slice,detailed route (30 um M6 band),,,,,0,,
024_routed_levels_and_signoff,slice,sign-off (30 um M6 band),-163.1,-38380,3.7,,0,10400,82056
024_routed_levels_and_signoff,top,detailed route (flow's grid; 30 um M6 bands; placed slice views),,,,,206,,
024_routed_levels_and_signoff,top,sign-off (routed slice; GDS with signal wires),-646.7,-107600,-186.4,,206,4858,38166
024_routed_levels_and_signoff,flat,flat timing func SS (both routed levels),-646.7,-454164,-115.4,,,,
025_timing_causes_and_clock_trees,top,global route (release order on the routed slice's views; old RTL; rt1),,,,2931,,,
025_timing_causes_and_clock_trees,top,global route (port registers held at their pins; old RTL; prt),,,,2500,,,
025_timing_causes_and_clock_trees,top,clock tree (placed trunk; old RTL; clk7),-225.0,-12500,19.7,,,,
025_timing_causes_and_clock_trees,slice,clock tree (new slice tree; old netlist; sclk2),-60.6,-670,20.1,,,,
025_timing_causes_and_clock_trees,slice,clock tree (new RTL and tree; s2),-86.2,-597.1,20.0,,,,
025_timing_causes_and_clock_trees,slice,global route (new RTL and tree; no repair; s2),-161.5,-19970,-26.6,36,,,
025_timing_causes_and_clock_trees,slice,detailed route (s2; stopped at 6 violations),,,,,6,,
025_timing_causes_and_clock_trees,top,clock tree (new RTL; trunk; t3),-186.6,,,,,,
025_timing_causes_and_clock_trees,top,global route (new RTL; trunk; abstract copy and moat; t3),,,,884,,,
025_timing_causes_and_clock_trees,top,clock tree (L2 port registers at the notch corner; t4),-88.6,-35694.5,-15.0,,,,
025_timing_causes_and_clock_trees,top,global route (L2 port registers at the notch corner; t4),,,,7109,,,
025_timing_causes_and_clock_trees,revision,global route of the ECO (base of runs record 024),,,,24178,,,
025_timing_causes_and_clock_trees,revision,detailed route of the ECO (stopped in its second iteration),,,,,46156,,
026_slice_reset_leaf_gates_band_edge,slice,clock tree (reset registered; no M5 pair at the band edge; s3),-96.0,-826.4,,,,,
026_slice_reset_leaf_gates_band_edge,slice,clock tree (gates hang up only on nets under 16 sinks; s4),-92.0,-1080.4,,,,,
026_slice_reset_leaf_gates_band_edge,slice,clock tree (port-fed gates split into ICGx4 clones; s5),-51.2,-758.4,,,,,
026_slice_reset_leaf_gates_band_edge,slice,global route (s5),,,,8,,,
026_slice_reset_leaf_gates_band_edge,slice,detailed route (s5; 30 iterations),,,,,1,,
026_slice_reset_leaf_gates_band_edge,slice,sign-off (s5),-208.4,-13530,6.2,,1,10678,
026_slice_reset_leaf_gates_band_edge,top,global route (t3 tree; 40 iterations; grt4),-1260.5,,,24,,,
026_slice_reset_leaf_gates_band_edge,top,global route (revised L2 pins on the base placement; grtr),,,,18455,,,
026_slice_reset_leaf_gates_band_edge,top,global route (new RTL; L2 port registers spread; t5b),,,,2962,,,
026_slice_reset_leaf_gates_band_edge,top,global route (t5b with 25 iterations; t5bi),-1989.9,,,865,,,
027_slice_repair_after_route_and_top_release_order,slice,clock tree (s5 placement; ungated reset register lifted; s6),-52.1,-765.7,,,,,
027_slice_repair_after_route_and_top_release_order,slice,global route (second repair pass after the incremental routes; s6),-112.6,-2166.8,12.9,3,,,
027_slice_repair_after_route_and_top_release_order,slice,detailed route (s6; 15 iterations),,,,,0,,
027_slice_repair_after_route_and_top_release_order,slice,sign-off (s6),-135.2,-6635,4.4,,0,10644,
027_slice_repair_after_route_and_top_release_order,top,clock tree (release order on routed s5 views; t6),-64.4,,8.2,,,,
027_slice_repair_after_route_and_top_release_order,top,clock tree (moat channels blocked; t6a),-35.0,,-20.2,,,,
027_slice_repair_after_route_and_top_release_order,top,global route (moat channels blocked; 25 iterations; no repair; t6a),-1696.3,-237820.6,-89.2,1186,,,
028_slice_rebuilt_fill_take_and_top_gates,slice,clock tree (rebuilt from synthesis; repeats s6; s7),-52.1,-765.7,,,,,
028_slice_rebuilt_fill_take_and_top_gates,slice,global route (reset register lifted on the routes; s7),-112.6,-2166.8,12.9,3,,,
028_slice_rebuilt_fill_take_and_top_gates,slice,detailed route (s7; 14 iterations),,,,,0,,
028_slice_rebuilt_fill_take_and_top_gates,slice,sign-off (s7),-139.9,-7008,,,0,,
028_slice_rebuilt_fill_take_and_top_gates,slice,clock tree (fill take registered a cycle earlier; s8),-21.9,-21.9,,,,,
028_slice_rebuilt_fill_take_and_top_gates,slice,global route (s8),-74.3,-870.7,17.7,0,,,
028_slice_rebuilt_fill_take_and_top_gates,slice,detailed route (s8; 10 iterations),,,,,0,,
028_slice_rebuilt_fill_take_and_top_gates,slice,sign-off (s8),-52.8,-2048,-9.7,,0,,
028_slice_rebuilt_fill_take_and_top_gates,top,clock tree (new RTL on s8's tree-stage views; t7),-54.4,-20604.2,-20.3,,,,
028_slice_rebuilt_fill_take_and_top_gates,top,global route (t7; 25 iterations; no repair),,,,221,,,
029_slice_tree_rebalanced_hold_repair_top_release_order,slice,clock tree (beat gate split; gates rebalanced; s17),-30.8,-30.8,20.0,,,,
029_slice_tree_rebalanced_hold_repair_top_release_order,slice,global route (s17),-82.1,-534.0,20.0,0,,,
029_slice_tree_rebalanced_hold_repair_top_release_order,slice,detailed route (s17; 5 iterations),,,,,0,,
029_slice_tree_rebalanced_hold_repair_top_release_order,slice,sign-off (s17),-64.6,-3711,10.0,,0,10732.6,84475
029_slice_tree_rebalanced_hold_repair_top_release_order,top,clock tree (release order on routed s8; t8),-51.6,-20861.2,-27.4,,,,
029_slice_tree_rebalanced_hold_repair_top_release_order,top,global route (t8; 25 iterations; repair stopped),,,,778,,,
029_slice_tree_rebalanced_hold_repair_top_release_order,top,clock tree (t8 with the hold repair repeated; t8h),,,2.8,,,,
029_slice_tree_rebalanced_hold_repair_top_release_order,top,clock tree (release order on routed s17; t9),-80.9,-20621.0,7.0,,,,
029_slice_tree_rebalanced_hold_repair_top_release_order,top,global route (t9; 25 iterations; no repair),-1939.8,-268672.8,-85.4,1186,,,
030_port_fixes_and_slice_rebuilt,slice,clock tree (rebuilt from synthesis; repeats s17; s30),,,,,,,
030_port_fixes_and_slice_rebuilt,slice,global route (s30),-82.1,-534.0,20.0,0,,,
030_port_fixes_and_slice_rebuilt,slice,detailed route (s30; 5 iterations),,,,,0,,
030_port_fixes_and_slice_rebuilt,slice,sign-off (s30),-64.6,-3711,10.0,,0,10732.6,84475
030_port_fixes_and_slice_rebuilt,top,clock tree (RTL 020aba2 on s30's tree-stage views; t10),-49.5,-20541.1,12.3,,,,
030_port_fixes_and_slice_rebuilt,top,global route (t10; 25 iterations; no repair),-2018.3,-312465.5,-224.6,679,,,
031_top_routed_on_mended_rtl,top,detailed route (t10; 28 of 30 iterations; stopped by the session's end),,,,,263,,
031_top_routed_on_mended_rtl,top,ECO repair_design on a copy of the global route (t10; s30 tree-stage views),-903.3,-130955.2,-224.6,,,,
032_top_finished_on_mended_rtl,top,detailed route (t10; 30 iterations; 14 threads),,,,,231,,
032_top_finished_on_mended_rtl,top,sign-off (t10 with s30; drc lvs ir gatesim routing not reported),-1633.7,-348400,-236.7,,,,39473
032_top_finished_on_mended_rtl,top,flat timing (t10 with s30; func at SS; hold at FF),-2249.0,,-245.7,,,,
033_top_grt_repair_and_tap_detour,slice,detailed route (s30 rebuilt from synthesis; 10 iterations),,,,,0,,
033_top_grt_repair_and_tap_detour,slice,sign-off (s30 rebuilt),-64.6,-3711,,,0,,
033_top_grt_repair_and_tap_detour,top,global route (t10 rebuilt; 25 iterations; no repair),-2018.3,-312465.5,-224.6,679,,,
033_top_grt_repair_and_tap_detour,top,first global route (t11; 10 iterations),-684.5,-116382.3,-96.4,4344,,,
033_top_grt_repair_and_tap_detour,top,after repair on the first route (t11),-294.3,-27956.1,-103.7,,,,
033_top_grt_repair_and_tap_detour,top,final global route after repair (t11; 25 iterations),-1977.7,-172019.1,-67.6,914,,,
034_top_clock_corridor_and_detours,top,tree stage (t14; clock chains out of the L2 port registers' channel; hold at FF after repair),,,11.6,,,,
034_top_clock_corridor_and_detours,top,final global route (t12; -critical_nets_percentage 10; 25 iterations),-2099.4,-248294.7,-61.1,902,,,
034_top_clock_corridor_and_detours,top,final global route (t13; -critical_nets_percentage 10 -resistance_aware; 25 iterations),-1951.0,-151088.9,-61.7,1080,,,
034_top_clock_corridor_and_detours,top,final global route (t14; 25 iterations),-2401.8,-383359.0,-73.4,1059,,,
034_top_clock_corridor_and_detours,top,final global route (t15; 10 iterations),-268.6,-32597.6,-132.6,3703,,,
034_top_clock_corridor_and_detours,top,final global route (t16; -resistance_aware; 25 iterations),-1854.7,-211221.9,-46.1,1011,,,
034_top_clock_corridor_and_detours,top,final global route (t17; -resistance_aware; 10 iterations),-324.4,-54357.6,-101.0,3878,,,
035_top_l2_registers_north,top,first global route (t18; -use_cugr; stopped on GRT-0076),,,,,,,
035_top_l2_registers_north,top,first global route (t21; L2 port registers strip; 10 iterations),-824.7,-120939.7,-28.3,19874,,,
035_top_l2_registers_north,top,first global route (t20; L2 port registers free; 10 iterations),-366.1,-172855.4,-99.9,746,,,
035_top_l2_registers_north,top,first global route (t19; L2 port registers north; 10 iterations),-268.6,-25637.7,-121.7,566,,,
035_top_l2_registers_north,top,first global route (t23; north; L2 pins from x = 100 um; 10 iterations),-324.3,-40947.7,-121.1,1255,,,
035_top_l2_registers_north,top,first global route (t24; north; pass-mask lanes 0 to 2 on the notch's south edge; 10 iterations),-473.0,-45870.4,-98.6,166,,,
035_top_l2_registers_north,top,final global route after repair (t19; north; 10 iterations),-236.6,-11713.5,-71.2,677,,,
035_top_l2_registers_north,top,final global route after repair (t22; north; 25 iterations),-345.5,-23854.0,-120.5,0,,,
035_top_l2_registers_north,top,final global route after repair (t25; north; pass-mask lanes 0 to 2 on the notch's south edge; 25 iterations),-332.3,-28933.6,-131.1,0,,,
035_top_l2_registers_north,top,detailed route (t22; 30 iterations),,,,,40,,
035_top_l2_registers_north,top,sign-off parts on t22 with s30 (setup SS; hold FF),-302.9,-54890,-106.8,,40,,42446
