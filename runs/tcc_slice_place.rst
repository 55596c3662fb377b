tcc_slice placement
===================

This run took the slice from RTL through global placement, placement repair
and the floorplan checks, at the slow corner (SS, 0.63 V, 100 C) with the
flow SDC's 27 ps setup uncertainty and 5 % derates. It ran as
``bash .ci/flow_slice.sh`` (that is ``make slice-place slice-check`` on 4
threads), followed by ``make slice-congestion slice-picture``, on the RTL and
constraints of commit 06e2535. The whole flow took 4 min 47 s.

.. image:: tcc_slice_place.png
   :width: 100 %

The picture shows the cells coloured by unit. Set A stands in the north-west
corner and set B in the north-east corner, each as two banks of two RAMs
with their pins facing the centre. The input unit sits over the ``cin_`` pins
in the west half of the south edge, and the word assembler over the ``rec_``
pins in the east half.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (standard cells, 8 RAMs apart)
     - 35,944, 4,190 um2, 3,740 flops, 40 clock gates
   * - Cells per lane (``tcc_lane``, 5 instances)
     - 1,142, 5,710 in all
   * - Largest units
     - ``u_crossbar`` 10,682, ``u_assembler`` 8,955, ``u_store`` 5,146, ``u_input`` 3,858
   * - Core, die
     - 171.56 x 122.58 um, 177.61 x 126.90 um, both 1.400:1
   * - Utilization at the floorplan, after placement
     - 47.99 %, 47.9 % (cells, taps and macros over the core)
   * - Worst setup slack after global placement
     - -87.3 ps, TNS -274.7 ps
   * - Worst setup slack after placement repair
     - +0.2 ps, TNS 0 ps
   * - Worst hold slack (ideal clocks, not repaired before the tree)
     - -9.2 ps
   * - Global-route overflow
     - 0, M2 31 % used, 339,119 um of wire
   * - SLVT share
     - 37.3 % of cells after synthesis, 30.4 % after placement
   * - Scan chains
     - 4 chains of 935 flops, all 3,740 flops in scan

The report lines behind these figures::

  [INFO FLW-0731] Area: cells 4474.7 um2, macros 5617.9 um2, core 171.56 x 122.58 um
  [INFO FLW-0750] global_place: setup slack -87.3 ps, tns -274.7 ps, hold slack 11.3 ps, ...
  [INFO FLW-0750] place: setup slack 0.2 ps, tns 0.0 ps, hold slack -9.2 ps, cells 34810,
                  cell area 4465.7 um2, utilization 47.9%, slvt 30.4%
  [INFO FLW-0740] Supply: 73232 supply pins of instances, 0 not connected.
  Total          2343454        473012           20.18%             0 /  0 /  0
  flow_slice: 28 passed, 0 failed

Long paths
----------

Every setup path within 60 ps of failing ends in the admission logic of
``tcc_slice_input.sv``. The worst starts at ``lane_select`` in
``tcc_counter_store.sv``, selects the previous counters from the RAM row,
forms ``nonzero`` in ``tcc_lane.sv``, then counts and scales the nonzero
nets and runs into ``fixed_s1`` (22 cells, about 210 ps in the store, 270 ps
in the lane and 350 ps in the input unit). Repair closes it only just, so the
RTL needs a register between the nonzero flags and the length arithmetic, or
the count taken from registered flags.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack after repair (ps)
     - Cells deep
   * - ``u_store/lane_select``
     - ``u_input/fixed_s1``
     - 0.2
     - 22
   * - ``u_prefix/s3_total``
     - ``u_input/excess_s3``, ``excess_s4``, ``next_s2_end``
     - 25.5
     - 22
   * - ``u_crossbar/s5_valid``, ``u_assembler/space``
     - ``u_input/excess_busy``
     - 54.7
     - 21
   * - port ``slice_rst_n``
     - ``u_assembler/g_slot[*].content``, ``u_input/cin_ready``
     - 22.3
     - 7

The reset path is short but carries the 460 ps input budget into about 1,200
flops of the word assembler. It is placed and buffered here, and it will
tighten once the clock tree adds insertion delay.

Fixes during bring-up
---------------------

Four faults were found and fixed on the way to this run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - Constants that cross a kept module boundary (``u_crossbar`` outputs
       tied low) left dead logic in both modules. Synthesis now runs with
       ``-hieropt``.
     - 36,950 cells, ``u_crossbar`` 11,735
     - 35,857 cells, ``u_crossbar`` 10,682
   * - Setup repair removes buffers and left 35 pins at 861 ps slew. The
       design rules are now repaired again after setup repair.
     - 35 pins over the 320 ps limit
     - none
   * - ABC mapped without a clock period, because the flow SDC sets its
       period through ``core_period``. The period is now given as
       ``ABC_CLOCK_PERIOD_IN_PS``.
     - ``abc`` without ``-D``
     - ``Setting clock period to 889``
   * - ``repair_design`` stopped with ``[ERROR ORD-2018] Pin is not ITerm or
       BTerm or modITerm`` after the chains were stitched in the session of
       the timing-driven placer. Global placement now writes
       ``global_place.odb`` and the repairs run in a new session.
     - stopped
     - placed

The checks were seen to fail on a damaged copy of the placed slice (one set
B RAM rotated and pushed into its neighbour, one pin moved to the north
edge, one supply pin cut and one scan input opened) and on an SDC that names
a missing port and pin and drops the output delay of ``rec_valid``. The
constraint check then failed 7 of 11 items (missed objects, the opened scan
input as an unconstrained endpoint, ``rec_valid`` on no timed path, macro
overlap, supply pins and both grids) and the floorplan check failed 5 of 17
(macro sets, pins on the south edge, pin order, chains and chain balance).
``check_setup`` alone did not report the port that had lost its output
delay, so the constraint check also traces every port.

Not checked
-----------

Hold is not repaired before the clock tree, so its -9.2 ps is not a result.
The RAMs' Liberty view is typical only, so every path through a RAM is an
estimate. Static IR drop on the slice grid was not analysed, and neither
detailed routing nor DRC has run. ``signoff run --early`` was not run on this
database. The SLVT share meets the 32 % limit only after placement adds LVT
buffers (37.3 % in the synthesized netlist), so it must be read again after
the tree and the hold repair. The pin order on the south edge must still be
matched by the top's strip below the slice.
