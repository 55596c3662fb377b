# Ophicleide-TCC

Ophicleide-TCC is the activity-counter compressor of an emulator trace chip. It takes the two 16-bit
counters of 8,192 emulated nets each window on a 512-bit valid/ready stream, codes every counter as
the zigzag-mapped difference from the previous window, collapses unchanged nets into run records,
and packs the records into a 256-bit valid/ready output with window headers. Four slices
(`tcc_slice`) on the switched rail VDD_SW each code 2,048 nets with eight 256x64 counter RAMs. The
always-on top (`tcc_top`) splits the stream, queues each slice's words in a FIFO of two 64x64
register files, merges them, and holds the register port, the memory test and the isolation clamps.
It is built in ASAP7 for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C.

![tcc_top GDS of the register port ECO, layers up to M7: the four slices in a row over the always-on strip](runs/tcc_top_final_19.png)

The picture is the GDS of the top's register port ECO (nineteenth build) with the slices' GDS merged
in (runs/tcc_top_pass_19.rst; `flow/scripts/gds_picture.py`).

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), the design review is in
[doc/design_review.rst](doc/design_review.rst), the guide for chip integration is
[doc/integration.rst](doc/integration.rst), and the hand-off views are listed in
[doc/views.rst](doc/views.rst).

## Status

The design is not signed off. The slice is: its eighth pass, run B (flow of 27c0b12: fanout and
slew bounds in its flow constraints), gave SIGNOFF PASS in a whole recorded `signoff` run, 28 checks
passed, setup +15.9 ps, hold +10.9 ps, no slew over the limit (runs/tcc_slice_pass_8.rst), and the
same flow from an empty folder at 146befe gave SIGNOFF PASS again, 28 passed, setup +16.8 ps, hold
+11.3 ps (runs/tcc_top_pass_15.rst), and so did its recorded runs at 49ff066 and 058feac, with the
same figures (runs/tcc_top_pass_16.rst, runs/tcc_top_pass_17.rst), and again at a3d179f in the
nineteenth build's folder (runs/tcc_top_pass_19.rst).

The top that is handed off is the register port ECO (nineteenth build, runs/tcc_top_pass_19.rst).
The frozen top's RTL, bench and unit tests stay in rtl/, tb/ and tests/, and eco/ holds the
register port change as patches, which `make eco-source` applies to a copy. The change makes the
core side of the register port set ready on a view of ready returned from a `reg_clk` flop behind
its synchronizer, and only 40 `core_clk` cycles after a core reset, so that a write raised near a
short core reset is performed once after the release. The function ECO (flow/tcc_top/function_eco/)
added the 7 registers and their 20 cells to the eighteenth build's routed hold ECO database, with
13 hold buffers, and routed the 62 changed nets: 0 violations after four iterations in 25 minutes,
and the final stage read setup +7.0 ps and hold +4.1 ps. The whole recorded `signoff` run of
signoff/tcc_top_eco.toml at e6db984 gave SIGNOFF OPEN, 29 checks passed: setup +2.1 ps (SS), hold
+4.1 ps (FF), static IR 1.93 % at most, power 324.9 mW, the [frozen] check against the routed
database, and every check but DRC passes, which stays open on the tool item M4.W.3 alone. So the
top is not signed off: SIGNOFF OPEN is not SIGNOFF PASS. These figures are of e6db984; the commits
after it change only the run records, the pending list, this file and the picture target.

The frozen top's eighteenth build (runs/tcc_top_pass_18.rst) is the seventeenth build's layout
(runs/tcc_top_pass_17.rst: the register port's ready return of 058feac, laid out from synthesis,
with the slice's recorded run in the same build folder, SIGNOFF PASS, 28 passed, setup +16.8 ps,
hold +11.3 ps) with a hold repair on its routed database. The seventeenth build's setup ECO had
routed every net again from a new global route, which moved the clock leaves and left hold at
-11.9 ps at FF on 24 endpoints. The routed hold ECO (6ee523a) put 52 hold buffers on the 49
endpoints under 4 ps on the extracted wires and freed only their 104 nets. The router's first
attempt stopped on pins without access point (DRT-1231) of three untouched registers, and the
second (1c6f99c) routed every signal net again from a new global route with the clock wires kept:
0 violations after eight iterations in 70 minutes. A threshold-voltage ECO on that database
(3feaa4e) swapped 4 cells to SLVT, and the final stage read setup +7.0 ps and hold +1.1 ps. The
whole recorded `signoff` run at e6d3ffb gave SIGNOFF OPEN, 28 checks passed: setup +3.3 ps (SS),
hold +1.1 ps (FF), static IR 1.93 % at most, power 324.8 mW, and every check but DRC passes, which
stays open on the tool item M4.W.3 alone.

