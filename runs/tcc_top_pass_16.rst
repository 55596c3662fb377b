Sixteenth top pass: the mended RTL through global route with M6's whole capacity, and a setup ECO
=================================================================================================

The fifteenth build's clean clone and build folder survived into this session. The clone was
moved from 146befe to 49ff066, whose top settings leave M6's global-route adjustment at 0
(363453c), and ``make top-gds`` ran from 03:13. The slice's stages were left as they were (their
inputs are unchanged), and ``make signoff-slice SIGNOFF_JOBS=3`` ran beside the top's first stages.

The settings file is an input of every top stage, so the top started again at its floorplan, not
at the clock-tree database as the fifteenth record expected. Synthesis was kept. At a fixed thread
count the stages repeat: placement and the clock tree gave the fifteenth build's figures to the
tenth of a ps and to the cell, and global route gave the figures of the scratch trial of the
fifteenth record.

Slice
-----

The recorded ``signoff`` run at 49ff066 (``-j 3``, 34 minutes) gave SIGNOFF PASS, 28 checks passed,
with the figures of the fifteenth build's run (setup +16.8 ps, hold +11.3 ps, 57.02 mW); its 23
figures in runs/signoff.csv did not change.

Top, to the first final stage
-----------------------------

From the stage logs (setup at SS, hold at FF, the flow's own constraints)::

  place                  setup +25.8 ps,                   hold  -1.7 ps, 73,828 cells
  cts                    setup -21.5 ps (TNS -2,562.0),    hold +10.6 ps, 89,937 cells
  global_route           setup -59.3 ps (TNS -10,225.5),   hold -17.4 ps
  global_route_repaired  setup -56.0 ps (TNS -12,968.9),   hold -12.4 ps, 90,148 cells
  vt_eco (routed wires)  setup -63.9 ps (TNS -17,272.0) -> -15.7 ps (TNS -354.7), 346 swaps to SLVT
  hold_eco               balanced: 4 leaf changes; setup repair +10.2 ps; hold repair
                         setup +8.8 ps, hold +10.0 ps, 91,615 cells
  vt_eco_hold            setup -14.5 ps -> -5.5 ps (TNS -5.5), hold +2.6 ps
  final                  setup  -5.5 ps (TNS -5.5),        hold  +2.6 ps, 91,615 cells

Global route ended without overflow, as in the trial. The detailed route took 66 minutes and
ended with 0 violations after eight iterations (46,027, 8,085, 6,017, 293, 27, 7, 7 and 0
violations at their ends). The hold ECO freed 4,738 nets (1,488 cells
new, resized or moved, and 1,786 beside them), found access points for every pin first, and its
detailed route ended with 0 violations in 29 minutes, without the stop on a pin without access
point (DRT-1231) that ended the fourteenth build's; the retry that reads the pins from the
router's error therefore did not run.

The final stage's report lists 50 pins over the flow's own slew bound of 150 ps, up to 194.2 ps
(in the merge and on ``pk_data``); signoff's limit is the library's 320 ps.

Recorded signoff of the first final database
--------------------------------------------

``make signoff-top SIGNOFF_JOBS=10`` at 49ff066 ran on this database from 06:10 and was stopped
at 06:53, 42 minutes in, to give the setup ECO below the cores. Of the checks that had finished,
two failed::

  FAIL  slack        79 of 81 items passed
        fail setup/func/SS: -0.005481 ns, u_regfile/iso_en[3]$_SDFF_PN1_/QN to rec_idle_status[3]$_SDFF_PN0_/D;
             1 of 37325 endpoints miss
        fail setup/bist/SS: the same path
  FAIL  clocks       26 of 32 items passed
        fail port_skew/func/SS/core_clk: 0.067335 ns (at most 0.04445), u_distributor/pin_data[15]$_SDFF_PN0_/CLK
             at 0.6502, mean 0.7175; 9 of 1353 port registers over
        fail port_skew/func/TT/core_clk: 0.047126 ns; the same nine registers
        (and the same two in slices_off and bist)

and size, placement, structure, design, equiv, bench (16 of 16), crossings, coverage, grid,
macros, gatesim (24 of 24), parasitics, electrical, power, corners, lvs, ir, exceptions,
constrained, sdc and rtl passed. Hold passed at every corner on the corrected slice views. drc,
routing, mutants, levels and goals had not finished.

The setup miss: the path runs from the register file (x = 112 um) through seven BUFx12f to slice 3's clamp
enable (x = 599 um), through the clamp and nine buffers back to ``rec_idle_status[3]``
(x = 124 um): about 1 mm of wire in one cycle, every cell already SLVT, so the threshold-voltage
ECO could not mend it.

The port skew miss: the nine registers are all of one register group,
``core_clk_register_group5`` (u_distributor/pin_data[3, 8, 9, 14 to 18, 33]), which the clock tree
stage hangs on its own BUFx3 (``tree::group_free_registers``). Its buffer is driven straight from
the fifth-level branch ``clknet_5_0_0_core_clk``, while every leaf beside it on that branch starts
with a BUFx2 pad, so the group reaches its registers about one pad and more ahead of the other
port registers. The hold ECO's clock balance pads only the tree's leaves (``clkbuf_leaf_*``), so it
did not see the group.

Setup ECO
---------

A new stage, ``flow/common/setup_eco.tcl`` (procedures in ``flow/common/eco_procs.tcl``), takes
the hold ECO's database with the second threshold-voltage ECO's swaps and times it on the
parasitics that that ECO extracted. It traces the port registers on the database (a register's D
behind an input port through logic, or a register in front of an output port: 2,400 here, where
signoff counts 1,353) and pads each register group that holds port registers and is early by more
than 20 ps against their mean, with BUFx2 pads of about 24 ps each. It then repairs setup by
sizing, swaps and pin swaps to a 10 ps margin without removing or adding buffers, repairs only
hold misses that the edits make, legalizes the changed cells alone and routes the nets that they
touch. The final stage now reads its database
(``flow/tcc_top/top.mk``). It ran in a copy of the build folder, so that the signoff run above
could go on reading the first final database.

The stage ran four times. The first stopped in the resizer's buffering (RSZ-0074, "found route to
1 pins, expected 2" on ``iso_en[3]``'s output net), which builds a net's tree from the global
routes, here the guides that the hold ECO's detailed route saved. The second put a whole global
route ahead of the repair, which routed nothing (0 um, every net already had wires), and stopped
the same way. The third repaired by sizing alone, and was killed by the kernel's memory limit in its
detailed route, while the signoff run above and the views ran beside it; the port skew that the
signoff run then showed was added to the stage before the fourth. The fourth, with the pads, is the one that the final
stage took.

From the log of the run that the final stage took::

  setup_eco_input     setup -5.5 ps (TNS -5.5),  hold +2.6 ps
  ports               2,400 port registers, clock mean 751.0 ps at SS (the stage's own estimate);
                      core_clk_register_group5, 9 of 9 registers at ports, mean 695.1 ps: 2 pads
  setup_eco_setup     setup +4.5 ps (TNS 0.0),   hold +2.6 ps   (a pin swap on the path above
                                                               took it to +0.8 ps; 30 cells resized,
                                                               4 up and 26 to another flavour;
                                                               pins swapped on 3)
  setup_eco_repaired  setup +4.5 ps,             hold +2.6 ps   (no hold miss to repair)
  31 cells new, resized or moved; 128 nets routed again, 0 violations after seven iterations,
  35 minutes of detailed route with access points of every pin first

The final stage on it read setup -3.7 ps (the same path) and hold +2.6 ps: the sizing's estimate
of +4.5 ps was 8 ps off on the routed wires.

Threshold-voltage ECO of registers
----------------------------------

The path is all SLVT between two LVT scan flops. The threshold-voltage ECOs leave sequential
cells alone, and the resizer never chooses a scan flop (``SDF*`` is a dont-use cell, since the
flow inserts scan itself). A second new stage, ``flow/common/register_vt_eco.tcl``, extracts the
setup ECO's wires as the final stage does, swaps the launching and capturing registers of every
setup path under 5 ps to the SLVT twin of their master (same outline and pins), undoes a swap that
leaves a hold path through the register under 0 ps, and writes the swaps for the final stage::

  register_vt_eco_input  setup -3.7 ps (TNS -3.7),  hold +2.6 ps
  1 setup path under 5 ps, 2 registers to SLVT (u_regfile/iso_en[3], rec_idle_status[3]),
  0 undone for hold
  register_vt_eco        setup +5.8 ps,             hold +2.6 ps
  final                  setup +5.8 ps (TNS 0.0),   hold +2.6 ps, 91,617 cells, SLVT 15.0 %

The flow's figures are at the flow's own constraints; signoff's are below.

Recorded signoff of the second final database
---------------------------------------------

``make signoff-top SIGNOFF_JOBS=10`` at 9dcb690 (the clone of the build folder in which the ECO
stages ran; 55 minutes)::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  slack        77 of 81 items passed
        fail hold/func/FF: -0.00673 ns (at least 0), cnt_data[8] to u_distributor/pin_data[8]$_SDFF_PN0_/D;
             4 of 37343 endpoints miss, by 0.01845 ns in all
        (the same in slices_off, shift and bist)
  PASS  ir           3 of 3 items passed
  PASS  clocks       32 of 32 items passed
  PASS  mutants      2 of 2 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 1442 ... [open: tool: ...]
  FAIL  levels       0 of 1 items passed
        fail tcc_slice: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        2 of 2 items passed
  SIGNOFF FAIL tcc_top (not signed off): 26 passed; failed: slack, levels; open: drc

with setup +11.5 ps, hold -6.7 ps, 149,935 timed endpoints, and 20 figures written to
runs/signoff.csv. The power figure (97.2 mW) counts the slices by their Liberty views alone,
since levels found no run of the slice.

- Setup and port skew are mended. The hold miss comes from the two clock pads on
  ``core_clk_register_group5``: they moved its registers' clock later, and the input budget of
  ``cnt_data`` counts from the mean clock arrival. The stage's own hold repair saw no miss there
  (hold +2.6 ps at the flow's constraints).
- Levels failed because the slice's recorded run was made in the first build folder, not in the
  copy that the top's run read.

Own checks on this database (``make flat-timing scan-shift xprop vt-share slice-geometry`` at
9dcb690, ``NUM_CORES=3``)::

  flat func       slow setup worst   7.2 ps   hold 18.4 ps
  flat func       fast setup worst 253.5 ps   hold  2.6 ps
  flat slices_off fast                         hold  2.6 ps
  flat shift      fast                         hold  3.7 ps
  flat bist       fast                         hold  2.6 ps

Flat timing between registers passes in every mode. Its port figures (hold -23.9 ps at fast on 192
port paths) count the port budgets from a mean clock arrival that the slices' registers move; the
README lists this as a weakness of the script, and it was not judged. Scan shift passed: the
slice's 4 chains alone (1,032 or 1,033 flops), then the top's 24 chains at ``iso_en`` 4'b0000 and
4'b1111, and the self-test's broken copies failed as they must ("scan shift: PASS, 0 failures",
"scan shift self-test: PASS"). ``make xprop vt-share slice-geometry`` followed: both four-state simulations passed (reset, and the
slices unknown with the clamps engaged) and the clamps-open case failed as it must (1,104
failures); SLVT share slice 25.28 %, top 15.01 % (91,617 cells); slice geometry 6 of 6 passed. The
IR maps were not drawn.

Third run of the setup ECO (627e8f6)
------------------------------------

627e8f6 puts the same pads on the data input of each padded register behind an input port, so
that the input's hold stays where it was. Its run, in a third copy of the build folder, found the
same group and pads (49 cells changed, 182 nets; flow setup +4.5 ps, hold +2.6 ps before routing).
It was killed by the kernel's memory limit 4 minutes into its detailed route (24 GB), while the
signoff run above was reading the second database, as the third run of the first ECO had been. It has produced no database. The top's detailed routes need about 25 GB, so a
top signoff run must not share the machine with one.

Not run
-------

The setup ECO of 627e8f6 to its end, its final stage, a recorded signoff of both levels in one
build folder, the views of the top, and the IR maps.
