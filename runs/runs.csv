run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tcc_slice_place_split,tcc_slice,global_place,d1db26f,0.0,0.0,11.3,,,,repair_design stopped with ORD-2018 after stitching in the placer's session
tcc_slice_place,tcc_slice,place,06e2535,0.0,0.0,-9.2,0,,10083.6,worst setup slack +0.2 ps; ideal clocks; area is cells taps and RAMs
tcc_top_place,tcc_top,place,e883adb,-58.9,-58.9,-3.2,,,12156.9,RTL of the working tree at 01:17; slice views from the placed slice without a tree; one endpoint fails; area is cells taps and FIFO macros; early IR misses the 2.0 % share
tcc_slice_place_grid,tcc_slice,place,32a8ad2,0.0,0.0,-9.9,0,,10345.2,grid scripts of the working tree; M5 pairs 0.216 um every 2.7 um and M6 pins in 16 shapes; worst setup slack +0.1 ps; ideal clocks; area is cells taps and RAMs
tcc_slice_ir,tcc_slice,ir,32a8ad2,,,,,,,estimate 34.7 mW; VDD_SW 0.19 % and VSS 0.16 % against the 0.4 % share; the earlier grid read 0.50 % and 0.47 %
tcc_top_ir_floorplan,tcc_top,ir_floorplan,32a8ad2,,,,,,,estimate 194.5 mW; VDD 1.13 % VDD_SW 0.28 % VSS 1.49 % against the 2.0 % share; the committed grid read 2.44 % 2.06 % 4.19 %
tcc_top_place_grid,tcc_top,place,32a8ad2,-39.2,-39.2,-3.1,,,12130.8,new grid and slice views; die 760 x 181 um; one endpoint fails (queue_empty_q[3] from the east queue); area is cells taps and FIFO macros
