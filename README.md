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
the same arrangement.

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The slice has been taken to GDS twice, its routed database of the
second pass then got a threshold-voltage ECO, and its last whole `signoff` run left only slew open.
The top has been placed a third time with its scan chains stitched by clock branch, its tree built
on the final slice views, and routed globally with 15 gcells of overflow passed on; its detailed
route left 79,131 violations after its first round and was stopped in its second, so the top has no
routed database, GDS or whole `signoff` run. Figures come from commits 80d331a
with the swaps of 2ca77eb (slice) and 2ca77eb and 592f791 (top), on the RTL of 433fec6, and the runs
named with them; `runs/runs.csv` gives each run's commit, and `runs/signoff.csv` holds the figures
that `signoff run --record` wrote.

RTL freeze: commit 433fec6, whose change registered every path between the register file and the
strip (the top's timing after placement, `tcc_top_place_grid` in runs/runs.csv, missed on such a
path). Later RTL changes need a reason from a report, a review or a failing test.

Outlines: `tcc_top` die 760 x 181 um, with the four slices in a row at y = 52.21 um (the two east
copies mirrored); `tcc_slice` 180.036 x 128.79 um (its LEF view).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed, electrical open | runs/tcc_slice_signoff_3.rst |
| Clock, slice | 889 ps at SS, every mode | setup +7.3 ps (func and bist SS), hold +11.8 ps (FF) | runs/tcc_slice_signoff_3.rst |
| Slew, slice | 0.32 ns | 21 pins over at SS, 43 at FF (worst 0.339 ns), all on one 122-pin net; port buffers pass | runs/tcc_slice_signoff_3.rst |
| Slice flow, final | | setup +7.3 ps, hold +13.8 ps, 0 routing violations, 43,978 cells (17 swapped to SLVT by the ECO) | `tcc_slice_vt_eco_3` in runs/runs.csv |
| BIST, slice | passes in gate simulation | passed (signoff's gatesim on the final netlist, 24 of 24) | runs/tcc_slice_signoff_3.rst |
| Static IR, slice | 0.4 % share | 0.14 % (0.98 mV; signoff's ir, drawn by scripts/ir_maps.py) | runs/tcc_slice_signoff_3.rst |
| Power, slice | | 57.0 mW over the workload's steady windows (signoff's power) | runs/tcc_slice_signoff_3.rst |
| Scan, slice | every chain shifts | 4 chains of 1,032 or 1,033 flops, all pass (netlist of the second pass; the ECO swaps no flop) | runs/tcc_slice_signoff_2.rst |
| Clock, top | 889 ps at SS | placed +21.3 ps; after the tree +0.7 ps setup, +5.1 ps hold; on global-route parasitics -414.7 ps setup (core reset tree), -66.4 ps hold, repair skipped | `tcc_top_place_3`, `tcc_top_cts_3`, `tcc_top_grt_3`, runs/tcc_top_route_3.rst |
| Clock balance, top | slices' flops with the top's | slice clock pins 358 to 417 ps against targets of 319 to 332 ps at SS (registers at 593 to 605 ps, slice insertion 273.4 ps) | runs/tcc_top_route_3.rst |
| Scan hold, top | | 3,389 hold buffers after the tree with chains by clock branch (13,975 by location alone) | `tcc_top_cts_3` |
| Routing, top | no overflow before detailed route | 15 gcells (M4 7, M6 8) at the centre's FIFO pairs, passed on; detailed route 79,131 violations after its first round, stopped | `tcc_top_grt_3`, `tcc_top_route_3`, runs/tcc_top_route_3.rst |
| Scan, top | every chain shifts, `iso_en` at both values | 24 chains (slices' 1,032 or 1,033, top's 2,210 or 2,211 and 62 flops) pass at 4'b0000 and 4'b1111, on the global-route netlist | `tcc_top_scan_grt_3`, runs/tcc_top_route_3.rst |
| Throughput | 16 nets a cycle at records of 16 bits or less | 16.000000 at 15.08 bits a net over 64 windows | top bench `workload` |
| Throughput at exactly 16 bits | bound 15.9377 (headers) | 15.9377 | top bench `exact16` |
| One slice at 40 bits a net | bound 12.8 | 12.77 | top bench `heavy_slice` |
| Latency, incompressible | 11 cycles | 11 cycles | slice bench `workload`, signoff `bench_latency_cycles` |
| Cells, slice | 25,000 planned (limit file 50,000) | 37,902 synthesized, 43,978 routed | `make slice-synth`, `tcc_slice_final_2` |
| Cells, top's own logic | 12,000 planned (limit file 24,000) | 63,114 synthesized (RTL of 433fec6), over the 36,000 that the size check allows (open) | `make top-synth` |
| SLVT share | 32 % of cells at most | slice 25.2 % routed; top 21.4 % placed | flow reports |
| Mutants, coverage | 26 of 30, 14 of 20, 90 % | slice 30 of 30, 18 of 20, 99.6 % of lines; top 28 of 30, 16 of 20, 99.7 % of lines | CI `function_slice`, `function_top` |

![tcc_slice after detailed routing, M1 to M6](runs/tcc_slice_final.png)

## Closed and open

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at
433fec6), the self-checking benches (passing at both levels, with mutants and coverage in CI),
constraints for every mode, the signoff configurations, both levels placed on designed floorplans with
their power grids, the slice's clock tree, routing, ECO and GDS with three whole `signoff` runs, the
top's clock balance to the slices' insertion delay, and the top's scan chains by clock branch.

