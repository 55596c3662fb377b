run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tcc_slice_place_split,tcc_slice,global_place,d1db26f,0.0,0.0,11.3,,,,repair_design stopped with ORD-2018 after stitching in the placer's session
tcc_slice_place,tcc_slice,place,06e2535,0.0,0.0,-9.2,0,,10083.6,worst setup slack +0.2 ps; ideal clocks; area is cells taps and RAMs
tcc_top_place,tcc_top,place,e883adb,-58.9,-58.9,-3.2,,,12156.9,RTL of the working tree at 01:17; slice views from the placed slice without a tree; one endpoint fails; area is cells taps and FIFO macros; early IR misses the 2.0 % share
tcc_slice_place_grid,tcc_slice,place,32a8ad2,0.0,0.0,-9.9,0,,10345.2,grid scripts of the working tree; M5 pairs 0.216 um every 2.7 um and M6 pins in 16 shapes; worst setup slack +0.1 ps; ideal clocks; area is cells taps and RAMs
tcc_slice_ir,tcc_slice,ir,32a8ad2,,,,,,,estimate 34.7 mW; VDD_SW 0.19 % and VSS 0.16 % against the 0.4 % share; the earlier grid read 0.50 % and 0.47 %
tcc_top_ir_floorplan,tcc_top,ir_floorplan,32a8ad2,,,,,,,estimate 194.5 mW; VDD 1.13 % VDD_SW 0.28 % VSS 1.49 % against the 2.0 % share; the committed grid read 2.44 % 2.06 % 4.19 %
tcc_top_place_grid,tcc_top,place,32a8ad2,-39.2,-39.2,-3.1,,,12130.8,new grid and slice views; die 760 x 181 um; one endpoint fails (queue_empty_q[3] from the east queue); area is cells taps and FIFO macros
tcc_slice_cts,tcc_slice,cts,94aa4ca,1.9,0.0,8.4,,,5110.4,flow report after the tree and its repair; area is standard cells
tcc_slice_grt,tcc_slice,global_route,94aa4ca,-2.0,-4.1,9.3,0,,5167.5,after repair on global-route parasitics
tcc_slice_route,tcc_slice,detail_route,94aa4ca,,,,,0,,detailed route left 0 violations
tcc_slice_final,tcc_slice,final,94aa4ca,-15.5,-257.6,1.0,,0,5167.5,flow report on extracted parasitics; 62 pins over the 320 ps slew limit; worst path from slice_rst_n
tcc_slice_signoff_1,tcc_slice,signoff,94aa4ca,-12.7,,-3.6,,,5114.2,whole signoff run on final.odb before the ECO stage; SIGNOFF FAIL with slack and electrical failing and 26 checks passed; power 56.6 mW
tcc_top_place_early,tcc_top,place,94aa4ca,-0.4,-0.4,-2.6,,,10343.4,on early slice views from the placed slice; 62444 cells at 77.7 % utilization
tcc_top_cts_early,tcc_top,cts,94aa4ca,-36.0,-2547.7,-357.1,,,13054.8,on early slice views; slice clock pins 430 ps after the top's flops at the fast corner
tcc_top_grt_early,tcc_top,global_route,94aa4ca,,,,36,,,GRT-0116: 36 overflows (M4 16 and M6 18) after 30 congestion iterations; the stage stopped
tcc_slice_place_2,tcc_slice,place,80d331a,20.8,0.0,-10.1,,,4733.4,repair to a 20 ps setup margin; scan_out ports buffered; ideal clocks
tcc_slice_cts_2,tcc_slice,cts,80d331a,2.6,0.0,18.1,,,5363.3,hold margin 20 ps at the fast corner; area is standard cells
tcc_slice_grt_2,tcc_slice,global_route,80d331a,4.3,0.0,19.9,0,,5403.0,after repair on global-route parasitics
tcc_slice_route_2,tcc_slice,detail_route,80d331a,,,,,0,,0 violations after 7 iterations in 98 minutes
tcc_slice_final_2,tcc_slice,final,80d331a,-9.3,-20.2,13.8,,0,5403.0,flow report on extracted parasitics; 43978 cells; SLVT 25.2 %
tcc_slice_signoff_2,tcc_slice,signoff,80d331a,-9.3,-20.3,11.8,,,5349.7,whole signoff run; SIGNOFF OPEN with slack and electrical open and 26 checks passed; slew 43 pins over at FF on one net; power 57.0 mW
tcc_top_place_2,tcc_top,place,02b0749,21.3,0.0,-2.5,,,10353.7,placed again for the final slice LEF (obstructions 0.5 um taller); 62512 cells
tcc_top_cts_2a,tcc_top,cts,80d331a,-106.0,-18946.8,-239.1,,,11252.1,stopped after the tree; the tree stage of 80d331a with the timing update of 02b0749 and its parser before the fix misread the slice insertion as 667.6 ps; slice pins at 161 to 738 ps
tcc_top_cts_2,tcc_top,cts,02b0749,-9.4,-241.7,-63.1,,,12283.4,slice pins 359 to 416 ps slow against targets of 328 to 343; 13975 hold buffers mostly on scan inputs; 80459 cells
tcc_top_grt_2,tcc_top,global_route,02b0749,,,,,,,stopped after 40 minutes on 8 threads before its first report; no overflow figure
tcc_slice_vt_eco_3,tcc_slice,vt_eco,2ca77eb,7.3,0.0,13.8,,0,5403.0,threshold-voltage ECO on the routed slice of 80d331a; 17 cells to SLVT; views byte-equal to the second pass
tcc_slice_signoff_3,tcc_slice,signoff,03aed7e,7.3,0.0,11.8,,0,5349.7,whole signoff run after the ECO; SIGNOFF OPEN with electrical open and 27 passed; slew unchanged (43 pins at FF on one net); the run before it failed only on the stale slack row
tcc_top_place_3,tcc_top,place,2ca77eb,21.3,0.0,-2.5,,,10351.8,scan chains stitched by clock branch: 15473 flops in 360 groups
tcc_top_cts_3,tcc_top,cts,2ca77eb,0.7,0.0,5.1,,,11730.4,3389 hold buffers (13975 in the second pass); slice pins 358 to 417 ps slow against targets of 319 to 332; 72867 cells
tcc_top_grt_3,tcc_top,global_route,592f791,-414.7,-291664.6,-66.4,15,,11742.0,adjustment 0.2 on M2-M3 and 0.1 above; overflow 15 (M4 7 and M6 8) at the centre's FIFO pairs passed on; setup and hold repair skipped; misses on the core reset tree
tcc_top_route_3,tcc_top,detail_route,592f791,,,,,79131,,first round (64 minutes on 14 threads) left 79131 violations; stopped 20% into the second round (72068); no routed database
tcc_top_scan_grt_3,tcc_top,scan_shift,592f791,,,,,,,24 chains shift with iso_en at 0000 and 1111 on the global-route netlist (48 runs pass in 572 s)
tcc_top_place_4,tcc_top,place,a63a5bc,20.2,0.0,-2.8,,,10394.0,grid M5 every 2.7 um; FIFO macros facing the merge; reset synchronizer at the centre; density 0.45; 62573 cells
tcc_top_grt_4a,tcc_top,global_route,baccb1d,,,,133,,,first build of this pass with the FIFO pairs as before; overflow 133 (M4 25 and M6 108) over the centre's FIFO pairs; stage stopped at its limit of 100
tcc_top_cts_4,tcc_top,cts,a63a5bc,-64.3,-8942.1,-79.1,,,12283.4,hold repaired on the platform's clock estimate (2786 buffers; stopped at -82.1 ps); outer slices' clock pins 130 ps late; 80127 cells
tcc_top_grt_4,tcc_top,global_route,40f1144,-112.5,-26595.4,-75.9,228,,12293.9,clock nets without wide rules; overflow 228 (M6 222) over the centre's FIFO pairs passed on with a limit of 300; setup and hold repair skipped
tcc_top_route_4a,tcc_top,detail_route,40f1144,,,,,10485,,previous grid; 44914 violations after round 1 (38 min on 14 threads) 11997 after round 2 and 10485 after round 3; stopped in round 4 for the grid of 8d55a8f
tcc_top_place_4b,tcc_top,place,8d55a8f,19.9,0.0,-2.1,,,10408.1,no M5-to-M8 via stacks over the FIFO macros; 62706 cells
tcc_top_cts_4b,tcc_top,cts,8d55a8f,-84.8,-7182.0,-88.2,,,12216.6,6287 hold buffers on the platform's clock estimate (stopped with RSZ-0064); 79153 cells
tcc_top_grt_4b,tcc_top,global_route,8d55a8f,-119.1,-14719.8,-60.1,0,,12221.7,no overflow; clock nets without wide rules; setup and hold repair skipped
tcc_top_route_4b,tcc_top,detail_route,8d55a8f,-157.5,-16656.8,-51.6,0,987,,eight rounds in 78 min on 14 threads; 987 violations left; final stage ran; GDS merge stopped with an error; grid without stacks over the FIFO macros (early IR 4.09 %)
tcc_top_signoff_4,tcc_top,signoff,8d55a8f,-157.5,,-39.6,,,12086.3,whole signoff run of the fourth pass's GDS (grid of 8d55a8f): FAIL on routing ir drc lvs slack clocks; open size and levels; BIST passes in gatesim
tcc_top_place_5,tcc_top,place,8012ddf,19.9,0.0,-2.1,,,10408.1,grid with stacks in a band across each FIFO macro and M5 straps ending 1.96 um below the slices; placement equal to the fourth pass's (62706 cells)
tcc_top_cts_5,tcc_top,cts,8012ddf,-69.6,-1451.5,-87.6,,,12395.9,tree on the M3 estimate; slice clock pins on buffer chains (16 8 6 and 7 buffers) at 405.4 412.6 417.3 468.9 ps against 405.5 407.1 411.1 404.6; 7227 hold buffers (RSZ-0064); 81463 cells
tcc_top_grt_5,tcc_top,global_route,8012ddf,-115.3,-19146.2,-50.0,0,,12402.9,no overflow; -126.7 ps before repair
tcc_top_route_5,tcc_top,detail_route,8012ddf,-127.0,-21127.5,-48.4,0,912,,eight rounds in 128 min on 14 threads (shared); 912 violations left all within the FIFO pairs' x ranges and none at the slices' edge (694 in the fourth pass)
tcc_top_final_5,tcc_top,final,8012ddf,-99.4,-13609.1,-48.4,,912,12402.9,threshold-voltage ECO -127.0 to -99.4 ps; worst path u_fifo3/head_index[1] to u_fifo0/occupancy[2]; GDS merged
tcc_slice_signoff_4,tcc_slice,signoff,c1235c5,7.3,0.0,11.8,,0,5349.7,rebuilt from an empty build folder (slice-place 14 threads; slice-gds 8; views 4); every stage equal to the second pass with the ECO; whole signoff run in 20 min at -j 6: SIGNOFF OPEN with electrical open and 27 passed; runs/signoff.csv unchanged
tcc_top_place_6,tcc_top,place,c1235c5,20.5,0.0,-2.2,,,10393.6,sixth pass on a new machine; placed on the slice LEF from its placed database (TOP_SLICE_VIEWS); 62547 cells; 6 threads
tcc_top_cts_6,tcc_top,cts,c1235c5,-36.0,-463.7,-2.3,,,12204.7,slice timing views from its tree-stage database (insertion 270.0 ps slow against 267.9 final); 1391 hold buffers and repair ended at its margin; slice clock pins 406.1 400.5 396.3 472.2 ps against 403.9 399.1 400.3 418.5; 78915 cells
tcc_top_grt_6,tcc_top,global_route,c1235c5,-122.4,-16417.0,-24.6,2,,12210.8,overflow 2 in the stage's count (4 gcells in the router's table: 2 on M4 and 2 on M6) within the allowed 300; -108.5 ps before repair
tcc_top_route_6,tcc_top,detail_route,c1235c5,-85.2,-7794.1,-17.9,2,707,,eight rounds in 83 min on 8 threads (shared); 707 violations left: 686 over the FIFO macros and 505 inside the band of the grid's stacks; 582 against a supply net
tcc_top_final_6,tcc_top,final,c1235c5,-77.4,-1010.2,-17.9,,707,12210.8,threshold-voltage ECO -85.2 to -77.4 ps; SLVT 18.7 %; GDS merged
tcc_top_signoff_6,tcc_top,signoff,c1235c5,-77.4,-1016.0,-17.9,,,12075.4,whole signoff run at -j 12 in about 48 min; SIGNOFF FAIL with macros failing (slice LEF from the placed database) and size routing drc lvs slack clocks levels open; 21 passed; power 316.5 mW; IR VDD 1.43 % VDD_SW 0.39 % VSS 1.75 %
tcc_top_place_7,tcc_top,place,1f11350,20.7,0.0,-3.8,,,10387.2,seventh pass by make top-gds on the slice's final views (TOP_SLICE_VIEWS at the slice build) with the macro clock buffers; 62530 cells; 10 threads
tcc_top_cts_7,tcc_top,cts,1f11350,-56.8,-6059.1,-72.2,,,12211.3,nine macro clock buffers; 1456 hold buffers and repair stopped short (RSZ-0064); slice clock pins against targets with errors +6.7 -3.8 +7.2 +73.2 ps; 79081 cells
tcc_top_grt_7,tcc_top,global_route,1f11350,-104.5,-18398.4,-30.5,0,,12215.5,no overflow; -103.8 ps before repair
tcc_top_route_7,tcc_top,detail_route,1f11350,-92.0,-14670.4,-29.0,0,880,,eight rounds in about 45 min on 10 threads; 880 violations left all over the FIFO pairs (653 inside the band of the grid's stacks)
tcc_top_final_7,tcc_top,final,1f11350,-63.6,-3080.5,-29.0,,880,12215.5,threshold-voltage ECO -92.0 to -63.6 ps; GDS merged; partial signoff (not recorded): slice LEF check passes; setup -63.6 ps; hold -29.0 ps FF on 677 endpoints; clock slew 229.2 ps TT on 114 pins; port skew 59.6 ps SS on 100 registers
tcc_slice_place_8a,tcc_slice,place,2a6a0f2,24.4,0.0,-10.3,,,4720.6,run A: fanout bound of 96 in the flow constraints; 36162 cells; 14 threads
tcc_slice_grt_8a,tcc_slice,global_route,2a6a0f2,-56.8,-67.4,19.7,0,,5386.8,-38.1 ps before repair; 8 threads
tcc_slice_final_8a,tcc_slice,final,2a6a0f2,-72.5,-83.1,13.8,,0,5386.8,nine rounds to 0 violations in 52 min; partial signoff (not recorded) setup -63.1 ps slice_rst_n to a slot clock gate; slew 33 pins SS 42 FF; the top's eighth pass used these views
tcc_slice_place_8b,tcc_slice,place,27c0b12,19.3,0.0,-10.2,,,4844.0,run B: slew bound of 150 ps beside the fanout bound; 26 buffers in 12 nets; 37399 cells; 6 threads
tcc_slice_grt_8b,tcc_slice,global_route,27c0b12,17.7,0.0,20.0,0,,5489.2,-20.3 ps before repair
tcc_slice_final_8b,tcc_slice,final,27c0b12,15.9,0.0,10.1,,0,5489.2,eight rounds to 0 violations in 80 min on 6 threads (shared); no threshold-voltage swap; 44712 cells
tcc_slice_signoff_5,tcc_slice,signoff,27c0b12,15.9,0.0,10.9,,,5435.9,whole recorded run at -j 6 (about 20 min); SIGNOFF PASS 28 passed; power 57.02 mW; IR 0.154 %; clock slew 41.5 ps
tcc_top_place_8,tcc_top,place,80f29a1,14.6,0.0,-2.5,,,10405.1,eighth pass on the slice's run-A views; 62926 cells; 14 threads; run twice with equal figures
tcc_top_cts_8,tcc_top,cts,80f29a1,-77.6,-17703.0,-115.7,,,12741.5,clock gates split to 1513; eight buffers behind the port; slice clock pins -1.5 -0.5 +13.1 +5.5 ps from their targets; hold repair on the platform's estimate stopped at -114.3 ps (RSZ-0064) with 2486 buffers; 89917 cells; 8 threads
tcc_top_grt_8,tcc_top,global_route,80f29a1,-127.8,-32645.3,-77.4,0,,12747.0,no overflow by the router's own table (allowed 0); -145.2 ps before repair; 8 threads
tcc_top_route_8,tcc_top,detail_route,80f29a1,-125.4,-35717.0,-75.2,0,34,,25 rounds in 71 min on 12 threads; 34 violations left (20 shorts and 14 spacing on M6 against VDD or VSS over two FIFO macros inside the stack band)
tcc_top_final_8,tcc_top,final,80f29a1,-90.1,-12281.8,-75.2,,34,12747.0,threshold-voltage ECO -125.4 to -90.1 ps; SLVT 16.3 %; delay buffers renamed on the routed database by runs/tcc_top_pass_8_rename.tcl before the final stage; GDS merged
tcc_top_signoff_8,tcc_top,signoff,80f29a1,-90.1,-9363.0,-95.8,,,12645.2,whole recorded run at -j 10 in 40 min on the slice's run-A files; SIGNOFF FAIL 18 passed; failed electrical levels; open bench coverage mutants gatesim routing drc lvs slack clocks; power 89.8 mW without the slices; IR VDD 1.43 % VSS 1.61 %
tcc_top_place_9,tcc_top,place,f39ee9c,20.5,0.0,-2.1,,,10959.3,ninth pass on the new RTL and the slice's run-B views; fanout and slew bounds; 67417 cells; 12 threads
tcc_top_cts_9a,tcc_top,cts,f39ee9c,-74.9,-17205.0,-142.5,,,13251.5,one tree over 1699 split gates and 207 register groups (BUFx3); hold repair on the platform's estimate; 93364 cells; 8 threads
tcc_top_cts_9d,tcc_top,cts,4a7e3a4,-134.6,-38481.4,-108.0,,,12691.1,early leaves padded on the platform's estimate (860 BUFx2); constraints read again before hold repair; RSZ-0060 after 14795 hold buffers; 85627 cells; 8 threads
tcc_top_grt_9d,tcc_top,global_route,4a7e3a4,-146.4,-32846.2,-99.0,0,,12725.8,-142.7 ps before repair; detailed route not started; worst u_fifo3/head_index into a merge clock gate's enable; 8 threads
tcc_top_cts_9x,tcc_top,cts,4a7e3a4,-75.2,-17324.2,-142.5,,,13251.3,scratch: tree stage 4 without padding; reading the constraints again on the platform's estimate left hold as it was; 6 threads
tcc_top_grt_9y,tcc_top,global_route,4a7e3a4,-145.7,-60860.4,-86.6,0,,12857.7,scratch: clock nets on M5 to M7 and the tree on the M5 estimate without padding (after the tree -77.4 and -65.7 ps on that estimate); 6 threads
tcc_slice_final_9s,tcc_slice,final,4a7e3a4,15.9,0.0,10.1,,0,5489.2,rebuild of run B from an empty folder by make at fixed threads: final DEF netlist LEF slow and fast Liberty byte-equal to run B
tcc_top_place_10,tcc_top,place,a1aaf17,4.9,0.0,-3.3,,,11912.7,tenth pass: FIFO fronts and the next window number in registers; the merge ungated; 74304 cells; slice run-B views; 12 threads
tcc_top_cts_10t,tcc_top,cts_built,a1aaf17,-319.7,-128753.2,-111.8,,,12341.5,three buffers behind the port: the east slice's pin +49.0 ps from its target at SS; stopped once the tree was built; 8 threads
tcc_top_cts_10,tcc_top,cts,b2362ed,-18.8,-443.6,-21.8,,,13329.6,clock nets on M5 to M7 and the tree on the M5 estimate; six port buffers; slice pins +2.8 +5.2 +9.4 -1.1 ps at SS; 6598 hold buffers at a 15 ps margin; 89449 cells; 8 threads
tcc_top_grt_10,tcc_top,global_route,b2362ed,-45.1,-1999.1,-61.8,0,,13376.4,-44.1 and -31.0 ps before repair_design; worst setup u_bist/mem_read_address into u_fifo2's macro; worst hold scan-in paths between head and slot registers of u_fifo2 (their clock 90 ps later than on the estimate); 8 threads
tcc_top_route_10,tcc_top,detail_route,b2362ed,-33.7,-592.6,-51.8,0,17,,25 rounds in 66 min on 12 threads; 17 violations left (14 shorts and 3 spacing on M6 against VDD or VSS over u_fifo2's macros beside the merge); figures on the extracted routed wires
tcc_top_final_10,tcc_top,final,b2362ed,-15.6,-53.0,-51.8,,17,13376.4,threshold-voltage ECO -33.7 to -15.6 ps (113 cells to SLVT); SLVT 14.2 %; worst setup cnt_ready and the pin registers of cnt_data; worst hold on scan-in paths; GDS merged
tcc_top_signoff_10,tcc_top,signoff,b2362ed,-16.0,-344.8,-51.3,,17,13274.6,whole recorded run at -j 10 in 54 min on the slice's run-B files; SIGNOFF FAIL 23 passed; failed ir (VSS 2.09 %); open routing drc lvs slack clocks; power 324.6 mW with the slices; IR VDD 1.60 % VDD_SW 0.52 %; an earlier whole run failed gatesim and electrical on two stale pending rows and levels without the slice's report
tcc_slice_final_12,tcc_slice,final,b947e2c,15.9,0.0,10.1,,0,5489.2,rebuilt by make from an empty folder at 6 threads for the eleventh top pass: final figures as run B's; its recorded signoff run gave SIGNOFF PASS 28 passed with run B's figures
tcc_top_place_11,tcc_top,place,58c9843,15.3,0.0,-3.9,,,12009.4,eleventh pass: four stack windows over each FIFO macro and FIFO pairs moved onto three M5 strap pairs; RTL of 4e9a781; 75082 cells; 12 threads
tcc_top_cts_11,tcc_top,cts,58c9843,-17.9,-1606.5,10.4,,,13646.3,groups of 16 registers and leaf clusters of 8; 755 pad buffers; slice pins +3.6 -6.6 +5.2 -7.1 ps at SS; 91494 cells; 8 threads
tcc_top_grt_11,tcc_top,global_route,58c9843,-129.7,-9560.9,-64.3,0,,13687.9,-53.2 and -60.7 ps before repair_design (333 buffers) and its incremental route (80 min stage); worst setup between merge registers 104 ps apart in clock; worst hold scan-in paths into the merge's spare registers; 8 threads
tcc_top_route_11,tcc_top,detail_route,58c9843,-87.3,-12646.9,-70.2,0,0,,0 violations after 8 rounds in 63 min on 12 threads (45087 8054 6166 371 76 5 5 0); figures on the extracted routed wires
tcc_top_final_11,tcc_top,final,58c9843,-26.6,-170.1,-70.2,,0,13687.9,threshold-voltage ECO -87.3 to -26.6 ps (274 cells to SLVT); SLVT 15.9 %; hold ECO not in the chain; GDS merged
tcc_top_signoff_11,tcc_top,signoff,6c0adea,-22.8,-144.0,-70.2,,0,13586.1,whole recorded run at -j 11 in 43 min on this session's slice build: SIGNOFF OPEN 26 passed none failed; open slack clocks drc (tool item M4.W.3); routing lvs ir pass; IR VDD 1.59 % VSS 1.93 % VDD_SW 0.52 %; port skew 57.6 ps; power 324.8 mW
tcc_top_hold_eco_12,tcc_top,hold_eco,430dc3d,6.2,0.0,10.0,,0,13796.2,ECO on the eleventh pass's routed database: clock balance (26 changes; leaf means from -69.0/+70.3 to -20.9/+30.8 ps about the mean); setup repair (37 resized); hold repair (904 endpoints); 1458 new cells; slacks before routing on the new nets' estimate; detailed route of 4912 nets 0 violations after 9 rounds (8068 740 344 12 8 5 4 4 0) in 32 min on 12 threads after three runs stopped by DRT-1231
tcc_top_vt_eco_hold_12,tcc_top,vt_eco,430dc3d,2.6,0.0,3.8,,,13796.2,threshold-voltage ECO on the hold ECO's routed database: -27.3 ps (TNS -1463.4 ps; pk_ready into the merge's skid registers) to +2.6 ps with 118 cells to SLVT; no swap undone for hold; 8 threads
tcc_top_final_12,tcc_top,final,430dc3d,2.6,0.0,2.2,,0,13796.2,93285 cells; SLVT 15.8 %; extracted; GDS merged with the slices' GDS
tcc_top_signoff_12,tcc_top,signoff,121fa25,4.0,0.0,1.6,,,,whole recorded run at -j 12 in 48 min: SIGNOFF FAIL 25 passed; failed routing drc lvs parasitics (4 nets open after the hold ECO's route; drc M1.A.1 on one of them and the tool item M4.W.3); slack passes in every mode and corner (setup +4.0 ps SS; hold +1.6 ps FF +9.5 TT +20.3 SS); clocks pass (port skew 40.1 ps SS against 44.45; clock slew 59.3 ps TT); IR VDD 1.59 % VSS 1.93 % VDD_SW 0.52 %; power 325.1 mW
tcc_top_final_13,tcc_top,final,36aa1b6,2.6,0.0,3.8,,0,,the twelfth pass's hold ECO database through the final stage with only the second threshold-voltage ECO's swaps (the first ECO's swaps had been applied twice and shrank three upsized buffers); 93285 cells; no RCX-0114; GDS merged with the slices' GDS
tcc_top_signoff_13,tcc_top,signoff,32fb447,4.0,0.0,3.2,,,13694.4,whole recorded run at -j 9 in 47 min: SIGNOFF OPEN 28 passed; open drc (the tool item M4.W.3 only); routing lvs parasitics pass; slack passes in every mode and corner on the slices' views (setup +4.0 ps SS; hold +3.2 ps FF +11.2 TT +20.3 SS); clocks pass (port skew 40.1 ps SS; clock slew 59.3 ps TT); IR VDD 1.59 % VSS 1.93 % VDD_SW 0.52 %; power 325.1 mW; the flat timing of both netlists reads hold -15.0 ps at fast (345 endpoints) where the views passed: the views were optimistic (fixed in 17d8561 and 9bec14d)
tcc_slice_final_14,tcc_slice,final,9bec14d,15.9,0.0,10.1,,0,5489.2,make signoff from an empty folder at 6 threads: final netlist identical to the one the twelfth and thirteenth top passes carry; views with the earliest clock-to-output at fast and typical (284 tables moved by up to -15.3 ps at FF) and all 179 inputs' checks measured with derates
tcc_top_place_14,tcc_top,place,95468c0,21.0,0.0,-2.6,,,12004.8,make signoff from an empty folder (clone moved from 9bec14d to 95468c0 before any top stage); first top on the corrected slice views; 75019 cells
tcc_top_cts_14,tcc_top,cts,95468c0,-24.9,-141.2,9.1,,,13665.4,clock gates and group buffers of up to 14 registers; slice clock chains end at the pins (errors -3.5 to +5.5 ps); 91357 cells
tcc_top_grt_14,tcc_top,global_route,95468c0,-55.2,-6055.1,-38.9,0,,13702.2,after repair; -45.2 ps before; router's table 0/0/0 overflow; 972987 um
tcc_top_route_14,tcc_top,route,95468c0,,,,,0,,12 rounds to 0 violations in 60 min on 12 threads (46066 8496 6375 335 49 27 25 25 3 2 2 0)
tcc_top_vt_eco_14,tcc_top,vt_eco,95468c0,-19.7,-74.6,-51.5,,,13702.2,on the routed wires -48.7 ps (TNS -8500.4 ps); 351 cells to SLVT
tcc_top_hold_eco_14,tcc_top,hold_eco,95468c0,1.6,0.0,10.0,,,13852.3,before its route (estimate on the new nets): clock balance -19.7/-51.5 to -9.7/-27.8 ps; setup repair to +1.6 ps; hold repair to +10.0 ps; 93684 cells; 6438 nets freed; detailed route stopped on DRT-1231 (a scan enable of an untouched flop) and the retry fell back to rerouting every net; not finished when the session was landed
tcc_slice_final_15,tcc_slice,final,9b1e76a,18.2,0.0,11.7,,0,,empty build folder at 6 threads; 44714 cells and SLVT 25.3 % as the start of the fourteenth build at 32fb447 gave (not run B's 44712); views: 284 clock-to-output tables moved by up to -15.3 ps at FF; 706 input checks measured
tcc_slice_signoff_15,tcc_slice,signoff,146befe,16.8,0.0,11.3,,,5436.1,whole recorded run at -j 4 in 25 min: SIGNOFF PASS 28 passed; power 57.02 mW
tcc_top_place_15,tcc_top,place,146befe,25.8,0.0,-1.7,,,,register port with ready flags and distributor with the pending-flush flag; 73828 cells
tcc_top_cts_15,tcc_top,cts,146befe,-21.5,-2562.0,10.6,,,,89937 cells; slice clock pins at 435.0 to 437.2 ps slow
tcc_top_grt_15,tcc_top,global_route,146befe,-52.6,-7137.9,-50.3,0,,,before repair; the first route needed all 30 extra rounds to reach 0 overflow (2337 before them: 1916 on M6; around the merge and FIFO 2); after repair_design (349 buffers) the incremental route was still in its maze rounds after 2 h 10 min and was stopped; a whole route of the repaired placement in a scratch session ended with 1047 overflow (1040 on M6; GRT-0116)
tcc_top_grt_15_m6,tcc_top,global_route,363453c,-56.0,-12968.9,-12.4,0,,,scratch session from tcc_top_cts_15 with M6 adjustment 0 (stage script otherwise unchanged): first route cleared in 12 rounds; repair_design 181 slew violations; 211 buffers; whole stage without overflow in 14 min; 90148 cells; no detailed route
tcc_slice_signoff_16,tcc_slice,signoff,49ff066,16.8,0.0,11.3,,,5436.1,whole recorded run at -j 3 in 34 min beside the top's first stages: SIGNOFF PASS 28 passed; the same 23 figures as tcc_slice_signoff_15
tcc_top_place_16,tcc_top,place,49ff066,25.8,0.0,-1.7,,,,restarted at the floorplan (the settings file is an input of every stage); 73828 cells as tcc_top_place_15
tcc_top_cts_16,tcc_top,cts,49ff066,-21.5,-2562.0,10.6,,,,89937 cells as tcc_top_cts_15
tcc_top_grt_16,tcc_top,global_route,49ff066,-56.0,-12968.9,-12.4,0,,,M6 adjustment 0: no overflow; before repair -59.3 / -17.4 ps; 90148 cells (as tcc_top_grt_15_m6)
tcc_top_route_16,tcc_top,detail_route,49ff066,,,,,0,,66 min at 12 threads; 0 violations after eight iterations (46027 8085 6017 293 27 7 7 0)
tcc_top_vt_eco_16,tcc_top,vt_eco,49ff066,-15.7,-354.7,-26.2,,,,routed wires' parasitics: -63.9 ps (TNS -17272.0) before 346 swaps to SLVT
tcc_top_hold_eco_16,tcc_top,hold_eco,49ff066,8.8,0.0,10.0,,0,,before its route: 4 leaf changes of the clock balance; setup repair to +10.2 ps then hold repair; 91615 cells; 4738 nets routed again in 29 min with 0 violations and no DRT-1231
tcc_top_final_16,tcc_top,final,49ff066,-5.5,-5.5,2.6,,,,after the second VT ECO (-14.5 ps before it); signoff (stopped at 42 min): setup -5.481 ps on iso_en[3] to rec_idle_status[3] and port skew 67.3 ps (9 of 1353 port registers on one register group); hold +2.6 ps FF passed
tcc_top_setup_eco_16,tcc_top,setup_eco,febc5c6,4.5,0.0,2.6,,0,,flow estimate before routing: 2 clock pads on core_clk_register_group5 (9 port registers 56 ps early by the stage's estimate) then sizing and 3 pin swaps (30 resized); 31 cells changed; 128 nets routed again in 35 min with 0 violations; the final stage on it read -3.7 / +2.6 ps
tcc_top_register_vt_eco_16,tcc_top,register_vt_eco,9dcb690,5.8,0.0,2.6,,,,extracted setup ECO wires: -3.7 ps before; 2 registers to SLVT (u_regfile/iso_en[3] and rec_idle_status[3]); 0 undone for hold
tcc_top_final_16b,tcc_top,final,9dcb690,5.8,0.0,2.6,,,,setup ECO database with the register swaps; 91617 cells; SLVT 15.0 %
tcc_top_signoff_16,tcc_top,signoff,9dcb690,11.5,0.0,-6.7,,1442,13651.7,whole recorded run at -j 10 in 55 min: SIGNOFF FAIL 26 passed; failed slack (hold -6.73 ps FF on 4 cnt_data inputs into the padded group) and levels (no slice run in that build folder); drc open on M4.W.3 (tool); port skew and clock slew pass; flat timing between registers +7.2 / +2.6 ps
tcc_top_setup_eco_16b,tcc_top,setup_eco,627e8f6,4.5,0.0,2.6,,,,pads on the padded registers' data inputs too (20 cells; 49 changed; 182 nets); killed by the memory limit in its detailed route while a top signoff ran beside it; no database
tcc_top_setup_eco_16c,tcc_top,setup_eco,627e8f6,4.5,0.0,2.6,,0,,run to the end at 3d58c09 alone on the machine: 2 clock pads and 20 data-input pads on core_clk_register_group5; 49 cells changed; 182 nets routed again in 32 min with 0 violations (peak 26.1 GB)
tcc_top_final_16c,tcc_top,final,627e8f6,6.4,0.0,2.6,,,,after the register VT ECO (-3.7 ps before; 2 registers to SLVT); 91635 cells; SLVT 15.0 %; signoff --only slack (not recorded): 81 of 81 passed; setup +11.3 ps; hold +2.55 ps
tcc_slice_signoff_17,tcc_slice,signoff,058feac,16.8,0.0,11.3,,,5436.1,whole recorded run in the seventeenth build's folder at -j 4: SIGNOFF PASS 28 passed; slice stages copied from the sixteenth build (inputs unchanged)
tcc_top_place_17,tcc_top,place,058feac,13.2,0.0,-1.8,,,,ready return of the register port; synthesized again; 73724 cells
tcc_top_cts_17,tcc_top,cts,058feac,7.0,0.0,8.0,,,,88891 cells
tcc_top_grt_17,tcc_top,global_route,058feac,-23.2,-1122.5,-3.1,0,,,after repair; -29.7 ps before it; 89062 cells
tcc_top_route_17,tcc_top,detail_route,058feac,,,,,0,,58 min at 12 threads; 0 violations after eight iterations; peak 32.1 GB
tcc_top_vt_eco_17,tcc_top,vt_eco,058feac,-14.9,-40.8,-31.5,,,,routed wires' -35.5 ps before; 255 cells to SLVT
tcc_top_hold_eco_17,tcc_top,hold_eco,058feac,10.3,0.0,10.0,,353,,before its route: 6 leaf changes; 1671 cells changed; 4499 nets freed; route stopped on DRT-1231 (a scan enable whose net had no wires) and routed every net again on saved guides: 353 violations left after 24 iterations
tcc_top_vt_eco_hold_17,tcc_top,vt_eco_hold,058feac,7.4,0.0,0.1,,,,hold ECO's extracted wires (with its 353 violations); no swap
tcc_top_setup_eco_17a,tcc_top,setup_eco,e5925e8,10.6,0.0,0.1,,,,routing only the 296 signal nets of the hold ECO's violations again stopped on DRT-1231 on two more scan-enable pins whose nets had just lost their wires; no database
tcc_top_setup_eco_17,tcc_top,setup_eco,dbecad1,10.6,0.0,0.1,0,0,,no group to pad; 2 cells resized; every routed net (92190) routed again from a new global route: 0 violations after eight iterations in 80 min (peak 25.7 GB)
tcc_top_final_17,tcc_top,final,dbecad1,5.3,0.0,-11.9,,,,register VT ECO found no path under 5 ps; 90716 cells; SLVT 14.4 %; hold misses on 25 endpoints (23 scan inputs in u_fifo1 and u_fifo2)
tcc_top_signoff_17,tcc_top,signoff,dbecad1,5.3,0.0,-11.9,,1442,13559.0,whole recorded run at -j 12 in 44 min in the slice's build folder: SIGNOFF FAIL 27 passed; failed slack (hold -11.86 ps FF on 24 endpoints in every mode; -0.66 ps TT on one); drc open on M4.W.3 (tool); levels; crossings; gatesim; clocks; routing and LVS pass; power 324.9 mW
tcc_top_routed_hold_eco_18,tcc_top,routed_hold_eco,6ee523a,5.3,0.0,4.0,,,,on the setup ECO's database of the seventeenth build (hold -11.9 ps on its extracted wires): 49 endpoints under 4 ps; 52 hold buffers legalized alone with a free site on each side; 104 nets freed; estimate before routing
tcc_top_routed_hold_route_18,tcc_top,eco_route,1c6f99c,,,,0,0,,attempt 1 (104 nets) stopped on DRT-1231 at three untouched u_distributor register pins; attempt 2: 88924 signal nets freed with the clock wires kept; new global route without overflow; 0 violations after eight iterations in 70 min at 12 threads (peak 24.4 GB)
tcc_top_vt_eco_routed_hold_18,tcc_top,vt_eco_routed_hold,3feaa4e,7.0,0.0,1.1,,,,extracted wires of the routed hold ECO: -2.8 ps before; 4 cells in u_merge to SLVT; none undone for hold
tcc_top_final_18,tcc_top,final,3feaa4e,7.0,0.0,1.1,,,,90768 cells; SLVT 14.4 %
tcc_top_function_eco_19,tcc_top_eco,function_eco,1db1e66,7.0,0.0,4.1,,,,on the eighteenth build's routed hold ECO database with its swaps (+7.0/+1.1 ps): ready_seen and 6 settle_count flops with 19 patch cells and 1 inverter; 13 hold buffers on endpoints under 4 ps; 40 cells legalized alone (at most 1.9 um); 62 nets freed (2 clock leaves); estimate before routing
tcc_top_function_eco_route_19,tcc_top_eco,eco_route,1db1e66,,,,0,0,,attempt 1 of 62 nets: 81/19/16/0 violations in 25 min at 12 threads (peak 23.8 GB); no DRT-1231
tcc_top_vt_eco_function_19,tcc_top_eco,vt_eco_function,1db1e66,7.0,0.0,4.1,,,,extracted wires of the function ECO; no swap
tcc_top_final_19,tcc_top_eco,final,a3d179f,7.0,0.0,4.1,,,,90808 cells; SLVT 14.4 %; in build/tcc_top_eco after the stages moved there
tcc_top_eco_signoff_19,tcc_top_eco,signoff,e6db984,2.1,0.0,4.1,,1442,13567.7,whole recorded run at -j 10 in 75 min in the slice's build folder: SIGNOFF OPEN 29 passed; drc open on M4.W.3 (tool); frozen 7 of 7; equiv; crossings; gatesim; slack 81 of 81; power 324.9 mW; IR 1.93 % at most
tcc_slice_signoff_19,tcc_slice,signoff,a3d179f,16.8,0.0,11.3,,0,5436.1,whole recorded run at -j 4 in 37 min: SIGNOFF PASS 28 passed
