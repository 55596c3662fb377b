tcc_slice: eighth pass, a fanout bound and then a slew bound
===========================================================

The slice's recorded runs up to the fourth left one item open: slew at 21 pins (SS) to 43 pins (FF)
over the 0.32 ns limit, every one a load of ``u_store/net6656``, which one BUFx10 drove to 122 pins.
Two builds of the slice followed, each from synthesis in a build folder of its own.

Run A: a fanout bound
---------------------

Commit 2a6a0f2 put ``set_max_fanout 96`` in the slice's flow constraints, so that every repair of the
flow, from placement on, honours it (``make slice-place NUM_CORES=14``, ``make slice-gds
NUM_CORES=8``, ``make slice-views NUM_CORES=4``). After placement no signal net has more than 96
loads; the 122-load net is gone. Flow figures (setup, hold; slow corner for setup, fast for hold)::

  place:                  +24.4 ps, -10.3 ps, 36,162 cells
  cts:                     +1.1 ps, +18.1 ps, 43,268 cells
  global_route:           -38.1 ps,  -8.6 ps
  global_route_repaired:  -56.8 ps, +19.7 ps, 43,788 cells
  detailed route:         21,560  4,809  4,324  306  36  3  9  2  0   (52 min, 8 threads)
  final:                  -72.5 ps, +13.8 ps, SLVT 25.4 %

A partial signoff run on it (``--only parasitics,slack,electrical,clocks``, not recorded) failed
slack and left slew open::

  fail setup/func/SS: -0.063141 ns, slice_rst_n to u_assembler/g_slot[6].u_slot_gate/u_icg/ENA
  fail slew/func/SS: 33 pins over; worst u_store/_07644_/B1 0.3386 ns (at most 0.32)
  fail slew/func/FF: 42 pins over; worst u_store/_07644_/B1 0.351 ns (at most 0.32)

The bound split the one net, but other nets of 60 to 96 loads over long wires still broke the slew
limit, and the reset's last buffer (BUFx16f) now drove 91 loads with 197 ps of slew at the far end
and 65 ps of wire. That path ends at a clock gate, whose clock the slice's tree brings 190 ps ahead of
the registers', so the reset had lost its margin::

     91   69.9   32.4   23.0  771.6 v place8136/Y (BUFx16f_ASAP7_75t_SL)
               196.7   64.9  836.5 v u_assembler/_15728_/A (NAND2x2_ASAP7_75t_SL)
  ...
                      107.6  996.6   clock network delay (propagated)

The top's eighth pass was built on run A's views (tcc_top_pass_8.rst), since it started before run B
ended.

Run B: a slew bound as well
---------------------------

Commit 27c0b12 added ``set_max_transition 150`` (ps) beside the fanout bound, well under the 0.32 ns
limit, so that the same repairs buffer such wires (``NUM_CORES=6`` for placement and routing). At
placement, repair found 14 nets over the bound and put 26 buffers into 12 of them::

  place:                  +19.3 ps, -10.2 ps, 37,399 cells
  cts:                     +1.6 ps, +17.2 ps, 44,333 cells
  global_route_repaired:  +17.7 ps, +20.0 ps, 44,712 cells
  detailed route:         21,096  4,948  4,493  226  25  5  5  0   (80 min, 6 threads, shared)
  final:                  +15.9 ps, +10.1 ps, SLVT 25.3 %

The threshold-voltage ECO found nothing to swap.

Then ``signoff run signoff/tcc_slice.toml --record -j 6`` ran on it twice (about 20 minutes each).
The first run failed only on the pending row ``tcc_slice:electrical``, under which nothing failed any
more ("nothing fails under the pending row: remove the row"). With the row removed, the second run
is the slice's fifth recorded run::

  SIGNOFF PASS tcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to runs/signoff.csv: setup +15.9 ps (SS), hold +10.9 ps, worst clock slew
41.5 ps, power 57.02 mW over the workload's steady windows, static IR 1.08 mV (0.154 %), 44,712
placed cells, BIST passing in gate simulation (24 of 24), lines 99.65 %, mutants 30 of 30 and 18 of
20. On the same database, ``scripts/slice_geometry.tcl`` passed all six checks (cells and macros
fill 51.04 % of the core, 180.04 x 128.79 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run (second pass, ECO)
     - Run A (partial, not recorded)
     - Run B (fifth run)
   * - Setup, SS
     - +7.3 ps
     - -63.1 ps
     - +15.9 ps
   * - Slew over 0.32 ns
     - 21 pins SS, 43 FF
     - 33 pins SS, 42 FF
     - none
   * - Cells, placed
     - 43,978
     - 43,788
     - 44,712
   * - Verdict
     - OPEN (slew)
     - slack failed, slew open
     - PASS

Its LEF differs from run A's in the height of its threshold-voltage obstructions (127.769 um against
127.184 um) and in nothing else, so a top built on one slice fails the ``macros`` check on the other.