Open, each listed in `signoff/pending` with its figure where signoff judges it:

- Slice slew (`tcc_slice:electrical`): 43 pins over the slew limit at FF, every one a load of
  `u_store/net6656`, a 122-pin net that repair left whole because its slew was within the margin on
  global-route parasitics. The SLVT twin of its driver gains 3 ps. Splitting it needs a re-route:
  `flow/common/eco.tcl` (buffers, resizing, re-route of the changed nets; not in the chain to the
  final stage) made the detailed router route the whole slice again (649,087 violations at 30 % of
  its first round) and was stopped. A fanout limit in the flow's own repair needs a new pass.
- Top: no routed database, GDS or whole `signoff` run, so BIST has not run in a gate simulation
  of the top. The detailed route of the third pass (14 threads) ended its first round after 64
  minutes with 79,131 violations, where the slice's had 21,581, and was stopped 20 % into its second
  round, which ran at 10 minutes for each tenth (runs/tcc_top_route_3.rst). Its causes, read from the global route: the two
  FIFO pairs of the strip's centre, whose obstructions and M4 pins leave only M6 for the words that
  cross them (global route passed 15 gcells of overflow on, and needed a capacity adjustment of 0.1
  above M3 to get there), and the core reset tree, which runs from the synchronizer at the strip's
  west end to the queues' synchronously reset flops across 700 um (-152 ps on global-route
  parasitics, -412 ps through the test bypass that only the flow's SDC leaves open). Setup and hold
  repair at global route were skipped at the top, since neither converged (runs/tcc_top_route_3.rst).
  The next changes: FIFO pairs moved off the strip's centre line or turned so their pins face the
  merge, with channels for the crossing words; the reset synchronizer placed by the queues or the
  reset pipelined (an RTL change, with this report as its reason); the slices' clock pins, which land
  26 to 89 ps after their targets, driven from earlier taps.
- Size: the top's own logic is 63,114 cells, over the 36,000 that `signoff`'s size check allows for the
  planned 24,000 (`tcc_top:size`).
- The own checks of `make signoff` have run on the slice netlist of the second pass only: the slice's scan shift
  (four chains, all pass), its geometry (6 of 6) and its IR maps. The top's scan shift, with `iso_en` at
  both values, ran on its global-route netlist (all 24 chains pass), not on a routed one. The
  four-state simulations, flat timing and the SLVT share of the final netlists need the routed top
  and did not run. `make signoff` has not been run end to end.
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
  only, so every figure through them is an estimate; `flow/tcc_top/settings.tcl` still holds grid and
  IR settings that no script reads.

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
