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

The picture is the first placement of the top (runs/tcc_top_place.rst). The later placement with the
redesigned grid keeps the same arrangement.

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels are synthesized and placed with ideal clocks; the clock
trees, routing, GDS and a whole `signoff` run have not been done yet. Figures come from commit 7e43c71
and the runs named with them (`runs/runs.csv` gives each run's commit).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, slice | 889 ps at SS, placed within 45 ps | +0.1 ps (WNS 0, TNS 0) | `tcc_slice_place_grid` in runs/runs.csv |
| Clock, top | 889 ps at SS, placed within 45 ps | -39.2 ps on one endpoint | runs/tcc_top_ir_floorplan.rst |
| Throughput | 16 nets a cycle at records of 16 bits or less | 16.000000 at 15.08 bits a net over 64 windows | top bench `workload` |
| Throughput at exactly 16 bits | bound 15.9377 (headers) | 15.9377 | top bench `exact16` |
| One slice at 40 bits a net | bound 12.8 | 12.77 | top bench `heavy_slice` |
| Latency, incompressible | 11 cycles | 11 cycles | slice bench `workload` |
| Cells, slice | 25,000 planned (limit file 50,000) | 37,902 | `make slice-synth` |
| Cells, top's own logic | 12,000 planned (limit file 24,000) | 62,212, over the 36,000 that the size check allows (open) | `make top-synth` |
| SLVT share | 32% of cells at most | slice 30.1%, top 14.7% after placement | placement reports |
| Slice utilization | 48% at the start | 47.99% at the floorplan, 47.8% placed | runs/tcc_slice_place.rst |
| Static IR drop | 3% at 1.25 times peak (top 2.0%, slice 0.4% at peak) | estimates: top floorplan grid VDD 1.13%, VDD_SW 0.28%, VSS 1.49%; placed slice VDD_SW 0.19%, VSS 0.16% | runs/tcc_top_ir_floorplan.rst |
| Mutants, coverage | 26 of 30, 14 of 20, 90% | slice 30 of 30, 18 of 20, 99.6% of lines; top 28 of 30, 16 of 20, 99.7% of lines | CI `function_slice`, `function_top` |
| Sign-off | SIGNOFF PASS at both levels | not run | |

## Closed and open

Closed: the specification and interface, the reference model, the RTL of both levels, the self-checking
benches (passing at both levels, with mutants and coverage in CI), constraints for every mode, the
signoff configurations, and both levels placed on designed floorplans with their power grids.

Open, each listed in `signoff/pending` with its figure where signoff judges it:

- Top timing after placement: -39.2 ps on one endpoint (`g_queue[3].running_local` to the register
  file's `queue_empty_q[3]`, a status bit that crosses the die), within the placement target but not
  met. Both levels are timed with ideal clocks.
- Static IR: the figures are OpenROAD estimates on the floorplan grid (top) and the placed grid
  (slice), with power estimated from the workload's activity; `signoff`'s `ir` has not run. The macros
  are counted at the plan's power (the FIFO macro's Liberty view gives more).
- Size: the top's own logic is 62,212 cells, over the 36,000 that `signoff`'s size check allows for the
  planned 24,000 (`signoff/pending`). The slice is 37,902 against a planned 50,000 in the limit file.
- Not yet done: clock trees, routing, GDS, hand-off views, gate-level simulation, equivalence, the
  scan shift simulation, flat timing, the four-state simulations and a whole `signoff` run at either
  level. `make signoff` does not exist yet.
- Weaknesses found: the slice bench's admission model repeats the rule's constants; a BIST failure of
  a FIFO macro cannot be reached from the top bench; a second slice reset before the previous restart
  header has left the output skips windows (specified, not yet in the bench); the RAM and register
  file views are typical only, so every figure through them is an estimate;
  `flow/tcc_top/settings.tcl` still holds grid and IR settings that no script reads.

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
| `make slice-views` | the slice's LEF and Liberty views for the top |
| `make top-place` | the top through placement in `build/tcc_top/` |
| `make top-ir` | static IR of the top's floorplan grid |
| `python3 -m unittest discover -s model` | the reference model's tests |
| `python3 model/tcc_model.py bounds` | the throughput bounds |

`build/` may be a link to a folder elsewhere. Thread counts are set by `NUM_CORES` (4 by default).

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
