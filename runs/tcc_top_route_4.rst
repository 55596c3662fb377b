tcc_top: fourth pass, grid, FIFO pairs, reset synchronizer and clock estimate
===============================================================================

The third pass's detailed route took 64 minutes on 14 threads for its first round and left 79,131
violations, where the slice's took 22 minutes on 8 threads at 44,000 cells. This pass found the
causes on a window of the strip, changed the grid, the FIFO pairs, the reset synchronizer's place and
the clock estimate of the tree's repairs, and built the top again from its floorplan on 12 threads
(flow of the commit named in each section).

Detailed route of a window of the strip
---------------------------------------

A scratch session read the third pass's tree (``cts.odb``), removed every cell whose centre lies
outside x = 210 to 260 um (6,988 cells remain, under slice 1, where the placer had packed its
counter queue), routed it globally and ran two rounds of the detailed router on 8 threads (6 for the
second case). Only the layer adjustment differed:

.. list-table::
   :header-rows: 1

   * - Adjustment
     - After round 1
     - After round 2
     - Of them touching VDD or VSS
   * - 0.2 on M2 and M3, 0.1 above (third pass)
     - 6,296
     - 1,826
     - 856
   * - 0.45 on M2, 0.35 on M3, 0.1 above
     - 5,501
     - 1,308
     - 606

In the first case 627 of the 723 spacing violations were on M3, beside the landings of the grid's
via stacks from the M2 rails to the M5 straps::

  violation type: Metal Spacing
  	srcs: net:net12527 net:VSS
  	bbox = (215.9640, 25.3490) - (215.9820, 25.3630) on Layer M3

The strip's M5 pairs stood every 1.35 um, so a stack stood every 0.675 um along each rail, twice
as dense as in the slice. They now stand every 2.7 um as in the slice (baccb1d). The top's early IR
on the new floorplan grid (``make top-ir``) reads VDD 1.30 % and VSS 1.65 % at peak, against 1.13 %
and 1.49 % before, within the top's 2.0 %. The second adjustment is now the top's.

FIFO pairs
----------

The first build of this pass (placement density 0.45, the new grid and adjustment, FIFO pairs as
before) overflowed 133 gcells in global route (M4 25, M6 108), all over the two FIFO pairs at the
centre (x = 329 to 340 and 421 to 431 um, y = 16 to 50 um)::

  Horizontal congestion
  	srcs: net:head_data\[358\] net:u_merge/net9963
  	comment: capacity:1 usage:2 overflow:1
  	bbox = (431.4900, 15.9600) - (432.0600, 16.5300) on Layer -

and the stage stopped at its limit of 100. The two macros of a pair stood with their pins facing
out, so the read words of one macro of each centre pair crossed both macros on M6, the only layer
left over them, to reach the merge. Both macros of every pair now face the merge (mirrored west of
the centre), 8.64 um apart, so that the farther one's pins have a channel. With 6.48 um the rows in
the channel, 2.16 um wide, missed the M5 straps of VDD and the grid check failed (PSM-0069).

Reset synchronizer and the test bypass
--------------------------------------

The core reset synchronizer is fixed at the centre of the strip (380, 10 um) before global
placement, since its output resets registers along the whole strip and gates ``cnt_ready`` at the
centre pins. The flow SDC no longer times ``core_rst_n`` through the synchronizer's test bypass,
which no sign-off mode opens (functional modes hold ``test_mode`` at 0 and shift holds
``core_rst_n`` at 1). Placement after both: setup +20.2 ps, hold -2.8 ps, 62,573 cells.

Clock estimate of the tree's repairs
------------------------------------

On the third pass's tree, in a scratch session, the clock wires' estimate decided hold:

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Worst hold
     - Hold endpoints under 0
   * - M5 (the tree stage's)
     - +3.1 ps
     - 0
   * - The platform's (51 ohm per um)
     - -62.7 ps
     - 4,382
   * - Global route of the third pass
     - -66.4 ps
     - 6,579

The tree is still built and repaired for setup on the M5 estimate, but its hold repair now runs on
the platform's (``CTS_HOLD_PLATFORM_CLOCK_RC``), so that hold is repaired where the global route
will find it. A first try also repaired setup on the platform's estimate: from -149.0 ps (TNS
-35.0 ns) it ran at 2.5 s a round, reached -68 ps after 243 rounds in 10 minutes, and was stopped.

