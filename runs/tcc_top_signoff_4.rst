tcc_top: GDS and whole signoff run of the fourth pass
=====================================================

The fourth pass (grid of 8d55a8f, without M5-to-M8 via stacks over the FIFO macros; records in
tcc_top_route_4.rst) had a routed and final database, but its GDS merge had stopped. The cause was
a missing folder: ORFS's merge pipes its log through ``tee`` into its own log folder, which a build
folder copied from elsewhere lacks. The GDS rules of both levels now make that folder (378c954).
``make top-gds`` then merged the slices' GDS in 50 s, and this run was
``signoff run signoff/tcc_top.toml --record -j 4`` on it (11,828 s, most of it in drc and mutants).

Verdict::

  SIGNOFF FAIL tcc_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks;
  open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

Each failing check now has a row in signoff/pending with its figure and cause. ``levels`` is open
because the slice's own run is open (its slew row). The figures are in runs/signoff.csv (rows
``tcc_top``).

Passed
------

lock, placement, design, structure, grid, equiv (with scan_en and test_mode at 0), crossings,
bench, coverage, macros, parasitics, electrical, corners, power (315.9 mW over the workload's
steady windows, each slice counted with the 57.05 mW of its own run), gatesim (22 of 22, so BIST
passes in signoff's gate simulation of the final top netlist), rtl, exceptions, constrained, sdc,
mutants, goals.

Failed
------

Timing (slack)::

  fail setup/func/SS: -0.15748 ns (at least 0), u_fifo3/head_index[0]$_SDFFE_PN0P_/QN to
       u_merge/out_beat[250]$_DFFE_PP_/D; 389 of 32731 endpoints miss, by 16.68 ns in all
  fail hold/func/FF: -0.039556 ns (at least 0), scan_in[16] to u_distributor/pin_data[13]$_SDFF_PN0_/SI;
       45 of 32751 endpoints miss, by 0.3123 ns in all

The same two paths bind slices_off, shift and bist. The flow's final report read -157.5 ps and
-51.6 ps. The worst setup path, from the flow's final report::

                        0.0    0.0   clock core_clk (rise edge)
                      690.4  690.4   clock network delay (propagated)
               102.3    0.0  690.4 ^ u_fifo3/head_index[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     3    2.4   42.5   86.3  776.6 ^ u_fifo3/head_index[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
  ...
    60   57.4   16.8   24.2 1267.4 v u_merge/place9425/Y (BUFx16f_ASAP7_75t_SL)
               280.0   93.4 1360.8 v u_merge/_5244_/B2 (AO32x1_ASAP7_75t_SL)
  ...
                            1567.4   data arrival time
                      889.0  889.0   clock core_clk (rise edge)
                      547.9 1436.9   clock network delay (propagated)
                            -157.5   slack (VIOLATED)

The path is launched 142 ps after its capture (clock network 690.4 against 547.9 ps), and one
60-load net in it takes 93 ps of wire.

Clocks::

  fail slew/func/TT: 138.88 ps (at most 60), u_fifo3/data_q[60]$_SDFF_PN0_/CLK; 141 of 15539 pins over
  fail port_skew/func/SS/core_clk: 0.04721 ns (at most 0.04445), u_distributor/pin_data[406]$_SDFF_PN0_/CLK
       at 0.6516, mean 0.6044; 4 of 1073 port registers over

IR (static, 0.70 V, feed points from signoff/tcc_top_bumps.toml)::

  fail drop/VDD: 3.423 % (at most 2), 24 mV at u_fifo0/u_ram_high/u_macro (154.696, 29.472)
  error drop/VSS: power.sources: ['M9', 183.36, 134.1] lies on no wire of VSS
  error drop/VDD_SW: power.sources: ['M9', 180.72, 84.1] lies on no wire of VDD_SW

The VDD figure is that of a grid without stacks over the FIFO macros (its early IR read 4.09 %).
The bump map had put feed points on M9 stripes that the slice band does not have, next to the
channels; the grid script now leaves out every point that lies on no stripe of its net (30 points,
8012ddf), and signoff/tcc_top_bumps.toml is its output.

Routing and LVS: the 987 violations that the detailed route left (tcc_top_route_4.rst) give 20
failing rule items and 32 shorts, for example::

  fail rules/Lef58EolKeepOut/M5: 56 ... VDD and cin_data[123] at 67.152 52.132 um, ...
  fail shorts: 32 shorts: VDD to cin_data[111] to cin_data[136] to cin_data[36], ...

Of those violations, 694 lay within 3 um of the slices' south edge (y = 52.21 um): the strip's M5
straps ran up to 0.1 um below the slices' M4 and M5 pins there. Most of the rest lie over the FIFO
pair of u_fifo1 at x = 332 um.

DRC (289 of 1,444 windows)::

  fail rule/M4.W.3: 1442 of 'M4 vertical width may not be an even integer multiple of its minimum
       width' at (719.59, 147.63) in tcc_top, ...
  fail rule/M7.W.2: 296 of 'Max. horizontal width of M7 : 640nm' at (352.32, 54.88) in tcc_top, ...
  fail rule/M5.S.2: 98 of 'Min. vertical spacing between M5 : 40nm' at (332.36, 32.04) in tcc_top, ...

and seven more items over u_fifo1 and at the slices' edge. The M4.W.3 markers lie inside the
slices' outlines and the M7.W.2 markers over the slice band; their cause has not been read.

Size (open, listed before): 57,266 cells against 36,000, buffers and ties aside.

Own checks on this database
---------------------------

- Scan shift (``make scan-shift``): the slice's 4 chains and the top's 24 (16 through the slices,
  1,032 or 1,033 flops; 7 of the top's core_clk flops, 2,210 or 2,211; one of 62 on reg_clk) all
  shift, with iso_en at 4'b0000 and 4'b1111, on the routed netlists; the self-test's broken copies
  fail as they must.
- Four-state simulation (``make xprop``): after reset no control output is unknown and no top flop
  is unknown after the register reads (0 of 15,539); with the slices' outputs unknown and the
  clamps engaged, no output and no always-on flop is unknown; with the clamps open the check fails,
  as it must.
- SLVT share (``scripts/vt_share.py``): slice 25.23 %, top 18.68 %, against 32 %.
- IR maps (``make ir-maps``): the top's VSS and VDD_SW have no signoff output on this run, so the
  step fails; the slice's maps are those of tcc_slice_signoff_3.rst.

The layout picture of this GDS is runs/tcc_top_final.png.
