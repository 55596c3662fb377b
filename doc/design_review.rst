Design review
=============

The plan was reviewed twice against the requirements alone, by reviewers who had no part in it, for
faults that they could show with a concrete case. The first review gave DR-1 to DR-12 and the second
SR-1 to SR-6. Each row gives the failing case, its severity, the fix now in the specification (or the
reason for none), and the testbench run or flow run that covers it. Runs are named as the testbench
names them (``slice:`` for ``tcc_slice_tb``, ``top:`` for ``tcc_top_tb``, ``unit:`` for the benches
under ``tests/units/top``).

The merge's take was later registered, because the top's worst setup path after layout ran in one
cycle from one FIFO's head slots through the merge's grant to another FIFO's occupancy, about 470 um
across the strip (-77.4 ps at SS in the sixth pass, -63.6 ps in the seventh). That change was worked
through the same kind of concrete case against the plan, and MR-1 to MR-6 give the result. MR-7 is
the interlock of a second slice reset, which the top testbench's ``reset_again`` run found once the
restart header could wait in three output registers. Where a row quotes a figure for a rejected fix,
it comes from the top testbench run on that variant of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lengths known three stages after the port register, each unknown beat counted at its worst
       case against a two-word margin with no credit for drain. Four 64-bit beats bring 788 bits
       where 512 leave, so the fourth beat is always refused and the block runs at 12 nets a cycle.
     - high
     - Lengths one stage after the port register (the previous counters are read ahead), drain
       credited while transfers travel, and the rule with a 64-bit case in the plan.
     - ``slice:test=rates``, top ``nets_per_cycle``
   * - DR-2
     - With the same rule a beat accepted at E4 reaches the crossbar at E11, and its last bit waits
       for the next beat's records, so latency is 12 or more.
     - high
     - Eight stages, and an admission margin that includes the wait for the following transfer.
     - ``slice:test=workload`` (``latency_cycles``)
   * - DR-3
     - Flops on both sides of the slice boundary pop the top's queue on a stale ``cin_ready``, so
       beats are taken twice or lost. A flopped ``pk_ready`` loses and repeats words.
     - high
     - Ready latency one on ``cin_``, ``rec_space`` credit on ``rec_``, ``pk_ready`` on the output
       register's enable, ``cnt_data`` captured every cycle with a registered accept bit.
     - ``slice:test=random``, ``top:test=backpressure``
   * - DR-4
     - Four lanes take exactly the stream's four nets a cycle, so a burst of incompressible beats
       leaves a slice behind for good and the block runs at 15.88 nets a cycle.
     - high
     - Five lanes taking up to five nets a cycle from a queue of about twelve beats.
     - ``top:test=workload``, ``top:test=long_stall`` (bursts at window ends), ``slice:test=burst``
   * - DR-5
     - One slice at 40 bits a net with the others at 6 bits: its FIFO takes one word a cycle, so
       the stream runs at 12.8 nets a cycle.
     - high
     - No fix fits two 64x64 macros a FIFO. The plan states the bound of 32 bits a net in any slice.
     - ``top:test=heavy_slice``
   * - DR-6
     - At exactly 16 bits a net, headers and padding need 1,030 slots of 1,024, and a short run
       hides the shortfall.
     - high
     - Continuous bit stream across windows, measurement over at least 64 windows, a second run at
       exactly 16 bits with its own figure.
     - ``top:test=workload``, ``top:test=exact16``
   * - DR-7
     - Two 64-bit macros hold exactly one 128-bit word, so the end-of-window mark has no storage.
     - medium
     - A 64-entry flag array in flops beside each FIFO.
     - ``top:test=zero_windows``
   * - DR-8
     - About 1,050 bits are in flight when the FIFO fills, and the accumulator holds 256.
     - high
     - ``rec_space`` from the top and admission that covers the words in flight.
     - ``top:test=long_stall``, ``slice:test=random``
   * - DR-9
     - ``cnt_ready`` high for the first edge of a reset, queues filling while slices are held, and a
       slice taking its queue's head beat again and again between clearing ``slice_reset`` and
       ``iso_en``.
     - medium
     - ``cnt_ready`` gated by the synchronized reset, low while disabled, held or clamped, and every
       slice link gated on the always-on side.
     - ``top:test=resets``, ``top:test=power``
   * - DR-10
     - After a power cycle a window is coded against zero while the receiver decodes it against the
       one before, BIST on clamped slices never ends, BIST during traffic sends test patterns.
     - medium
     - A zero-reference flag in the restart header, BIST only when idle, clamped slices not tested.
     - ``top:test=bist``, ``slice:test=flush_bist``
   * - DR-11
     - One bump site in three per net on a 50 um pitch gives a slice about 3.2% of drop against a
       share of 1.8%.
     - high
     - Sites assigned by current, a split of 2.0% top and 0.4% slice, sources as pad footprints on
       M9, IR checked on the floorplan grid.
     - early IR on the floorplan grid (``make top-ir``, ``make slice-ir``), later signoff ``ir`` at
       both levels
   * - DR-12
     - A clamp enable from ``iso_en`` alone would block the slices' scan outputs in shift.
     - not a fault
     - The enable is ``iso_en`` and not ``test_mode``, so nothing changed.
     - scan shift simulation with ``iso_en`` at both values
   * - SR-1
     - A window of unchanged nets codes as 21 bits, so one word can end up to seven windows, but a
       single ``rec_last`` bit gives one header and one window step.
     - high
     - ``rec_eow_count`` (0 to 7) in the flag array, ``eow_count`` in the header, and the window
       number defined at bit 0 of the next word.
     - ``slice:test=zero_windows``, ``top:test=zero_windows``
   * - SR-2
     - After a stop the flush padding is read as fields, and a window coded against zero after BIST
       has a header that says otherwise.
     - high
     - A restart header before the first word after every flush, slice reset or BIST, with the
       zero-reference flag. The receiver discards bits after the last end-of-window code.
     - ``slice:test=flush_bist``, ``top:test=bist``
   * - SR-3
     - BIST or power-down can start while a window is open or nets are still in the slices, and the
       enable can be set while BIST runs.
     - high
     - ``STATUS.idle`` covers the window end, the flushes, the slice pipelines, queues, FIFOs and
       output registers. BIST needs it, power changes without it set a sticky error, and
       ``cnt_ready`` is low while BIST runs.
     - ``top:test=bist``, ``top:test=power``
   * - SR-4
     - A slice reset in mid-window restarts the slice's net count while the top keeps its queue and
       window position, so every later net has the wrong index.
     - high
     - The top discards the slice's queued beats and sends it nothing until the next window starts,
       and the restart header carries that window's number.
     - ``top:test=resets``, ``top:test=reset_again`` (a second reset before the restart header
       has left, MR-7)
   * - SR-5
     - A record word can hold the header marker, so a receiver cannot tell headers from records.
     - high
     - ``pk_header``, one bit a slot.
     - ``top:test=workload`` (decoder uses ``pk_header``)
   * - SR-6
     - An empty packer releases nothing, yet the rule credits 128 bits a cycle of travel, so a burst
       after idle overflows the accumulator.
     - high
     - The fill is predicted arrival by arrival, crediting a word only in a cycle in which a full
       word is present.
     - ``slice:test=burst``
   * - MR-1
     - A registered take lands an edge after its grant, so the grant of the next cycle sees the same
       head word and sends it again, or sends a header twice.
     - high
     - Each FIFO shows the flags of its first four words, and the merge grants from the first word
       after those that its registered take still holds.
     - ``unit:merge`` (its FIFO model pops at the edge on the registered take and checks every word
       and header once), the scoreboard of every top run
   * - MR-2
     - A grant commits its words before ``pk_ready`` is known. With the output register full, the
       skid register loaded with the previous grant and ``pk_ready`` low at two edges, the next
       granted beat finds no register and is lost. With grants only while the skid register is
       empty, as before, ``unit:merge`` loses words once ``pk_ready`` turns random.
     - high
     - A spare register behind the skid register, on the same final multiplexer, and grants only
       while the spare is empty and, with the skid full, no granted beat waits.
     - ``unit:merge`` (``pk_ready`` high, toggling, random and held low), ``top:test=backpressure``,
       ``top:test=long_stall``
   * - MR-3
     - Kept to the output and skid registers, a safe rule must count the granted beat, so with
       ``pk_ready`` high the output register and a waiting beat stop the next grant. The block then
       ran at 11.27 nets a cycle on the workload, 10.62 at exactly 16 bits, and 12.69 with one slice
       at 32 bits.
     - high
     - The spare register of MR-2, with which a beat is granted in every cycle while ``pk_ready`` is
       high.
     - ``top:test=workload`` (16.000000), ``top:test=exact16`` (15.9377),
       ``top:test=heavy_slice`` (16.0000 at 32 bits, 12.79 at 40)
   * - MR-4
     - The late take holds the occupancy for a cycle more, so a read-ahead that looks at the
       occupancy alone starts one cycle later, and the reserve of the head slots drops from three
       words to two. One slice at 32 bits a net then held the block to 15.86 nets a cycle against a
       bound of 16.
     - medium
     - A read may start into the slots that the arriving take empties (occupancy less
       ``head_take``, a register of the merge).
     - ``top:test=heavy_slice``, ``unit:record_fifo`` (one word a cycle, 69 words against a stalled
       merge)
   * - MR-5
     - The merge's window counter of a slice advances at the grant edge. A header built during
       assembly from that counter carries the next window's number whenever its word follows in
       the same beat (header in slot 0, word in slot 1).
     - high
     - The header fields (window, end-of-window count, restart and zero-reference flags) are
       registered with the grant.
     - ``unit:merge`` (checks every header's fields), ``top:test=zero_windows``,
       ``top:test=resets``
   * - MR-6
     - Credit, idle and reset under the registered take: a FIFO full to 64 entries and five head
       slots, granted words not yet taken, the last beat between grant and output register, and a
       core reset in the cycle after a grant.
     - not a fault
     - ``rec_space`` counts macro entries, which a read frees when it starts, as before. A slot is
       written an edge after its read, once the take that emptied it has landed, so a granted word
       is never overwritten. The FIFO counts the granted words until the take lands and
       ``output_empty`` counts the grant register, so ``STATUS.idle`` never reads 1 with a beat in
       flight. The merge's reset clears the take one edge before the FIFOs' local reset copies act,
       and the FIFOs are then reset whole. Nothing changed beyond the grant register in
       ``output_empty``.
     - ``top:test=long_stall``, ``top:test=bist``, ``top:test=resets``, ``unit:record_fifo``
   * - MR-7
     - A slice is reset again while the restart header of its previous reset waits at the output
       with ``pk_ready`` low. The distributor freed the slice's restart slot once the merge had
       granted the restart word, so the slice restarted at a window that began before that header
       left, where the interface restarts delivery with the first window that starts after it
       (``top:test=reset_again`` restarted at window 9, which began before the header of window 8
       left). Freed later, the slot must still hold the recorded number until the merge has read
       it at the grant of the restart word, which can come a beat or two after its header's.
     - high
     - Each beat carries one bit a slice for the restart header after a slice reset. The merge
       registers the bits of the beat that ``pk_valid`` and ``pk_ready`` take, and the distributor
       copies them beside each queue and frees the slot an edge later, so a window whose beat 0 is
       accepted at the edge at which the header leaves is dropped and the next one restarts
       delivery. A new number is then recorded three edges after the header leaves at the
       earliest. The restart word is granted within the two grants that follow its header's (round
       robin over four slices), and fewer than two beats granted behind the header leave the spare
       and skid registers free, so those grants come by the second edge after the header leaves.
       The merge therefore reads the number before it can change.
     - ``top:test=reset_again`` (restarts at window 11 after the header of window 8 left during
       window 10, and at window 6 with the header in the FIFO), ``unit:distributor`` (the slot
       released at the edge of beat 0 and of beat 511), ``unit:merge`` (the report one edge after
       each such header leaves, and a new recorded number from the edge after that)
