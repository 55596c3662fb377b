# Ophicleide-TCC

Ophicleide-TCC is the activity-counter compressor of an emulator trace chip. It takes the two 16-bit
counters of 8,192 emulated nets each window on a 512-bit valid/ready stream, codes every counter as
the zigzag-mapped difference from the previous window, collapses unchanged nets into run records,
and packs the records into a 256-bit valid/ready output with window headers. Four slices
(`tcc_slice`) on the switched rail VDD_SW each code 2,048 nets with eight 256x64 counter RAMs. The
always-on top (`tcc_top`) splits the stream, queues each slice's words in a FIFO of two 64x64
register files, merges them, and holds the register port, the memory test and the isolation clamps.
It is built in ASAP7 for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![tcc_top after placement: four slices in a row over the always-on strip](runs/tcc_top_place.png)

The picture is the first placement of the top (runs/tcc_top_place.rst). The later placements keep
the same arrangement, except that since the fourth pass both macros of each FIFO face the merge.

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The slice has been taken to GDS twice, its routed database of the
second pass then got a threshold-voltage ECO, and its last whole `signoff` run left only slew open.
The top's fourth pass has a routed database, GDS and a whole `signoff` run in every mode (FAIL:
routing, ir, drc, lvs, slack and clocks fail, each listed in `signoff/pending`; BIST passes in
signoff's gate simulation of both final netlists). Its figures come from the top's database of
8d55a8f (grid without via stacks over the FIFO macros), streamed by the GDS rule of 378c954, and
the slice's of 80d331a with the swaps of 2ca77eb, on the RTL of 433fec6; runs/tcc_top_signoff_4.rst
holds the run. A fifth pass of the top on the committed flow (8012ddf: grid with stacks in a band
across each FIFO macro, M5 straps ending 1.96 um below the slices, slice clock pins on buffer chains,
tree estimated on M3) has a routed and final database and GDS (runs/tcc_top_pass_5.rst): 912
detailed-route violations left, none at the slices' edge, flow setup -99.4 ps and hold -48.4 ps; a
partial signoff run on it (`--only` parasitics, electrical, slack, clocks, ir, routing, lvs, not
recorded) read setup -99.4 ps and hold -33.0 ps with 11 shorts. It has had no whole signoff run. `runs/runs.csv` gives each run's commit, and `runs/signoff.csv` holds the figures
that `signoff run --record` wrote.

![tcc_top GDS of the fourth pass, layers up to M7](runs/tcc_top_final.png)

RTL freeze: commit 433fec6, whose change registered every path between the register file and the
strip (the top's timing after placement, `tcc_top_place_grid` in runs/runs.csv, missed on such a
path). Later RTL changes need a reason from a report, a review or a failing test.

