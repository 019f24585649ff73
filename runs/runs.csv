run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001_slice_lane_count,slice,synth 16 lanes,,,,,,11270,73263
001_slice_lane_count,slice,synth 8 lanes,,,,,,9328,56391
002_slice_first_placement,slice,detail place (209 um core),-99.9,-66198,,,,11010,88378
004_slice_placement,slice,detail place (235 um core),-120.8,-107044,-1.2,,,10910,87466
005_top_first_placement,top,detail place (first),-4339,-1650772,-654,,,,
006_top_placement,top,detail place,-247.6,-88174,-0.7,,,3684,25755
008_slice_rtl_paths,slice,detail place (202 um core),3.5,0,,,,9091,66967
009_top_placement_final,top,detail place (448 um outline),-4.6,-35,,,,3781,26279
