tcc_top: eighth pass, gates split by cluster, a delay behind the clock port, pin room at the FIFOs
================================================================================================

This pass ran ``make top-place``, ``top-cts``, ``top-grt``, ``top-route`` and ``top-gds`` in a build
folder of its own on the flow of 80f29a1, with the slice views of the slice's eighth pass, run A
(``TOP_SLICE_VIEWS`` at a copy of them; tcc_slice_pass_8.rst), at 14 threads for placement, 8 for
the tree and the global route, 12 for the detailed route and 8 for the final stage. The placement
ran twice, the second time after a settings change that it does not read, and gave the same figures
to the last digit.

What changed against the sixth and seventh passes, and why:

- Clock gates. The tree builder takes a clock gate for a macro: it clustered the gates by four
  within 360 um, on a tree of its own, and their registers hung on a second tree below each gate, so
  gated FIFO registers clocked about 160 ps after the ungated ones (the sixth pass's worst setup
  path). Each gate's registers are now split into groups of at most 20 within 30 um, each on an
  ICGx3 LVT gate of its own at the group's centre (345 gates became 1,513), the tree builder is
  given the clock roots alone, and gates are clustered as registers are. Gated and ungated
  registers then arrived at 614.5 and 612.1 ps (slow corner, M3 estimate).
