tcc_top: clock tree balanced to the slices' insertion delay
============================================================

The top's first tree (``tcc_top_cts_early`` in runs.csv) put the slices' clock pins 430 ps after
the top's registers at the fast corner, and its hold repair (-357 ps) grew the cell area by a
quarter, after which global route ended with 36 overflows. The tree stage now takes the slices'
clock pins off the clock net while the tree is built, as it does for the FIFO macros. It then drives
each from a new ``BUFx12f`` on the tree net whose arrival, plus the slice's insertion delay
(``max_clock_tree_path`` of its slow view) and 20 ps for the buffer, best meets the mean arrival of
the top's registers under that slice, a tap's distance from the pin counting 0.2 ps a micron.

Trial on early views
--------------------

A trial (not committed as a stage, output in a scratch folder) ran the new stage on the top placed
on early slice views, written from the placed slice without a tree, with the insertion delay set by
hand to 175 ps. The top's registers arrive late at the slow corner::

  [INFO FLW-0778] Clock tree: u_slice0/core_clk on clknet_3_0_1_core_clk through balance_buffer_0;
                  registers under it at 596.8 ps, insertion 175.0 ps, target 421.8 ps.
  [INFO FLW-0779] Clock tree: u_slice0 clock pin at 652.5 ps slow, 394.6 ps fast.

The slice pins came 230 ps after their targets because an early view's clock pin carries the whole
unbuffered clock net (359 fF); the final view's pin has 11.5 fF. The register latency itself comes
from three repair buffers on the 380 um from the west clock pin to the tree's root (160 ps to the
root), and from the tree builder's balancing of the gated branches against the free ones: the
register tree starts behind five delay buffers, and each gated group has a tree of its own behind
its ``ICGx1``.

Runs on the final slice views
-----------------------------

The first run read the insertion delay as 667.6 ps, because a non-greedy pattern turned greedy in
Tcl's regular expressions and took a value from a later arc. Every target fell before the clock's
root, the slices were driven from the trunk at 161 to 738 ps, and the run was stopped after the tree
(hold -239.1 ps). The parser was fixed in 02b0749 and reads 273.4 ps.

The second run (commit 02b0749, 8 threads)::

  [INFO FLW-0778] Clock tree: u_slice1/core_clk on clknet_1_0_2_core_clk through balance_buffer_1;
                  registers under it at 604.3 ps, insertion 273.4 ps, target 330.9 ps.
  [INFO FLW-0779] Clock tree: u_slice0 clock pin at 416.4 ps slow, 260.0 ps fast.
  [INFO FLW-0779] Clock tree: u_slice1 clock pin at 359.0 ps slow, 214.2 ps fast.
  [INFO FLW-0779] Clock tree: u_slice2 clock pin at 394.1 ps slow, 236.1 ps fast.
  [INFO FLW-0779] Clock tree: u_slice3 clock pin at 406.5 ps slow, 254.2 ps fast.
  [INFO FLW-0750] cts_built: setup slack -99.8 ps, tns -17535.2 ps, hold slack -88.1 ps, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (94aa4ca, early views)
     - This tree (02b0749, final views)
   * - Slice clock pins against their target
     - 430 ps after the registers at the fast corner
     - 28 to 74 ps after the target at the slow corner
   * - Setup, hold after the tree, before repair
     - -180 ps, not recorded
     - -99.8 ps, -88.1 ps
   * - Setup, hold after repair
     - -36.0 ps, -357.1 ps
     - -9.4 ps (TNS -241.7 ps), -63.1 ps
   * - Hold buffers, cells after the stage
     - not recorded, 13,054.8 um2 of cells
     - 13,975, 80,459 cells and 12,283.4 um2
   * - Stage time
     - about 2 hours
     - 70 minutes (tree 8, setup repair 52, hold repair 10)

The slice pins land 28 to 74 ps late because the 20 ps allowed for the balance buffer leaves out
the wire from the tap to the pin, and the distance cost favours a near tap over an exact one. The
hold repair covers the difference on the paths into the slices.

Hold after repair
-----------------

Hold repair found 14,420 endpoints below its 10 ps margin at the fast corner and ended with 13,975
buffers and -63.1 ps (RSZ-0064). Nearly all of them are scan inputs. The chains are stitched by
location, so a chain steps between flops of different clock gates' trees, and those branches arrive
up to 100 ps apart at the fast corner::

   338.1  338.1   clock network delay (propagated)
     0.0  338.1 ^ u_distributor/g_queue[1].g_entry[6].entry_value[126]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    27.8  365.9 v u_distributor/g_queue[1].g_entry[6].entry_value[126]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    14.4  380.3 v hold13668/Y (BUFx2_ASAP7_75t_R)
     0.0  380.4 v u_distributor/pin_data[239]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
   436.8  436.8   clock network delay (propagated)
          -63.1   slack (VIOLATED)

The fixes that follow from this are to stitch each clock gate's flops next to each other in the
chain, so that a chain crosses between branches only once per group, and to balance the gated
branches against the free register tree. Neither has been made yet. Global route of this tree
ran for 40 minutes (8 threads) without reaching its first report, the congestion iterations
included, and was stopped so that the work could land. Whether it overflows is not known.
