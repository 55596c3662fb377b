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
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), the guide for chip integration is
[doc/integration.rst](doc/integration.rst), and the hand-off views are listed in
[doc/views.rst](doc/views.rst).

## Status

The design is not signed off. The slice has been taken to GDS twice, its routed database of the
second pass then got a threshold-voltage ECO, and its whole `signoff` runs leave only slew open; on
a machine with an empty build folder it was built again from the committed files with every stage's
figures and its recorded signoff figures unchanged (runs/tcc_slice_signoff_4.rst). The top's sixth
pass, built on this machine on the committed flow of c1235c5, has a routed database, GDS and a
whole `signoff` run in every mode, recorded (runs/tcc_top_pass_6.rst): SIGNOFF FAIL, 21 checks
passed; `macros` fails because the top was placed on the slice's LEF from its placed database, whose
threshold-voltage obstructions are 0.54 um shorter than the final LEF's; slack, clocks, routing,
drc, lvs and size are open, each listed in `signoff/pending`; BIST passes in signoff's gate
simulation of both final netlists; static IR passes (VDD 1.43 %, VDD_SW 0.39 %, VSS 1.75 %). Its
figures: setup -77.4 ps and hold -17.9 ps, 707 detailed-route violations over the FIFO macros, 9
shorts, clock slew 186.3 ps on 194 pins, port skew 67.1 ps. The earlier passes' records stay in
runs/ (the fourth's whole run in runs/tcc_top_signoff_4.rst, the fifth's partial run in
runs/tcc_top_pass_5.rst). The figures of this README come from the runs of commit c1235c5's flow
unless a row names another. `runs/runs.csv` gives each run's commit, and `runs/signoff.csv` holds
the figures that `signoff run --record` wrote.

A seventh pass, `make top-gds` on the slice's final views with the macro clock buffers of 1f11350
(runs/tcc_top_pass_7.rst, partial signoff run, not recorded), passed the slice LEF check, read setup
-63.6 ps and hold -29.0 ps, left 880 detailed-route violations, and put 114 pins over the clock slew
limit (194 in the sixth pass); its database was not kept.

![tcc_top GDS of the sixth pass, layers up to M7](runs/tcc_top_final_6.png)

RTL freeze: commit 433fec6, whose change registered every path between the register file and the
strip (the top's timing after placement, `tcc_top_place_grid` in runs/runs.csv, missed on such a
path). Later RTL changes need a reason from a report, a review or a failing test.