- A delay behind the clock port. The east slice's clock pin is 717 um from the port, and no tap near
  it arrived early enough (54 ps late in the sixth pass, 111 ps late with a trunk to a root at the
  strip's centre, a scratch trial). Eight buffers between the port and the tree delay every register
  by 135 ps, and the slices' chains may start ahead of them. Port budgets count from the registers'
  mean arrival, so they are not moved.
- FIFO pin room. No rows within 6.48 um of either side of each FIFO macro, and no M5 straps from
  1 um inside each pin edge to 6.48 um outside it, so that the 208 M4 pins of each macro have tracks
  to turn onto. Early IR on this grid: VDD 1.69 %, VDD_SW 0.37 %, VSS 1.95 %.
- The slices' M6-to-M9 via stacks keep to four cut columns (M7.W.2), and the slices' counter RAMs
  are merged into the top's GDS as their LEF pins (M4.W.3).
- Global route must end without overflow by the router's own table (it was allowed 300 gcells), and
  the detailed router has up to 25 rounds.
- Hold margin 25 ps after the tree (10 before), with the output ports' buffers freed for hold repair
  and each scan input on a buffer of its own. The first tree stage of this pass stopped in hold
  repair (RSZ-3009, "insert_buffer failed", no loads) on the chain end that drives the kept buffer
  of ``scan_out[22]``.

Flow figures
------------

From the stage reports (setup slack, TNS, hold slack; slow corner for setup, fast for hold)::

  place:                  +14.6 ps,          0 ps,    -2.5 ps, 62,926 cells
  cts_built:             -282.5 ps,   -139,127 ps,  -150.9 ps, 64,454 cells
  cts_platform_rc:        -82.0 ps,     -4,015 ps,  -175.1 ps
  cts:                    -77.6 ps,    -17,703 ps,  -115.7 ps, 89,917 cells
  global_route:          -145.2 ps,    -39,778 ps,   -81.8 ps, overflow 0
  global_route_repaired: -127.8 ps,    -32,645 ps,   -77.4 ps, 89,941 cells
  detailed route:        40,236  8,134  6,115  949  693  629  549  466  392  346  238  153  135
                         124  101  78  78  74  70  70  70  35  34  34  34   (25 rounds, 71 min)
  vt_eco_input:          -125.4 ps,    -35,717 ps,   -75.2 ps
  final:                  -90.1 ps,    -12,282 ps,   -75.2 ps, 89,941 cells, SLVT 16.3 %

The detailed router ended its 25 rounds at 34 violations, against 707 after the sixth pass's eight
(912 in the fifth), and it was still gaining in the last rounds. 33 lie on M6 over the inner macros
of ``u_fifo1`` and ``u_fifo2`` (x = 323 to 346 and 412 to 419 um), every one inside the band across
each macro where the grid's M5-to-M8 stacks stand (y = 23.8 to 32.5 um), against VDD or VSS; the pin
edges themselves are clean. The next change is to keep the stacks off the macros' pin-side half.

Every check that reads the final netlist stopped at first: the buffers behind the clock port had the
names of their own output nets (``core_clk_delay0`` to ``7``), which a Verilog netlist cannot hold
(yosys: "Cannot add cell ... a signal with the same name"). ``runs/tcc_top_pass_8_rename.tcl``
renamed the eight buffers on the routed database, and the threshold-voltage ECO, the final stage and
the GDS ran again from it (the figures above are those of the second run; the first read -90.1 ps
and -74.5 ps). The flow now names the buffers apart (7416788).

Slice clock pins against their targets (FLW-0778, M3 estimate, slow corner): errors -1.5, -0.5,
+13.1 and +5.5 ps, targets 490.4, 467.3, 469.1 and 489.6 ps (sixth pass: +2.2, +1.4, -4.0 and
+53.6 ps). Setup repair after the tree ended at -60.8 ps on the M3 estimate (seventh pass -44.2 ps),
on ``u_fifo1/occupancy[2]``: the path from one FIFO's head through the merge's grant to another
FIFO's occupancy still binds once the gated registers are balanced.

Hold repair after the tree, on the platform's clock estimate, found 24,294 endpoints under its
margin, inserted 2,486 buffers and stopped at -114.3 ps (RSZ-0064). Its worst endpoints, and the
global route's, are the distributor's input registers::

  467.1  467.1   clock network delay (propagated)      <- reference pin of the input delay
    0.0  467.1 v input external delay
  ...
    0.3  538.6 v u_distributor/pin_data[202]$_SDFF_PN0_/D
  595.9  595.9   clock network delay (propagated)      <- capture
  -77.4   slack (VIOLATED)

The input delay counts from the register whose arrival lies nearest the mean, which in this tree is
a register below a gate. At the fast corner on global-route parasitics the registers on the ungated
tree arrive about 130 ps after it: the gates' tree and the registers' tree, which the tree builder
balances at the slow corner on its own estimate, do not track each other across corners.

Signoff
-------

``signoff run signoff/tcc_top.toml --record -j 10`` ran on this database and the slice's run A
files (07:20 to 08:00 UTC), in a checkout of 398b759, whose pending list held the rows of the sixth
pass but for size and macros, which pass here::

  SIGNOFF FAIL tcc_top (not signed off): 18 passed; failed: electrical, levels; open: bench,
  coverage, mutants, gatesim, routing, drc, lvs, slack, clocks

Passed: lock, size (57,266 cells of the top's own logic), placement, structure, design, grid, equiv,
crossings, macros (the slice LEF check passes: the pass was built on the views it was signed off
with), parasitics, corners, power, ir, exceptions, constrained, sdc, rtl, goals (outline 137,560 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass (recorded)
     - Eighth pass (recorded)
   * - Setup, SS
     - -77.4 ps, 57 endpoints
     - -90.1 ps, 415 endpoints
   * - Hold, FF
     - -17.5 ps, 135 endpoints
     - -95.8 ps, 1,197 endpoints
   * - Clock slew, TT
     - 186.3 ps, 194 pins
     - 177.0 ps, 101 pins
   * - Port skew, SS
     - 67.1 ps, 22 registers
     - 81.9 ps, 3 registers
   * - Detailed-route violations
     - 707 (eight rounds)
     - 34 (25 rounds)
   * - Shorts
     - 9
     - 17 (routing); LVS not traced
   * - DRC
     - 12 of 15 items, M4.W.3 1,442, M7.W.2 287
     - 4 of 6 items, M4.S.2 78, M6 16
   * - Static IR
     - VDD 1.43 %, VDD_SW 0.39 %, VSS 1.75 %
     - VDD 1.43 %, VDD_SW 0.00 %, VSS 1.61 %
   * - Power
     - 316.5 mW
     - 89.8 mW (slices not counted)

The slack, clock and routing items are read above. Slew (``electrical``) fails on 38 pins at SS, 49
at FF, worst 0.371 ns on the distributor's wires; the top's flow constraints have neither of the
slice's bounds. ``levels`` fails because no whole run of the slice judged run A's GDS; for the same
reason signoff counted no power for the slices, so the power figure and the VDD_SW drop here leave
the slices out (the sixth pass counted 57.05 mW for each). ``bench``, ``coverage``, ``mutants`` and
``gatesim`` are open on the ``reset_again`` run, which this RTL fails and the RTL after this pass
passes. LVS traced no connection: the GDS drew the slices' counter RAMs from their LEF pins, so the
slice cell differs from the slice's own GDS; that merge is reverted (2caf226), and DRC's M4.S.2
markers came from the same pins.

Own checks on this pass's final netlists (``make scan-shift xprop vt-share``, ``scripts/flat_timing.sh
--threads 3``, ``make ir-maps``): scan shift through all 24 chains at iso_en 4'b0000 and 4'b1111
passes; both four-state simulations pass, and the clamps-open case fails as it must; SLVT share
16.27 % at the top and 25.40 % in run A; flat timing reads setup -90.1 ps at slow in func,
slices_off and bist and hold -109.1 ps at fast (-98.6 ps in shift); the IR maps of the recorded run
are runs/tcc_top_ir_VDD.png, tcc_top_ir_VDD_SW.png and tcc_top_ir_VSS.png.

.. image:: tcc_top_final_8.png
   :width: 100 %
