Ophicleide-TCC integration guide
================================

``tcc_top`` is the activity-counter compressor of the emulator trace chip, and the chip carries 32
copies. Each copy takes the counters of 8,192 emulated nets on a 512-bit valid/ready stream
(``cnt_``) and returns packed records on a 256-bit valid/ready stream (``pk_``). It runs at 1.125 GHz
(889 ps) at SS, 0.63 V and 100 C. Four hardened slices (``tcc_slice``) sit on the switched rail
VDD_SW, which your board removes when tracing stops. The rest of the block, with its record FIFOs,
register port and isolation clamps, stays on VDD. The ports, registers and formats are defined in
:doc:`interface` and the architecture in :doc:`plan`.

The block is not signed off. A ``figure-source`` comment above each table of figures names the run
that it came from, so that the table can be renewed from the release run. The outline, pin, supply
and scan tables were read from the final database and netlists of the top's thirteenth pass
(``tcc_top_final_13`` in ``runs/runs.csv``, record ``runs/tcc_top_pass_13.rst``). The power, clock
and results tables of the top and the table of open items under Known limits come from that pass's
recorded signoff run (``tcc_top_signoff_13``). The slice's results table is that of its
eighth pass's run B (``tcc_slice_signoff_5``, record ``runs/tcc_slice_pass_8.rst``). A row or sentence that names another run comes from that run.

Outline and pins
----------------

The die is 760 x 181 um (``DIEAREA`` of the final DEF, ``die_area_um2`` 137,560 in
``runs/signoff.csv``). The four slices stand in a row along the north edge at y = 52.21 um, and the
always-on strip below them is 52.21 um tall. Slices 2 and 3 are mirrored (MY), so that each slice
turns its record pins towards the merge at the centre. The top routes signals on M1 to M7, and over
the slices only on M7. M8 and M9 carry the supplies (``signoff/tcc_top.limits.toml``).

.. figure-source: tcc_top_final_13

.. list-table::
   :header-rows: 1

   * - Object
     - Placement (um)
     - Source
   * - Die
     - 0, 0 to 760, 181
     - final DEF
   * - ``u_slice0`` to ``u_slice3`` (180.036 x 128.79 each)
     - x = 4.800, 194.928, 385.044 (MY), 575.172 (MY), y = 52.21, with 10.092, 10.080 and 10.092
       between them
     - final DEF, floorplan log (FLW-0810, FLW-0813), slice LEF
   * - Record FIFO macros (two ``fakeregfile_64x64`` a slice)
     - y = 15.552, under each slice's record pins
     - final DEF, floorplan log (FLW-0814)

The signal pins are on the south and west edges, and the north and east edges have none. The south
pins are on M5 (0.024 x 0.192 um) and the west pins on M4 (0.192 x 0.024 um). The 917 signal pins
were read from the final DEF, and ``flow/tcc_top/floorplan.tcl`` places them (log line FLW-0818). Each
group below runs in ascending bit order, from west to east on the south edge and from south to north
on the west edge. Positions are pin centres.

.. figure-source: tcc_top_final_13

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - First to last pin (um)
     - Pitch (um)
   * - South, under slice 0
     - ``cnt_data[0]`` to ``cnt_data[127]``
     - x = 6.396 to 183.180
     - 1.392
   * - South, under slice 1
     - ``cnt_data[128]`` to ``cnt_data[255]``
     - x = 196.236 to 348.636
     - 1.200
   * - South, centre
     - ``cnt_valid``, ``cnt_ready``, ``pk_valid``, ``pk_ready``, ``pk_keep[1:0]``, ``pk_slice[3:0]``,
       ``pk_header[1:0]``, ``pk_data[0]`` to ``pk_data[255]``
     - x = 354.348 to 405.612 (``pk_data[0]`` at 356.652)
     - 0.192
   * - South, under slice 2
     - ``cnt_data[256]`` to ``cnt_data[383]``
     - x = 411.324 to 563.724
     - 1.200
   * - South, under slice 3
     - ``cnt_data[384]`` to ``cnt_data[511]``
     - x = 576.780 to 753.564
     - 1.392
   * - West
     - ``scan_in[0]`` to ``[23]``, ``scan_out[0]`` to ``[23]``, ``scan_en``, ``test_mode``,
       ``core_rst_n``, ``core_clk``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to
       ``[31]``
     - y = 3.228 to 48.924 (``core_clk`` at 20.364)
     - 0.336

