tcc_top: seventh pass, by make on the slice's final views, with the macro clock buffers
======================================================================================

This pass ran ``make top-gds`` in a build folder of its own on the flow of 1f11350 (the sixth
pass's flow plus a buffer for each FIFO macro's clock pins), with the slice's final views
(``TOP_SLICE_VIEWS`` at the slice's build folder), 10 threads, from synthesis to GDS in 1 h 44 min
(00:09 to 01:53 UTC). It had a partial signoff run only, not recorded:
``signoff run signoff/tcc_top.toml --only macros,parasitics,slack,clocks -j 12``.

Flow figures (setup, TNS, hold)::

  place:                 +20.7 ps,         0 ps,   -3.8 ps, 62,530 cells
  cts:                   -56.8 ps,   -6,059 ps,  -72.2 ps, 1,456 hold buffers, repair stopped short (RSZ-0064)
  global_route_repaired: -104.5 ps, -18,398 ps,  -30.5 ps, overflow 0
  final:                 -63.6 ps,   -3,081 ps,  -29.0 ps (threshold-voltage ECO from -92.0 ps)

Detailed route, eight rounds: 38,487 7,381 5,791 1,505 1,256 1,074 975 880. All 880 lie over the
FIFO pairs, 653 of them between y = 25 and 35 um (the band of the grid's stacks), 743 against a
supply net. The east slice's clock pin missed its target by +73.2 ps.

Signoff (partial)::

  FAIL  macros  11 of 12: the slice's LEF check passes; the one failure is the pending row
        tcc_top:macros, written for the sixth pass, under which nothing fails here
  PASS  parasitics
  OPEN  slack   setup -63.6 ps at SS (func; 174 endpoints), u_fifo3/slot_flags[3][2] to
        u_fifo0/occupancy[2]; hold -29.0 ps at FF (677 endpoints), u_fifo1/data_q[80] to the
        FIFO macro's wdata_in[16] (func)
  OPEN  clocks  clock slew 229.2 ps at TT on 114 of 15,539 pins (sixth pass 186.3 ps on 194),
        worst u_merge/skid_beat[257] on a long leaf; port skew 59.6 ps at SS on 100 of 1,073 port
        registers (u_distributor/window[12] early, at 572.7 against a mean of 632.3 ps), 52.8 ps at
        TT, 49.0 ps at FF

With the macros' clock pins on their own buffers, the pins over the clock slew limit fell from 194
to 114; those left lie on the long leaves.

Against the sixth pass: setup better by 14 ps, hold worse by 11 ps with five times the endpoints,
and 173 more routing violations. The sixth pass stays the recorded design; this pass's database was
not kept past the session.
