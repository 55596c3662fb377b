tcc_top placement
=================

This run took the top from its RTL through synthesis, floorplan, power grid,
an early static IR check and timing-driven placement, at the slow corner (SS,
0.63 V, 100 C) with the flow SDC's 27 ps setup uncertainty and 5 % derates.
It ran as ``make -f Makefile -f flow/tcc_top/top.mk top-synth top-floorplan
top-pdn top-ir top-place top-paths top-picture`` on 4 pinned threads, with the
RTL of the working tree on top of commit e883adb as it stood at 01:17. The
slices are black boxes read from views that ``flow/tcc_slice/abstract.tcl``
wrote from the slice's placed database (the slice run of 00:56, outline
178.308 x 127.17 um, ideal clocks), one corner a session. Every timing figure
below rests on those views of a slice without a clock tree, and on the
typical-only FIFO macro view, so all of them are estimates.

.. image:: tcc_top_place.png
   :width: 100 %

The four slices stand in a row along the north edge, slices 2 and 3 mirrored
so that the record pins of every slice face the merge at the centre. Each
FIFO's two macros stand below the record pins of its slice with their pins
facing out. The counter queues (orange) sit under their slices, and the merge
at the centre of the strip, next to the ``pk_`` pins. Every pin of the slices
(1,288 on M5) and of the FIFO macros (1,648 on M4) lies on a track of the top.

The slice's LEF obstructs M1 to M6 only over its core (3.024 to 175.284 um by
0 to 125.033 um), not over its 3 um side margins and 2.1 um north margin, so
the floorplan adds 72 routing blockages on M1 to M6 there. The south margin
holds the slice's pins and stays open.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (standard cells, 4 slices and 8 FIFO macros apart)
     - 62,507, 9,045 um2, 15,414 flops, 345 clock gates
   * - Largest units
     - ``u_distributor`` 32,864 (9,634 flops), ``u_fifo0`` to ``u_fifo3`` about 5,700 each,
       ``u_merge`` 4,984
   * - Die, strip
     - 753 x 180 um, strip 52.83 um tall with 179 rows, channels 10.08 um
   * - Strip use (cells and taps over the row area)
     - 30.9 % at the floorplan and after placement (10,284 um2 in 33,286 um2)
   * - Worst setup slack after global placement
     - -161.0 ps, TNS -181,871 ps
   * - Worst setup slack after placement repair
     - -58.9 ps, TNS -58.9 ps, one endpoint
   * - Worst hold slack (ideal clocks, not repaired before the tree)
     - -3.2 ps
   * - SLVT share
     - 21.7 % of cells after synthesis, 14.7 % after placement
   * - Scan chains
     - 7 chains of 2,192 or 2,193 flops on ``core_clk`` (bits 16 to 22), 62 flops on
       ``reg_clk`` (bit 23)
   * - Supply pins
     - 65,487 on VDD, 4 on VDD_SW, 65,491 on VSS, none unconnected. The count failed
       as it should in a scratch session with ``u_slice2/VDD_SW`` and one tap's VSS
       disconnected (FLW-0808, 2 pins)

The report lines behind these figures::

  [INFO FLW-0810] Die 753.000 x 180.000 um, slices 178.308 x 127.170 um, channels 10.08 um,
                  edges 4.764 um, strip 52.830 um
  [INFO FLW-0820] Strip: cells 10299.3 um2 in 33285.8 um2 of rows, 30.9% used
  [INFO FLW-0750] global_place: setup slack -161.0 ps, tns -181870.8 ps, hold slack 35.1 ps, ...
  [INFO FLW-0750] place: setup slack -58.9 ps, tns -58.9 ps, hold slack -3.2 ps, cells 61772, ...
  [INFO FLW-0806] Supply: 65487 pins on VDD, 4 on VDD_SW, 65491 on VSS, 0 not connected.

The synthesized top is five times the 12,000 cells that the requirements
estimate for the top's own logic, and two and a half times the 24,000 cells of
the locked limits. Most of it is the four counter queues in the distributor.

Timing
------

One endpoint fails. The target of -45 ps is missed by 14 ps on it.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
   * - -58.9
     - ``u_regfile/slice_reset[3]``
     - ``u_distributor/ready_q`` (the ``cnt_ready`` flop)
   * - +42.2
     - ``u_core_reset/u_stage1``
     - ``u_distributor/cin_count[10]`` (transfer register of slice 3)
   * - +44.2
     - ``u_regfile/iso_en[3]``
     - ``u_distributor/g_queue[3].read_pointer[0]``
   * - +131.3
     - ``u_slice3`` (``rec_idle``, through its clamp)
     - ``u_regfile/slice_idle[3]``

