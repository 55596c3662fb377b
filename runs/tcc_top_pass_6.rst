tcc_top: sixth pass to GDS and its whole signoff run
===================================================

The machine of this pass had no build folder. The slice was built again first
(tcc_slice_signoff_4.rst, every figure equal to its second pass with the ECO), and the top was built
in a build folder of its own on the committed flow of c1235c5, which for the top is the flow of the
fifth pass (8012ddf). Two steps differ from a plain ``make top-gds``:

- The top's synthesis, floorplan and placement ran on the slice's LEF written from its placed
  database, which the Makefile allows (``TOP_SLICE_VIEWS``), and the clock tree and every later stage
  on the slice's timing views written from its tree-stage database (``make slice-views
  SLICE_VIEW_SOURCE=.../cts.odb``, one corner a session), so that the top could start while the slice
  was routed::

    make BUILD_DIR=<own build folder> TOP_SLICE_VIEWS=<tree-stage views> top-cts NUM_CORES=6
    make ... top-grt NUM_CORES=6; make ... top-route NUM_CORES=8; make ... top-final NUM_CORES=8
    make ... top-gds NUM_CORES=8            (after the slice's GDS)

- The tree-stage views put the slice's clock insertion at 270.0 ps slow and 171.3 ps fast (rise),
  against 267.9 and 160.8 ps in the final views, so the slices' registers stand 2 ps (slow) and 10 ps
  (fast) earlier than the top balanced them for. The LEF from the placed database differs from the
  final one in the height of its threshold-voltage obstructions (126.647 against 127.184 um), and
  signoff's ``macros`` check fails on exactly that (below).

Then ``signoff run signoff/tcc_top.toml --record -j 12`` ran on this database and the slice's final
files (23:32 to 00:20 UTC, about 48 minutes).

.. image:: tcc_top_final_6.png
   :width: 100 %

The picture is the GDS (``flow/scripts/gds_picture.py``, layers up to M7).

Flow figures
------------

From the stage reports (setup slack, TNS, hold slack; slow corner for setup, fast for hold)::

  place:                 +20.5 ps,         0 ps,   -2.2 ps, 62,547 cells (fifth pass +19.9, 62,706)
  cts_built:            -128.0 ps,  -14,125 ps, -155.0 ps
  cts_platform_rc:       -38.9 ps,     -257 ps, -174.9 ps
  cts:                   -36.0 ps,     -464 ps,   -2.3 ps, 78,915 cells (fifth pass -69.6, -87.6)
  global_route:         -108.5 ps,  -14,154 ps,  -20.1 ps, overflow 2 (4 gcells: 2 on M4, 2 on M6)
  global_route_repaired: -122.4 ps, -16,417 ps,  -24.6 ps, 78,944 cells (fifth pass -115.3, -50.0)
  vt_eco_input:          -85.2 ps,   -7,794 ps,  -17.9 ps
  final:                 -77.4 ps,   -1,010 ps,  -17.9 ps, SLVT 18.7 % (fifth pass -99.4, -48.4)

Hold repair after the tree inserted 1,391 buffers and ended at +10.0 ps on the platform's clock
estimate, where the fifth pass's stopped short at 7,227 (RSZ-0064). The global route left 2 gcells
of overflow, within the flow's allowance of 300; the fourth and fifth passes left none. Detailed
route in eight rounds, 83 minutes on 8 threads, beside other runs::

  sixth pass:  40,233  7,408  6,002  1,235  1,025  865  766  707
  fifth pass:  39,174  7,675  5,730  1,409  1,190  1,055  972  912

Slice clock pins (FLW-0778/0779, M3 estimate): 406.1, 400.5, 396.3 and 472.2 ps slow against
targets of 403.9, 399.1, 400.3 and 418.5 ps; the east slice is again late, by 53.6 ps.

Signoff
-------

Verdict::

  SIGNOFF FAIL tcc_top (not signed off): 21 passed; failed: macros; open: size, routing, drc, lvs,
  slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, placement, design, structure, bench, grid, equiv (with scan_en and test_mode at 0),
coverage, crossings, gatesim (22 of 22, so BIST passes in signoff's gate simulation of the final
top netlist), parasitics, electrical, corners, power (316.5 mW over the workload's steady windows,
each slice counted with the 57.05 mW of its own run), mutants, rtl, ir, exceptions, constrained,
sdc, goals. ``levels`` is open because the slice's own run is open (its slew row). The run wrote 20
figures to runs/signoff.csv (rows ``tcc_top``; setup -0.077395 ns, hold -0.017937 ns, 316.499 mW).

Timing (slack)::

  fail setup/func/SS: -0.077395 ns, u_fifo3/slot_flags[0][2]$_SDFFCE_PN0P_/QN to
       u_fifo0/occupancy[2]$_SDFF_PN0_/D; 57 of 32731 endpoints miss, by 1.016 ns in all
  fail hold/func/SS: -0.017937 ns, u_distributor/pin_data[147]$_SDFF_PN0_/QN to
       u_fifo0/flag_array[1][4]$_SDFFCE_PN0P_/SI; 8 of 32751 endpoints miss
  fail hold/func/TT: -0.014988 ns, same path; 32 endpoints miss
  fail hold/func/FF: -0.017483 ns, u_distributor/pin_data[406]$_SDFF_PN0_/QN to
       u_fifo3/flag_array[1][70]$_SDFFCE_PN0P_/SI; 135 of 32751 endpoints miss, by 0.6332 ns in all

slices_off, shift and bist fail on the same paths (shift on hold only). The worst setup path, from
signoff's report (func, SS), runs 470 um from the east FIFO through the merge's grant logic to the
west FIFO's occupancy count, and is launched 161 ps after its capture: its start register sits
below a clock gate of ``u_fifo3`` at 710.4 ps, its end register on the ungated tree at 549.8 ps::

                    0.0189    0.0013    0.7104 ^ u_fifo3/slot_flags[0][2]$_SDFFCE_PN0P_/CLK
     2    1.7786    0.0356    0.0683    0.7787 ^ u_fifo3/slot_flags[0][2]$_SDFFCE_PN0P_/QN
  ...
     2    3.2837    0.0362    0.0583    0.9479 v u_merge/_4858_/Y (OR4x1_ASAP7_75t_SL)
  ...
     2   22.7647    0.0344    0.0275    1.2910 v u_fifo0/place9146/Y (BUFx6f_ASAP7_75t_SL)
  ...
                    0.0128    0.0000    1.4856 ^ u_fifo0/occupancy[2]$_SDFF_PN0_/D
                    0.0357    0.0045    1.4388 ^ u_fifo0/occupancy[2]$_SDFF_PN0_/CLK
                             -0.0774   slack (VIOLATED)

The hold misses are scan-shift paths between neighbouring chain flops.

Clocks::

  fail slew/func/TT: 186.34 ps (at most 60), u_merge/skid_beat[256]$_SDFFE_PP0P_/CLK;
       194 of 15539 pins over
  fail port_skew/func/SS/core_clk: 0.067141 ns (at most 0.04445),
       u_merge/skid_beat[256]$_SDFFE_PP0P_/CLK at 0.6982, mean 0.6311; 22 of 1073 port registers over
  fail port_skew/func/TT/core_clk: 0.064574 ns; 1 of 1073
  fail port_skew/func/FF/core_clk: 0.063777 ns; 1 of 1073

The worst pin's net, ``net13520``, is driven by a long-wire buffer (``wire13524``, inserted by
``repair_clock_nets``) from ``clknet_leaf_1_core_clk_regs``, whose 13 registers stand between
x = 100 and 166 um while the buffer's 7 registers stand between x = 246 and 357 um: one leaf of the
tree spans 257 um. On the tree's M3 estimate (a scratch session on cts.odb with propagated clocks),
77 of the 2,150 nets that drive registers span over 40 um and 34 over 80 um, up to 196 um, while the
tree builder's clusters are set to 30 um; 310 register clock pins exceed 60 ps at the slow corner,
153 of them on the seven leaves that the FIFO macros' clock pins (25 fF each) were hung on, the rest
on the long leaves.

LVS (from the detailed-route violations)::

  fail shorts: 9 shorts: VDD to VSS to balance_net_2_1 to clknet_0_core_clk,
       u_fifo1/read_data[26] to u_fifo1/read_data[40], u_fifo1/net10208 to u_fifo1/read_data[33], ...

Macros::

  fail lef/tcc_slice: 12 differences from the LEF that the layout was made with: the obstructions
       on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, ...

Routing: 20 of 24 rule items fail, on the detailed route's violations, for example::

  fail rules/Cut_Short/V6: 10: VDD and clknet_0_core_clk at 415.564 32.031 um, VDD and
       clknet_3_2_0_u_fifo1/_05469_ at 331.929 32.031 um, ...
  fail rules/Metal_Spacing/M4: 100: VDD and balance_net_2_1 at 331.933 22.500 um, VDD and net13518
       at 158.776 22.500 um, ...

DRC (289 of the die's 1,444 windows): 12 of 15 rule items fail. M4.W.3 gives 1,442 zero-width
markers 0.096 um tall at a pitch of 0.384 um, every one over a counter RAM inside a slice (x and y
within the RAMs' outlines; the RAMs have no layout). M7.W.2 gives 287 at y = 54.9 to 55.3 um, just
above the slices' bottom edge, whose cause has not been read. The rest (M5.AUX.3 86, M6.AUX.3 80,
V5.S.1-2-3 44, M6.S.1 24, M6.S.2 12, M7.AUX.3 8, V6.S.1-2-3 8, M7.S.1 6, V6.W.1 6, M5.S.1 2) stand at
the FIFO macros' pin edges (x = 331.9 and 429.2 um) with the routing violations.

Static IR (signoff's ir, feed points of signoff/tcc_top_bumps.toml; maps by ``make ir-maps`` in
runs/tcc_top_ir_VDD.png, tcc_top_ir_VDD_SW.png and tcc_top_ir_VSS.png): VDD 10.01 mV (1.43 %),
VDD_SW 2.73 mV (0.39 %), VSS 12.27 mV (1.75 %, worst at 327.8, 29.5 um, at u_fifo1's pair), all
within the 2.0 % share. Size: 57,266 cells of the top's own logic, buffers and ties aside, against
36,000 (open).

Where the detailed-route violations lie
----------------------------------------

Of the 707 violations left (reports/detail_route_drc.rpt), 582 involve VDD or VSS, 686 lie over the
FIFO pairs (105 at x = 150 to 175 um over u_fifo0's east macro, 391 over u_fifo1's pair, 192 over
u_fifo2's pair, 18 over u_fifo3's), and 505 between y = 25 and 35 um, inside the band of 12.96 um
across each macro (y = 23.07 to 36.03 um) where the grid keeps its M5-to-M8 via stacks. By type:
M6 spacing 161, M4 spacing 100, M6 short 90, M5 spacing 63, M5 short 50, V5 cut spacing 40, M6
end-of-line keep-out 36, V6 cut spacing 30. The global route's guides (grt.odb) put 4 to 7 nets on
M6 in each 0.57 um gcell row over the macros below the band and 1 to 3 inside it, so the global
router already saw the band as crowded; the stacks' M6 and M7 pads and the M5 straps that cross the
macros' pin edges (x = 332.0 um for u_fifo1's west macro) leave the detailed router less room than
that. Not yet tried: keeping the stacks clear of the macros' pin edges, or lowering the global
router's M6 capacity over the band.

Own checks on this pass
-----------------------

- ``make scan-shift``: the slice's 4 chains alone, then the top's 24 (the slices' 1,032 or 1,033
  flops, the top's 2,210 or 2,211 and 62) shift with ``iso_en`` at 4'b0000 and 4'b1111; the self-test's broken copies fail as they must.
- ``make xprop``: no unknown at a control output after reset, none at a top output or always-on
  flop with the slices unknown and clamped; the clamps-open case fails as it must.
- ``make vt-share``: SLVT 25.23 % in the slice, 18.71 % in the top (limit 32 %).
- ``make slice-geometry``: 6 of 6.
- ``make ir-maps``: the maps above, and the slice's (0.14 % on VDD_SW and VSS).
- ``make flat-timing`` (sta on both final netlists and signoff's SPEF of each, 3 threads, 37
  minutes)::

    flat func       slow setup worst     -77.4 ps  TNS     -1010.2 ps  violating     55
    flat func       fast hold  worst     -17.5 ps  TNS      -646.5 ps  violating    142
    flat slices_off slow setup worst     -77.4 ps  TNS     -1010.2 ps  violating     55
    flat slices_off fast hold  worst     -17.5 ps  TNS      -646.5 ps  violating    142
    flat shift      slow setup worst     687.1 ps  TNS         0.0 ps  violating      0
    flat shift      fast hold  worst     -13.7 ps  TNS       -54.1 ps  violating     22
    flat bist       slow setup worst     -77.4 ps  TNS     -1010.2 ps  violating     55
    flat bist       fast hold  worst     -17.5 ps  TNS      -626.8 ps  violating    133

  The worst setup and hold equal signoff's; in shift mode the flat run reads -13.7 ps where
  signoff's FF corner reads -17.5 ps.

Trial for the next pass: a buffer for each macro's clock pins
-------------------------------------------------------------

From the sixth pass's placement, a scratch run of the tree stage in which each FIFO macro's clock
pins take a BUFx12f of their own beside the leaf buffer nearest them, on that buffer's input
(``MACRO_CLOCK_BUFFER``), gave (M3 estimate, propagated clocks, slow corner): register and macro
clock pins over 60 ps 157 against 310, the macros' own pins at 50.0 to 64.6 ps against 72 to 75 ps
(a larger buffer there is still to try); setup -35.5 ps and hold
-2.3 ps after the stage, with 2,021 hold buffers against 1,391. A second scratch run with the tree
builder's ``-balance_levels`` gave the same tree, figure for figure, and was dropped.

A third scratch run of the tree stage, from the same placement and with the macro buffers, split
every register leaf whose pins span over 60 um into groups of at most 30 um along the strip, each
group on a new buffer of the leaf's type at the group's centre, driven from the leaf buffer's input
(34 leaves, 51 buffers; scratch code, not committed). Against the run with the macro buffers alone
(M3 estimate, propagated clocks, before any repair): clock pins over 60 ps at the slow corner 39
against 161 (worst 132 against 161 ps), leaves over 80 um 8 against 34; but the registers'
arrivals spread further, to 630.7 to 851.5 ps against 630.8 to 758.1 ps at the slow corner (standard
deviation 22.4 against 20.5 ps), since a new buffer's input wire lengthens its parent's net. It
needs the new buffers balanced before it can serve.

