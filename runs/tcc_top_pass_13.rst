tcc_top: thirteenth pass, the final stage's swaps, and the slice's timing views
================================================================================

This pass takes the twelfth pass's hold ECO database (runs/tcc_top_pass_12.rst) through the final
stage again with one fix (flow of 36aa1b6), and records signoff on it. Every stage before the final
one has the twelfth pass's inputs: ``make top-gds`` (with ``TOP_SLICE_VIEWS`` at a copy of the slice's
final views of the same content) ran only the final stage and the GDS. The hold ECO's stamp changed
only because an unread setting (the route fix's net list) left ``flow/tcc_top/eco_settings.tcl``; its
database was kept. It then found, by the flat timing of both netlists, that the slice's timing views
were optimistic for hold at the top, and fixed the view script (17d8561); that fix takes effect in
the next build of both levels.

Four open nets: diagnosis and fix
---------------------------------

Read with OpenROAD on the routed, hold ECO and final databases of the twelfth pass, the four nets
that signoff found open (``u_merge/net17066``, ``net15997``, ``net15998``, ``u_merge/net20774``)
each have a driver that the hold ECO's setup repair sized up and moved, and that the final stage
sized down again without moving:

=========================  ====================  ==================  =====================
Instance                   routed.odb            hold_eco.odb        final.odb (pass 12)
=========================  ====================  ==================  =====================
``u_merge/place17067``     BUFx2_ASAP7_75t_L     BUFx12f_ASAP7_75t_SL  BUFx2_ASAP7_75t_SL
``place15998``             BUFx3_ASAP7_75t_L     BUFx12f_ASAP7_75t_SL  BUFx3_ASAP7_75t_SL
``u_merge/place20775``     BUFx2_ASAP7_75t_L     BUFx3_ASAP7_75t_SL    BUFx2_ASAP7_75t_SL
=========================  ====================  ==================  =====================

The hold ECO had rerouted these nets to the new cells' pins. The final stage read the hold ECO's
database and then applied the first threshold-voltage ECO's swaps (``vt_eco_swaps.tcl``, written
on the routed database) a second time, although the hold ECO had applied them before writing its
database. Each of these three swaps names the cell's routed-stage drive in SLVT, so the cells
shrank back under their wires. The wires then ended beside the pins, two of them over a filler
cell's inside, and the extraction warned RCX-0114.

Fix (36aa1b6): the final stage applies only the swaps of the ECO that follows its source
(``FINAL_SWAPS``: the second threshold-voltage ECO's on the hold ECO's database, the first one's on
the routed database), and a swap that changes a cell's outline stops the stage (FLW-0886). The
route fix stage, written to reroute the four nets, would have routed them to the sized-up cells
that the final stage then shrank again, and was removed.

Flow figures
------------

Final stage (``build/tcc_top/logs/final.log``, 8 threads): setup +2.6 ps at SS, TNS 0, hold +3.8 ps
at FF (twelfth pass +2.2 ps), 93,285 cells; no RCX-0114 warning.

Signoff
-------

``signoff run signoff/tcc_top.toml --record -j 9`` at 32fb447 (47 minutes), whose pending file
keeps only the M4.W.3 tool row::

  SIGNOFF OPEN tcc_top (not signed off): 28 passed; open: drc;
  not applicable: frozen, antenna, rebuilt, faults, record

- routing, lvs and parasitics pass (they failed on the four nets in the twelfth pass).
- slack: 81 of 81. Setup +4.0 ps at SS (``cnt_valid`` to ``u_distributor/window[14]``), +117.2 ps
  at TT, +175.6 ps at FF; hold +20.3 ps at SS, +11.2 ps at TT and +3.2 ps at FF (``pk_ready`` to
  ``u_merge/out_beat[38]``). Signoff notes that it times the slices by the project's Liberty views,
  not flat, which the next section shows to be optimistic for hold.
- clocks: 32 of 32. Port skew 40.1 ps at SS, 35.0 ps at TT, 34.2 ps at FF against 44.45 ps; clock
  slew 59.3 ps at TT against 60 ps.
- ir: VDD 1.59 %, VSS 1.93 %, VDD_SW 0.52 %; power 325.1 mW.
- drc: open only on the tool item M4.W.3, tried again with signoff 1.6d: the same 1,442 markers.
- Passed besides: lock, size, placement, design, structure, equiv, grid, bench, coverage,
  crossings, macros, gatesim (24 of 24), power, electrical, corners, rtl, mutants, exceptions, sdc,
  levels, goals.

The slice's timing views were optimistic for hold at the top
------------------------------------------------------------

The flat timing of both final netlists (``scripts/flat_timing.sh``, each slice's netlist and SPEF
under its instance) read hold -15.0 ps at fast in func on 345 endpoints, most of them
``u_fifoN/data_q`` (251), which capture a slice's ``rec_data`` through the isolation clamp, while
signoff, on the slice's views, passed hold there. On ``u_fifo0/data_q[55]``:

- Flat: the slice's register clocks at 386.1 ps, and ``rec_data[55]`` leaves the slice at 435.9 ps,
  186.2 ps after the top's last clock buffer ahead of the slice's clock pin (with the top's 0.95
  early derate).