The failing path leaves the register file at the west end of the strip, runs
east to the queue of slice 3 and back to ``ready_q`` at the centre, about
850 um of wire in one cycle (two wire segments of 96 and 75 ps after
buffering). A register stage for each slice's hold term (``slice_reset`` or
``iso_en``) next to its queue, or a copy of ``POWER`` at the centre, removes
it. The RTL owner must confirm that one more cycle before ``cnt_ready`` falls
is allowed after a ``POWER`` write, because software writes ``POWER`` only
while the block is idle.

The counter stream is not critical. The accept bit at the centre reaches the
far queue (``u_distributor/g_queue[3].accept_local``) with 729 ps to spare,
and the transfers into the slice pins have 336 ps or more. The clamp paths
from the slices' record pins have 131 ps or more, the worst being slice 3's
``rec_idle`` on its way to the register file at the west end. The paths for
each slice are in ``build/tcc_top/reports/place_paths.rpt`` and the failing
endpoints by register name in ``place_long_paths.rpt``.

Slice views
-----------

The first placement read views whose ``core_clk`` pin carried clock tree arcs
of 1,136 ps, which the model writer took from the slice's untreed clock net.
The top then moved every slice output 908 ps earlier, and a clamp path showed
+1,316 ps. ``abstract.tcl`` now drops those arcs from views of a slice without
a tree, because its arcs already count from the ideal edge.

.. list-table::
   :header-rows: 1

   * - Views
     - WNS (ps)
     - TNS (ps)
     - Worst clamp path (ps)
   * - With the clock tree arcs of the untreed slice
     - -29.7
     - -61.9
     - +1,315.7 (false)
   * - Without them
     - -78.8
     - -78.8
     - +131.3
   * - Without them, slews repaired again after timing repair
     - -58.9
     - -58.9
     - +131.3

Static IR drop on the floorplan grid
------------------------------------

Each net is fed only at its bumps, each modeled as the nine points of its pad
footprint on the M9 straps, with M8 and M9 at the extraction rules'
resistance. The top's logic power comes from the synthesized netlist at
1.125 GHz with every input toggling at random (activity 0.5), 121.9 mW. The
cells are spread by a placement made in the IR session only. Each FIFO macro
draws 1.2 mW and each slice 60.1 mW (8 counter RAMs at 1.8 mW and 25,000
cells at the top's power per cell).

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop (mV)
     - Worst drop (%)
     - At 1.25 times peak (%)
   * - VDD
     - 14.45
     - 2.29
     - 2.87
   * - VDD_SW
     - 21.70
     - 3.44
     - 4.30
   * - VSS
     - 43.56
     - 6.91
     - 8.64

The top's share is 2.0 % at peak, so every net misses it, and
``make top-ir`` fails. On VSS the worst nodes are the inner slices and the
FIFO macros. The worst standard cell drops 19.7 mV (3.1 %) on VSS and 14.0 mV
(2.2 %) on VDD. The grid went through these steps on the same inputs:

.. list-table::
   :header-rows: 1

   * - Grid and load
     - VDD (%)
     - VDD_SW (%)
     - VSS (%)
   * - Logic power lumped on the tap cells, M5 pairs every 5.4 um
     - 5.69
     - 3.44
     - 8.25
   * - Cells spread by placement, M5 pairs every 5.4 um
     - 2.97
     - 3.44
     - 6.94
   * - Cells spread by placement, M5 pairs every 2.7 um
     - 2.29
     - 3.44
     - 6.91

The first row shows the rail drop that the lumped load makes near each tap,
and is not a property of the grid. With M8 and M9 made ideal, VDD still drops
3.8 % under the lumped load, so the rails and M5 carry most of it in the
strip. The top has five times the planned cells, so the strip draws far more
current than the bump plan assumed. The power estimate is itself high:
activity 0.5 on every input and the slow corner's leakage.

What is open or unchecked
-------------------------

* The die (753 x 180 um) differs from the 700 x 170 um of the committed bump
  list. ``scripts/bump_map.py --die 753 180 --strip-top 52.83`` must regenerate
  ``signoff/tcc_top_bumps.toml``; the flow writes its own copy under
  ``build/tcc_top`` and warns (FLW-0830).
* The slice views come from a placed slice without a clock tree, so the
  top's tree cannot yet be balanced to the slices' insertion delay.
* The IR drop misses the top's share on all three nets.
* One slew violation is left (``u_distributor/_30833_/Y``, 334 ps against
  320 ps), the driver of ``u_slice0/cin_flush``, whose view gives 22 fF of
  pin capacitance.
* The FIFO logic of slice 0 is spread between its macros and the merge at the
  centre; no region holds it under its slice.
* Not run: clock tree, routing, hold repair, ``signoff run --early`` on the
  placed database, and ``read_upf`` of ``upf/tcc_top.upf`` (OpenROAD reads only
  part of the standard).
