tcc_top: third pass, from placement to detailed route
=====================================================

This pass placed the top again on the final slice views (synthesis, floorplan and grid unchanged
from 02b0749), built its tree and routed it globally, on 8 threads except where said. The
flow is that of 2ca77eb for placement and the tree and of 592f791 for global and detailed route. The
detailed route ran on 14 threads and was stopped in its second round.

Scan chains by clock branch
---------------------------

The second pass stitched the top's chains by location alone, so nearly every shift path stepped
between two clock gates' subtrees, up to 100 ps apart, and hold repair after the tree added 13,975
buffers. The chains now take the flops of one clock net (a clock gate's output, or the free
register tree cut into pieces of 200) one after the other, each group ordered as a U, the groups
by the x of their centre::

  [INFO FLW-0851] Scan: 15473 flops in 360 clock groups from bit 16.
  [INFO FLW-0850] Scan: chain 16 has 2210 flops and steps between clock nets 16 times.
  [INFO FLW-0850] Scan: chain 17 has 2210 flops and steps between clock nets 76 times.
  ...
  [INFO FLW-0850] Scan: chain 23 has 62 flops and steps between clock nets 0 times.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (02b0749)
     - This pass (2ca77eb)
   * - Setup, hold after the tree, before repair
     - -99.8 ps, -88.1 ps
     - -102.5 ps, -101.0 ps
   * - Hold endpoints, hold buffers
     - not recorded, 13,975
     - 4,635, 3,389
   * - Setup, hold after repair (placement parasitics)
     - -9.4 ps, -63.1 ps
     - +0.7 ps, +5.1 ps
   * - Cells
     - 80,459
     - 72,867

The slices' clock pins land where they did in the second pass, 26 to 89 ps after their targets::

  [INFO FLW-0778] Clock tree: u_slice0/core_clk on clknet_1_0_2_core_clk through balance_buffer_0;
                  registers under it at 605.2 ps, insertion 273.4 ps, target 331.9 ps.
  [INFO FLW-0779] Clock tree: u_slice0 clock pin at 416.5 ps slow, 260.0 ps fast.
  [INFO FLW-0779] Clock tree: u_slice1 clock pin at 359.0 ps slow, 214.2 ps fast.
  [INFO FLW-0779] Clock tree: u_slice2 clock pin at 358.0 ps slow, 213.4 ps fast.
  [INFO FLW-0779] Clock tree: u_slice3 clock pin at 413.0 ps slow, 257.1 ps fast.

Global route
------------

The second pass's global route ran 40 minutes without a result. Its database, routed again in a
scratch session (4 threads), was still removing overflow after 55 minutes, in a second series of
rounds without the clock's wide rules, and was stopped. On this pass's tree, two rounds in a scratch
session gave, with the platform's adjustment of 0.25 on every layer::

  M2   15   M3   2   M4  117   M5   6   M6  271   M7   0   total 411

every gcell of it between x = 320 and 440 um, at the two FIFO pairs of the strip's centre, most in
gcells of capacity 0 or 1 beside and over the macros, whose obstructions and M4 pins leave only M6
for the words that cross them. With 0.2 on M2 and M3 and 0.1 above, two rounds left 92 (M4 19, M6
72). The stage run with that adjustment did not clear it in 30 rounds and 30 more without the wide
rules, and was stopped. The stage now routes through up to 100 gcells of overflow at the top
(``GRT_ALLOWED_OVERFLOW``) with 10 rounds a series; its final table::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1201090        340609           28.36%             0 /  0 /  0
  M4             1230375        340646           27.69%             1 /  0 /  7
  M6              718650         25138            3.50%             1 /  0 /  8
  Total          6183191       1146073           18.54%             2 /  0 / 15

The stage's own count from its congestion report read 2, not the table's 15, because the report
lists fewer gcells than the router's table counts: the count is a weak check.

Timing on global-route parasitics, and why repair was skipped
-------------------------------------------------------------

Setup read -412.0 ps and hold -65.4 ps once routed globally, against +0.7 and +5.1 ps after the
tree. The setup misses (a scratch session of two rounds and ``report_checks``) are the core reset's
tree: from the synchronizer at the strip's west end, through 11 buffers with up to 81 ps of wire
each, to the synchronously reset queue flops across the strip, whose clocks arrive 100 ps before
the synchronizer's::

  u_core_reset/u_stage1/CLK                  714.4 ps
  u_core_reset/_4_/Y (AO21x2)                839.9
  place11021/Y (BUFx24, 48 loads)           1019.8
  u_distributor/place11014/Y (58 loads)     1486.8
  u_distributor/pin_data[484]/D             1654.1   required 1502.1   slack -152.0 ps

and -412 ps on the same tree from ``core_rst_n`` through the synchronizer's test bypass, which only
the flow's SDC leaves open (``test_mode`` free). Setup repair at this stage stayed at -346 ps on
the port ``cnt_ready`` for 130 rounds over 1,579 endpoints and was stopped; hold repair found
6,579 endpoints and mended about one every 4.6 seconds, and was stopped. Both are skipped at the
top (``GRT_REPAIR_SETUP``, ``GRT_REPAIR_HOLD``), so the routed top carries these misses to signoff.
The reset tree needs the synchronizer near the queues, or a pipelined reset, which is an RTL change.

Detailed route
--------------

The detailed route (``make top-route NUM_CORES=14``, flow of 592f791, at most 20 rounds) started
from this global route at 01:21 UTC. Its log::

  [INFO DRT-0199]   Number of violations = 79131.
  [INFO DRT-0267] cpu time = 12:48:36, elapsed time = 01:04:01, memory = 24791.19 (MB), peak = 29454.86 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 10% with 79131 violations.
      elapsed time = 00:06:36, memory = 28006.88 (MB).

      Completing 20% with 72068 violations.

The slice's first round, at 44,000 cells, ended with 21,581. The second round ran at about 10
minutes for each tenth, so the 20 rounds could not end, and a GDS and a whole signoff run follow,
within the session; the run was stopped at 02:52 UTC, 20 % into the second round. No routed
database, GDS or signoff run of the top came from this pass.

Scan shift on the global-route netlist
--------------------------------------

The netlist written from the global-route database (``write_verilog`` in a scratch session, with the
final slice netlist in each copy) went through the project's scan shift simulation::

  python3 scripts/scan_shift.py --slice build/tcc_slice/final.v --top top_grt.v --level both

Every one of the 24 chains shifted with ``iso_en`` at 4'b0000 and at 4'b1111 (48 runs), after the
slice's four chains alone::

  iso_en_0000 chain  0: length  1032,  3423 bits checked, PASS
  iso_en_0000 chain 16: length  2210,  2245 bits checked, PASS
  iso_en_0000 chain 23: length    62,  4393 bits checked, PASS
  iso_en_1111 chain 16: length  2210,  2245 bits checked, PASS
  scan shift: PASS, 0 failures (572 s)

Chains 16 to 22 hold 2,210 or 2,211 of the top's core_clk flops and chain 23 its 62 reg_clk flops;
chains 0 to 15 run through the slices (1,032 or 1,033 flops each) and their output clamps. The
routed netlist will differ from this one only by the router's repairs, which this pass skipped.