Outlines: `tcc_top` die 760 x 181 um, with the four slices in a row at y = 52.21 um (the two east
copies mirrored); `tcc_slice` 180.036 x 128.79 um (its LEF view).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, electrical open | runs/tcc_slice_signoff_4.rst (rebuilt; same as runs/tcc_slice_signoff_3.rst) |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks passed; macros failed; size, routing, drc, lvs, slack, clocks and levels open (each in signoff/pending) | runs/tcc_top_pass_6.rst |
| Clock, top, signoff | 889 ps at SS, every mode | setup -77.4 ps (func, slices_off, bist at SS; fourth pass -157.5 ps), hold -17.9 ps (SS), -17.5 ps (FF, 135 endpoints; fourth pass -39.6 ps) | runs/tcc_top_pass_6.rst |
| BIST, top | passes in gate simulation | passed (signoff's gatesim on the final netlist, 22 of 22) | runs/tcc_top_pass_6.rst |
| Power, top | | 316.5 mW over the workload's steady windows (signoff's power, slices at 57.05 mW each) | runs/tcc_top_pass_6.rst |
| Clock, slice | 889 ps at SS, every mode | setup +7.3 ps (func and bist SS), hold +11.8 ps (FF) | runs/tcc_slice_signoff_4.rst |
| Slew, slice | 0.32 ns | 21 pins over at SS, 43 at FF (worst 0.339 ns), all on one 122-pin net; port buffers pass | runs/tcc_slice_signoff_4.rst |
| Slice flow, final | | setup +7.3 ps, hold +13.8 ps, 0 routing violations, 43,978 cells (17 swapped to SLVT by the ECO) | `tcc_slice_vt_eco_3` in runs/runs.csv |
| BIST, slice | passes in gate simulation | passed (signoff's gatesim on the final netlist, 24 of 24) | runs/tcc_slice_signoff_3.rst |
| Static IR, slice | 0.4 % share | 0.14 % (0.98 mV; signoff's ir, drawn by scripts/ir_maps.py) | runs/tcc_slice_signoff_3.rst |
| Power, slice | | 57.0 mW over the workload's steady windows (signoff's power) | runs/tcc_slice_signoff_3.rst |
| Scan, slice | every chain shifts | 4 chains of 1,032 or 1,033 flops, all pass (netlist of the second pass; the ECO swaps no flop) | runs/tcc_slice_signoff_2.rst |
| Clock, top (flow) | 889 ps at SS | fourth pass: placed +19.9 ps; after the tree -84.8 ps setup, -88.2 ps hold; global route -119.1 / -60.1 ps; final -157.5 / -51.6 ps. Fifth pass: after the tree -69.6 ps setup (TNS -1,451 ps against -7,182), -87.6 ps hold; global route after repair -115.3 / -50.0 ps; final -99.4 / -48.4 ps (partial signoff -99.4 / -33.0 ps). Sixth pass: placed +20.5 ps; after the tree -36.0 / -2.3 ps; global route after repair -122.4 / -24.6 ps; final -77.4 / -17.9 ps | `tcc_top_*_4b`, `tcc_top_*_5`, `tcc_top_*_6` in runs/runs.csv, runs/tcc_top_pass_5.rst, runs/tcc_top_pass_6.rst |
| Clock balance, top | slices' flops with the top's | fourth pass: slice clock pins at 463.0, 322.2, 311.1 and 452.1 ps against targets of about 322 to 327 ps at SS; fifth pass, with buffer chains: 405.4, 412.6, 417.3 and 468.9 ps against 405.5, 407.1, 411.1 and 404.6 ps (east slice 64 ps late); sixth pass 406.1, 400.5, 396.3 and 472.2 ps against 403.9, 399.1, 400.3 and 418.5 ps (east slice 54 ps late) | runs/tcc_top_route_4.rst, runs/tcc_top_pass_5.rst, runs/tcc_top_pass_6.rst |
| Hold buffers, top | | fourth pass 6,287, fifth pass 7,227 after the tree, repair stopped short in both (RSZ-0064); sixth pass 1,391, repair ended at its margin | `tcc_top_cts_4b`, `tcc_top_cts_5`, `tcc_top_cts_6` |
| Routing, top | no overflow before detailed route | fourth pass: none; detailed route 987 violations after eight rounds (78 minutes), 694 of them at the slices' south edge. Fifth pass: none; detailed route 912 after eight rounds (39,174 after the first), none at the slices' edge, all over the FIFO pairs. Sixth pass: 2 gcells of overflow (allowed 300); detailed route 707 after eight rounds, 686 over the FIFO macros, 505 inside the band of the grid's stacks | `tcc_top_grt_4b`, `tcc_top_route_4b`, `tcc_top_route_5`, `tcc_top_route_6`, runs/tcc_top_pass_6.rst |
| Static IR, top | 2.0 % share | sixth pass, signoff's ir (recorded run): VDD 1.43 %, VDD_SW 0.39 %, VSS 1.75 %, pass (the fifth pass's partial run read the same). The fourth pass's recorded run: VDD 3.42 % (grid without stacks over the FIFO macros) | runs/tcc_top_pass_6.rst, runs/tcc_top_ir_VDD.png, runs/tcc_top_ir_VDD_SW.png, runs/tcc_top_ir_VSS.png |
| Scan, top | every chain shifts, `iso_en` at both values | 24 chains (slices' 1,032 or 1,033, top's 2,210 or 2,211 and 62 flops) pass at 4'b0000 and 4'b1111, on the routed netlists of the sixth pass (and of the fourth) | runs/tcc_top_pass_6.rst |
| Four-state, top | no unknown control output after reset; none with the slices unknown and clamped | both pass on the routed netlists of the sixth pass (and of the fourth); the clamps-open case fails as it must | runs/tcc_top_pass_6.rst |
| Throughput | 16 nets a cycle at records of 16 bits or less | 16.000000 at 15.08 bits a net over 64 windows | top bench `workload` |
| Throughput at exactly 16 bits | bound 15.9377 (headers) | 15.9377 | top bench `exact16` |
| One slice at 40 bits a net | bound 12.8 | 12.79 | top bench `heavy_slice` |
| Latency, incompressible | 11 cycles | 11 cycles | slice bench `workload`, signoff `bench_latency_cycles` |
| Cells, slice | 25,000 planned (limit file 50,000) | 37,902 synthesized, 43,978 routed | `make slice-synth`, `tcc_slice_final_2` |
| Cells, top's own logic | 12,000 planned (limit file 24,000) | 63,295 synthesized with the registered merge take (63,114 at the RTL of 433fec6), over the 36,000 that the size check allows (open) | `make top-synth` |
| SLVT share | 32 % of cells at most | slice 25.23 %, top 18.71 % (final netlists of the sixth pass, `scripts/vt_share.py`) | runs/tcc_top_pass_6.rst |
| Mutants, coverage | 26 of 30, 14 of 20, 90 % | slice 30 of 30, 18 of 20, 99.6 % of lines; top 28 of 30, 18 of 20, 100 % of lines and of branches, over all twelve runs | CI `function_slice`, `function_top` |

