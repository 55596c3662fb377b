tcc_top static IR drop on the floorplan grid
============================================

Supply enters the block at 45 bumps on a 50 um pitch, 8 on VDD over the
strip, 15 on VDD_SW over the slices and 22 on VSS in both, checkered so that
every column over a slice feeds both of its nets. Each bump is modeled as the
points of its 16 um pad on the M9 stripes of its net under the pad. M9 is one
mesh over the whole die, 1.6 um stripes every 2.64 um with VSS on every other
stripe, placed so that each slice's centre line lies between a VSS and a
VDD_SW stripe. Over the slices, eight narrow M8 stripes fill each gap between
the slices' M6 pin pairs and via stacks drop from M9 onto the pins. In the
strip, M8 is a mesh of 0.48 um stripes every 0.54 um, fed from M5 pairs of
0.216 um every 1.35 um. The slice's own grid has M5 pairs of 0.216 um every
2.7 um under its M6 straps.

This run estimated the peak power of both levels from zero-delay simulations
of their netlists, rebuilt both grids, and checked the static drop of the
placed slice against the slice's share of 0.4 % and of the top's floorplan
grid against the top's share of 2.0 % (3 % at 1.25 times peak power is 2.4 %
at peak). It ran in a build folder of its own, on 4 pinned threads, as::

  make slice-place slice-views
  make -f Makefile -f flow/tcc_slice/ir.mk slice-ir
  make top-synth top-floorplan top-pdn top-ir top-place top-paths

The RTL is that of commit 2fcb1c0, unchanged up to 32a8ad2. The grid
scripts are those of the working tree on top of 32a8ad2 (``flow/tcc_slice/pdn.tcl``,
``flow/tcc_slice/ir.tcl``, ``flow/tcc_slice/ir.mk``, ``flow/tcc_top/pdn.tcl``,
``flow/tcc_top/ir.tcl``, ``scripts/bump_map.py``), and ``signoff/tcc_top_bumps.toml``
was regenerated from them for the new die of 760 x 181 um.

Power estimate
--------------

The figures are an estimate at the slow corner (SS, 0.63 V, 100 C) with the
clock at 889 ps, wires estimated from placement and a clock tree built in the
analysis session only. Glitches are not counted.

The activity comes from simulations of the netlists, not of the RTL. The
placed slice and the top's floorplan netlist (scan flops in, before repair)
were written out and run under Verilator in the project's own testbenches,
with cell models made by Yosys from the slow-corner Liberty files and the
testbenches' own models of the clock gate and the macros. A module bound into
each bench outside the repository wrote a SAIF file over a window, and every
cell output's toggle count became its ``set_power_activity``. The workload
test passed on both netlists. The slice's window is the bench's steady
windows of incompressible counters (630.7 to 2,507.4 ns, 2,111 cycles, four
nets offered a cycle and one word out every cycle). The top was measured
twice over 3,000 cycles. Its peak phase, every slice incompressible and the
output streaming, draws less than the measured windows of clustered traffic,
because the output then throttles the stream and the queues stand still. The
estimate takes the larger.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - How
   * - Slice logic
     - 20.1
     - pin by pin, of which the trial clock tree 5.0
   * - Slice counter RAMs
     - 14.4
     - 8 at 1.8 mW, by the plan
   * - Slice in all
     - 34.5, counted as 36.0 at the top
     - 
   * - Top logic, peak phase (31,541.7 to 34,208.7 ns)
     - 32.4
     - pin by pin
   * - Top logic, measured windows (20,000 to 22,667 ns)
     - 40.2
     - pin by pin, used
   * - FIFO macros
     - 9.6
     - 8 at 1.2 mW, by the plan. Their Liberty view gives 6.2 mW each
   * - Block
     - 194.5
     - VDD 50.5, VDD_SW 144.0, VSS both

At 0.63 V this is 80 mA on VDD, 229 mA on VDD_SW and 309 mA on VSS. The
previous check counted 371.9 mW: 121.9 mW of top logic at an input activity
of 0.5, which also held the FIFO macros' Liberty power of about 50 mW, and
60.1 mW a slice.

The flow cannot rerun the simulations, so ``ir.tcl`` of each level holds the
mean toggle rate of each unit's register and logic outputs from them and
scales it to the pin-by-pin power (by 1.3 in the slice and 1.25 in the top,
because unit means lose the weighting of the busiest nets towards the largest
loads). The scaled tables give 20.3 mW of slice logic and 40.9 mW of top
logic. Clock gates and the trial tree run at the clock's rate.

Slice grid
----------

Fed at its M6 pins, as sign-off feeds a block, the slice's drop sat in the
rail spans and in the via stacks from M2 up to M5, and its worst nodes were
the clock buffers and the densest logic of ``u_input``. The M5 pairs are now
0.216 um wide every 2.7 um, twice as wide and as dense. The old grid also
left 110 of the RAMs' M4 to M5 vias out (PDN-0110), the new one none. Both
rows below are the same placement and power (34.7 mW), the first with the
old grid put back in a scratch session. The check failed on it as it should
(FLW-0772).

.. list-table::
   :header-rows: 1

   * - Slice grid
     - VDD_SW (mV, %)
     - VSS (mV, %)
   * - M5 pairs 0.12 um every 5.4 um
     - 3.12, 0.50
     - 2.95, 0.47
   * - M5 pairs 0.216 um every 2.7 um
     - 1.22, 0.19
     - 0.98, 0.16

Global routing of the placed slice stays clean: M5 7.4 % used (capacity 12 %
lower), M6 17.6 %, no overflow.

The slice's M6 supply pins are now written as rows of 16 abutting shapes.
OpenROAD's analysis joins a block's current to the middle of each of its pin
shapes, so with whole bars the top's analysis drew every slice's current
through 90 um of each 0.288 um bar to the slice's centre line. That alone
made 10 to 17 mV of the slices' drop on VSS. The metal is unchanged.

