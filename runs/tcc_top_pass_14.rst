Both levels from an empty build folder on the corrected views (first part)
============================================================================

``make signoff SIGNOFF_JOBS=12`` was started on a clean clone at 9bec14d with an empty build folder,
at 10:29. It is the first build of both levels on the corrected timing views (runs/tcc_top_pass_13.rst)
and on two changes of the top's tree: each slice's clock chain ends with a buffer at the slice's pin
(9bec14d), and clock gates and group buffers take up to 14 registers, not 16 (95468c0). The clone was
moved to 95468c0 at 10:39, while the slice's global route ran; that commit changes only the top's
settings and documents, and no stage had read them yet. The session ended before the run did, so
this record covers the stages that finished; the rest of the run continues from their stamps in the
next session.

Slice
-----

The slice's stages gave the figures of the eighth pass's run B, and its final netlist equals the
one that the twelfth and thirteenth top passes carry (``build/tcc_slice/final.v``, same SHA-256):
setup +15.9 ps, hold +10.1 ps, 44,712 cells, no threshold-voltage swap. An earlier start of the
same run at 32fb447, stopped once the views were found wrong, had given 44,714 cells and setup
+18.2 ps from identical placed databases at the same 6 threads (README, weaknesses).

The views (FLW-0768, FLW-0769, FLW-0771): 284 clock-to-output tables moved by up to -15.3 ps at FF
and -20.7 ps at TT; setup and hold of all 179 inputs measured with the slice's derates, 706 checks
set and none kept from the model. The fast and slow views are byte-equal to those written on the
thirteenth pass's slice database during the diagnosis.

Top
---

From the stage logs (setup at SS, hold at FF; the thirteenth pass's stages, which it took from the
eleventh, in brackets)::

  place                  setup  +21.0 ps,  hold   -2.6 ps, 75,019 cells    (+15.3 ps)
  cts                    setup  -24.9 ps (TNS   -141.2 ps), hold  +9.1 ps  (-17.9 / -1,606.5, +10.4)
  global_route           setup  -45.2 ps (TNS -4,228.7 ps), hold -32.8 ps
  global_route_repaired  setup  -55.2 ps (TNS -6,055.1 ps), hold -38.9 ps  (-129.7 / -9,560.9, -64.3)

The router's own table read no overflow (0 / 0 / 0), 972,987 um of wire. The slices' clock pins
lie within -3.5 to +5.5 ps of their targets at SS, and the chains now end at the pins.

The detailed route ended at 0 violations after 12 rounds in 60 minutes on 12 threads::

  46066  8496  6375  335  49  27  25  25  3  2  2  0

On the routed wires (the threshold-voltage stage's extraction) setup read -48.7 ps (TNS
-8,500.4 ps) and hold -51.5 ps; 351 cells to SLVT took setup to -19.7 ps (TNS -74.6 ps). The
hold ECO then read, before its own route::

  hold_eco_input      setup -19.7 ps (TNS -74.6 ps), hold -51.5 ps, 91,650 cells
  hold_eco_balanced   setup  -9.7 ps (TNS -15.5 ps), hold -27.8 ps
  hold_eco_setup      setup  +1.6 ps,                 hold -27.8 ps
  hold_eco_repaired   setup  +1.6 ps,                 hold +10.0 ps, 93,684 cells

against the twelfth pass's -26.6 / -70.2 ps at its input and 93,285 cells after it. The new
cells are the hold buffers on the paths across the slices' edges that the corrected views show.

The ECO then freed 6,438 nets (2,057 cells new, resized or moved, 2,332 beside them). Its detailed
route stopped in the first round with DRT-1231 on
``u_distributor/g_queue[2].g_entry[6].entry_value[74]/SE``, a scan enable of a flop that the ECO
did not touch, and the stage's retry did not find a pin to free in its log (FLW-0917), so it
removed every signal net's wires and began the whole detailed route again (46,500 violations in
its first round). That route had not ended when the session was landed.

A trial of the same views and settings to global route (``NUM_CORES=8`` throughout, on the
thirteenth pass's synthesized netlist, not recorded) read -40.6 ps after the tree and -163.9 ps
(TNS -40,878 ps) at global route, most of it on ``pk_ready`` into the merge's output, skid and spare
registers; the run above, at the flow's pinned thread counts, placed differently and did not.

Not run yet
-----------

The rest of the hold ECO, the second threshold-voltage ECO, the final stage and GDS, the views,
both recorded signoff runs and the own checks. The next invocation of ``make signoff`` in the same
build folder starts again from the hold ECO, whose database was not written.

Open from this part: the hold ECO's retry does not free the pins that the router names when its
own log does not yet hold them, and then reroutes the whole top, about an hour more.
