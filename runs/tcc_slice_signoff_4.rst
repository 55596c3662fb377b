tcc_slice: rebuilt from an empty build folder, and its fourth whole signoff run
==============================================================================

The machine of this run had no build folder, so the slice was built again from the committed files
of c1235c5 (RTL of 433fec6, flow of 80d331a with the threshold-voltage ECO stage of 2ca77eb):

- ``make slice-place NUM_CORES=14`` (synthesis to placement, about 9 minutes)
- ``make slice-gds NUM_CORES=8`` (tree, global route, detailed route in 63 minutes, the ECO's swaps,
  final database and GDS)
- ``make slice-views NUM_CORES=4`` (one corner a session)
- ``signoff run signoff/tcc_slice.toml --record -j 6`` (22:16 to 22:36 UTC, 20 minutes)

Every stage gave the figures of the second pass and its ECO (tcc_slice_signoff_2.rst,
``tcc_slice_vt_eco_3``)::

  place: setup slack 20.8 ps, tns 0.0 ps, hold slack -10.1 ps, cells 36274, cell area 4733.4 um2
  cts: setup slack 2.6 ps, tns 0.0 ps, hold slack 18.1 ps, cells 43455
  global_route_repaired: setup slack 4.3 ps, tns 0.0 ps, hold slack 19.9 ps, cells 43978
  detailed route: 21,581 violations after the first round, 0 after the last
  final: setup slack 7.3 ps, tns 0.0 ps, hold slack 13.8 ps, cells 43978, slvt 25.2%

Verdict::

  SIGNOFF OPEN tcc_slice (not signed off): 27 passed; open: electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The run wrote its 23 figures to runs/signoff.csv, and the file came out byte-equal to the committed
one (setup +7.26 ps, hold +11.8 ps, 57.05 mW, 5,349.7 um2 of cells). The open item is the slew row
of ``signoff/pending``, unchanged::

  fail slew/func/SS: 21 pins over; worst u_store/_06856_/A 0.3268 ns (at most 0.32)
  fail slew/func/TT: 10 pins over; worst u_store/_06856_/A 0.3233 ns (at most 0.32)
  fail slew/func/FF: 43 pins over; worst u_store/_06856_/A 0.3387 ns (at most 0.32)

The same pins fail in the other modes. BIST passed in signoff's gate simulation (gatesim, 24 of 24).

The LEF view written from the final database differs from one written from the placed database
only in the height of the threshold-voltage layers' obstructions (127.184 against 126.647 um); the
pins and the metal obstructions are the same. The slow view's clock insertion is 267.9 ps (rise);
the views written from the tree stage's database (estimated wires) gave 270.0 ps slow and 171.3 ps
fast, against 160.8 ps fast from the final one.