Outlines: `tcc_top` die 760 x 181 um, with the four slices in a row at y = 52.21 um (the two east
copies mirrored); `tcc_slice` 180.036 x 128.79 um (its LEF view).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, electrical open | runs/tcc_slice_signoff_3.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks passed; routing, ir, drc, lvs, slack, clocks failed (each in signoff/pending); size and levels open | runs/tcc_top_signoff_4.rst |
| Clock, top, signoff | 889 ps at SS, every mode | setup -157.5 ps (func, slices_off, bist at SS), hold -39.6 ps (FF, every mode) | runs/tcc_top_signoff_4.rst |
| BIST, top | passes in gate simulation | passed (signoff's gatesim on the final netlist, 22 of 22) | runs/tcc_top_signoff_4.rst |
| Power, top | | 315.9 mW over the workload's steady windows (signoff's power, slices at 57.05 mW each) | runs/tcc_top_signoff_4.rst |
| Clock, slice | 889 ps at SS, every mode | setup +7.3 ps (func and bist SS), hold +11.8 ps (FF) | runs/tcc_slice_signoff_3.rst |
| Slew, slice | 0.32 ns | 21 pins over at SS, 43 at FF (worst 0.339 ns), all on one 122-pin net; port buffers pass | runs/tcc_slice_signoff_3.rst |
| Slice flow, final | | setup +7.3 ps, hold +13.8 ps, 0 routing violations, 43,978 cells (17 swapped to SLVT by the ECO) | `tcc_slice_vt_eco_3` in runs/runs.csv |
| BIST, slice | passes in gate simulation | passed (signoff's gatesim on the final netlist, 24 of 24) | runs/tcc_slice_signoff_3.rst |
| Static IR, slice | 0.4 % share | 0.14 % (0.98 mV; signoff's ir, drawn by scripts/ir_maps.py) | runs/tcc_slice_signoff_3.rst |
| Power, slice | | 57.0 mW over the workload's steady windows (signoff's power) | runs/tcc_slice_signoff_3.rst |
| Scan, slice | every chain shifts | 4 chains of 1,032 or 1,033 flops, all pass (netlist of the second pass; the ECO swaps no flop) | runs/tcc_slice_signoff_2.rst |
| Clock, top (flow) | 889 ps at SS | fourth pass: placed +19.9 ps; after the tree -84.8 ps setup, -88.2 ps hold; global route -119.1 / -60.1 ps; final -157.5 / -51.6 ps. Fifth pass: after the tree -69.6 ps setup (TNS -1,451 ps against -7,182), -87.6 ps hold; global route after repair -115.3 / -50.0 ps; final -99.4 / -48.4 ps (partial signoff -99.4 / -33.0 ps) | `tcc_top_*_4b`, `tcc_top_*_5` in runs/runs.csv, runs/tcc_top_pass_5.rst |
| Clock balance, top | slices' flops with the top's | fourth pass: slice clock pins at 463.0, 322.2, 311.1 and 452.1 ps against targets of about 322 to 327 ps at SS; fifth pass, with buffer chains: 405.4, 412.6, 417.3 and 468.9 ps against 405.5, 407.1, 411.1 and 404.6 ps (east slice 64 ps late) | runs/tcc_top_route_4.rst, runs/tcc_top_pass_5.rst |
| Hold buffers, top | | fourth pass 6,287, fifth pass 7,227 after the tree; repair stopped short in both (RSZ-0064) | `tcc_top_cts_4b`, `tcc_top_cts_5` |
| Routing, top | no overflow before detailed route | fourth pass: none; detailed route 987 violations after eight rounds (78 minutes), 694 of them at the slices' south edge. Fifth pass: none; detailed route 912 after eight rounds (39,174 after the first), none at the slices' edge, all over the FIFO pairs | `tcc_top_grt_4b`, `tcc_top_route_4b`, `tcc_top_route_5`, runs/tcc_top_pass_5.rst |
| Static IR, top | 2.0 % share | fifth pass, signoff's ir (partial run, not recorded): VDD 1.43 %, VDD_SW 0.39 %, VSS 1.76 %, pass. The fourth pass's recorded run: VDD 3.42 % (grid without stacks over the FIFO macros), VSS and VDD_SW not run | runs/tcc_top_pass_5.rst, runs/tcc_top_signoff_4.rst, runs/tcc_top_ir_VDD.png, runs/tcc_top_ir_VDD_SW.png, runs/tcc_top_ir_VSS.png |
| Scan, top | every chain shifts, `iso_en` at both values | 24 chains (slices' 1,032 or 1,033, top's 2,210 or 2,211 and 62 flops) pass at 4'b0000 and 4'b1111, on the routed netlists of the fourth pass | runs/tcc_top_signoff_4.rst |
| Four-state, top | no unknown control output after reset; none with the slices unknown and clamped | both pass on the routed netlists of the fourth pass; the clamps-open case fails as it must | runs/tcc_top_signoff_4.rst |
| Throughput | 16 nets a cycle at records of 16 bits or less | 16.000000 at 15.08 bits a net over 64 windows | top bench `workload` |
| Throughput at exactly 16 bits | bound 15.9377 (headers) | 15.9377 | top bench `exact16` |
| One slice at 40 bits a net | bound 12.8 | 12.77 | top bench `heavy_slice` |
| Latency, incompressible | 11 cycles | 11 cycles | slice bench `workload`, signoff `bench_latency_cycles` |
| Cells, slice | 25,000 planned (limit file 50,000) | 37,902 synthesized, 43,978 routed | `make slice-synth`, `tcc_slice_final_2` |
| Cells, top's own logic | 12,000 planned (limit file 24,000) | 63,114 synthesized (RTL of 433fec6), over the 36,000 that the size check allows (open) | `make top-synth` |
| SLVT share | 32 % of cells at most | slice 25.23 %, top 18.68 % (final netlists, `scripts/vt_share.py`) | runs/tcc_top_signoff_4.rst |
| Mutants, coverage | 26 of 30, 14 of 20, 90 % | slice 30 of 30, 18 of 20, 99.6 % of lines; top 28 of 30, 16 of 20, 99.7 % of lines | CI `function_slice`, `function_top` |

![tcc_slice after detailed routing, M1 to M6](runs/tcc_slice_final.png)

## Closed and open

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at
433fec6), the self-checking benches (passing at both levels, with mutants and coverage in CI),
constraints for every mode, the signoff configurations, both levels placed on designed floorplans with
their power grids, the slice's clock tree, routing, ECO and GDS with three whole `signoff` runs, the
top's scan chains by clock branch, and the top's first routed database, GDS and whole `signoff` run
(not signed off).

