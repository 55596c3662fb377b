tcc_slice: second pass to GDS and its whole signoff run
=======================================================

This pass rebuilt the slice from its RTL (frozen at 433fec6) with the flow of commit 80d331a, then
ran ``signoff run signoff/tcc_slice.toml --record -j 6`` on the final database. It ran as ``make
slice-gds NUM_CORES=8``, then the three timing views in sessions of their own (4 threads), then
signoff. The run that decided the changes was the first pass (tcc_slice_signoff_1.rst), whose final
setup slack was 13 ps worse on extracted parasitics than at global route, whose crossbar select
nets exceeded the slew limit, and whose scan outputs had no port buffer.

.. image:: tcc_slice_final.png
   :width: 100 %

The picture is the final GDS (``make slice-gds-picture``), M1 to M6. The eight counter RAMs stand in
two banks at the north, the logic fills the south half next to the pins.

Changes
-------

- Every repair works to a 20 ps setup margin and a 20 % slew margin, and the hold margin at the fast
  corner went from 10 to 20 ps.
- Output ports that a cell other than a buffer drives get a ``BUFx4`` after scan stitching, kept
  out of later repairs (FLW-0708, four ``scan_out`` ports).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (94aa4ca)
     - This pass (80d331a)
   * - Setup after the tree, flow
     - +1.9 ps
     - +2.6 ps
   * - Setup, hold after global-route repair, flow
     - -2.0 ps, +9.3 ps
     - +4.3 ps, +19.9 ps
   * - Setup, hold on extracted parasitics, flow
     - -15.5 ps, +1.0 ps
     - -9.3 ps, +13.8 ps
   * - Detailed route
     - 0 violations, about 45 minutes
     - 0 violations after 7 iterations, 98 minutes (21,581 at the first)
   * - Cells, SLVT share
     - 40,776, 27.1 %
     - 43,978, 25.2 %
   * - signoff slack
     - setup -12.7 ps (func), -10.9 ps (bist); hold -3.6 ps
     - setup -9.3 ps (func SS, 3 of 8,878 endpoints, -20.3 ps in all); bist met; hold +11.8 ps
   * - signoff electrical
     - 35 to 58 pins over 0.32 ns, ``scan_out`` unbuffered
     - 21 pins over at SS, 10 at TT, 43 at FF (worst 0.339 ns at FF); port buffers pass
   * - Power, IR (signoff)
     - 56.6 mW, VDD_SW 0.13 %, VSS 0.15 %
     - 57.0 mW, VDD_SW 0.14 %, VSS 0.14 % (0.96 and 0.98 mV of 0.70 V)

The verdict line::

  SIGNOFF OPEN tcc_slice (not signed off): 26 passed; open: slack, electrical; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

BIST passed in signoff's gate simulation of the final netlist (gatesim, 24 of 24 items).

Worst setup path
----------------

The path runs from the input stage's count register to a counter RAM's write data. Two hold buffers
that the fast corner's repair put in front of the RAM (which needs 50 ps of hold) sit on it, and the
RAM's clock comes through its clock gate at 1.115 ns against the register's 0.279 ns::

     2   6.7204  0.0788  0.0948  0.3739 v u_input/in_count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    68  63.0676  0.0940  0.0399  0.7920 ^ u_store/place5887/Y (BUFx10_ASAP7_75t_L)
     1   0.6302  0.0113  0.0379  0.8732 v u_store/hold14533/Y (BUFx2_ASAP7_75t_R)
     1   3.1132  0.0245  0.0499  0.9952 v u_store/g_set[1].g_bank[0].g_half[1].u_ram/hold14534/Y
                 0.0364  0.0113  1.0468 v u_store/g_set[1].g_bank[0].g_half[1].u_ram/u_macro/wd_in[52]
                 0.1622  0.0549  1.1145 ^ u_store/g_set[1].g_bank[0].g_half[1].u_ram/u_macro/clk
                                -0.0093   slack (VIOLATED)

Slew
----

Every pin over the limit (43 at FF) is a load of ``u_store/net6656``, which one ``BUFx10``
(``u_store/place6657``) drives to 122 pins of the slot data multiplexers. Their slew was under the flow's 256 ps target on
global-route parasitics and reached 0.327 ns (SS) and 0.339 ns (FF) on extracted ones. The detailed
router warned of this net and two others (DRT-0120, 122, 104 and 103 pins).

Open
----

Both items stay in ``signoff/pending`` with these figures. The fixes are a fanout limit for the
flow's repair, so that nets of over 100 pins are split before routing, and an ECO on the routed
database. Neither ran in this pass. The ECO stage's detailed route would reroute the whole block,
since its first iteration alone took 22 minutes here.

Own checks on this netlist
--------------------------

The scan shift simulation of the slice alone (``scripts/scan_shift.py --level slice`` on
``final.v``) passed through all four chains; the top's chains and the runs with ``iso_en`` at both
values need the top's netlist and did not run::

  slice chain  0: length  1032,  1067 bits checked, PASS
  slice chain  1: length  1032,  1067 bits checked, PASS
  slice chain  2: length  1032,  1067 bits checked, PASS
  slice chain  3: length  1033,  1066 bits checked, PASS
  scan shift: PASS, 0 failures (35 s)

The slice geometry check (``make slice-geometry`` on ``final.odb``) passed 6 of 6: cells and RAMs
fill 50.64 % of the core against the 48 % start, the die is 180.04 x 128.79 um (1.398:1), the widest
channel between RAMs is 4.32 um, and all 323 signal pins lie on the south edge.