The ``cnt_data`` group under slices 1 and 2 is narrower because it ends at the centre group, so its
pitch is smaller. The counter source that abuts the south edge must present its bits in this
order.

Supplies and bumps
------------------

.. figure-source: tcc_top_final_13

.. list-table::
   :header-rows: 1

   * - Supply
     - Feeds
     - M9 pins in the final DEF
   * - VDD
     - The strip: distributor, FIFOs, merge, register port, memory test, clamps
     - 142, one on each VDD stripe over the strip (y = 2.15 to 51.21 um)
   * - VDD_SW
     - The four slices, switched off the die by the board
     - 132. The 129 stripes over the slices (y = 52.38 to 181.00 um) have pins 0.04 um tall at the
       north edge (y = 180.96 to 181.00 um). The 3 stripes in the channels between the slices have
       pins along their length (y = 52.38 to 180.90 um).
   * - VSS
     - Both, joined in metal
     - 274. The 142 stripes over the strip have pins along their length (y = 2.15 to 51.38 um), and
       the 132 over the slices have pins as on VDD_SW.

The M9 mesh is 1.6 um stripes every 2.64 um, VSS on even and the supply on odd stripes, so that
a bump lands on stripes of its net whatever its column (``scripts/bump_map.py``, header of
``signoff/tcc_top_bumps.toml``). The UPF (``upf/tcc_top.upf``) gives VDD and VDD_SW an on state of
0.63 V and VDD_SW an off state. It has no power switch, because the board switches VDD_SW, and no
retention.

Supply enters only at 45 bump sites on a 50 um pitch, three rows of 15, with 16 um pads
(``scripts/bump_map.py``, called from ``flow/tcc_top/pdn.tcl``). Your package must put a bump of the
named net on each site. Columns are at x = 30 + 50 c um for c = 0 to 14.

.. list-table::
   :header-rows: 1

   * - Row
     - y (um)
     - Even columns (x = 30, 130, ..., 730)
     - Odd columns (x = 80, 180, ..., 680)
   * - 0, over the strip
     - 40.5
     - VDD (8 sites)
     - VSS (7 sites)
   * - 1, over the slices
     - 90.5
     - VSS (8 sites)
     - VDD_SW (7 sites)
   * - 2, over the slices
     - 140.5
     - VDD_SW (8 sites)
     - VSS (7 sites)