![tcc_slice after detailed routing, M1 to M6](runs/tcc_slice_final.png)

## Closed and open

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at
433fec6), the self-checking benches (passing at both levels; mutants and coverage in CI),
constraints for every mode, the signoff configurations, both levels placed on designed floorplans with
their power grids, the slice's clock tree, routing, ECO and GDS with four whole `signoff` runs (the
last on a machine with an empty build folder, equal to the third), the top's scan chains by clock
branch, the top's static IR, and the top's routed database, GDS and whole recorded `signoff` run
(sixth pass; not signed off).

Open, each listed in `signoff/pending` with its figure where signoff judges it:

- Slice slew (`tcc_slice:electrical`): 43 pins over the slew limit at FF, every one a load of
  `u_store/net6656`, a 122-pin net that repair left whole because its slew was within the margin on
  global-route parasitics. The SLVT twin of its driver gains 3 ps. Splitting it needs a re-route:
  `flow/common/eco.tcl` (buffers, resizing, re-route of the changed nets; not in the chain to the
  final stage) made the detailed router route the whole slice again (649,087 violations at 30 % of
  its first round) and was stopped. A fanout limit in the flow's own repair needs a new pass.
- Top timing (`tcc_top:slack`): setup -77.4 ps at SS on 57 endpoints, bound by paths from the east
  FIFO through the merge's grant logic to the west FIFO's occupancy count, which the routed tree
  launches 161 ps after their capture: registers below the FIFOs' clock gates arrive at about 710 ps,
  registers on the ungated tree from 550 ps. The RTL now registers the merge's take, so no path runs
  from one FIFO through the merge to another FIFO's pointers (doc/design_review.rst, MR-1 to MR-6);
  no layout pass has been built on it yet. Hold -17.9 ps (SS) and -17.5 ps (FF, 135 endpoints) on
  scan-shift paths into FIFO flag registers. The tree builder's `-balance_levels` gave the same tree
  in a scratch run of the tree stage.
- Top clock tree (`tcc_top:clocks`): clock slew 186.3 ps at TT on 194 pins against 60 ps and port
  skew 67.1 ps against 44.5 ps (the same register, `u_merge/skid_beat[256]`). Two causes, read on
  the sixth pass's tree: the FIFO macros' clock pins (25 fF each) hung on seven leaves of about 20
  registers, and leaves that span far more than the tree builder's 30 um clusters (77 of the 2,150
  nets that drive registers span over 40 um, up to 196 um; the worst pin hangs on a long-wire buffer
  whose 7 registers lie 110 um apart, 250 um from its leaf's others). The macros' pins now take a
  buffer of their own (`MACRO_CLOCK_BUFFER`, committed after the sixth pass), which in a scratch run
  of the tree stage halved the clock pins over 60 ps at the slow corner on the M3 estimate (310 to
  157); the long leaves are not yet handled. A trial that split every leaf over 40 um after the
  tree (fifth pass, not committed) made hold on the platform's estimate worse before hold repair and
  was dropped. The east slice's clock pin stays 54 ps late: on the M3 estimate every 60 um of chain
  costs about 40 ps, so no tap reaches it early enough.