Open, each listed in `signoff/pending` with its figure where signoff judges it:

- Slice slew (`tcc_slice:electrical`): 43 pins over the slew limit at FF, every one a load of
  `u_store/net6656`, a 122-pin net that repair left whole because its slew was within the margin on
  global-route parasitics. The SLVT twin of its driver gains 3 ps. Splitting it needs a re-route:
  `flow/common/eco.tcl` (buffers, resizing, re-route of the changed nets; not in the chain to the
  final stage) made the detailed router route the whole slice again (649,087 violations at 30 % of
  its first round) and was stopped. A fanout limit in the flow's own repair needs a new pass.
- Top timing (`tcc_top:slack`): setup -157.5 ps at SS, bound by the paths from one FIFO's head
  through the merge's round robin to the output register, which the routed tree launches 142 ps
  after their capture; hold -39.6 ps at FF on a top chain's scan input, which hold repair after the
  tree left. The routed clock nets ran on M2 to M4 (17, 26 and 25 mm, under 5 mm above), while the
  tree was built on an M5 estimate; the fifth pass builds it on M3's, which cut the TNS after the
  tree from -7,182 to -1,451 ps but gave the same WNS at global route (-126.7 ps before repair).
- Top clock tree (`tcc_top:clocks`): clock slew 138.9 ps at TT on 141 pins against 60 ps and port
  skew 47.2 ps against 44.5 ps. The tree builder leaves leaf nets up to 162 um long (73 of 1,952
  over 40 um) where the registers of a queue stand in a row along the strip, and builds the tree 15
  to 20 buffers deep (about 600 ps). A trial that split every leaf over 40 um after the tree (99
  buffers, on the fifth pass's placement, not committed) made hold on the platform's estimate worse
  (-188.3 against -148.3 ps before hold repair) and was dropped. The east slice's clock pin stays
  64 ps late: no chain from a tap arrives early enough over the 390 um from the trunk.
- Top IR: the fourth pass's recorded run failed (VDD 3.42 % on a grid without stacks over the
  FIFO macros; VSS and VDD_SW not run, feed points on no stripe). On the committed grid the fifth
  pass's partial run passes (VDD 1.43 %, VDD_SW 0.39 %, VSS 1.76 %), so its pending row is removed;
  a whole recorded run of that pass is still to come.
