Nineteenth top build: the register port change as an ECO on the routed database
================================================================================

The register port's core side could serve a write twice after a short core reset. Its ready
flag rose on the request low and the returned view of ready low, and those came through two
synchronizers from one ``reg_clk`` edge, so a request raised on the old view could arrive after
the low view. A second fault of the same cause showed in a new bench with ideal synchronizers: a
second short core reset soon after the first met a returned view from before the first ready.
The change (eco/register_port.patch, first committed as af893aa and 086ceee) returns the view from
a ``reg_clk`` flop behind ``ready_sync`` (``ready_seen``), and holds ready low for 40 ``core_clk``
cycles after a core reset (``settle_count``).

The eighteenth build's folder held the routed database of the frozen register port. The change
went into that database as an ECO, so rtl/, tb/ and tests/ keep the frozen design, and the ECO
reads a copy with the patch applied (make eco-source). Every figure below is from the folder
/var/cache/tcc/b19, a copy of the eighteenth build's folder without its signoff runs, with the
ECO's stages in build/tcc_top_eco.

Unit bench of the port
----------------------

tests/units/top/tb_reg_port_crossing.sv (in the patch) runs four sweeps of 240 trials with a
synchronizer model that takes one crossing's changes an edge late, or takes every change that came
within the 889 ps bound of an edge at that edge or the next at random. Writes performed twice after
a release (short_reset / reset_after / two_resets / port_reset)::

  synchronizers              frozen port       patched port
  ideal                      0 / 0 / 9 / 0     0 / 0 / 0 / 0
  request an edge late       84 / 62 / 52 / 0  0 / 0 / 0 / 0
  echo an edge late          0 / 0 / 14 / 0    0 / 0 / 0 / 0
  reg_up an edge late        0 / 0 / 9 / 0     0 / 0 / 0 / 0
  random, seeds 1, 2, 3      23/13/12/0, 24/12/15/0, 22/20/14/0    0 in every sweep

The latest acknowledge after a release went from the ninth to the tenth ``reg_clk`` edge in every
run of this bench and of the top bench (``reg_resets`` and ``short_resets``), so the interface's
bound is now the tenth edge.

Function ECO
------------

flow/tcc_top/function_eco/function_eco.tcl takes the frozen top's routed hold ECO database with
its threshold-voltage swaps and the parasitics that its threshold-voltage stage extracted. It adds
``ready_seen`` with an inverter behind its QN, six ``settle_count`` flops on ``core_ready``'s clock
leaf, and 19 cells that yosys maps from patch.v (the counter's and the ready flag's next state).
Each new flop sits in the scan chain after its neighbour on the same clock. Then hold repair,
legalization of the new cells alone, and the route of the changed nets::

  function_eco_input     setup +7.0 ps, hold +1.1 ps, 90,768 cells
  function_eco_changed   setup +7.0 ps, hold +1.1 ps, 90,795 cells
  repair                 13 endpoints under 4 ps (u_merge, u_fifo1, u_fifo2, u_distributor),
                         13 hold buffers
  function_eco_repaired  setup +7.0 ps, hold +4.1 ps, 90,808 cells
  legalization           40 cells, at most 1.9 um, no other cell moved
  nets                   62 nets freed, 2 of them clock leaves
  detailed route         attempt 1, 62 nets: 81, 19, 16 and 0 violations, 25 min, peak 23.8 GB
  vt_eco_function        setup +7.0 ps, hold +4.1 ps, no swap
  final                  setup +7.0 ps (TNS 0.0), hold +4.1 ps, 90,808 cells, SLVT 14.4 %

The router did not stop on DRT-1231 this time, so no signal net outside the 62 changed its wires,
and the hold margin that the repair left held.

Before the route, ``signoff run --only equiv`` on the placed database against the synthesis of the
patched RTL passed 6 of 6 items, and ``--only crossings,structure,rtl`` passed. The frozen final
netlist against the same synthesis differed in ``core_ready`` and ``u_ready_echo_sync.stage0``, with
seven registers without partner. The synthesis of the patched RTL differs from the frozen one
outside the port too (u_fifo1 to u_fifo3 and u_merge by up to 263 cells), and equiv proved those
registers equal.