Placement and clock tree
------------------------

The top was built again from its floorplan (``make top-grt NUM_CORES=12``, flow of a63a5bc, with the
FIFO pairs facing the merge and the synthesized netlist of the third pass). Placement met setup
(+20.2 ps, hold -2.8 ps, 62,573 cells). The slices' clock buffers now stand beside their taps, and the
measured arrival moved them. The inner slices land within 14 ps of their targets, the outer ones no
closer than 130 ps after them, since no tap within 150 um of their pins arrives early enough::

  [INFO FLW-0782] Clock tree: u_slice1 pin +52.5 ps from its target, moved to delaynet_84_core_clk.
  [INFO FLW-0782] Clock tree: u_slice1 pin -39.4 ps from its target, moved to delaynet_86_core_clk.
  [INFO FLW-0782] Clock tree: u_slice1 pin +22.2 ps from its target, moved to delaynet_85_core_clk.
  [INFO FLW-0779] Clock tree: u_slice0 clock pin at 462.3 ps slow, 303.5 ps fast.
  [INFO FLW-0779] Clock tree: u_slice1 clock pin at 317.9 ps slow, 199.5 ps fast.
  [INFO FLW-0779] Clock tree: u_slice2 clock pin at 310.9 ps slow, 207.3 ps fast.
  [INFO FLW-0779] Clock tree: u_slice3 clock pin at 452.0 ps slow, 294.6 ps fast.

against targets of 327.3, 327.1, 325.2 and 321.7 ps. The first try of this pass put each buffer at
the slice's pin, where its tap carried the whole wire; on the root it delayed every register by
about 140 ps (slice 3 at 709.8 ps).

.. list-table::
   :header-rows: 1

   * - Step (estimate)
     - Setup
     - Hold
     - Cells
   * - Tree built (M5)
     - -107.6 ps
     - -108.8 ps
     - 66,459
   * - Setup repaired (M5, 1,018 rounds)
     - -39.1 ps
     -
     -
   * - Same, on the platform's estimate
     - -68.3 ps
     - -156.0 ps, 9,748 endpoints
     - 66,516
   * - Hold repaired (platform), stage end
     - -64.3 ps
     - -79.1 ps
     - 80,127

Hold repair inserted 2,786 buffers and stopped with RSZ-0064 at -82.1 ps on a scan input of the
distributor's pin registers. Setup is bound by the paths from one FIFO's head through the merge's
round robin to another FIFO's occupancy and to the output register. Both misses go on to the routed
top.

Global route
------------

The stage's first run on this tree was stopped after 35 minutes: with overflow left after its ten
rounds, the global router took the wide rule off one clock net at a time and routed again, six
times (``GRT-0273``). The stage now takes the rules off the 708 clock nets that carry them before it
routes (``GRT_CLOCK_NDR``, 40f1144)::

  [INFO FLW-0864] Global route: non-default rules taken off 708 nets.
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             1263553        426284           33.74%             1 /  0 /  6
  M6              900644         41494            4.61%             2 /  0 / 222
  Total          6269264       1211140           19.32%             3 /  0 / 228
  [INFO FLW-0860] Global route: overflow 223, allowed 300.

All 196 gcells of the report lie over the two FIFO pairs at the centre (x = 320 to 350 and 410 to
440 um), on the FIFOs' read words (``u_fifo1/read_data``, ``u_fifo2/read_data``) and their head
slots' outputs to the merge (``head_data``, ``second_data``): the placer put part of each FIFO's head
logic on the far side of its macros, so those words still cross them on M6. The limit was raised to
300 so that the detailed router starts within the session. On the global route's parasitics, with
setup and hold repair skipped: setup -112.5 ps, hold -75.9 ps, 80,177 cells.

The grid's via stacks from M5 to M8 left few M6 tracks over the macros. A grid built with M6 and M7
obstructed over each FIFO macro while pdngen runs (8d55a8f) has no via on M5, M6 or M7 inside the
macros' outlines, where the previous one had 650 of each on VDD (a count by script on both
``pdn.odb``), and passes the grid check. It was not yet placed and routed when this record was
written.

Detailed route
--------------

The detailed route (``make top-route NUM_CORES=14``, flow of 40f1144, at most eight rounds) started
from this global route at 08:05 UTC, beside a CI run and the placement of the new grid in another
build folder. Its first round::

  [INFO DRT-0199]   Number of violations = 44914.
  [INFO DRT-0267] cpu time = 05:59:34, elapsed time = 00:37:42, memory = 19967.90 (MB), peak = 23642.44 (MB)

against 79,131 violations in 64 minutes in the third pass. Its second round left 11,997 in 26
minutes (the slice's second left 5,055 of 21,581)::

  [INFO DRT-0199]   Number of violations = 11997.
  [INFO DRT-0267] cpu time = 04:53:03, elapsed time = 00:25:49, memory = 20557.32 (MB), peak = 24675.58 (MB)

The third round left 10,485, and the run was stopped at 09:38 UTC in its fourth, since the grid
below had cleared the global route's overflow and is the one to route.

Grid without stacks over the FIFO macros
----------------------------------------

The top was built again from its floorplan in another build folder on 4 threads (flow of 8d55a8f,
``make BUILD_DIR=... TOP_SLICE_VIEWS=build/tcc_slice top-grt NUM_CORES=4``), beside the detailed
route above, and that folder then became the top's build folder::

  [INFO FLW-0750] place: setup slack 19.9 ps, tns 0.0 ps, hold slack -2.1 ps, cells 62706, ...
  [INFO FLW-0750] cts: setup slack -84.8 ps, tns -7182.0 ps, hold slack -88.2 ps, cells 79153, ...
  [INFO FLW-0864] Global route: non-default rules taken off 708 nets.
  M6              910447         51942            5.71%             0 /  0 /  0
  Total          6283313       1174657           18.69%             0 /  0 /  0
  [INFO FLW-0860] Global route: overflow 0, allowed 300.
  [INFO FLW-0750] global_route_repaired: setup slack -119.1 ps, tns -14719.8 ps, hold slack -60.1 ps, cells 79171, ...

Global route has no overflow. The tree and its balance came out as before (slice pins at 463.0,
322.2, 311.1 and 452.1 ps), and hold repair inserted 6,287 buffers before it stopped (RSZ-0064).
The detailed route of this database (14 threads, at most eight rounds) started at 09:42 UTC.

Its first round left 39,379 violations in 19 minutes, with the machine to itself.

IR drop of the grid without stacks over the FIFO macros
-------------------------------------------------------

The early IR of that grid (``make top-ir``, one thread, after the global route) fails::

  net       sources   worst (mV) average (mV)  worst (%)   at 1.25x (%)
  VDD            66        25.75         3.50       4.09           5.11
  VSS           186        25.32         3.46       4.02           5.02
  [ERROR FLW-0843] IR: drop on VDD, VSS exceeds the top's share of 2.0 % at peak power.

The worst nodes are the eight FIFO macros, whose current (counted at each macro's centre) now runs
up to 14 um along the M5 straps to the nearest stack. Stacks kept in a band across the middle of
each macro (``FIFO_STACK_BAND``, grids built and analysed in a scratch folder):

.. list-table::
   :header-rows: 1

   * - Band
     - VDD
     - VSS
     - M6 over a macro left to signals
   * - whole macro (a63a5bc)
     - 1.30 %
     - 1.65 %
     - little
   * - none (8d55a8f)
     - 4.09 %
     - 4.02 %
     - all
   * - 3.24 um
     - 2.38 %
     - not read
     - 88 %
   * - 8.64 um
     - 1.83 %
     - 2.05 %
     - 69 %
   * - 12.96 um
     - 1.66 %
     - 1.86 %
     - 54 %

The band is now 12.96 um (the grid of the next build). The detailed route above runs on the grid
without stacks, so its database carries the 4 % drop at the FIFO macros; whether the words that
cross the macros fit the 54 % of M6 that the band leaves was not yet seen in a global route.

Detailed route and final database (grid without stacks over the FIFO macros)
---------------------------------------------------------------------------

The detailed route of the database of 8d55a8f ended its eight rounds at 11:00 UTC (78 minutes on
14 threads) with 987 violations left: 39,379, 7,450, 5,926, 1,312, 1,108, 1,015, 998 and 987 after
each round. The threshold-voltage ECO and the final stage ran (final setup -157.5 ps, hold -51.6 ps
on the flow's report, 79,171 cells). The GDS merge (the flow's KLayout step) then stopped with an
error after 32 seconds, after its check for orphan cells passed; its cause was not read, so there is
no GDS and no signoff run of this database. It also carries the 4 % IR drop at the FIFO macros above.