- Top routing, LVS and DRC (`tcc_top:routing`, `tcc_top:lvs`, `tcc_top:drc`): the fourth pass's
  987 detailed-route violations, 694 of them at the slices' south edge where the strip's M5 straps
  ended 0.1 um below the slice pins (they now end 1.96 um below), the rest over u_fifo1's pair, give
  20 rule items, 32 shorts and 10 DRC items; DRC also reports M4.W.3 inside the slices' outlines
  (1,442) and M7.W.2 over the slice band (296), whose cause has not been read. The fifth pass's
  detailed route left 912 violations, none at the slices' edge and all over the FIFO pairs, most on
  M6 where the FIFO band's stacks land (11 shorts in its partial signoff run).
- Size: the top's own logic is 63,114 cells, over the 36,000 that `signoff`'s size check allows for the
  planned 24,000 (`tcc_top:size`).
- The own checks of `make signoff` ran on the fourth pass's final netlists: scan shift (all 28
  chains, iso_en at both values), the four-state simulations (pass), the SLVT share (pass) and flat
  timing (`make flat-timing`: setup -157.5 ps in func, slices_off and bist at
  slow, hold -30.4 to -32.8 ps at fast in every mode, as signoff read); the top's IR maps of the fourth pass fail for want of signoff's VSS and VDD_SW output; those of
  the fifth pass's partial run are in runs/tcc_top_ir_*.png (`scripts/ir_maps.py`). `make
  signoff` has not been run end to end from a clean checkout.
- Weaknesses found: the fast-corner Liberty files of the cells (a later release than the slow ones)
  have arcs that the slow ones lack (STA-1111 warnings); one set of RC rules serves both corners;
  signoff's IR analysis is at 0.70 V, not the SS corner's 0.63 V; the slice's typical view is timed on
  placement parasitics, since the final stage writes SPEF for the slow and fast corners only; the
  global-route stage counts overflow from its congestion report, which read 2 where the router's
  table gave 15, so its check of the allowed overflow is weak; the flat timing script guesses the
  names of signoff's parasitics files, is pessimistic in bist mode and repeats the RAM's 10 % derate;
  the slice bench's admission model repeats the rule's constants; a BIST failure of a FIFO macro cannot
  be reached from the top bench; a second slice reset before the previous restart header has left the
  output skips windows (specified, not yet in the bench); the RAM and register file views are typical
  only, so every figure through them is an estimate; the top's global route would pass up to 300 gcells
  of overflow on to the detailed router; `repair_timing -max_iterations 400` after the top's tree did
  not stop its rounds at 400 (they ended at 1,018).

## Using the repository

You need the tools that the chip machine image provides: OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3,
and the `signoff` command, which is the project's sign-off and which this repository configures but
does not contain.

The test command is `bash .ci/run`. It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow through placement with its
floorplan and scan checks, the slice views and top synthesis, and `signoff run --early` at both
levels, and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make slice-place` | slice synthesized, floorplanned, gridded and placed in `build/tcc_slice/` |
| `make slice-gds` | the slice through clock tree, global route, detailed route, final database and GDS |
| `make slice-gds-picture`, `make top-gds-picture` | layout pictures of each level's GDS in runs/ |
| `make slice-views` | the slice's LEF and Liberty views for the top, one corner a session, from `final.odb` |
| `make top-place` | the top through placement in `build/tcc_top/` |
| `make top-ir` | static IR of the top's floorplan grid |
| `make top-gds` | the top from its clock tree to GDS, with the slices' GDS merged |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on `tcc_slice` then `tcc_top`, then the own checks: scan shift, four-state simulations, flat timing, SLVT share, slice geometry, IR maps |
| `python3 -m unittest discover -s model` | the reference model's tests |
| `python3 model/tcc_model.py bounds` | the throughput bounds |

`build/` may be a link to a folder elsewhere. Thread counts are set by `NUM_CORES` (8 by default); runs repeat exactly only at a fixed count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the slice, the top and the wrappers |
| `tb/`, `tests/` | testbenches, simulation models, unit benches and test vectors (`tests/cases/`, written by `model/gen_cases.py`) |
| `model/` | reference model and decoder |
| `constraints/` | SDC by level and mode |
| `flow/`, `upf/` | synthesis, scan, floorplan, grid and placement scripts, and the power intent |
| `signoff/` | signoff configurations, the locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |
