Seventeenth top build: the register port's ready return, through the whole top layout
=====================================================================================

The sixteenth build's last setup ECO, taken to the end
------------------------------------------------------

The sixteenth build's third build folder survived into this session, and its clone was moved to
3d58c09. ``make top-gds`` resumed at the setup ECO of 627e8f6, alone on the machine::

  setup_eco_ports     2,400 port registers, clock mean 751.0 ps at SS;
                      core_clk_register_group5, 9 of 9 registers at ports, mean 695.1 ps: 2 pads
  setup_eco_setup     setup +4.5 ps,  hold +2.6 ps
  49 cells new, resized or moved; 182 nets routed again, 0 violations, 32 minutes, peak 26.1 GB
  register_vt_eco     setup -3.7 ps -> +6.4 ps, 2 registers to SLVT, 0 undone for hold
  final               setup +6.4 ps (TNS 0.0), hold +2.6 ps, 91,635 cells, SLVT 15.0 %

``signoff run signoff/tcc_top.toml --only slack -j 4`` on that database (12 minutes, not recorded)::

  PASS  slack        81 of 81 items passed, 724 s
  figures: period_ns=0.889 setup_slack_ns=0.011296 hold_slack_ns=0.002553

The pads on the padded registers' data inputs mend the hold miss at the ``cnt_data`` inputs
(-6.7 ps at 9dcb690). No whole signoff run was made on this database, because the register port
change below supersedes its RTL.

The register port's ready return
--------------------------------

A sweep of the register port alone (a scratch Icarus bench of ``tcc_reg_port`` with its two
synchronizers, not committed) found that a write could be performed twice: after a core reset
shorter than about one ``reg_clk`` cycle, the ``reg_clk`` side still saw the old ready flag, raised
the crossing request for a request that the host raised in the first cycle after the release, then
saw ready low, lowered the request and raised it again. The core side had already become ready
again and served both. Of 4,800 points (resets of 2 to 12 ``core_clk`` cycles at 250 ps steps
across two ``reg_clk`` cycles, requests raised 0 to 9 ns after the release), 29 performed the write
twice. The only write whose repetition shows at the ports is a memory test start, which then meets
the running test and sets ``ERROR.bist_refused``.

058feac returns the ``reg_clk`` side's view of ready to ``core_clk`` through two more flops
(``u_ready_echo_sync``), and the core side sets ready only when both the request and that view are
low. The same sweep then gave no double service, and the latest acknowledge of a request that is
up at the release of either reset, or rises in the first ``reg_clk`` cycle after it, came at the
ninth ``reg_clk`` edge after the release (eighth after ``reg_rst_n``). The interface gives that
bound (2b8eb98), and 7a672a2 declares the new crossing to signoff.

Bench
-----

8aad6bd adds the ``short_resets`` test to the top bench's reset run: core resets of 2, 3, 6 and
11 cycles at 16 release points each (12 of them at 250 ps steps over the last 3 ns of a ``reg_clk``
cycle, where the fault lies), each followed by a memory test start in the first ``reg_clk`` cycle
and a read of ``ERROR``, which must be 0. It also checks the ninth-edge bound in the register host.
Both were run by ``signoff run --only bench`` on three copies of the RTL::

  port before 058feac      FAIL bench 15 of 16: "ERROR.bist_refused is set after a single memory
                           test start, which was performed twice (2-cycle core reset released
                           7.875 ns after a reg_clk edge, start raised 1.0 ns later)"; 21 of 64 points
  058feac without the echo the same message, 21 of 64 points
  058feac                  PASS bench 16 of 16

The bound check passes on the old port too, whose acknowledges come sooner. It failed as it must on
a scratch port whose echo was held 24 ``core_clk`` cycles longer ("no reg_ack by reg_clk edge 9
after core_rst_n rose"). ``--only coverage,mutants`` at 8aad6bd: lines 1,240 of 1,240, branches 484
of 484, mutants 28 of 30 and 19 of 20 of control, with the three survivors that the README lists.

Slice
-----

The slice's inputs did not change. Its stages were copied from the sixteenth build's folder, and
its recorded run in this build folder (``make signoff-slice SIGNOFF_JOBS=4``, 058feac) gave SIGNOFF
PASS, 28 checks passed, setup +16.8 ps, hold +11.3 ps, as before.

Top
---

``make top-gds`` ran from synthesis at 058feac in a new build folder, from 10:03. From the stage
logs (setup at SS, hold at FF, the flow's own constraints)::

  place                  setup +13.2 ps,                   hold  -1.8 ps, 73,724 cells
  cts                    setup  +7.0 ps,                   hold  +8.0 ps, 88,891 cells
  global_route           setup -29.7 ps (TNS -3,352.9),    hold -12.9 ps, no overflow
  global_route_repaired  setup -23.2 ps (TNS -1,122.5),    hold  -3.1 ps, 89,062 cells
  detail_route           0 violations after eight iterations, 58 min, peak 32.1 GB
  vt_eco (routed wires)  setup -35.5 ps (TNS -3,010.5) -> -14.9 ps (TNS -40.8), 255 cells to SLVT
  hold_eco               balanced: 6 leaf changes; setup repair +10.3 ps; hold repair
                         setup +10.3 ps, hold +10.0 ps, 90,716 cells
  vt_eco_hold            setup  +7.4 ps,                   hold  +0.1 ps, no swap

The sixteenth build's global route had read -56.0 ps after repair.

The hold ECO freed 4,499 nets (1,671 cells new, resized or moved, 2,114 beside them). Its detailed
route stopped 2 minutes in::

  [ERROR DRT-1231] Pin u_distributor/g_queue\[3\].g_entry\[10\].entry_value\[51\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0917] Hold ECO detailed route stopped (DRT-1231) on pins whose nets have no wires
  left; every net is routed again, attempt 2.

The scan enable's net was among the freed nets, so the retry found no wire to free and took every
signal net's wires off. That route, on the guides that the incremental global route had saved, ran
all 24 iterations in 61 minutes and stopped at 353 violations from the eighth on (182 shorts, 126
end-of-line keep-outs, 24 spacing, 21 others, spread over the whole strip; peak 27.4 GB)::

  [INFO FLW-0909] Hold ECO detailed route: 353 violations left.

e5925e8 makes the setup ECO, which follows, read its source stage's violation report, disconnect
and connect again one pin of each signal net named there, so that the incremental global route gives
it new guides, and route those nets with its own. Its first run freed 296 such nets and 14 more,
and its detailed route stopped at once on two more scan-enable pins whose nets had just lost
their wires::

  [ERROR DRT-1231] Pin u_distributor/cin_data\[196\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_fifo1/data_q\[72\]$_SDFF_PN0_/SE does not have access point
  [ERROR FLW-0942] Setup ECO: detailed route stopped (DRT-1231) at attempt 1, 0 nets freed.

The flops are SDFHx1 in MX orientation and were not moved by either ECO. A hold buffer stands
0.16 um west of the first, and the second has an unchanged neighbour one site away, so the cause
is not a new neighbour alone; it was not found. The route of every net had found access for all
of them, so dbecad1 makes the setup ECO route the whole block again from a new global route, with
the global-route stage's layer adjustments, whenever its source left violations.

The second run of the setup ECO (dbecad1) found no register group to pad (2,401 port registers,
clock mean 733.1 ps at SS) and resized 2 cells (flow setup +7.4 -> +10.6 ps, hold +0.1 ps). It
then read the hold ECO's 353 violations, took the wires off all 92,190 routed nets, and routed the
block again::

  global route     no overflow, 1,000,084 um (979,746 um in the detailed route stage's)
  detailed route   35,312, 7,513, 5,933, 272, 39, 6, 6 and 0 violations at the ends of its eight
                   iterations, 80 minutes, peak 25.7 GB
  register_vt_eco  setup +5.3 ps, hold -11.9 ps, no path under 5 ps, no swap
  final            setup +5.3 ps (TNS 0.0), hold -11.9 ps, 90,716 cells, SLVT 14.4 %

The new wires cost the hold ECO's margin: hold read +0.1 ps on the hold ECO's extracted wires and
-11.9 ps on the new ones. No stage after the setup ECO repairs hold, and the session had no time
left for another ECO round of about 40 minutes and a second signoff run.

Recorded signoff
----------------

``make signoff-top SIGNOFF_JOBS=12`` at dbecad1 in the same build folder as the slice's run, alone
on the machine apart from the own checks below::

  PASS  bench        16 of 16 items passed
  PASS  crossings    15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  slack        73 of 81 items passed
        fail hold/func/TT: -0.000657 ns (at least 0), u_fifo2/slot_data[3][117]$_SDFFCE_PN0P_/QN to
             u_fifo2/slot_data[3][122]$_SDFFCE_PN0P_/SI; 1 of 37345 endpoints miss
        fail hold/func/FF: -0.011859 ns (at least 0), the same path; 24 of 37345 endpoints miss,
             by 0.1245 ns in all
        (the same in slices_off, shift and bist)
  PASS  lvs          7 of 7 items passed
  PASS  ir           3 of 3 items passed
  PASS  clocks       32 of 32 items passed
  PASS  routing      6 of 6 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/M4.W.3: 1442 ... [open: tool: ...]
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL tcc_top (not signed off): 27 passed; failed: slack; open: drc

with setup +5.3 ps, power 324.9 mW (the slices counted by their own run), about 149,950 timed endpoints,
and the figures written to runs/signoff.csv. It took 44 minutes at ``-j 12``.

Hold fails by -11.9 ps at FF on 24 endpoints in every mode (-0.7 ps at TT on one). The worst
runs from ``u_fifo2/slot_data[3][117]`` to the scan input of ``u_fifo2/slot_data[3][122]``. A
scratch read of the final database with the flow's constraints and the final stage's parasitics
(OpenSTA, not committed) gave the same 25 endpoints as the flow's final report: 23 scan inputs of
``slot_data``, ``head_word`` and ``second_word`` registers in ``u_fifo1`` and ``u_fifo2``,
``u_fifo2/u_ram_high/u_macro/ren_in`` at -5.4 ps, and ``u_merge/out_beat[264]`` at -0.1 ps. The
crossings check passes with the ready return declared (7a672a2), levels finds the slice's run in
the same folder, and gatesim runs ``short_resets`` on both final netlists.

Own checks
----------

``make scan-shift xprop vt-share slice-geometry NUM_CORES=2`` and ``make flat-timing NUM_CORES=3``
at dbecad1, beside the signoff run::

  scan shift           PASS, 0 failures (421 s); self-test PASS
  four-state           both simulations pass; the clamps-open case fails as it must (1,104 failures)
  SLVT share           slice 25.28 %, top 14.40 % (90,716 cells)
  slice geometry       6 of 6 pass
  flat timing          fails: between registers, setup +5.3 ps and hold +11.8 ps at slow in every
                       mode; hold at fast -11.9 ps on 24 endpoints in func, slices_off and bist,
                       and -6.3 ps on 5 in shift

Not run
-------

A hold repair after the setup ECO's whole route, the top's views, the IR maps, and ``make signoff``
from a clean checkout.
