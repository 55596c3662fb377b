# Ophicleide-TCC

Ophicleide-TCC is the activity-counter compressor of an emulator trace chip. It takes the two 16-bit
counters of 8,192 emulated nets each window on a 512-bit valid/ready stream, codes every counter as
the zigzag-mapped difference from the previous window, collapses unchanged nets into run records,
and packs the records into a 256-bit valid/ready output with window headers. Four slices
(`tcc_slice`) on the switched rail VDD_SW each code 2,048 nets with eight 256x64 counter RAMs. The
always-on top (`tcc_top`) splits the stream, queues each slice's words in a FIFO of two 64x64
register files, merges them, and holds the register port, the memory test and the isolation clamps.
It is built in ASAP7 for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![tcc_top GDS of the eighth pass, layers up to M7: the four slices in a row over the always-on strip](runs/tcc_top_final_8.png)

The picture is the GDS of the top's eighth pass with the slices' GDS merged in
(runs/tcc_top_pass_8.rst; `flow/scripts/gds_picture.py`).

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), the guide for chip integration is
[doc/integration.rst](doc/integration.rst), and the hand-off views are listed in
[doc/views.rst](doc/views.rst).

## Status

The design is not signed off. The slice is: its eighth pass, run B (flow of 27c0b12: fanout and
slew bounds in its flow constraints), gave SIGNOFF PASS in a whole recorded `signoff` run, 28 checks
passed, setup +15.9 ps, hold +10.9 ps, no slew over the limit (runs/tcc_slice_pass_8.rst).

The top's eighth pass (flow of 80f29a1, runs/tcc_top_pass_8.rst) was built on the slice views of
that pass's run A, which it started beside: clock gates split into groups of 20 registers each on a
gate of its own, eight buffers behind the clock port so that every slice's clock pin meets its
target (errors -1.5 to +13.1 ps, where the east pin had been 54 ps late), rows and M5 straps kept
off the FIFO macros' pin edges, and a global route without overflow. The detailed router left 34
violations (707 in the sixth pass), and the whole recorded `signoff` run gave SIGNOFF FAIL, 18
checks passed: setup -90.1 ps and hold -95.8 ps, clock slew 177.0 ps on 101 pins, port skew 81.9
ps, slew over the limit on 38 pins, and `levels` failed because no whole run judged the slice files
it was built on. Each miss is in `signoff/pending` with its cause.