That gives VDD 8 sites, VDD_SW 15 and VSS 22. Sign-off models each pad as feed points on the M9
stripes under it, 66 on VDD, 108 on VDD_SW and 171 on VSS, after the grid script left out the 30
points that land on no stripe of their net (``flow/tcc_top/pdn.tcl``, FLW-0848 in the grid log of
the thirteenth pass's build).

The IR limit of the requirements is 3 % at 1.25 times peak power, which is 2.4 % at peak because
static drop is linear in current. The top takes 2.0 % of it and the slice 0.4 % (:doc:`plan`,
Power). Sign-off treats the bumps as ideal sources, so the drop in your package and bumps comes on
top of these figures.

.. figure-source: tcc_top_signoff_13

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VDD_SW
     - VSS
     - Source
   * - Static IR drop, top (share 2.0 %)
     - 1.59 % (11.1 mV)
     - 0.52 % (3.61 mV)
     - 1.93 % (13.5 mV)
     - ``tcc_top_signoff_13``
   * - Static IR drop, slice (share 0.4 %)
     -
     - 0.121 % (0.846 mV)
     - 0.154 % (1.08 mV)
     - the recorded signoff run of ``tcc_slice_final_12``, which ``tcc_top_signoff_13`` read
   * - Power on the peak workload, TT
     - about 97 mW
     - about 228 mW (4 x 57.02 mW)
     - 325.1 mW in all
     - ``tcc_top_signoff_13``

The total (``power_mw`` in ``runs/signoff.csv``) is measured over the peak phase of the top
testbench's ``workload`` run (31,542.6 to 34,209.6 ns), with all four slices on incompressible
counters and the output streaming. The split between VDD and VDD_SW is derived here from the
57.02 mW that signoff counts for each slice. Both power and IR drop are estimates, for the reasons
under Known limits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``core_clk``
     - 889 ps
     - All registers of the block and the slices except the register port's ``reg_clk`` side
   * - ``reg_clk``
     - 10 ns
     - Register port, asynchronous to ``core_clk``
   * - both, in ``shift``
     - 10 ns
     - Scan shift
   * - ``core_rst_n``
     -
     - Asserted asynchronously, released by a two-flop synchronizer on ``core_clk``
   * - ``reg_rst_n``
     -
     - Asserted asynchronously, released by a two-flop synchronizer on ``reg_clk``

Hold each reset low for at least two cycles of its clock with the clock running (:doc:`interface`,
Clocks and resets). ``test_mode`` bypasses both synchronizers, so keep it at 0 outside scan test.
``core_rst_n`` resets the register file, so after it ``POWER`` reads 0x00000F0F and all slices are
held and clamped. ``cnt_ready`` is 0 during a core reset and in the first cycle after it. The
stream starts only after you power up the slices and set the enable (next section), and the first
beat accepted after ``core_rst_n`` is beat 0 of window 0.

Each port budget counts from the mean clock arrival at the block's port registers, not from the
clock pin (``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival`` in
``constraints/tcc_top_ports.sdc``). Balance your tree so that the neighbours' registers see the
clock edge at that arrival. The figures are from the clocks check of the thirteenth pass.

.. figure-source: tcc_top_signoff_13

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at port registers, SS / TT / FF
     - Port registers
     - Skew at the port registers (limit)
   * - ``core_clk``
     - 737.0 / 571.2 / 477.8 ps
     - 1,353 (1,362 in ``shift``)
     - 40.1 ps at SS (44.45 ps)
   * - ``reg_clk``
     - 58.5 / 43.8 / 35.5 ps
     - 60
     - 1.1 ps (500 ps)

Port budgets
------------

The block assumes these budgets of its neighbours (``constraints/tcc_top_ports.sdc``, limits in
``signoff/tcc_top.limits.toml``). An input delay is the time that your logic may take from its
launching edge to the pin. An output delay is the time that your logic needs from the pin to its
capturing edge. The minimum delays are 0 ps, so the inputs may change at the clock edge and the
registers that capture the outputs must need no hold time beyond it.
Uncertainty is 27 ps for setup and 8 ps for hold, with 5 % derates on cells and nets
(``constraints/tcc_top_clocks.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``cnt_valid``, ``cnt_data``, ``pk_ready``
     - ``core_clk``
     - 360 ps
     -
   * - ``cnt_ready``, ``pk_valid``, ``pk_data``, ``pk_keep``, ``pk_slice``, ``pk_header``
     - ``core_clk``
     -
     - 470 ps
   * - ``core_rst_n``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 360 ps
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
     - ``reg_clk``
     - 4.5 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 4.5 ns
   * - ``scan_in[22:0]``, ``scan_out[22:0]`` in ``shift``
     - ``core_clk`` at 10 ns
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in[23]``, ``scan_out[23]`` in ``shift``
     - ``reg_clk`` at 10 ns
     - 4.0 ns
     - 4.0 ns

Inputs are timed as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loaded with 10 fF. Drive
each input with at least that strength and keep each output's load within 10 fF, or time the
boundary again with your figures. ``cnt_ready`` and the ``pk_`` outputs leave from flops at the
pins. ``pk_ready`` drives the load enable of the output register and the two skid registers through
a buffer tree, so it has no flop at the pin (:doc:`plan`, Merge and output).

Operation and power sequencing
------------------------------

In normal operation all four slices are released and unclamped and ``CONTROL.enable`` is set.
``cnt_ready`` is 0 while any slice is held in reset or clamped, so the stream runs only with all four
slices on. VDD_SW feeds the four slices together, so they also go down and up together. Each write
below is one register access on the register port (:doc:`interface`, Register port). An access
takes about five ``reg_clk`` cycles to acknowledge and one more to complete (:doc:`plan`,
Registers, resets and power control). The specification sets no wait between the writes other than
the poll of ``STATUS.idle``.

To power the slices down:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - What you see
   * - 1
     - Write ``CONTROL`` = 0
     - The block accepts the rest of the current window. ``cnt_ready`` is 0 from the cycle after beat
       511 is accepted. The top then sends each slice a flush, which pads its partial word with zeros
       and sends it.
   * - 2
     - Read ``STATUS`` until bit 0 (``idle``) is 1
     - All queued words have left on ``pk_``, and ``pk_valid`` stays 0.
   * - 3
     - Write ``POWER`` = 0x0000000F
     - The clamps hold the slice outputs at 0. ``STATUS[7:4]`` (slice idle) reads 0.
   * - 4
     - Write ``POWER`` = 0x00000F0F
     - The slices are held in reset through ``slice_rst_n``. ``ERROR`` reads 0.
   * - 5
     - Remove VDD_SW
     - The register port keeps working, and a memory test then covers the FIFOs alone.

Note that step 2 waits for the end of the window. Your counter source must therefore deliver the
rest of the window after you clear the enable, or ``idle`` never becomes 1.

To power them up:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - What you see
   * - 1
     - Apply VDD_SW and wait until it has settled, with ``core_clk`` running and ``POWER`` still at
       0x00000F0F
     - The slices' flops reset synchronously while ``slice_rst_n`` is low.
   * - 2
     - Write ``POWER`` = 0x0000000F
     - The slices leave reset and stay clamped.
   * - 3
     - Write ``POWER`` = 0
     - The clamps open.
   * - 4
     - Write ``CONTROL`` = 1
     - The stream resumes with beat 0 of the next window, whose number ``STATUS[31:16]`` shows.
       ``ERROR`` reads 0.

After a slice reset, the top sends the slice nothing until the next window starts, and that window
is coded against zero. The first word of each slice after power-up therefore carries ``rec_restart``
and ``rec_zero_ref``, and on the output it follows a header with ``restart`` = 1, ``zero_ref`` = 1
and ``window`` set to the number that ``STATUS[31:16]`` showed (:doc:`interface`, Output stream and
headers). Your receiver must decode that window against zero. The top testbench's ``power`` run
checks this sequence with beats offered throughout, and signoff's gate simulation passes it on the
final netlist (``tcc_top_signoff_13``).

Keep ``test_mode`` at 0 while VDD_SW is off. The clamp enable of slice s is ``iso_en[s]`` and not
``test_mode`` (``rtl/top/tcc_isolation.sv``), so ``test_mode`` = 1 opens the clamps and lets the
unknown slice outputs into the strip. With the clamps engaged and the slices' outputs unknown, the
four-state simulation of the twelfth pass's netlists (``make xprop``, ``runs/tcc_top_pass_12.rst``)
shows no unknown at any top output or always-on flop. It was not run on the thirteenth pass, whose
netlist differs from the twelfth pass's only in the masters of three buffers.

Setting an ``iso_en`` or ``slice_reset`` bit that was 0 while the block is not idle sets
``ERROR.power_not_idle``, loses the words in flight in that slice, and gives an undefined record
stream from a slice clamped without a reset until its next slice reset (:doc:`interface`, Where requests meet).

Modes
-----

Sign-off times the top in four modes, each an SDC in ``constraints/``, at the slow, typical and
fast corners. The slice has the same modes except ``slices_off``.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Case values
   * - ``func``
     - ``tcc_top_func.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``slices_off``
     - ``tcc_top_slices_off.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0, the four ``u_regfile/iso_en`` flops at 1. The SDC checks
       that every clamp output is then 0.
   * - ``shift``
     - ``tcc_top_shift.sdc``
     - ``scan_en`` = 1, ``test_mode`` = 1, ``core_rst_n`` = 1, ``reg_rst_n`` = 1, both clocks at
       10 ns
   * - ``bist``
     - ``tcc_top_bist.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0, the memory test's ``mem_active`` flop at 1

In the modes other than ``shift`` the scan pins have no setup check, because the tester drives them
only in shift (``constraints/tcc_top_scan_idle.sdc``). The register port crossings are bounded to
one ``core_clk`` period (``constraints/tcc_top_crossings.sdc``).

Scan
----

Scan is inserted by the project's scripts (``flow/common/scan.tcl``). Each flop except the reset
synchronizers is an SDFH scan flop, which has only a QN output, so a chain with an odd number of
flops returns its input inverted. ``scan_en`` is also the test enable of the clock gates. The top
has 24 chains at its pins. Chains 0 to 15 are the four chains of each slice, stitched by location
(``flow/tcc_slice/place.tcl``) and passed through the clamps. Chains 16 to 22 hold the top's
``core_clk`` flops and chain 23 the ``reg_clk`` flops, stitched by clock net and location
(``flow/tcc_top/place.tcl``). No chain mixes clocks or crosses the power boundary. The lengths and
inversions below were traced through the thirteenth pass's final netlists with the tracer of
``scripts/scan_shift.py``.

.. figure-source: tcc_top_final_13

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - ``scan_out`` against ``scan_in``
   * - 4s to 4s+2 (slice s)
     - ``core_clk`` of slice s
     - 1,032
     - equal
   * - 4s+3 (slice s)
     - ``core_clk`` of slice s
     - 1,033
     - inverted
   * - 16, 17, 19, 21
     - ``core_clk``
     - 2,436
     - equal
   * - 18, 20, 22
     - ``core_clk``
     - 2,437
     - inverted
   * - 23
     - ``reg_clk``
     - 62
     - equal

That is 4,129 flops in each slice and 17,117 in the top. Chains 0 to 15 pass through the slices, so
VDD_SW must be on for them to shift. ``make scan-shift`` also shifts each slice's four chains in the
slice netlist alone, so its log lists 28 chains. It was last run on the twelfth pass's final
netlists, where the four slice chains shift alone and the 24 chains of the top shift with
``iso_en`` forced to 4'b0000 and to 4'b1111 (``runs/tcc_top_pass_12.rst``). It was not run on the
thirteenth pass.

Memory test
-----------

The memory test runs March C- (Functional RAM Testing, the March tests section) with a solid and a
checkerboard background. It tests both FIFO macros of each slice and the eight counter RAMs of
each slice that is released and unclamped, all in parallel. The FIFOs take 2 x 10 x 64 operations,
one a cycle, and a slice takes 5,121 cycles (``bench_bist_cycles`` of the slice testbench in
``runs/signoff.csv``, from the recorded signoff run of ``tcc_slice_final_12``). The slices therefore
set the length of a test, about 4.6 us at 889 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Register and field
   * - 1
     - Clear the enable and wait for idle
     - ``CONTROL`` = 0, then ``STATUS[0]`` = 1
   * - 2
     - Power up the slices to be tested, as above, or leave them held to test the FIFOs alone
     - ``POWER``
   * - 3
     - Start the test
     - ``BIST_CONTROL`` = 1
   * - 4
     - Wait for the end
     - ``BIST_STATUS[0]`` (``busy``) = 0 and ``BIST_STATUS[1]`` (``done``) = 1
   * - 5
     - Read the result
     - ``BIST_STATUS[2]`` (``pass``), ``[7:4]`` slices tested, ``[11:8]`` slices failed,
       ``[15:12]`` FIFOs failed
   * - 6
     - Check that the start was taken
     - ``ERROR[0]`` (``bist_refused``) = 0, cleared by writing 1

A start while the block is not idle, during a test or in the cycle after one is refused and sets
``ERROR.bist_refused``. ``cnt_ready`` is 0 while the test runs. A slice whose ``POWER`` bits change
during its test counts as failed. The first window of each tested slice after the test is coded
against zero and follows a restart header, as after power-up. BIST passes in signoff's gate
simulation of the final netlists of both levels, where every one of the 24 gate-level runs of each
level passes (``tcc_top_signoff_13`` and the recorded signoff run of ``tcc_slice_final_12``).

Views
-----

``make views`` writes the hand-off views of each level from its final database into
``build/views/tcc_top/`` and ``build/views/tcc_slice/``, and checks them against that database.
You need the ``tcc_top`` set. The slice set serves the top's flow and analysis. Every file is listed
in ``doc/views.rst``.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Notes
   * - GDS
     -
     - The top with the four slices' GDS merged
   * - LEF
     -
     - Abstract of the level for placement and routing
   * - Liberty
     - slow, typical, fast
     - Timing model of the level, each corner written in a session of its own
   * - Verilog netlist
     -
     - With supply pins, and without them
   * - SPEF
     - slow, typical, fast
     - Parasitics of the final database
   * - SDC
     - ``func``, ``slices_off``, ``shift``, ``bist``
     - Each mode's file of ``constraints/`` as read on the final database (the slice has no
       ``slices_off``)
   * - UPF
     -
     - ``upf/tcc_top.upf`` and ``upf/tcc_slice.upf``

The corners are those of the ASAP7 platform in OpenROAD-flow-scripts (its ``config.mk``). Slow is SS
at 0.63 V and 100 C, typical TT at 0.70 V and 0 C, fast FF at 0.77 V and 25 C. The kit has one set
of RC rules, so the three SPEF files carry the same parasitics (``flow/common/final.tcl``). The SDC
files are written by ``write_sdc`` after the mode files have been read at SS with propagated clocks,
so each port delay names its reference pin and needs no helper script.

Results
-------

.. figure-source: tcc_top_signoff_13

.. list-table:: ``tcc_top``, thirteenth pass (``tcc_top_signoff_13``)
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, 28 checks passed, ``drc`` open on the tool item M4.W.3 (next section)
   * - Setup, ``func``, ``slices_off`` and ``bist``
     - 0 ps at SS, TT, FF
     - +4.0 ps at SS, +117.2 ps at TT, +175.6 ps at FF
   * - Setup, ``shift``
     - 0 ps
     - +672.3 ps at SS
   * - Hold, every mode
     - 0 ps
     - +20.3 ps at SS, +11.2 ps at TT, +3.2 ps at FF, on the slices' views (next section)
   * - Clock slew at TT
     - 60 ps
     - 59.3 ps, no pin over (17,121 register clock pins)
   * - Slew
     - 0.32 ns
     - pass, worst 0.3045 ns at SS
   * - Detailed-route violations
     - 0
     - 0
   * - Static IR, power, BIST
     - as above
     - pass, 325.1 mW, 24 of 24 gate runs
   * - SLVT share
     - 32 %
     - 15.77 % of 93,285 cells (``scripts/vt_share.py`` on this pass's final netlist)
   * - Cells of the top's own logic, buffers and ties aside
     - 180,000 (120,000 planned)
     - 64,748

.. figure-source: tcc_slice_signoff_5

.. list-table:: ``tcc_slice``, eighth pass, run B (``tcc_slice_signoff_5``)
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
   * - Setup, ``func`` and ``bist``
     - 0 ps
     - +15.9 ps and +20.6 ps at SS
   * - Hold, every mode
     - 0 ps
     - +10.9 ps at FF
   * - Slew
     - 0.32 ns
     - no pin over (worst 0.146 ns at SS), clock slew 41.5 ps
   * - Static IR, power
     - 0.4 %
     - 0.154 %, 57.02 mW
   * - Outline, cells
     - 23,300 um2 (goal in the limits file)
     - 180.036 x 128.79 um (23,186.8 um2), 44,712 cells
   * - SLVT share
     - 32 %
     - 25.28 % (``make vt-share`` on run B's final netlist)

The slice that the thirteenth top pass carries (``tcc_slice_final_12``) gave run B's figures in its
own recorded signoff run, and the slice that ``make signoff`` rebuilt at 9bec14d has the same final
netlist as it.

Known limits
------------

The Liberty views of the counter RAMs (``fakeram_256x64``) and of the FIFO register files
(``fakeregfile_64x64``) are typical only. Timing paths through them are timed with a 10 %
derate instead of slow and fast data, and their power is the 1.8 mW and 1.2 mW a macro
counted in the limits files, so each slack, power and IR figure through them is an estimate. The
counter RAMs have no layout in the GDS. Signoff's IR analysis runs at 0.70 V, not at the SS corner's
0.63 V. The slice's typical view that the sixth pass's signoff read was timed on placement
parasitics, and views written since read the final extraction for it (README, Closed and open).

Each open item stands in ``signoff/pending`` with its figure.

.. figure-source: tcc_top_signoff_13

.. list-table::
   :header-rows: 1

   * - Row
     - Open item
   * - ``tcc_top:drc:rule/M4.W.3``
     - 1,442 markers over the slices' counter RAMs, a tool item: signoff draws a RAM's LEF geometry
       into the DRC windows only at the level that places it.

Signoff cannot see one more open item, because it times the slices by their views. It stands in
``signoff/pending`` under the key ``flat-timing``: the thirteenth pass was built and signed off on
slice views that were optimistic for hold, and the flat timing of both netlists
(``make flat-timing``) reads hold -15.0 ps at fast on paths from the slices into the FIFOs and from
the distributor into the east slice. The views are corrected (clock-to-output from the earliest
path at fast and typical, every input's checks measured with the slice's derates, see
:doc:`views`), and the block built on them has not finished. Until it has, treat the timing
figures in this guide as those of a block that misses hold across the slices' edges.

Every other check passes in the thirteenth pass's recorded run, every mode at SS, TT and FF on the
slices' views: setup +4.0 ps at SS, hold +3.2 ps at FF on paths from ``pk_ready``, port skew
40.1 ps against 44.45 ps, clock slew 59.3 ps against 60 ps; routing, LVS and parasitics. Static IR:
VDD 1.59 %, VSS 1.93 %, VDD_SW 0.52 %; power 325.1 mW. ``make signoff`` has not yet been run end to
end.
