run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tcc_slice_place_split,tcc_slice,global_place,d1db26f,0.0,0.0,11.3,,,,repair_design stopped with ORD-2018 after stitching in the placer's session
tcc_slice_place,tcc_slice,place,06e2535,0.0,0.0,-9.2,0,,10083.6,worst setup slack +0.2 ps; ideal clocks; area is cells taps and RAMs
tcc_top_place,tcc_top,place,e883adb,-58.9,-58.9,-3.2,,,12156.9,RTL of the working tree at 01:17; slice views from the placed slice without a tree; one endpoint fails; area is cells taps and FIFO macros; early IR misses the 2.0 % share
