tcc_slice: threshold-voltage ECO on the second pass, and its whole signoff run
==============================================================================

The routed slice of the second pass (commit 80d331a, tcc_slice_signoff_2.rst) missed setup by
9.3 ps on three func endpoints at SS. This run kept its placement and wiring and swapped the data
cells of the failing paths to their SLVT twins, which have the same outline and pins in ASAP7, then
wrote the final database, the GDS and the three timing views again and ran the whole of
``signoff run signoff/tcc_slice.toml --record -j 6``.

The stage is ``flow/common/vt_eco.tcl`` (commit 2ca77eb), run here on the routed database of
80d331a with 3 threads, then ``flow/common/final.tcl``, the GDS stream and the views, each corner in
a session of its own. ``make`` now runs it between the detailed route and the final stage at both
levels.

What was tried first
--------------------

``flow/common/eco.tcl`` (resize, buffer, legalize, route again the changed nets) ran on the same
database, in a scratch folder:

- With a fanout limit of 40, repair split 259 nets and left 842 endpoints failing by up to 96 ps.
  The run was stopped.
- With a limit of 110, it inserted 6 buffers in 2 nets, met setup with 5 ps of margin and added
  216 hold buffers for the 20 ps hold margin. Its detailed route then routed the whole slice again
  from the guides (track assignment of 335,551 wires, 649,087 violations at 30 % of the first
  round), and was stopped.
- The SLVT twin of the driver of the 122-load net ``u_store/net6656`` took that net's worst slew at
  SS from 338.7 to 335.7 ps only (scratch STA on signoff's parasitics), so the ECO does not mend slew.

Results
-------

The ECO's log::

  [INFO FLW-0750] vt_eco_input: setup slack -9.3 ps, tns -20.2 ps, hold slack 13.8 ps, cells 43978, ...
  [INFO FLW-0880] VT ECO: round 1, 6 paths under 5 ps, 17 cells to SLVT.
  [INFO FLW-0750] vt_eco: setup slack 7.3 ps, tns 0.0 ps, hold slack 13.8 ps, cells 43978, ...

The three timing views and the LEF came out byte for byte equal to those of the second pass, so the
top, built on them, needs nothing new.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (80d331a)
     - After the ECO (80d331a with 2ca77eb's swaps)
   * - signoff setup, func SS
     - -9.3 ps (3 endpoints)
     - +7.3 ps
   * - signoff hold
     - +11.8 ps (FF)
     - +11.8 ps (FF)
   * - signoff electrical
     - 21 pins over at SS, 10 at TT, 43 at FF
     - unchanged
   * - SLVT share
     - 25.2 %
     - 25.2 % (17 cells more)
   * - Power, IR
     - 57.0 mW, 0.14 %
     - 57.0 mW, 0.14 % (0.98 mV)

The first whole run after the ECO failed only on the pending row for slack, which nothing failed
any more. With the row removed (commit 03aed7e), the second run's verdict::

  SIGNOFF OPEN tcc_slice (not signed off): 27 passed; open: electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

BIST passed in signoff's gate simulation (gatesim, 24 of 24 items). Slack passed 54 of 54 items.

Worst setup path
----------------

The worst path now runs from the assembler's word pointer through its buffered select tree, where
the capture clock, behind the word clock gate, arrives 0.82 ns late (from signoff's
``timing/func/SS/setup.rpt``, abridged)::

                    0.0300    0.0047    0.2803 ^ u_assembler/read_word[1]$_SDFF_PN0_/CLK
     6    4.7654    0.0711    0.0901    0.3704 ^ u_assembler/read_word[1]$_SDFF_PN0_/QN
    48   45.2959    0.1297    0.1045    0.5427 ^ u_assembler/place7848/Y (BUFx5_ASAP7_75t_L)
    58   53.4697    0.1527    0.1150    0.6577 ^ u_assembler/place7847/Y (BUFx5_ASAP7_75t_L)
    44   39.1881    0.1187    0.1068    0.7644 ^ u_assembler/place7846/Y (BUFx4f_ASAP7_75t_SL)
    43   36.9557    0.1075    0.0873    0.8517 ^ u_assembler/place7845/Y (BUFx4f_ASAP7_75t_SL)
                    0.0212    0.0007    1.0422 v u_assembler/rec_data[92]$_DFF_P_/D
                    0.0136    0.0007    1.0974 ^ u_assembler/rec_data[92]$_DFF_P_/CLK
                                        1.0495   data required time
                                        0.0073   slack (MET)

Open
----

- Slew (``tcc_slice:electrical``): the 122-load net is unchanged. Splitting it needs a re-route of
  its loads, which the ECO stage's router turned into a route of the whole slice; a fanout limit
  in the flow's own repair needs a new pass.