- On the view: the slice's clock pin at 255.3 ps and the view's arc of 201.3 ps (211.9 ps before
  the derate) put ``rec_data[55]`` at 456.6 ps, 20.7 ps later, and hold passed by +5.6 ps.

Two causes, read in a session of the view script on the slice's final database at FF:

1. The slice's SDC loads every output with 10 fF, and ``write_timing_model`` counts that load into
   every value of the output's arc: 212.6 ps at 1.44 fF with it, 199.8 ps without it. The top's own
   load comes on top of it.
2. The model gives each output one arc, from the latest path: the max arrival of ``rec_data[55]``
   at FF is 198.9 ps and the min 187.2 ps, because the slice's clock tree itself reads 145.2 ps late
   and 136.4 ps early at its register.

Fix (17d8561, ``flow/common/abstract.tcl``): the view session takes the SDC's output loads out
before anything is timed, and the fast and typical views, where hold is the closer check (the
margins above), move each output's clock-to-output tables by its min less its max arrival (up to
-15.3 ps at FF and -20.7 ps at TT on the slice); the slow view keeps the latest path for setup. On
this pass's final database with the slice's views written so (OpenROAD at both corners, not
recorded), hold at FF reads -16.2 ps on ``u_fifo0/data_q[55]``, which matches the flat timing, and
setup at SS is unchanged (+2.6 ps). ``rec_data[55]``'s arc at 1.44 fF: FF 212.9 to 188.8 ps, TT
270.3 to 237.0 ps, SS 372.7 to 345.3 ps.

The inputs' checks were optimistic too. The flat timing read hold -4.5 ps on 52 registers of the
east slice (``u_slice3/u_input/in_data``), which the distributor's ``cin_data`` registers feed.
On the view, ``cin_data[131]``'s hold at FF was 79.3 ps and hold passed by +11.3 ps; in the flat
timing the slice's register needs the data 95.1 ps after the edge at the slice's pin. Two causes:

3. ``write_timing_model`` gives an input one number for each check and leaves out the level's
   derates, and the top cannot derate a check as it derates a delay arc. Timed on the slice with
   its own derates (the top's are the same), that hold is 90.0 ps.
4. The top drove the east slice's clock pin over 62.6 um of wire from the last buffer of its chain
   (``balance_buffer_3_9``), at a slew of 79 ps at SS and 75 ps at FF (the other pins 21 to 43 ps),
   and the slice's first clock buffer then took 7 ps longer than on the view, which is timed at a
   sharp edge. Signoff's clock slew check reads register clock pins (17,121 of them), not the
   slices' pins.

Fix (9bec14d): the view session measures each input's setup and hold with the level's derates and
no uncertainty, from a zero input delay at the clock of the input's SDC delay (the level's one
clock for the scan inputs, which the flow's constraints leave free), and writes them into the view:
on the slice at FF ``cin_data[131]``'s hold goes from 79.3 to 90.0 ps and ``scan_in[0]``'s from
90.9 to 101.2 ps (FLW-0771: 706 checks set, none kept from the model). The top's tree puts the last
buffer of each slice's clock chain at the slice's pin (``flow/common/cts.tcl``, ``build_chain``).

The flat timing script now reads setup and hold at both corners and fails on a negative slack of a
path from register to register (it failed before only on missing parasitics or constraints). Port
paths are reported but not judged: their budgets count from the SDC's mean clock arrival at the
registers, which in the flat netlist takes in the slices' 16,516 registers and lies about 45 ps
earlier at FF than at the top, so ``pk_ready`` to ``u_merge/out_beat[38]`` read -9.0 ps there
against signoff's +3.2 ps on the same path. On this pass's netlists the script fails, as it must.
The top built on the corrected views repairs those paths in its own hold repair; that build is the
next one.

Own checks
----------

Flat timing on this pass's netlists (``scripts/flat_timing.sh --threads 2``, the script of 17d8561,
which judged every path). It fails, as it must on these
netlists::

  func        slow  setup  +8.4 ps    hold  +8.2 ps
  func        fast  setup +179.3 ps   hold -15.0 ps (345 endpoints)
  slices_off  slow  setup  +8.4 ps    hold  +8.2 ps
  slices_off  fast  setup +179.3 ps   hold  -9.0 ps (86)
  shift       slow  setup +672.3 ps   hold +14.9 ps
  shift       fast  setup +781.9 ps   hold  -7.7 ps (65)
  bist        slow  setup  +8.4 ps    hold  +8.2 ps
  bist        fast  setup +179.3 ps   hold -15.0 ps (345)

With the script of 9bec14d (register to register only), func at fast reads hold -15.0 ps on 312
endpoints (345 with the port paths) and setup +299.0 ps. Scan shift, the four-state
simulations, the SLVT share and the IR maps were not run again on this pass: its netlist differs
from the twelfth pass's only in the masters of three buffers (BUFx12f and BUFx3 in place of BUFx2
and BUFx3), and the twelfth pass's results stand for those checks as results on that netlist.

Next
----

- Build both levels from an empty folder with the corrected views (``make signoff`` at 9bec14d or
  later, started) and read hold at the top in signoff and in the flat timing.
- Hold at FF and the clock slew (59.3 ps against 60 ps) keep little margin.
