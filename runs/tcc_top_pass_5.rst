tcc_top: fifth pass, grid band, strap ends, slice clock chains and clock estimate
=================================================================================

The fourth pass (tcc_top_route_4.rst, tcc_top_signoff_4.rst) was read for its causes, and this
pass changed the flow accordingly and built the top again from its floorplan, on the flow of
8012ddf, in a build folder of its own (10 threads for placement, 12 for the tree and global route,
14 for detailed route).

What the fourth pass showed
---------------------------

- The outer slices' clock pins were 131 and 121 ps late. From the tree's taps (a scratch session on
  the fourth pass's tree, M5 estimate): every tap within 150 um of the west slice's pin arrived after
  338 ps against a target of 328 ps, and the 148 um of wire after the one balance buffer cost 90 ps
  (buffer output 371.4 ps, pin 461.6 ps), not the 30 ps that the balance estimated. The trunk from
  the west-edge port arrives at 61 ps 16 um from that pin; the tree's level-one nets at 250 to
  310 ps.
- The routed clock nets (``clknet_*``, from final.def) ran 17 mm on M2, 26 on M3, 25 on M4, 3 on M5,
  1.8 on M6 and 0.1 on M7, while the tree had been built and repaired on an M5 estimate; the worst
  setup path at the final stage was launched 142 ps after its capture.
- 694 of the 987 detailed-route violations lay within 3 um of the slices' south edge, many of them
  shorts and spacing on M5 between slice pins and the ends of the strip's M5 straps, which ran to
  52.114 um, 0.1 um below the slices::

    violation type: Short
    	srcs: net:cin_data\[136\] net:VDD
    	bbox = (72.7670, 52.0210) - (72.7690, 52.1140) on Layer M5

Changes (378c954, 8012ddf)
--------------------------

- Each slice's clock pin is driven through a chain of buffers from the tap whose predicted arrival
  meets the pin's target, a buffer at least every 60 um; the chain is then lengthened or shortened
  by the measured miss over a buffer's delay (17 ps on a packed chain).
- The tree is built and repaired for setup on M3's RC in place of M5's; hold repair stays on the
  platform's estimate.
- The strip's M5 straps end 0.3 um above the last row (50.25 um), 1.96 um below the slices.
- The grid keeps the M5-to-M8 stacks in a 12.96 um band across each FIFO macro (f0e3007).
- The bump map leaves out feed points on no M9 stripe of their net (30 points).

Results
-------

Placement came out equal to the fourth pass's (62,706 cells, setup +19.9 ps): the grid does not
enter placement. From the flow's stage reports::

  cts_built: setup slack -125.6 ps, tns -20356.0 ps, hold slack -125.1 ps, cells 66663
  cts_platform_rc: setup slack -73.2 ps, tns -1143.2 ps, hold slack -148.3 ps, cells 66728
  cts: setup slack -69.6 ps, tns -1451.5 ps, hold slack -87.6 ps, cells 81463
  global_route: setup slack -126.7 ps, tns -16926.4 ps, hold slack -58.7 ps, cells 81463
  global_route_repaired: setup slack -115.3 ps, tns -19146.2 ps, hold slack -50.0 ps, cells 81497
  Global route: overflow 0, allowed 300.

against the fourth pass's -84.8 / -7,182 / -88.2 ps after the tree and -119.1 / -60.1 ps at
global route. Hold repair after the tree inserted 7,227 buffers and stopped short (RSZ-0064).

Slice clock pins at SS (target = mean arrival of the registers under the slice less the slice's
insertion of 273.4 ps)::

  u_slice0/core_clk on net13689 through 16 buffers, error -0.0 ps; target 405.5 ps
  u_slice1/core_clk on delaynet_118_core_clk through 8 buffers, error +3.9 ps; target 407.1 ps
  u_slice2/core_clk on clknet_1_1_0_core_clk through 6 buffers, error +5.0 ps; target 411.1 ps
  u_slice3/core_clk on net13688 through 7 buffers, error +64.3 ps; target 404.6 ps
  clock pins at 405.4, 412.6, 417.3 and 468.9 ps slow; 227.5, 248.2, 260.5 and 303.6 ps fast

The east slice's chain is the shortest that the 60 um rule allows over its 390 um from the trunk,
and still arrives 64 ps late. The west slice's 16-buffer chain arrives 21 and 33 ps before the
pins of slices 1 and 2 at the fast corner, against 7 and 12 ps at SS, since its delay is mostly
buffers.

The tree itself: 1,952 leaf nets, 73 of them over 40 um (x plus y extent of their pins) and 28
over 80 um, up to 162 um, where a queue's registers stand in a row along the strip. On the fourth
pass's tree the registers sat 15 to 20 buffers below the port. One 86 um leaf took 151 ps at the fast corner on the
platform's estimate, and its registers missed hold by 87 ps against a neighbouring leaf's.

Detailed route (violations after each round)::

  fourth pass: 39,379  7,450  5,926  1,312  1,108  1,015  998  987
  fifth pass:  39,174  7,675  5,730  1,409  1,190  1,055  972  912

The eight rounds took 128 minutes on 14 threads, beside the fourth pass's signoff run and the own
checks. None of the 912 violations left lies at the slices' edge (694 in the fourth pass): all lie
at y = 15 to 45 um within the x ranges of the FIFO pairs, 506 at x = 300 to 350 um (u_fifo1's),
275 at 400 to 450 um (u_fifo2's), 119 at 100 to 200 um (u_fifo0's) and 12 at 600 to 650 um
(u_fifo3's), most of them spacing and shorts on M6 (233 and 113), the layer on which the stacks of
the FIFO band land.

Tried and dropped
-----------------

Splitting every leaf net over 40 um after the tree, each part driven by a copy of the leaf buffer
from its input net (99 buffers for 65 leaves), on this pass's placement in a scratch session: before
repair setup -149.4 ps and hold -149.5 ps (against -125.6 and -125.1 ps), after setup repair and on
the platform's estimate -80.4 and -188.3 ps (against -73.2 and -148.3 ps). The run was stopped
there and the change was not committed.

Final stage and GDS
-------------------

The threshold-voltage ECO took setup on the routed parasitics from -127.0 to -99.4 ps (TNS -21,128
to -13,609 ps); hold stays at -48.4 ps. The final report's worst setup path runs from
u_fifo3/head_index[1] to u_fifo0/occupancy[2] (-99.4 ps), through the merge's round robin. The GDS
merged (runs/tcc_top_final_5.png, layers up to M7).

Partial signoff run
-------------------

``signoff run signoff/tcc_top.toml --only parasitics,electrical,slack,clocks,ir,routing,lvs -j 10``
on this pass's GDS and database, from a folder whose build/tcc_top is this pass's build, with its
own --out and without --record (so no sign-off, and nothing in runs/signoff.csv)::

  OPEN  lvs          6 of 7 items passed, 1160 s
          fail shorts: 11 shorts: VDD to VSS to clknet_0_core_clk_regs to clknet_1_0_0_core_clk_regs,
               second_data[36] to u_fifo1/_00393_, ...
  PASS  electrical   25 of 25 items passed, 1205 s
  PASS  parasitics   3 of 3 items passed, 1211 s
  OPEN  slack        66 of 81 items passed, 1218 s
          fail setup/func/SS: -0.099446 ns (at least 0), u_fifo3/head_index[1]$_SDFFE_PN0P_/QN to
               u_fifo0/occupancy[2]$_SDFF_PN0_/D; 510 of 32731 endpoints miss, by 13.78 ns in all
          fail hold/func/SS: -0.028593 ns (at least 0), u_fifo2/slot_data[4][109]$_SDFFCE_PN0P_/QN to
               u_fifo2/slot_data[2][11]$_SDFFCE_PN0P_/SI; 9 of 32751 endpoints miss
          fail hold/func/FF: -0.032992 ns (at least 0), scan_in[16] to u_distributor/pin_data[13]$_SDFF_PN0_/SI;
               102 of 32751 endpoints miss, by 0.6909 ns in all

against the fourth pass's -157.5 ps setup, -39.6 ps hold and 32 shorts. One short joins VDD, VSS
and two clock nets of the register tree. The checks still running when this record was written
(clocks, ir, routing) are not reported here.

Later in the same run::

  FAIL  ir           3 of 4 items passed, 2367 s
          fail pending/*: nothing fails under the pending row tcc_top:ir: remove the row
          note: static, with ideal supplies: VDD at the 66 points of power.sources; VSS at the 171
                points of power.sources; VDD_SW at the 108 points of power.sources
  OPEN  clocks       25 of 32 items passed, 2808 s
          fail port_skew/func/SS/core_clk: 0.055093 ns (at most 0.04445), u_merge/out_beat[133]$_DFFE_PP_/CLK
               at 0.6902, mean 0.6351; 267 of 1073 port registers over
          fail slew/func/TT: 132.77 ps (at most 60), u_distributor/pin_data[204]$_SDFF_PN0_/CLK; 167 of 15539 pins over

Static IR (the tool's logs; maps by ``scripts/ir_maps.py`` in runs/tcc_top_ir_VDD.png,
tcc_top_ir_VDD_SW.png and tcc_top_ir_VSS.png): VDD 10.03 mV (1.43 %), VDD_SW 2.73 mV (0.39 %),
VSS 12.31 mV (1.76 %, worst at 327.8, 29.5 um, at u_fifo1's pair), all within 2.0 %; the pending
row for IR is removed. Port skew is worse than in the fourth pass (267 port registers over, against
4) and clock slew similar (167 pins over). The routing check had not ended when this record was
written.