- Top routing, LVS and DRC (`tcc_top:routing`, `tcc_top:lvs`, `tcc_top:drc`): the sixth pass's 707
  detailed-route violations (912 in the fifth, 987 in the fourth) lie over the FIFO macros, 505 of
  them inside the 12.96 um band that keeps the grid's M5-to-M8 stacks and 582 against VDD or VSS,
  most at the macros' pin edges; they give 20 rule items, 9 shorts (one joins VDD, VSS and two clock
  nets) and the bend, spacing and via items of DRC. DRC's M4.W.3 markers (1,442) all lie over the
  slices' counter RAMs, which have no layout; the cause of M7.W.2 (287, at the slice band's bottom
  edge) has not been read.
- Slice LEF at the top (`tcc_top:macros`): the sixth pass was placed on the slice's LEF from its
  placed database; a pass built on the final views (`make top-gds`) carries the final LEF.
- Second slice reset on the netlists (the `reset_again` run's `tcc_top:gatesim` items): the
  distributor now resynchronizes a slice again only after the restart header of its previous reset
  has left the output, as the interface requires (doc/design_review.rst, MR-7), and the run passes
  on the RTL. The synthesized and final netlists were built before that change, and gate simulation
  has not been run on it.
- Size: the top's own logic is 57,266 cells (buffers and ties aside; 63,114 synthesized), over the
  36,000 that `signoff`'s size check allows for the planned 24,000 (`tcc_top:size`).
- Own checks of `make signoff` on the sixth pass's final netlists: scan shift (the slice's 4 chains
  alone, then the top's 24 with iso_en at both values), the four-state simulations, the SLVT share
  and the slice geometry pass; flat timing (`make flat-timing`) reads setup -77.4 ps at slow in
  func, slices_off and bist and hold -17.5 ps at fast (-13.7 ps in shift), as signoff read, and the
  same to the last figure on the flow's own netlists and SPEF of both levels as on signoff's
  extraction; IR maps of the recorded run are in runs/tcc_top_ir_*.png. `make views` on the sixth
  pass's final databases wrote the hand-off views of both levels and passed every check of
  doc/views.rst. `make signoff` itself has not been run end to end: on this machine the slice and
  the top were built by its steps, the top on early slice views, and the runs started by hand.
- Weaknesses found: the fast-corner Liberty files of the cells (a later release than the slow ones)
  have arcs that the slow ones lack (STA-1111 warnings); one set of RC rules serves both corners;
  signoff's IR analysis is at 0.70 V, not the SS corner's 0.63 V; the slice's typical view that the
  sixth pass's signoff read was timed on placement parasitics (the view script now reads the final
  extraction for it); the Liberty models give the supply pins as plain inputs, not as pg_pin; the
  shift mode's written SDC takes its reference pins from OpenSTA's view of a clock gate with its
  test enable held at 1, so they differ from signoff's; the global-route stage counts overflow from
  its congestion report, which read 2 where the router's table gave 15 (and 2 against 4 in the sixth
  pass), so its check of the allowed overflow is weak; the flat timing script is pessimistic in bist
  mode and repeats the RAM's 10 % derate; the slice bench's admission model repeats the rule's
  constants; the top bench cannot see a slice's port timing, so a mutant of the slice's admission
  rule that only moves `cin_ready` by a cycle can survive at the top, where only the slice bench
  checks `cin_ready` against the rule; the RAM and register file views are typical only, so every figure through them is an
  estimate; the top's global route would pass up to 300 gcells of overflow on to the detailed
  router; `repair_timing -max_iterations 400` after the top's tree did not stop its rounds at 400
  (they ended at 1,018).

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
| `make views` | the hand-off views of both levels in `build/views/`, each checked against its final database ([doc/views.rst](doc/views.rst)) |
| `make signoff` | both levels from a clean checkout to GDS, the hand-off views, `signoff run --record` on `tcc_slice` then `tcc_top`, then the own checks: scan shift, four-state simulations, flat timing, SLVT share, slice geometry, IR maps |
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
| `doc/` | specification, interface, design review, integration guide and hand-off views |
| `runs/` | run table, run records and layout pictures |