After the eighth pass the RTL changed twice, both in the top and both through every bench with the
throughput unchanged (16.000000 nets a cycle on the workload): the merge's take is registered, so
that no path runs from one FIFO's head through the grant to another FIFO's pointers in one cycle (the
path that bound setup in every pass), and a slice reset again waits for the restart header of its
previous reset to leave the output, as the interface says (the top bench's `reset_again` run).

The top's ninth pass (runs/tcc_top_pass_9.rst) placed that RTL on the slice's run B views with the
slice's fanout and slew bounds in the top's flow constraints (+20.5 ps after placement) and built
one clock tree over the split gates and new groups of the ungated registers, with its early leaves
padded; it stopped at global route at -146.4 ps of setup and -99.0 ps of hold, worse than the
eighth pass there (-127.8 and -77.4 ps), so no detailed route ran. The record gives the causes that
the next pass takes: the far FIFOs' heads into the merge's clock gate enables, and about 100 ps of
derate on every port path over an insertion delay of about 1 ns, for which a budget counted from a
register earns no reconvergence credit. The signoff figures here still come from the eighth pass
and its commits. Beside it the slice was rebuilt from an empty build folder by `make` at the fixed
thread counts of flow/threads.mk, and gave run B's final netlist, DEF, LEF and slow and fast Liberty
byte for byte and its GDS shape for shape. `runs/runs.csv` gives each run's commit, and `runs/signoff.csv` holds the figures that
`signoff run --record` wrote.

RTL freeze: commit 433fec6, whose change registered every path between the register file and the
strip (the top's timing after placement, `tcc_top_place_grid` in runs/runs.csv, missed on such a
path). Later RTL changes need a reason from a report, a review or a failing test.

Outlines: `tcc_top` die 760 x 181 um, with the four slices in a row at y = 52.21 um (the two east
copies mirrored); `tcc_slice` 180.036 x 128.79 um (its LEF view).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed (fifth recorded run, run B of the eighth pass) | runs/tcc_slice_pass_8.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 18 checks passed; electrical and levels failed; bench, coverage, mutants, gatesim (the `reset_again` run on the RTL before its fix), routing, drc, lvs, slack and clocks open (each in signoff/pending) | runs/tcc_top_pass_8.rst |
| Clock, top, signoff | 889 ps at SS, every mode | eighth pass: setup -90.1 ps (SS, 415 endpoints), hold -69.8 ps (SS), -95.8 ps (FF, 1,197 endpoints); sixth pass -77.4 and -17.5 ps | runs/tcc_top_pass_8.rst |
| BIST, top | passes in gate simulation | passed (signoff's gatesim on both netlists, 22 of 24 items; the two misses are the `reset_again` run) | runs/tcc_top_pass_8.rst |
| Power, top | | 89.8 mW without the slices (eighth pass, no slice run judged its slice files); 316.5 mW with them in the sixth pass | runs/tcc_top_pass_8.rst |
| Clock, slice | 889 ps at SS, every mode | setup +15.9 ps (SS), hold +10.9 ps | runs/tcc_slice_pass_8.rst |
| Slew, slice | 0.32 ns | no pin over (worst clock slew 41.5 ps); the fourth run had 21 pins over at SS and 43 at FF on one 122-pin net, and a fanout bound alone left 33 and 42 | runs/tcc_slice_pass_8.rst |
| Slice flow, final | | setup +15.9 ps, hold +10.1 ps, 0 routing violations after eight rounds, 44,712 cells, no threshold-voltage swap | `tcc_slice_final_8b` in runs/runs.csv |
| BIST, slice | passes in gate simulation | passed (signoff's gatesim on the final netlist, 24 of 24) | runs/tcc_slice_pass_8.rst |
| Static IR, slice | 0.4 % share | 0.154 % (1.08 mV, signoff's ir) | runs/tcc_slice_pass_8.rst |
| Power, slice | | 57.02 mW over the workload's steady windows (signoff's power) | runs/tcc_slice_pass_8.rst |
| Scan, slice | every chain shifts | 4 chains of 1,032 or 1,033 flops, all pass, alone and through the top (run A's netlist, `make scan-shift`); run B's netlist not yet shifted | runs/tcc_top_pass_8.rst |
| Clock, top (flow) | 889 ps at SS | sixth pass: placed +20.5 ps; after the tree -36.0 / -2.3 ps; global route after repair -122.4 / -24.6 ps; final -77.4 / -17.9 ps. Eighth pass: placed +14.6 ps; after the tree -77.6 / -115.7 ps (platform estimate); global route after repair -127.8 / -77.4 ps; final -90.1 / -75.2 ps. Ninth pass (new RTL, run B views): placed +20.5 ps; after the tree -134.6 / -108.0 ps; global route after repair -146.4 / -99.0 ps, no detailed route | `tcc_top_*_6`, `tcc_top_*_8`, `tcc_top_*_9*` in runs/runs.csv |
| Clock balance, top | slices' flops with the top's | sixth pass 406.1, 400.5, 396.3 and 472.2 ps against 403.9, 399.1, 400.3 and 418.5 ps (east slice 54 ps late); eighth pass, with eight buffers behind the port: errors -1.5, -0.5, +13.1 and +5.5 ps against 490.4, 467.3, 469.1 and 489.6 ps; registers below clock gates at 614.5 ps against 612.1 ps for the others before the delay (slow, M3 estimate) | runs/tcc_top_pass_6.rst, runs/tcc_top_pass_8.rst |
| Hold buffers, top | | sixth pass 1,391, repair ended at its margin; eighth pass 2,486, repair stopped at -114.3 ps on the platform's estimate (RSZ-0064) with 24,294 endpoints under its 25 ps margin; ninth pass 14,795, stopped by the buffer count (RSZ-0060) at -108.0 ps with 22,005 endpoints under the margin | `tcc_top_cts_6`, `tcc_top_cts_8`, `tcc_top_cts_9d` |
| Routing, top | no overflow before detailed route, no violation after | sixth pass: 2 gcells of overflow (allowed 300), 707 violations after eight rounds; eighth pass: no overflow by the router's own table (allowed 0), 34 violations after 25 rounds, 33 on M6 over two FIFO macros inside the band of the grid's stacks | `tcc_top_route_6`, `tcc_top_route_8`, runs/tcc_top_pass_8.rst |
| Static IR, top | 2.0 % share | eighth pass (recorded run): VDD 1.43 %, VSS 1.61 %, VDD_SW 0.00 % because signoff counted no slice power; sixth pass with the slices: VDD 1.43 %, VDD_SW 0.39 %, VSS 1.75 % | runs/tcc_top_pass_8.rst, runs/tcc_top_ir_VDD.png, runs/tcc_top_ir_VDD_SW.png, runs/tcc_top_ir_VSS.png |
| Scan, top | every chain shifts, `iso_en` at both values | 24 chains (slices' 1,032 or 1,033, top's 2,210 or 2,211 and 62 flops) pass at 4'b0000 and 4'b1111, on the final netlists of the eighth pass | runs/tcc_top_pass_8.rst |
| Four-state, top | no unknown control output after reset; none with the slices unknown and clamped | both pass on the final netlists of the eighth pass; the clamps-open case fails as it must | runs/tcc_top_pass_8.rst |
| Throughput | 16 nets a cycle at records of 16 bits or less | 16.000000 at 15.08 bits a net over 64 windows | top bench `workload` |
| Throughput at exactly 16 bits | bound 15.9377 (headers) | 15.9377 | top bench `exact16` |
| One slice at 40 bits a net | bound 12.8 | 12.79 | top bench `heavy_slice` |
| Latency, incompressible | 11 cycles | 11 cycles | slice bench `workload`, signoff `bench_latency_cycles` |
| Cells, slice | 25,000 planned (limit file 50,000) | 37,902 synthesized, 44,712 placed after routing | `make slice-synth`, `tcc_slice_final_8b` |
| Cells, top | about 60,000 estimated at RTL freeze (doc/plan.rst, Sizes; limit file 120,000) | 63,114 synthesized at the RTL of the eighth pass, 63,295 with the registered merge take; whole block 214,722 synthesized against the requirements' 112,000 | `make top-synth` |
| Outline, slice | 23,300 um2 at most (goal) | 180.036 x 128.79 um, 23,187 um2 | runs/tcc_slice_pass_8.rst |
| Outline, top | 138,000 um2 at most (goal) | 760 x 181 um, 137,560 um2 (signoff goals pass) | runs/tcc_top_pass_8.rst |
| SLVT share | 32 % of cells at most | slice 25.40 % (run A), top 16.27 % (final netlists of the eighth pass, `scripts/vt_share.py`); slice run B 25.3 % (flow report) | runs/tcc_top_pass_8.rst |
| Mutants, coverage | 26 of 30, 14 of 20, 90 % | slice 30 of 30, 18 of 20, 99.6 % of lines; top 28 of 30, 18 of 20, 100 % of lines and of branches, over all twelve runs | CI `function_slice`, `function_top` |

![tcc_slice GDS of the eighth pass, run B, M1 to M6](runs/tcc_slice_final.png)

## Closed and open

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at
433fec6, changed since in the top's merge and distributor for a timing report and a failing bench
run), the self-checking benches (every run passing at both levels, with mutants and coverage in CI),
constraints for every mode, the signoff configurations, both levels placed on designed floorplans with
their power grids, the hand-off views (`make views`), and the slice: clock tree, routing and GDS with
a whole recorded `signoff` run that gives SIGNOFF PASS (runs/tcc_slice_pass_8.rst). The top has a
routed database, GDS and a whole recorded `signoff` run of its eighth pass (not signed off).

Open, each listed in `signoff/pending` with its figure where signoff judges it:

- Top timing (`tcc_top:slack`): setup -90.1 ps at SS on 415 endpoints, on the merge's grant from one
  FIFO's head flags across the strip, which the registered merge take (after the eighth pass)
  removes from the RTL; no layout has been built on it yet. Hold -95.8 ps at FF on 1,197 endpoints,
  from the counter ports into the distributor's input registers: the tree builder builds the split
  clock gates and the registers as two trees, which it balances at the slow corner on its own wire
  estimate (614.5 against 612.1 ps) but which part by about 80 ps at signoff, and the input delay
  counts from a register below a gate. The sixth pass read setup -77.4 ps and hold -17.9 ps. The
  ninth pass built one tree for gates and register groups and padded its early leaves (stopped at
  global route, -146.4 and -99.0 ps): the worst setup path now runs from a far FIFO's head into a
  merge clock gate's enable, and hold at the ports loses about 100 ps to the 5 % derates over the
  whole insertion delay (runs/tcc_top_pass_9.rst). Next: a register stage between each FIFO's head
  and the merge, or the merge's output registers ungated, and a shorter insertion delay.
- Top clock tree (`tcc_top:clocks`): clock slew 177.0 ps at TT on 101 pins (194 in the sixth pass),
  on long leaves of the merge's registers; port skew 81.9 ps, from the same two trees. The slices'
  clock pins now meet their targets (-1.5 to +13.1 ps; the east pin was 54 ps late).
- Top slew (`tcc_top:electrical`): 38 pins over the limit at SS, 49 at FF in the eighth pass; the
  top's flow constraints now carry the slice's fanout and slew bounds (ninth pass), not yet judged
  on a routed top.
- Top routing and LVS (`tcc_top:routing`, `tcc_top:lvs`): 34 detailed-route violations after 25
  rounds (707 after eight in the sixth pass, 912 in the fifth), 33 of them on M6 over two FIFO
  macros inside the band of the grid's M5-to-M8 stacks; LVS traced nothing, because the eighth
  pass's GDS drew the slices' counter RAMs from their LEF pins, which is reverted. The band is 8.64
  um high from the ninth pass on (12.96), not yet routed.
- Top DRC (`tcc_top:drc`): M4.S.2 (78 markers) where the counter RAMs' LEF pins lie 24 nm from
  their rails, from the same reverted merge (with the RAMs drawn empty the slices' via landings on
  their rails break M4.W.3 instead, 1,442 markers in the sixth pass); M6.AUX.3 and M6.S.1 at the
  routing violations. M7.W.2 (287 in the sixth pass) is gone: the slices' M6-to-M9 stacks keep to
  four cut columns. M4.W.3 stands in signoff/pending as a tool item (`tcc_top:drc:rule/M4.W.3`):
  signoff draws a RAM's LEF geometry into the DRC windows of the level that places it (the slice's
  window over one RAM holds 46.3 um2 of M4 against 14.9 um2 in the slice's GDS) and not where the
  same RAM stands inside the slice at the top.
- The top's eighth pass was built on the slice views of the slice's run A (LEF obstruction height
  127.184 um), which signoff does not pass, so `levels` fails at the top; the signed-off slice is
  run B (127.769 um).
- Own checks of `make signoff` on the eighth pass's final netlists: scan shift (the slice's 4 chains
  alone, then the top's 24 at iso_en 4'b0000 and 4'b1111), both four-state simulations and the SLVT
  share (slice 25.40 %, top 16.27 %) pass; the slice geometry passes on run B (6 of 6); flat timing
  reads setup -90.1 ps at slow in func, slices_off and bist and hold -109.1 ps at fast (-98.6 ps in
  shift) on the flow's own netlists and SPEF, against signoff's -90.1 and -95.8 ps; the IR maps are drawn from the recorded run. `make signoff` itself has not been
  run end to end from a clean checkout; on this machine its steps ran one by one. Each layout stage
  now runs at a fixed thread count (flow/threads.mk), and the slice rebuilt that way equals run B.
- Weaknesses found: the fast-corner Liberty files of the cells (a later release than the slow ones)
  have arcs that the slow ones lack (STA-1111 warnings); one set of RC rules serves both corners;
  signoff's IR analysis is at 0.70 V, not the SS corner's 0.63 V; the slice's typical view that the
  sixth pass's signoff read was timed on placement parasitics (the view script now reads the final
  extraction for it); the Liberty models give the supply pins as plain inputs, not as pg_pin; the
  shift mode's written SDC takes its reference pins from OpenSTA's view of a clock gate with its
  test enable held at 1, so they differ from signoff's; the flat timing script is pessimistic in bist
  mode and repeats the RAM's 10 % derate; the slice bench's admission model repeats the rule's
  constants; the top bench cannot see a slice's port timing, so a mutant of the slice's admission
  rule that only moves `cin_ready` by a cycle can survive at the top, where only the slice bench
  checks `cin_ready` against the rule; the RAM and register file views are typical only, so every figure through them is an
  estimate; `repair_timing -max_iterations 400` after the top's tree did not stop its rounds at 400
  (they ended at 1,018); the top bench does not see the distributor free a slice's restart slot one
  edge early (only the distributor's unit bench does, and signoff's mutants run the top bench); the
  argument that the merge reads the right window number for a restart header (doc/design_review.rst,
  MR-7) rests on the present round robin and the three output registers; `pk_ready` now loads about
  800 flops, and in the ninth pass its paths into the merge's clock gate enables read -134.6 ps after
  the tree, since its budget counts from the registers' mean arrival, 186 ps after the gates' clock;
  the slice's typical Liberty written in the rebuild differs from run B's (an output pin capacitance
  of 0.2227 fF against 0), cause not read; a 32-beat burst drove a
  distributor queue to 14 beats in a bench trace, above its room limit of 13, so the plan's figure of
  34 beats held without a stall is not checked by any test; hold repair stopped (RSZ-3009) where a
  scan chain's last flop drove only a port buffer kept from repair, which the tree stage now frees
  for hold repair alone.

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

`build/` may be a link to a folder elsewhere. Each layout stage runs at the thread count of flow/threads.mk (the slice at 6, the top's placement and detailed route at 12, its other stages at 8), since runs repeat exactly only at a fixed count; `NUM_CORES` on make's command line overrides them all, and sets the other tools' threads (8 by default).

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