The sixteenth build's setup ECO of 627e8f6, which puts the port pads on the padded registers' data
inputs too, was taken to the end at 3d58c09 on the RTL before the ready return: 0 routing
violations, flow setup +6.4 ps and hold +2.6 ps, and `signoff run --only slack` passed 81 of 81
items, setup +11.3 ps and hold +2.6 ps (not a whole signoff run; runs/tcc_top_pass_17.rst). The
whole recorded run on the sixteenth build at 9dcb690 had failed on that hold (-6.7 ps at the
`cnt_data` inputs) and on levels (runs/tcc_top_pass_16.rst).

The thirteenth pass (runs/tcc_top_pass_13.rst) gave SIGNOFF OPEN at 32fb447 on slice views that
were optimistic for hold; they are corrected (17d8561, 9bec14d), and the sixteenth and seventeenth
builds are built to the end on them. The figures here come from the commits that each row names;
`runs/runs.csv` gives each run's commit, and `runs/signoff.csv` holds the figures that `signoff run
--record` wrote.

RTL freeze: commit 433fec6, whose change registered every path between the register file and the
strip (the top's timing after placement, `tcc_top_place_grid` in runs/runs.csv, missed on such a
path). Later RTL changes need a reason from a report, a review or a failing test.

Outlines: `tcc_top` die 760 x 181 um, with the four slices in a row at y = 52.21 um (the two east
copies mirrored); `tcc_slice` 180.036 x 128.79 um (its LEF view).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, setup +16.8 ps, hold +11.3 ps (recorded at 058feac in the seventeenth build's folder, and at 146befe and 49ff066 before it); before them run B of the eighth pass, also 28 passed | runs/tcc_top_pass_17.rst, runs/tcc_top_pass_15.rst, runs/tcc_slice_pass_8.rst |
| Sign-off, top | SIGNOFF PASS | register port ECO (`tcc_top_eco`, nineteenth build, recorded at e6db984): SIGNOFF OPEN, 29 checks passed, frozen included; drc open on the tool item M4.W.3 alone. Frozen top: SIGNOFF OPEN, 28 checks passed; drc open on the tool item M4.W.3 alone (eighteenth build, recorded at e6d3ffb). Seventeenth build at dbecad1: SIGNOFF FAIL, 27 passed, on hold (-11.9 ps at FF on 24 endpoints after the setup ECO's whole route) | runs/tcc_top_pass_19.rst, runs/tcc_top_pass_18.rst, runs/tcc_top_pass_17.rst |
| Clock, top, signoff | 889 ps at SS, every mode | register port ECO: setup +2.1 ps (SS, `pk_ready` to `u_merge/skid_beat[221]`), hold +4.1 ps (FF, `u_fifo2/head_word[108]` to `u_merge/spare_beat[108]`), 81 of 81 slack items, port skew and clock slew pass; flat timing between registers: setup +11.8 ps at slow, hold +4.1 ps at fast, every mode. Eighteenth build: setup +3.3 ps (SS, `pk_ready` to `u_merge/skid_beat[221]`), hold +1.1 ps (FF, at `u_fifo2/u_ram_high/u_macro`), 81 of 81 slack items, port skew and clock slew pass; flat timing of both netlists between registers: setup +11.8 ps at slow, hold +1.1 ps at fast, every mode. Seventeenth build: setup +5.3 ps, hold -11.9 ps | runs/tcc_top_pass_19.rst, runs/tcc_top_pass_18.rst, runs/tcc_top_pass_17.rst |
| BIST, top | passes in gate simulation | passed (signoff's gatesim on both netlists of the register port ECO, every bench run included; also on the eighteenth, seventeenth, sixteenth and thirteenth builds) | runs/tcc_top_pass_19.rst |
| Power, top | | 324.9 mW with the slices over the workload's steady windows (register port ECO, signoff's power); 324.8 mW on the eighteenth build ( signoff's power, the slice's run found in the same folder); 324.9 mW on the seventeenth build, 325.1 mW on the thirteenth pass | runs/tcc_top_pass_19.rst, runs/tcc_top_pass_18.rst, runs/tcc_top_pass_13.rst |
| Clock, slice | 889 ps at SS, every mode | setup +15.9 ps (SS), hold +10.9 ps | runs/tcc_slice_pass_8.rst |
| Slew, slice | 0.32 ns | no pin over (worst clock slew 41.5 ps); the fourth run had 21 pins over at SS and 43 at FF on one 122-pin net, and a fanout bound alone left 33 and 42 | runs/tcc_slice_pass_8.rst |
| Slice flow, final | | setup +15.9 ps, hold +10.1 ps, 0 routing violations after eight rounds, 44,712 cells, no threshold-voltage swap | `tcc_slice_final_8b` in runs/runs.csv |
| BIST, slice | passes in gate simulation | passed (signoff's gatesim on the final netlist, 24 of 24) | runs/tcc_slice_pass_8.rst |
| Static IR, slice | 0.4 % share | 0.154 % (1.08 mV, signoff's ir) | runs/tcc_slice_pass_8.rst |
| Power, slice | | 57.02 mW over the workload's steady windows (signoff's power) | runs/tcc_slice_pass_8.rst |
| Scan, slice | every chain shifts | 4 chains of 1,032 or 1,033 flops, all pass, alone and through the top (run B's netlist, `make scan-shift` with the tenth pass) | runs/tcc_top_pass_10.rst |
| Clock, top (flow) | 889 ps at SS | eighth pass: placed +14.6 ps; after the tree -77.6 / -115.7 ps; global route after repair -127.8 / -77.4 ps; final -90.1 / -75.2 ps. Ninth pass: after the tree -134.6 / -108.0 ps; global route -146.4 / -99.0 ps, no detailed route. Tenth pass (b2362ed): placed +4.9 ps; after the tree -18.8 / -21.8 ps; global route after repair -45.1 / -61.8 ps; final -15.6 / -51.8 ps Eleventh pass (58c9843): placed +15.3 ps; after the tree -17.9 / +10.4 ps; global route after repair -129.7 / -64.3 ps; final -26.6 / -70.2 ps. Twelfth pass (430dc3d, on the eleventh's routed database): hold ECO +6.2 / +10.0 ps before routing; after it and the second threshold-voltage ECO, final +2.6 / +2.2 ps. Thirteenth pass (36aa1b6, the final stage again): +2.6 / +3.8 ps. Sixteenth build (49ff066): placed +25.8 ps; after the tree -21.5 / +10.6 ps; global route after repair -56.0 / -12.4 ps; hold ECO +8.8 / +10.0 ps before routing; final -5.5 / +2.6 ps; after the setup ECO (febc5c6) -3.7 / +2.6 ps; after the register ECO (9dcb690) +5.8 / +2.6 ps; its setup ECO of 627e8f6, final +6.4 / +2.6 ps. Seventeenth build (058feac): placed +13.2 ps; after the tree +7.0 / +8.0 ps; global route after repair -23.2 / -3.1 ps; hold ECO +10.3 / +10.0 ps before routing; after its route +7.4 / +0.1 ps; after the setup ECO's whole route (dbecad1), final +5.3 / -11.9 ps. Eighteenth build: routed hold ECO +5.3 / +4.0 ps before routing (6ee523a); after its route with the clock wires kept -2.8 / +1.1 ps; final after 4 SLVT swaps (3feaa4e) +7.0 / +1.1 ps. Register port ECO (nineteenth build): function ECO +7.0 / +4.1 ps before routing (1db1e66); after its route and at the final stage +7.0 / +4.1 ps | `tcc_top_*_19`, `tcc_top_*_8`, `tcc_top_*_9*`, `tcc_top_*_10`, `tcc_top_*_11`, `tcc_top_*_12`, `tcc_top_final_13`, `tcc_top_*_16`, `tcc_top_*_16c`, `tcc_top_*_17`, `tcc_top_*_18` in runs/runs.csv |
| Clock balance, top | slices' flops with the top's | eighth pass, eight buffers behind the port: errors -1.5, -0.5, +13.1 and +5.5 ps; tenth pass, six buffers and clock nets on M5 to M7: +2.8, +5.2, +9.4 and -1.1 ps against 405.9, 408.0, 409.9 and 410.4 ps (SS, M5 estimate); at FF the east pin 278.6 ps against 219.1 to 250.5 ps for the others; eleventh pass: +3.6, -6.6, +5.2 and -7.1 ps against 440.5 to 444.1 ps | runs/tcc_top_pass_8.rst, runs/tcc_top_pass_10.rst |, runs/tcc_top_pass_11.rst
| Hold buffers, top | | eighth pass 2,486 (RSZ-0064 at -114.3 ps); ninth pass 14,795, stopped by the buffer count (RSZ-0060) with 22,005 endpoints under the 25 ps margin; tenth pass 6,598 at a 15 ps margin, 7,376 endpoints, stopped at -17.3 ps on one scan input (RSZ-0064) | `tcc_top_cts_8`, `tcc_top_cts_9d`, `tcc_top_cts_10` |
| Routing, top | no overflow before detailed route, no violation after | register port ECO: the 62 changed nets from an incremental global route, 0 violations after four iterations (25 min), no stop on DRT-1231; signoff's routing and LVS pass. Eighteenth build: the routed hold ECO's second attempt, every signal net from a new global route without overflow with the clock wires kept, 0 violations after eight iterations (70 min); signoff's routing and LVS pass. Seventeenth build: no overflow, 0 violations after eight iterations (58 min); the hold ECO's route left 353 violations after a stop on DRT-1231, and the setup ECO's route of every net from a new global route ended with 0 after eight (80 min); signoff's routing and LVS pass. Sixteenth build: no overflow with M6's reserve off, 0 violations after eight iterations (66 min), hold ECO and setup ECO routes 0 violations; signoff's routing and LVS pass. Eleventh pass: 0 violations after 8 rounds (63 min). Fifteenth build: global route did not converge with M6's reserve at 0.10 | `tcc_top_function_eco_route_19`, `tcc_top_routed_hold_route_18`, runs/tcc_top_pass_18.rst, `tcc_top_route_17`, `tcc_top_setup_eco_17`, runs/tcc_top_pass_17.rst, `tcc_top_route_16` |
| Static IR, top | 2.0 % share | register port ECO and eighteenth build (recorded runs, the slices' power counted): VDD 1.60 % (11.2 mV), VDD_SW 0.52 % (3.6 mV), VSS 1.93 % (13.5 mV at `u_fifo2`'s inner macro), as on the thirteenth pass; maps by `make ir-maps`; tenth pass VSS 2.09 % | runs/tcc_top_pass_19.rst, runs/tcc_top_pass_13.rst, runs/tcc_top_ir_VDD.png, runs/tcc_top_ir_VDD_SW.png, runs/tcc_top_ir_VSS.png |
| Scan, top | every chain shifts, `iso_en` at both values | 24 chains pass at 4'b0000 and 4'b1111 on the final netlists of the register port ECO, and the self-test's broken copies fail; also on the eighteenth, seventeenth, sixteenth and twelfth builds | runs/tcc_top_pass_19.rst |
| Four-state, top | no unknown control output after reset; none with the slices unknown and clamped | both pass on the final netlists of the register port ECO; the clamps-open case fails as it must (1,104 failures) | runs/tcc_top_pass_19.rst |
| Throughput | 16 nets a cycle at records of 16 bits or less | 16.000000 at 15.08 bits a net over 64 windows | top bench `workload` |
| Throughput at exactly 16 bits | bound 15.9377 (headers) | 15.9377 | top bench `exact16` |
| One slice at 40 bits a net | bound 12.8 | 12.79 | top bench `heavy_slice` |
| Latency, incompressible | 11 cycles | 11 cycles | slice bench `workload`, signoff `bench_latency_cycles` |
| Cells, slice | 25,000 planned (limit file 50,000) | 37,902 synthesized, 44,712 placed after routing | `make slice-synth`, `tcc_slice_final_8b` |
| Cells, top | about 60,000 estimated at RTL freeze (doc/plan.rst, Sizes; limit file 120,000) | 71,426 synthesized for the register port ECO, 90,808 after its routing; 70,771 synthesized at the tenth pass's RTL, 89,810 after routing; 72,061 synthesized at 4e9a781, 91,827 after routing (eleventh pass); whole block 223,669 synthesized against the requirements' 112,000 | `make top-synth`, `tcc_top_final_10` |
| Outline, slice | 23,300 um2 at most (goal) | 180.036 x 128.79 um, 23,187 um2 | runs/tcc_slice_pass_8.rst |
| Outline, top | 138,000 um2 at most (goal) | 760 x 181 um, 137,560 um2 (signoff goals pass) | runs/tcc_top_pass_8.rst |
| SLVT share | 32 % of cells at most | slice 25.28 %, top 14.39 % (register port ECO, 90,808 cells; eighteenth build 14.39 % of 90,768), `scripts/vt_share.py` on signoff's final netlists | runs/tcc_top_pass_19.rst |
| Mutants, coverage | 26 of 30, 14 of 20, 90 % | slice 30 of 30, 18 of 20, 99.6 % of lines; top (register port ECO) 28 of 30, 19 of 20, over all twelve runs (survivors 7 and 12 of all and 102 of control, see the weaknesses), coverage passes; frozen top 28 of 30, 19 of 20, 100 % of lines (1,240) and of branches (484) | CI `function_slice`, `function_top_eco`, runs/tcc_top_pass_19.rst |

![tcc_slice GDS of the eighth pass, run B, M1 to M6](runs/tcc_slice_final.png)

## Closed and open

Closed: the specification and interface, the reference model, the RTL of both levels (frozen at
433fec6, changed since in the top's merge, distributor and record FIFO for timing reports and a
failing bench run, and in the register port and distributor for two faults found by simulation at
the top's ports: a stale acknowledge after a reset of one side, and a flush lost when the enable
was set again early, and in the register port again for a write performed twice when the host
raised it just after a short core reset, found by a sweep of the port alone; the last change to
the register port, for a write performed twice when its request crossed a `core_clk` edge after
the returned ready, or when a second short core reset followed a first, is an ECO in `eco/`), the self-checking benches (every run passing at both levels, with mutants and
coverage in CI), constraints for every mode, the signoff configurations, both levels placed on
designed floorplans with their power grids, the hand-off views (`make views`), and the slice: clock
tree, routing and GDS with a whole recorded `signoff` run that gives SIGNOFF PASS
(runs/tcc_slice_pass_8.rst, and again at 49ff066 and a3d179f). The frozen top has a routed
database and GDS of the RTL in `rtl/` with a whole recorded `signoff` run (eighteenth build, at
e6d3ffb: SIGNOFF OPEN), and the register port ECO has its routed database and GDS, made from that
database by a scripted function ECO, with a whole recorded `signoff` run of its own configuration
(nineteenth build, at e6db984: SIGNOFF OPEN, not signed off), in which the [frozen] check, setup and hold in every mode and corner, clocks (port skew and clock slew),
routing, LVS, parasitics, static IR, gatesim (the memory test and every bench run on both final
netlists), crossings, electrical, power, mutants, levels and goals pass, and DRC stays open on the
tool item M4.W.3.

Open (each miss is listed in `signoff/pending`):

- The ECO routes (DRT-1231). The router stops on pins without access point of untouched
  registers whenever it routes a few nets on a routed top: in the seventeenth build the hold ECO's
  route (on a scan-enable pin whose net it had freed) and the setup ECO's route of 296 nets, and in
  the eighteenth the routed hold ECO's route of 104 nets, 2 minutes into its first round, on three
  `u_distributor` pins far from any freed net, one of them the pin that stopped the hold ECO. After
  `pin_access` every pin of the block had a preferred access point in the database. A route of every
  signal net from a new global route found access for them all, with the clock wires kept
  (eighteenth build) or not (seventeenth), so each ECO of the top costs a route of about 70 to 80
  minutes and changes every signal wire. The cause was not found. The register port's function
  ECO in the nineteenth build routed its 62 nets at the first attempt without that stop, so the
  stop does not come with every incremental route.
- Top DRC (`tcc_top:drc:rule/M4.W.3` and `tcc_top_eco:drc:rule/M4.W.3`), a tool item tried again with signoff 1.6d (the register port ECO, eighteenth, seventeenth and sixteenth builds,
  thirteenth pass, twelfth pass, and a `--only drc` run on the eleventh pass's GDS): 1,442 markers
  over the slices' counter RAMs, where signoff draws a RAM's LEF geometry into the DRC windows of
  the level that places it (the slice's window over one RAM holds 46.3 um2 of M4 against 14.9 um2
  in the slice's GDS) and not where the same RAM stands inside the slice at the top.
- Own checks on the register port ECO (nineteenth build), all passing: flat timing between
  registers in every mode (setup +11.8 ps at slow, hold +4.1 ps at fast); scan shift (the slice's 4
  chains alone; the top's 24 chains at iso_en 4'b0000 and 4'b1111; the self-test's broken copies
  fail); both four-state simulations, with the clamps-open case failing as it must (1,104
  failures); SLVT share, slice 25.28 % and top 14.39 % (90,808 cells); slice geometry, 6 of 6; the
  IR maps (runs/tcc_top_ir_*.png); the hand-off views of the slice and the ECO's top, every check
  passed. The eighteenth build's own checks passed on the frozen top (runs/tcc_top_pass_18.rst). `make signoff` has not yet run end to end from a
  clean checkout: the seventeenth build ran from synthesis in one build folder, but its setup ECO
  was changed twice while it ran, and the eighteenth and nineteenth builds' stages ran on in a
  copy of that folder. The nineteenth build kept the frozen top's databases with `make -o`, since
  the stamps of three of its stages name flow/common/eco_procs.tcl, which gained a procedure that
  they do not call.
- Weaknesses found: the top bench sees a write performed twice only through a memory test start
  (`short_resets`), since a repeated write of an equal value leaves no trace at the ports and
  signoff's design check keeps the bench out of the design; `short_resets` steps the release
  across a `reg_clk` cycle but leaves the `core_clk` phase to the run's sequence; the latest
  acknowledge after a reset that any run has shown is at the tenth `reg_clk` edge, the bound that
  the interface gives, so the bound has no margin in the design; the register port's 40-cycle wait
  after a core reset makes the returned view of ready fresh only while a `reg_clk` cycle is at most
  11.5 ns (three cycles, the 889 ps bound and three `core_clk` edges within the 39.1 ns from the
  first reset edge), which the 100 MHz port clock meets; the function ECO's hold repair at 4 ps put 13 buffers on endpoints of the frozen top, which its
  route kept at +4.1 ps, but a later whole route of the signal nets would move them again; the
  crossing bench's random model defers
  only a change that came within 889 ps of an edge, and its runs that take a crossing an edge late
  name only the `core_clk` crossings, since a whole `reg_clk` cycle is beyond the 889 ps bound; the hold ECO's retry, when the
  pin that stops its route has no wire left, routes every net again on its saved guides, which
  left 353 violations in the seventeenth build; the setup ECO's whole route of the block changes
  every wire after the hold ECO's repair, and the routed hold ECO's route of every signal net
  changes the data wires after its own repair (hold +4.0 ps on the estimate, +1.1 ps on the new
  wires, and setup from +5.3 to -2.8 ps, which 4 SLVT swaps mended), so the top's hold margin at
  sign-off is 1.1 ps; the routed hold ECO's retry ladder was run only as far as its second step; the setup ECO traces port registers on the database (a register's D behind an
  input port, or a register in front of an output port) and finds 2,400 where signoff counts 1,353,
  so its mean arrival (751.0 ps at SS by its estimate) is not signoff's (717.5 ps); its hold repair
  runs at the flow's constraints, which did not show the input hold miss that signoff found after
  its pads; its sizing estimate read +4.5 ps where the extracted wires read -3.7 ps; the register
  threshold-voltage ECO swaps scan flops to SLVT, which the rest of the flow never does; the top's
  stage settings file is an input of every stage, so a change to one stage's setting restarts the
  top at its floorplan; the slice's flow from an empty folder gave 44,714 cells (setup +18.2 ps at its final stage) at 32fb447 and 44,712 cells (+15.9 ps, a final netlist identical to the eighth pass's run B) at 9bec14d, at 6 threads both times, and the two trees differed only in code of the tree stage that the slice does not run, so the flow is not always repeatable at a fixed thread count (their placed databases were identical, their final netlists were not); the hold ECO times its new nets on the placement estimate, which read setup +6.2 ps where the extracted wires read -27.3 ps (the second threshold-voltage ECO mends it); the clock balance moves whole leaves by whole pads, so registers inside one leaf keep their spread (up to 43.8 ps before it); the fast-corner Liberty files of the cells (a later release than the slow ones)
  have arcs that the slow ones lack (STA-1111 warnings); one set of RC rules serves both corners;
  signoff's IR analysis is at 0.70 V, not the SS corner's 0.63 V; the slice's typical view that the
  sixth pass's signoff read was timed on placement parasitics (the view script now reads the final
  extraction for it); the Liberty models give the supply pins as plain inputs, not as pg_pin; the
  shift mode's written SDC takes its reference pins from OpenSTA's view of a clock gate with its
  test enable held at 1, so they differ from signoff's; the flat timing script is pessimistic in bist
  mode and repeats the RAM's 10 % derate, and judges only register-to-register paths, since its port
  budgets count from a mean clock arrival that the slices' registers move; the slices' views are
  timed at a sharp clock edge, and each input's checks and each output's arc are single numbers
  or load tables, not slew tables; the slice bench's admission model repeats the rule's
  constants; the top bench cannot see a slice's port timing, so a mutant of the slice's admission
  rule that only moves `cin_ready` by a cycle can survive at the top, where only the slice bench
  checks `cin_ready` against the rule; the RAM and register file views are typical only, so every figure through them is an
  estimate; `repair_timing -max_iterations 400` after the top's tree did not stop its rounds at 400
  (they ended at 1,018); the top bench does not see the distributor free a slice's restart slot one
  edge early (only the distributor's unit bench does, and signoff's mutants run the top bench); the
  argument that the merge reads the right window number for a restart header (doc/design_review.rst,
  MR-7) rests on the present round robin and the three output registers; `pk_ready` loads about
  800 flops, now ungated, and the tenth pass's worst setup path and port skew are on them; the merge
  is the one module that synthesis leaves ungated, against the requirements' clock gating
  throughout (doc/plan.rst, Clocking, gives the reason); the distributor's next window register is
  checked against the window only in the distributor's unit bench;
  the slice's typical Liberty written in the rebuild differs from run B's (an output pin capacitance
  of 0.2227 fF against 0), cause not read; the burst limits of the
  distributor's queues (30 beats at depth 16, 18 at depth 12, `tests/burst/run.sh`) were measured
  at every start position but only at eight packer offsets each, and near the window's end a start
  met about 30 of the 128 offsets, so an untried pair of start and offset could stall a shorter
  burst; the distributor's unit bench does not catch a queue-empty flag that leaves out only the
  pending flush, since the window-end term covers every gap that it can make; signoff's mutant 102
  (`discard` held at 0 in the distributor's `keep`) survives, and no output can differ, because every
  register that `keep` drives is cleared by `discard` at the same edge and the entry it writes is
  written again before it is read; mutant 12 (slice 0's clamp inverted on `scan_out[3]`) survives
  because the slice's RTL ties its scan outputs to 0 until scan insertion, so only the scan shift
  simulation of the netlists can see it; mutant 7 (slice 1's `young_ready` bound moved by 8 bits)
  only moves the cycles in which the slice raises `cin_ready`, which the top bench cannot see;
  the top bench's `one_slice` test, which kills mutant 31 (a record FIFO's `fourth_flags`), steers
  `pk_ready` from its own model of the merge's five-word ring and three output registers, so a
  change of either can leave the case unreached, and its check counts releases, not hits; the top bench's `power_up` test runs in Verilator, which starts
  every register at 0, so only the register port's unit bench (Icarus, four-state) shows power-up
  from unknown state; `restart_early` relies on the queues still holding the stopped window's last
  beats when the enable returns (23 to 47 cycles after the stop), which the failure on the previous
  distributor shows but no check asserts; hold repair stopped (RSZ-3009) where a
  scan chain's last flop drove only a port buffer kept from repair, which the tree stage now frees
  for hold repair alone.

## Using the repository

You need the tools that the chip machine image provides: OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3,
and the `signoff` command, which is the project's sign-off and which this repository configures but
does not contain.

The test command is `bash .ci/run`. It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` on the slice, `--only lock,design,bench` on the frozen top, the
register port ECO's patched sources (`make eco-source`), their unit benches (`make eco-units`) and
`--only lock,design,bench,coverage,mutants` on the ECO's top, the slice flow through placement with
its floorplan and scan checks, the slice views and top synthesis, and `signoff run --early` at both
levels, and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make slice-place` | slice synthesized, floorplanned, gridded and placed in `build/tcc_slice/` |
| `make slice-gds` | the slice through clock tree, global route, detailed route, final database and GDS |
| `make slice-gds-picture`, `make top-gds-picture` | layout pictures of each level's GDS in runs/ |
| `make slice-views` | the slice's LEF and Liberty views for the top, one corner a session, from `final.odb` |
| `make top-place` | the top through placement in `build/tcc_top/` |
| `make top-ir` | static IR of the top's floorplan grid |
| `make top-gds` | the top from its clock tree to GDS, with the slices' GDS merged, through the hold ECO with its clock balance, a second threshold-voltage ECO, the setup ECO (pads for early register groups at the ports, sizing, and a route of the whole block again when the hold ECO's route left violations), the register threshold-voltage ECO, the routed hold ECO (hold buffers on the extracted wires; its route retried in new sessions, with every signal net and then every net, after a stop on DRT-1231) and a last threshold-voltage ECO on the routed database (`TOP_HOLD_ECO=1`, `TOP_SETUP_ECO=1` and `TOP_ROUTED_HOLD_ECO=1`, the defaults) |
| `make eco-source` | the sources with the patches of `eco/` applied, in `build/eco/src/`, and `build/eco/design.json` |
| `make eco-final` | the register port ECO in `build/tcc_top_eco/`: synthesis of the patched RTL, the function ECO on the frozen top's routed hold ECO database, its route, a threshold-voltage ECO, the final stage and the GDS |
| `make eco-units`, `make eco-gds-picture` | the top's unit benches on the patched sources, and the picture of the ECO's GDS |
| `make views` | the hand-off views of the slice and of the ECO's top in `build/views/`, each checked against its final database ([doc/views.rst](doc/views.rst)) |
| `make signoff` | both levels from a clean checkout to GDS, the ECO, the hand-off views, `signoff run --record` on `tcc_slice`, `tcc_top` and `tcc_top_eco`, then the own checks on the slice and the ECO's top: scan shift, four-state simulations, flat timing, SLVT share, slice geometry, IR maps |
| `python3 -m unittest discover -s model` | the reference model's tests |
| `python3 model/tcc_model.py bounds` | the throughput bounds |

`build/` may be a link to a folder elsewhere. Each layout stage runs at the thread count of flow/threads.mk (the slice at 6, the top's placement, detailed route and routed hold ECO at 12, its other stages at 8), since runs repeat exactly only at a fixed count; `NUM_CORES` on make's command line overrides them all, and sets the other tools' threads (8 by default).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the slice, the top and the wrappers, as frozen for the top's layout |
| `eco/` | the register port change, a patch to `rtl/`, `tb/` and `tests/` that `make eco-source` applies to a copy |
| `tb/`, `tests/` | testbenches, simulation models, unit benches and test vectors (`tests/cases/`, written by `model/gen_cases.py`) |
| `model/` | reference model and decoder |
| `constraints/` | SDC by level and mode |
| `flow/`, `upf/` | synthesis, scan, floorplan, grid and placement scripts, and the power intent |
| `signoff/` | signoff configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration guide and hand-off views |
| `runs/` | run table, run records and layout pictures |
