Hand-off views
==============

Both levels are handed over as a set of views written from their final databases. ``make views``
writes them into ``build/views/tcc_slice/`` and ``build/views/tcc_top/`` and then checks each set
against its database. The top's views come from the register port ECO's final database
(``build/tcc_top_eco/``), the top that is handed over. It builds nothing: when a level's final database, GDS, SPEF or flow settings
are missing, it stops and names the file. ``make signoff`` runs it right after the build.

Files
-----

Each folder holds the files below, where ``LEVEL`` is ``tcc_slice`` or ``tcc_top``.

.. list-table::
   :header-rows: 1

   * - File in ``build/views/LEVEL/``
     - Contents
   * - ``LEVEL.gds``
     - Layout, the final stage's GDS. The top's contains the four slices' layouts.
   * - ``LEVEL.lef``
     - Abstract with the die outline, pins and obstructions.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing models at SS, TT and FF.
   * - ``LEVEL.v``
     - Netlist without supply pins and without fill, tap and decap cells.
   * - ``LEVEL.pg.v``
     - Netlist with supply pins and every cell, for LVS.
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed level.
   * - ``LEVEL_MODE.sdc``
     - Constraints of each mode: ``func``, ``shift`` and ``bist`` for the slice, and ``slices_off``
       as well for the top.
   * - ``LEVEL.upf``
     - Power intent, a copy of ``upf/LEVEL.upf``.

The folder also keeps ``logs/`` with one log a session and ``inputs.hash``, which makes the views
follow a change of their inputs' content.

How they are written
--------------------

The timing models and the LEF come from ``flow/common/abstract.tcl``, the same script that writes
the slice's views for the top's flow (``make slice-views``). Each corner is written in an OpenROAD
session of its own, because with several corners loaded the fast model takes the slow corner's
clock-to-output. The flow constraints are read without port drivers and with no load on the
outputs, since the model writer would count the clock port's driver and an output's load into
every arc of the port. The delay arcs carry no OCV derate, because the reader derates a block's arcs
as cell delays, except that the macros with a typical view only keep the part of their 10 % that
the reader's 5 % does not cover.

The model writer gives each output one clock-to-output arc, from the latest path. The slow view
keeps it, for setup. The typical and fast views, where hold is the reader's closer check, carry
the earliest path: each output's tables move by its min less its max arrival at that corner,
rising and falling apart (log line FLW-0768). The model writer also gives each input one number for
setup and one for hold, without the level's derates, which the reader cannot apply to a check. So
every input's setup and hold is measured in the same session, from a zero input delay at its
clock's edge with the level's derates and no uncertainty, over every register that the input
reaches, and written into the view (FLW-0769, FLW-0771). An input that the constraints leave free
is timed at the level's only clock where it has one; the log names any check kept from the model.
In ``tcc_top``, which has two clocks, those are the checks of ``scan_in``, ``scan_en`` and
``test_mode`` (56 of 2,219 on the thirteenth pass's database at FF).
The views are timed at a sharp edge on the clock pin, so a reader should drive that pin from a
buffer beside it (the top's tree does, ``flow/common/cts.tcl``).
The top's models read the slice's model of the same corner, so ``tcc_top`` is timed with
``build/views/tcc_slice/`` and not with the views its flow started from.

The kit has one set of extraction rules, so the three SPEF files hold the same extraction. The final
stage writes it as ``final_slow.spef`` and ``final_fast.spef``, and ``final.spef`` is taken for TT.

Each mode's SDC is the mode file in ``constraints/`` sourced on the final database at SS with
propagated clocks and the extracted parasitics, as signoff reads it, and then written out by
``write_sdc``. Port budgets therefore name the register nearest the mean clock arrival as their
reference pin. Times are in ps and capacitances in fF. The reasons for each exception stay in the
mode files. Note that in shift mode OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1 (the kit's view of the gate), so the mean there leaves out the registers behind
the gates. The shift files' reference pins and the core reset's bound (1,860.7 ps on the sixth pass)
therefore differ from the ones that signoff derives (1,880.1 ps).

Checks
------

``scripts/check_views.tcl`` compares each folder with its database and fails the target on any miss.
It checks that the LEF's outline equals the die and its pins equal the database's ports, that each
Liberty file has every port as a pin (the model writer gives the supply pins as plain inputs), that
every output's clock-to-output is shorter at FF than at TT and shorter at TT than at SS, that both
netlists have the database's signal ports and the supply netlist adds exactly the supply ports, that
the GDS, SPEF and UPF files equal their sources, and that every SDC names the design and a clock.