The stages ran as ``make -o build/tcc_top/routed_hold_eco.odb -o
build/tcc_top/vt_eco_routed_hold_swaps.tcl ...``: the frozen top's stamps of the setup ECO, the
routed hold ECO and its route name flow/common/eco_procs.tcl, which gained eco::apply_swaps, a
procedure that those stages do not call, so their databases of the eighteenth build were kept. The
function ECO's stages first ran in build/tcc_top and were moved into build/tcc_top_eco, where make
found their stamps current and ran only the final stage and the GDS.

Recorded signoff
----------------

The ECO's top has its own configuration (signoff/tcc_top_eco.toml), with the frozen top's limits,
the sources of build/eco, and a [frozen] table against the frozen routed hold ECO database. A first
recorded run was started before the slice's own run had ended and was stopped, since the top's
levels and power read that run. The slice's run, ``make signoff-slice SIGNOFF_JOBS=4`` at a3d179f
in the same folder (37 min): SIGNOFF PASS, 28 checks passed, setup +16.8 ps, hold +11.3 ps, as in
the seventeenth build.

A second top run at 0ebbf8d had passed 21 checks when the bench patch of e6db984 landed, and was
stopped. The whole recorded run, ``make signoff-top-eco SIGNOFF_JOBS=10`` at e6db984 (75 min,
beside the views)::

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  crossings    15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        81 of 81 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          6 of 6 items passed
  PASS  clocks       32 of 32 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 1442 ... [open: tool: ...]
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN tcc_top_eco (not signed off): 29 passed; open: drc

and lock, placement, size, structure, design, grid, coverage, macros, parasitics, electrical,
corners, exceptions, constrained, sdc and goals pass. Figures (runs/signoff.csv, name
``tcc_top_eco``)::

  setup, func SS      +2.1 ps, pk_ready to u_merge/skid_beat[221]   (eighteenth build +3.3 ps)
  hold, func FF       +4.1 ps, u_fifo2/head_word[108] to u_merge/spare_beat[108]   (+1.1 ps)
  power               324.9 mW   (324.8 mW)
  static IR           VDD 1.60 %, VSS 1.93 %, VDD_SW 0.52 %   (the same)
  synthesized cells   71,426 (frozen 70,821); 90,808 cells after routing
  timed endpoints     150,003

Mutants: 28 of 30 and 19 of 20 caught; 7, 12 and 102 survive, as on the frozen top. On the ECO's
sources without e6db984's bench steps, mutants 15 and 100 had survived too (see that commit). The
tool item M4.W.3 was tried again and gave the same 1,442 markers.

The ECO's top is not signed off: SIGNOFF OPEN is not SIGNOFF PASS.

Own checks
----------

``make scan-shift xprop slice-geometry NUM_CORES=2``, ``make flat-timing NUM_CORES=3``, then
``make views NUM_CORES=2``, ``make vt-share ir-maps`` on the ECO's top::

  scan shift           PASS, 0 failures (536 s); chain 16 has 2,444 flops with the counter,
                       chain 23 (reg_clk) 65 with ready_seen; self-test PASS
  four-state           both simulations pass, 0 of 17,147 top flops unknown; the clamps-open case
                       fails as it must (1,104 failures)
  slice geometry       6 of 6 pass
  flat timing          between registers, setup +11.8 ps at slow and hold +4.1 ps at fast in func,
                       slices_off and bist; in shift +644.3 ps and +4.1 ps
  views                every check passed, both levels
  SLVT share           slice 25.28 %, top 14.39 % (90,808 cells)
  IR maps              runs/tcc_top_ir_VDD.png, _VDD_SW.png, _VSS.png, from the recorded run

The CI steps at e6db984 (``HOME=$(mktemp -d) CI_THREADS=4 bash .ci/run`` in a clean clone, beside
the signoff run): 13 passed, 0 failed, 24 min.

The picture runs/tcc_top_final_19.png is the ECO's GDS (flow/scripts/gds_picture.py, layers up to
M7).
