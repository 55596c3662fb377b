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

The design is not signed off. The slice has been taken to GDS and through a whole `signoff` run,
which failed on slack and electrical checks; the top is placed but not routed. Figures come from
commit 94aa4ca (RTL of 433fec6) and the runs named with them; `runs/runs.csv` gives each run's
commit, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote.

RTL freeze: commit 433fec6, whose change registered every path between the register file and the
strip (the top's timing after placement, `tcc_top_place_grid` in runs/runs.csv, missed on such a
path). Later RTL changes need a reason from a report, a review or a failing test.

Outlines: `tcc_top` die 760 x 181 um, with the four slices in a row at y = 52.21 um (the two east
copies mirrored); `tcc_slice` 180.036 x 128.79 um (its LEF view).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF FAIL: 26 checks passed, slack and electrical failed | runs/tcc_slice_signoff_1.rst |
| Clock, slice | 889 ps at SS, every mode | setup -12.7 ps (func SS), -10.9 ps (bist SS); hold -3.6 ps (FF, one input path) | runs/tcc_slice_signoff_1.rst |
| Slew, slice | 0.32 ns | 35 pins over at SS, 58 at FF (worst 0.370 ns, crossbar select nets); scan_out ports unbuffered | runs/tcc_slice_signoff_1.rst |
| Slice flow, final | | setup -15.5 ps, hold +1.0 ps, 0 routing violations, 40,776 cells | `tcc_slice_final` in runs/runs.csv |
| Static IR, slice | 0.4 % share | VDD_SW 0.13 %, VSS 0.15 % (signoff's ir, drawn by scripts/ir_maps.py) | runs/tcc_slice_signoff_1.rst |
| Power, slice | | 56.6 mW over the workload's steady windows (signoff's power) | runs/tcc_slice_signoff_1.rst |
| Clock, top | 889 ps at SS | placed -0.4 ps; after the tree -36.0 ps setup, -357.1 ps hold | `tcc_top_place_early`, `tcc_top_cts_early` |
| Routing, top | no overflow | 36 overflows at global route (M4 16, M6 18); not routed | `tcc_top_grt_early` |
| Throughput | 16 nets a cycle at records of 16 bits or less | 16.000000 at 15.08 bits a net over 64 windows | top bench `workload` |
| Throughput at exactly 16 bits | bound 15.9377 (headers) | 15.9377 | top bench `exact16` |
| One slice at 40 bits a net | bound 12.8 | 12.77 | top bench `heavy_slice` |
| Latency, incompressible | 11 cycles | 11 cycles | slice bench `workload`, signoff `bench_latency_cycles` |
| Cells, slice | 25,000 planned (limit file 50,000) | 37,902 synthesized, 40,776 routed | `make slice-synth`, `tcc_slice_final` |
| Cells, top's own logic | 12,000 planned (limit file 24,000) | 63,114 synthesized (RTL of 433fec6), over the 36,000 that the size check allows (open) | `make top-synth` |
| SLVT share | 32 % of cells at most | slice 27.1 % routed; top 21.3 % placed | flow reports |
| Mutants, coverage | 26 of 30, 14 of 20, 90 % | slice 30 of 30, 18 of 20, 99.6 % of lines; top 28 of 30, 16 of 20, 99.7 % of lines | CI `function_slice`, `function_top` |

The top's runs used early slice views, written from the placed slice without a routed tree; the slice
views have since been written from the routed slice, and the top's clock tree and later stages must
run again on them.

## Closed and open

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at
433fec6), the self-checking benches (passing at both levels, with mutants and coverage in CI),
constraints for every mode, the signoff configurations, both levels placed on designed floorplans with
their power grids, and the slice's clock tree, routing, GDS and first whole `signoff` run.

Open, each listed in `signoff/pending` with its figure where signoff judges it:

- Slice slack and slew (`tcc_slice:slack`, `tcc_slice:electrical`). `flow/common/eco.tcl`
  (`make slice-eco`, `make top-eco`) buffers output ports that a flop drives directly, repairs slew,
  setup and hold on extracted parasitics and routes the changed nets again. Its first run on the
  slice buffered 4 ports and changed 167 cells and 363 nets, then wrote nothing more to its log for
  55 minutes after reading the route guides and was stopped. It is therefore not in the chain to the
  final stage, and its effect is not measured.
- The top has no routed database, GDS or whole `signoff` run. Its global route on the early views
  ended with 36 overflows at 78.5 % utilization, and its clock tree put the slices' clock pins
  430 ps after the top's flops at the fast corner (hold -357 ps into `u_slice1/cin_data`), which the
  tree stage's balancing to the slices' insertion delay was meant to prevent. Both need a cause found
  before the top's tree is built again on the final views.
- Size: the top's own logic is 63,114 cells, over the 36,000 that `signoff`'s size check allows for the
  planned 24,000 (`tcc_top:size`).
- The own checks of `make signoff` (scan shift through every chain with `iso_en` at both values, the
  four-state simulations, flat timing, SLVT share, slice geometry, IR maps) have run only on interim
  netlists of an earlier session, not on this pass's final netlists; only the slice's IR maps were
  drawn from this pass. `make signoff` has not been run end to end.
- Weaknesses found: the fast-corner Liberty files of the cells (a later release than the slow ones)
  have arcs that the slow ones lack (STA-1111 warnings); one set of RC rules serves both corners;
  signoff's IR analysis is at 0.70 V, not the SS corner's 0.63 V; the flat timing script guesses the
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
| `make slice-gds` | the slice through clock tree, global route, detailed route, ECO, final database and GDS |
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
