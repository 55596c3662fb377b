run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tcc_slice_place_split,tcc_slice,global_place,d1db26f,0.0,0.0,11.3,,,,repair_design stopped with ORD-2018 after stitching in the placer's session
tcc_slice_place,tcc_slice,place,06e2535,0.0,0.0,-9.2,0,,10083.6,worst setup slack +0.2 ps; ideal clocks; area is cells taps and RAMs