Top grid
--------

The top's drop had three causes. The slices' current was lumped at their
centre lines as above. Each bump fed three straps of its own column, so
VDD_SW and VSS over a slice came from different columns 50 um apart, and the
centre line of each slice had one net close and the other far. In the strip,
each net's current runs along the strip to its bumps on M8 alone.

The changes, in the order in which they were tried, on scratch placements
with the pin-by-pin activities (the first on the previous die and netlist,
the others on this run's floorplan):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VDD_SW (%)
     - VSS (%)
   * - As committed
     - 2.31
     - 2.06
     - 4.18
   * - One M9 mesh on the slice centres, checkered sites over the slices, VDD on two strip sites in three
     - 2.00
     - 1.52
     - 2.96
   * - The same with the slices' pins in 16 shapes, VDD and VSS alternating over the strip
     - 1.67
     - 0.28
     - 1.90
   * - The same with the strip's M8 of 0.48 um every 0.54 um, sites checkered in all rows
     - 1.29
     - 0.27
     - 1.65

The flow's own run then added the strip's M5 pairs every 1.35 um, because
its trial tree placed leaf buffers whose current crosses the rails to the
nearest M5 strap (12.9 mV at one buffer on VSS with M5 every 2.7 um).

Over the strip, VDD can only come from the strip's row of sites, so it keeps
every other one. Over the slices VSS sits above the strip's VDD sites, from
where it also reaches the strip down its M9 stripes. The narrow M8 stripes in
the strip need only the minimum spacing and cover nine tenths of the layer,
but their via landings leave little of M6 across the strip. Global routing of
the previous top placement with both strip grids moved M6's use from 8.7 % to
3.5 % and M2 and M4 up by one and two points, with no overflow either way.

Results
-------

``make top-ir`` now passes. The report::

  Top logic 40.91 mW with a trial clock tree, 8 FIFO macros at 1.2 mW, slices at 36.0 mW each,
  supply 0.63 V, top's share 2.0 %

  net       sources   worst (mV) average (mV)  worst (%)   at 1.25x (%)
  VDD            66         7.13         2.82       1.13           1.41
  VDD_SW        123         1.74         1.55       0.28           0.34
  VSS           186         9.39         3.39       1.49           1.86

.. list-table::
   :header-rows: 1

   * - Net
     - Committed grid, old estimate (%)
     - Committed grid, this estimate (%)
     - New grid, this estimate (mV, %)
     - Worst node
   * - VDD
     - 2.29
     - 2.44
     - 7.13, 1.13
     - ``u_fifo0/u_ram_high``
   * - VDD_SW
     - 3.44
     - 2.06
     - 1.74, 0.28
     - ``u_slice0``
   * - VSS
     - 6.91
     - 4.19
     - 9.39, 1.49
     - ``u_fifo1/u_ram_low``

The middle column is the committed grid and bump map on the previous die
(753 x 180 um) and netlist, with this run's ``ir.tcl``. It failed the check as
it should (FLW-0843). Every net now keeps a quarter or more of its share
spare. The slices' drop on VSS is 2.3 to 2.8 mV and on VDD_SW 1.4 to 1.7 mV.
The worst nodes are the FIFO macros in the middle of the strip, which sit in
the densest part of the top's logic.

The maps show the drop of each instance, blue for none and red at the top's
share (12.6 mV), white above it. A slice, which the analysis sees as one
block, fills its outline with its own value. Pads are outlined in white for
the net's own sites and in grey for the others.

.. image:: tcc_top_ir_floorplan_VDD.png
   :width: 100 %

.. image:: tcc_top_ir_floorplan_VDD_SW.png
   :width: 100 %

.. image:: tcc_top_ir_floorplan_VSS.png
   :width: 100 %

Timing after the rebuilds
-------------------------

The slice placed with setup slack +0.1 ps (TNS 0) and hold -9.9 ps before
any tree, the same before and after its pins were cut. The top, synthesized on the
new slice views, placed with setup slack -39.2 ps and TNS -39.2 ps, within
the -45 ps target. The previous run's failing path, from
``u_regfile/slice_reset[3]`` to ``cnt_ready``'s flop, is gone with the RTL fix.
The one failing endpoint now is
``u_distributor/g_queue[3].running_local`` to ``u_regfile/queue_empty_q[3]``,
again a status bit that crosses the die from the east queue to the register
file on the west edge.

Estimated or unchecked
----------------------

* Every power figure is an estimate. The macros' power is the plan's, the
  clock tree is a trial tree, wires come from placement, and hold buffers and
  repair after the tree are not in.
* The unit tables in ``ir.tcl`` reproduce the simulated power only in sum.
  They must be measured again when the RTL changes much.
* The top's figure counts the slices at their own full-rate peak, which the
  top's traffic does not reach, and the top's logic at the measured windows.
* The analysis reads the slices as blocks, so the maps show one value a
  slice, and it joins a block's current to its pin shapes. The slice's pin
  shapes are cut to spread that current. How the sign-off command reads a
  block's current is not checked.
* The FIFO macros, whose Liberty view gives 6.2 mW each, are counted at the
  plan's 1.2 mW.
* Not run: the narrow strip M8 and its via landings have not been through
  detailed routing or DRC, and the cut pitches (0.078 um from M5 to M8,
  0.114 um from M6 and M8 to M9) are those of the earlier grid. 22 of the
  strip's M2 to M5 vias at x = 624.9 um were dropped by pdngen (PDN-0195).
  The top's floorplan stamp does not hash the slice's LEF, so the floorplan
  had to be forced to take the cut pins. Signoff's ``ir`` has not run.
