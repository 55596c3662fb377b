Ophicleide-TCC specification
============================

Ophicleide-TCC is the activity-counter compressor of the emulator trace chip, which carries 32 of
them. It takes the counters of 8,192 emulated nets each window, codes every net's two 16-bit counters
as the difference from the previous window, and packs the records into a 256-bit output stream. It is
built in ASAP7 for 1.125 GHz (889 ps) at the SS corner, 0.63 V and 100 C. The ports, registers and
formats are defined in :doc:`interface`. This document gives the architecture behind them, the sizes
and margins derived from it, the floorplan, clocking, power and test plans, and how the design is
verified.

Block structure
---------------

The block has two levels. Four slices (``tcc_slice``, instances ``u_slice0`` to ``u_slice3``) are
hardened partitions on the switched rail VDD_SW, and each codes 2,048 nets. The top (``tcc_top``) is
always on (VDD). It contains the counter distributor, one record FIFO for each slice, the merge, the
register port and register file, the top memory test and the isolation clamps.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - slice
     - ``tcc_slice_input``
     - Port register, admission rule, ``cin_ready``
   * - slice
     - ``tcc_counter_store``
     - Two sets of counter RAMs, set swap, read-ahead, row assembly, first-window zero
   * - slice
     - ``tcc_lane`` (five)
     - Delta, zigzag, length and the lane's record
   * - slice
     - ``tcc_run_tracker``
     - Zero runs across lanes and transfers, end-of-window code
   * - slice
     - ``tcc_prefix_sum``
     - Record positions and the running bit offset
   * - slice
     - ``tcc_pack_crossbar``
     - Two-stage shift of a transfer's records to their word position
   * - slice
     - ``tcc_word_assembler``
     - Accumulator, word register, end-of-window count, restart marking, flush
   * - slice
     - ``tcc_slice_ctrl``
     - Net and window counters, set select, zero-reference state
   * - slice
     - ``tcc_slice_bist``
     - March C- on the eight counter RAMs
   * - top
     - ``tcc_cnt_distributor``
     - Pin registers, per-slice queues, ``cnt_ready``, flush, slice resynchronization
   * - top
     - ``tcc_record_fifo`` (four)
     - 64 x 128-bit FIFO of two macros, flag array, ``rec_space``
   * - top
     - ``tcc_merge``
     - Round robin, headers, grant register, output and skid registers at the pins
   * - top
     - ``tcc_reg_port``, ``tcc_regfile``
     - Four-phase port on ``reg_clk``, registers on ``core_clk``
   * - top
     - ``tcc_top_bist``
     - March C- on the FIFO macros, sequencing of the slice tests
   * - top
     - ``tcc_isolation``
     - A clamp on every slice output

Memories, clock gates, synchronizers and clamps sit behind wrappers (``tcc_counter_ram``,
``tcc_fifo_ram``, ``tcc_clock_gate``, ``tcc_sync``, ``tcc_reset_sync``, ``tcc_iso_clamp``).

Data flow
---------

A window is 512 beats of the counter stream. Beat k carries nets 4k to 4k+3 of every slice, so each
slice receives four nets a cycle at full rate. The distributor captures ``cnt_data`` at the pins every
cycle, registers the accept bit at the center and writes the beat into the four per-slice queues a
cycle later. Each queue hands its slice up to five nets a cycle over ``cin_``, never across a window
boundary.

A slice reads the previous window's counters ahead of the nets, because the net order is fixed. Its
five lanes form the deltas, zigzag values and lengths one stage after the port register, then the
records. The run tracker collapses consecutive zero nets into run records and appends the
end-of-window code after net 2,047. A prefix sum of the six slot lengths (five lanes and the tail)
and the running bit offset place every record, a two-stage crossbar shifts the transfer to that
position, and the accumulator releases at most one 128-bit word a cycle.

Each word passes the isolation clamps into the slice's record FIFO in the top, with its
end-of-window count, restart and zero-reference flags in a flag array beside the macros. The merge
reads the four FIFOs round robin, inserts a header before every word that ends a window or restarts
the stream, and fills two 128-bit slots a beat.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - S0
     - E0
     - Port register captures the transfer
   * - S1
     - E1
     - Previous counters from the read-ahead buffer, deltas, zigzag, lengths
   * - S2
     - E2
     - Net records, run records, end-of-window code
   * - S3
     - E3
     - Prefix sum of the slot lengths, running bit offset
   * - S4, S5
     - E4, E5
     - Two crossbar stages
   * - S6
     - E6
     - Accumulator
   * - S7
     - E7
     - Word register, presented on ``rec_``

The offset register is the only loop. It is updated in one cycle from the registered total length
of the transfer in S3.

Counter store
~~~~~~~~~~~~~

The store has two sets of four ``fakeram_256x64`` macros. A row is 128 bits and holds four nets.
Even rows are in bank 0 and odd rows in bank 1, and each bank is two macros side by side, so one
row of each bank can be read, or written, in one cycle. A transfer of five nets spans at most two
consecutive rows, one in each bank.

In a window one set is written with the current counters and the other is read for the previous
ones, and the two swap at the window boundary. The current nets are assembled into rows and written
when a row is complete, so at most one row of each bank is written a cycle. Reads run ahead of the
nets, and each bank keeps its active row in flops while the next one waits at the RAM's output.

The next window reads the set that the current window is still writing. Its rows 0 to 2 were written
long before the window ends, so only the single RAM port is in conflict. Once the window reaches net
16, the store reads those three rows into a buffer of 384 flops in cycles in which that bank is not
being written, and writes keep priority. A bank is never written more than two cycles running, so the
reads finish within six cycles, and the next window starts without a lost cycle. Three rows are
needed and not two, because a first transfer that retires row 0 needs row 2 of bank 0 in the next
cycle. After ``slice_rst_n`` and after a memory test the first window is coded against
zero, because the store's contents are unknown.

Admission rule
~~~~~~~~~~~~~~

The slice has no stall signal in its datapath, so it admits a transfer only if the accumulator can
take it within the latency margin. It decides ``cin_ready`` in cycle t, registers it at edge t+1, and
a transfer that this ready permits lands in the accumulator eight edges later. The rule therefore
looks at nine arrivals, a0 (the transfer in S5, landing at the next edge) to a8 (the transfer that
the new ready permits).

.. list-table::
   :header-rows: 1

   * - Arrival
     - Transfer
     - Counted as
   * - a0 to a2
     - In S5, S4 and S3
     - Its exact record bits (a flush counts 127 bits of padding)
   * - a3
     - In S2
     - Exact, from the S1 field lengths registered a cycle earlier
   * - a4
     - In S1
     - Exact, from the S1 field lengths within the cycle
   * - a5
     - In S0
     - 44 bits a net of its count
   * - a6, a7, a8
     - Permitted by the last ready, by this cycle's ready, by the new ready
     - 220 bits each

The lengths are known one stage after the port register because the previous counters are read
ahead, which is what lets a4 be exact (DR-1). The packer releases a word at an edge only when a whole
word is present, so the prediction is a queue of whole words served once a cycle. With the fill F now,
the predicted content after the ninth arrival is the largest of these terms:

* busy: G + a0 + ... + a8 - 9 x 128, where G = F + 128 if F < 128, else F, so that an empty packer
  earns no credit for a release it cannot make (SR-6)
* dry after arrival i (i = 0 to 7): P(i) + a(i+1) + ... + a8 - (7 - i) x 128, where P(i) is the
  partial word left when the packer runs out of whole words after arrival i. For i = 0 to 3 it is
  exact, from the running offset and the known arrivals, and otherwise it is counted at its largest,
  127 bits

The slice admits while every term is at most the latency margin M = 640 bits (five words). The terms
for i = 4 to 7 hold for any arrivals, so the logic checks the busy term and i = 0 to 3.

Two cases show the margin. Take transfers of five nets with 64-bit records (320 bits each): the busy
term grows by 320 - 128 = 192 bits for each admitted transfer until it reaches M, after which the
rule admits at the packer's rate of 0.4 transfers a cycle, which is what the accumulator can drain.
At 16-bit records a transfer carries 80 bits, the tightest term is the dry one after S2 at 740 of its
805-bit bound, and the slice takes one transfer a cycle (DR-1). On incompressible counters (220 bits a
transfer) the predicted fill is exact and at most 640 bits when a transfer lands, so its last bit lies
within the fifth word of the accumulator. That word is presented at E6 + 1 + 4 = E11, since the next
transfer is admitted within two cycles in steady state and completes the word in time (DR-2). From an
idle, empty packer five transfers are taken back to back and the sixth is refused, with a fill of 588
bits at the fifth arrival (SR-6).

An unknown transfer is counted at 220 bits, its incompressible size, and not at its worst case of
241 bits (five 44-bit records, a run record and the end-of-window code). At most four transfers are
unknown, so the true fill exceeds the prediction by at most 84 bits and never passes 724 bits. The
accumulator holds eight words (1,024 bits), because the word index is then the top three bits of the
running offset and the offset loop stays a single 10-bit adder.

Latency
~~~~~~~

The latency is counted from the edge at which the slice captures a net at its port register (E0) to
the edge at which it presents the word that holds the net's last record bit. The eight stages put
that word at E7 when the accumulator is empty, and the margin M allows four more words of backlog, so
the limit of 11 cycles is met exactly on incompressible counters offered back to back. A margin of
704 bits would give 12 cycles.

Record FIFO credit
~~~~~~~~~~~~~~~~~~

The top sends ``rec_space``, the FIFO's free entries, from a flop. The value in cycle t counts every
word that the slice presented in cycle t-1 or earlier, so the slice, which registers it, subtracts
the words that it presented in the last two cycles. It presents a word only while that count is at
least 1, and it admits a transfer only while

  ceil((F + a0 + a1 + a2 + 6 x 241) / 128) + 2 <= rec_space (registered)

which covers every word that the admitted transfers can still produce, with the transfers in S2, S1,
S0 and the permitted ones at their worst case. A FIFO that stays full therefore stops the slice with
no word lost (DR-8). The rule holds back about 14 entries, so under long backpressure the slice stops
with about 14 entries still free.

Top
---

Counter distributor
~~~~~~~~~~~~~~~~~~~

The pin registers capture ``cnt_data`` at every edge with no enable. The accept bit
(``cnt_valid`` and ``cnt_ready``) and the beat's position in the window are registered at the center
and copied to a stage beside each queue. The beat is written into the next free entry of every queue
at the following edge, whether or not it was accepted, and the entry is committed an edge later if
the copied accept bit was 1. An unaccepted beat is overwritten at the next edge.

``cnt_ready`` in cycle c comes from a flop that is set from the room check of cycle c-1. That check
sees every beat accepted up to edge c-2, so it cannot see the beats accepted at edges c-1 and c or the
one that the flop allows at c+1. The ready loop therefore costs three beats, and a queue has room
while its count plus the committed beat is at most the depth less three.

Each queue must also hold the lag that a slice builds. An incompressible net record is 44 bits, so
the packer takes 128 / 44 = 2.91 nets a cycle, and a burst of B incompressible beats takes 1.375 B
cycles to pack while 1.375 B beats arrive. The queue goes on growing after the slice has taken the
burst, because the admission rule counts each transfer at 220 bits until its lengths are known, so
the slice takes the unchanged nets behind the burst at the packer's rate for several more cycles.
The queue therefore peaks at up to 0.375 B + 2.5 beats (11 beats for B = 24 and 14 for B = 31),
highest when the burst ends in the last beats of a window and the packer's offset at its start lies
late in a word. Afterwards the slice wins back (5 - 4) / 4 = 0.25 beats a cycle while the following
nets average at most 128 / 5 = 25.6 bits.

The table gives the longest burst that the queue holds without a stall at every start position in
a window. It was measured by ``tests/burst/run.sh`` with the source always valid, ``pk_ready`` always
1 and every slice bursting at once, over all 512 starts at eight packer offsets each (depth 12 is
emulated by its room limit). At depth 16, bursts of 31 beats stalled only when they ended within two
beats of the window's end, and bursts of 32 beats stalled at up to 429 of 512 starts.

.. list-table::
   :header-rows: 1

   * - Depth
     - Room for lag
     - Incompressible burst held without a stall
   * - 12
     - 9 beats
     - 18 beats
   * - 16
     - 13 beats
     - 30 beats

A depth of 12 lost 6 cycles in 32,768 on the sustained workload of the top testbench (15.997 nets a
cycle), at a time when the counter store still lost about three cycles at every window boundary. The
depth is 16, which runs the same workload at 16.000 nets a cycle and lets the pointers wrap without
logic. A transfer's two beats always have opposite parity, so the entries are
read in two banks of eight.

After a slice reset the distributor discards that slice's queued beats and keeps its beat counter.
Once the slice is released and unclamped, it drops the slice's beats until the next window starts,
records the number of that window for the merge's restart header, and then delivers normally (SR-4).
It resynchronizes a slice again only after the restart header of its previous reset has left the
output, that is after the edge at which ``pk_valid`` and ``pk_ready`` take that header. A second
reset before the restart word has entered the record FIFO frees the slot, and delivery restarts as
after a single reset. Otherwise a second reset drops the slice's windows, and delivery restarts with
the first window whose beat 0 is accepted at a later edge (MR-7).

Record FIFO
~~~~~~~~~~~

Each FIFO is two ``fakeregfile_64x64`` macros side by side, both clock pins on ``core_clk``, with a
64-entry flag array in flops that stores ``rec_eow_count``, ``rec_restart`` and ``rec_zero_ref`` for
every word (DR-7, SR-1). A word passes the clamps into a boundary register and is written into the
macros at the next edge. ``rec_space`` loads at every edge the free count less the word that the
slice presented in the cycle before, plus one for a read issued in that cycle, so it matches the
interface's definition. The write of a reused entry comes at least two edges after its read, so no
entry is read and written at the same edge.

The macro's read is registered, so the FIFO keeps the words it has read in five head slots beside
the merge. Two slots would sustain one word a cycle. The other three hold a reserve that lets the
merge take two words of one slice in one beat after a beat in which it served others, which a single
heavy slice needs to reach its bound.

The merge's take (``head_take``, zero to two words) comes from a register and moves the head index
and the occupancy at the edge after the grant. A read may start into the slots that this take
empties, so the registered take costs the read-ahead no cycle and the reserve stays three words. The
FIFO shows the merge the flags of its first four words and the data of its first two, from registers
that load at each edge what the ring holds after it (the head index after the take, the word in
flight in its slot). The merge's paths from a far FIFO therefore start at a register beside the
merge's inputs and not behind the FIFO's head index, whose read through the slots reached the
merge's registers 116 ps late at global route in the ninth pass.

Merge and output
~~~~~~~~~~~~~~~~

Slot 0 goes round robin from the slice after the one served last. Slot 1 goes to the next slice with
a word, and only when no other slice has one does it take a second item of the first slice (its word
after a pending header, or the word behind its head if that one needs no header). A header is made
from the merge's own per-slice window counter, which advances by each word's end-of-window count and
is loaded from the distributor's recorded number at a restart after a slice reset.

The merge grants a beat in one cycle and assembles it in the next. The grant (the slice and item of
each slot, each slice's take, and the header fields) is registered, and the take reaches the FIFOs'
pointers at the following edge. Until then the granted words stay at the front of their FIFOs,
where the assembly reads them. The next grant starts from the first word after those already
taken, so its head is at most a FIFO's third word and its second item at most the fourth. No path
therefore runs from one FIFO's head slots through the grant to another FIFO's pointers. That path
crossed the strip between the outer FIFOs (about 470 um) in one cycle and was the top's worst setup
path after layout. A word now reaches the pins one cycle later, which no latency figure of this
specification counts.

The header fields are registered at the grant because the merge's window counter of that slice
advances at the same edge, so a header built during assembly would carry the next window's number
whenever its word is taken in the same beat.

``pk_ready`` is the select of the last 2:1 multiplexer in front of the output register and two skid
registers (skid and spare), so the pin reaches about 800 flops through a buffer tree and nothing
else. A grant cannot be withdrawn once its take is registered, so the granted beat must find a
register at the next edge whatever ``pk_ready`` does. The merge therefore grants only while the
spare register is empty and, if the skid register is full, no granted beat waits. With
``pk_ready`` high the output register is full, the skid register empty and a beat waits in every
cycle, so a beat is granted and a beat leaves in every cycle.

.. list-table::
   :header-rows: 1

   * - ``pk_ready``
     - Output register loads
     - Skid register loads
     - Spare register loads
   * - 1
     - The skid beat if there is one, else the granted beat
     - The spare beat if there is one, else the granted beat if the skid was full, else nothing
     - The granted beat if the spare was full, else nothing
   * - 0
     - Its own beat if it holds one, else the granted beat
     - The granted beat if the output register is full and the skid empty, else its own beat
     - The granted beat if the skid is full and the spare empty, else its own beat

The registers fill in that order, so a beat is never held behind an empty register, and at most
three beats wait.

Each beat also carries one bit a slice that marks the restart header after that slice's reset. The
merge registers the bits of the beat that leaves, and the distributor copies them once more beside
each queue before it frees the slice's restart slot, so a window whose beat 0 is accepted at the edge
at which the header leaves is still dropped. The merge still reads the recorded number when it
grants the restart word, which always comes before the distributor can record a new one (MR-7).

Throughput bounds
~~~~~~~~~~~~~~~~~

A window is 512 beats. At 16 nets a cycle it takes 512 cycles, in which the output carries 1,024
slots. Every slice's window ends in a word that gets a header, so four slots a window are headers and
1,020 are left for records, which is 130,560 bits for 8,192 nets. The block therefore sustains 16 nets
a cycle only while records average at most 15.9375 bits a net. At exactly 16.0 bits a window needs
1,028 slots and the rate is 15.9377 nets a cycle (DR-6).

A FIFO takes one word a cycle and the packer releases one, so a slice sustains at most 128 bits a
cycle, which is 32 bits a net at four nets a cycle. A slice at 40 bits a net therefore holds the block
to 16 x 32 / 40 = 12.8 nets a cycle (DR-5). At exactly 32 bits the slice has no slack left, so any
cycle it lost could not be won back. The counter store loses none at the window boundary, and the
slice takes 4.000 nets a cycle at 32-bit records in the slice testbench's ``rates`` run.

16 nets a cycle therefore needs the records to average at most 15.9375 bits a net over the block in
every window, and each slice's records to stay at or under 32 bits a net except in incompressible
bursts of at most 30 beats (120 of its nets), which a queue's room for lag holds (Counter
distributor).

Registers, resets and power control
-----------------------------------

The register port is a four-phase handshake on ``reg_clk``, and the registers live on ``core_clk``.
The request and the acknowledge each cross through a two-flop synchronizer while the address, data
and read data are held stable, so the fields cross as qualified data. An access takes about five
``reg_clk`` cycles to acknowledge and one more to complete. The crossing request rises only after
the previous acknowledge has fallen.

Each side also tells the other whether it can take part, through two more flops in each direction.
The core side sees the ``reg_clk`` side's synchronized reset, and the ``reg_clk`` side sees a ready
flag from the core side. The core side clears ready in its own reset and while the ``reg_clk`` side
is in reset. It sets ready only once it sees the request low and the ``reg_clk`` side's view of
ready low, that view taken by a ``reg_clk`` flop one cycle after the ``reg_clk`` side saw it and
returned through two more flops, and, after its own reset, once 40 ``core_clk`` cycles have passed.
The ``reg_clk`` side raises or holds the request only on a view of ready at 1, so at any edge at
which the returned view is 0 the request is 0 as well, and it stays 0 until ready is back. Each of
the two crossings brings a change to the core side within the 889 ps bound and three ``core_clk``
edges, well inside one ``reg_clk`` cycle, so the core side sees the two within a cycle of each other,
and in either order it sets ready only on a request that is low for good. With the reset's two cycles
and its synchronizer, the 40 cycles put the rise of ready at least 38 ns after the reset began. A
view that reaches the core side comes from a sample of ready at most 34.5 ns older (the 889 ps
bound, three ``reg_clk`` cycles if the first flop takes the change a cycle late, and three
``core_clk`` edges), so the view that the core side acts on was sampled after its reset, even when
a second reset follows closely on a first. It thus never serves a request that was up when it lost
its state, nor one that the ``reg_clk`` side raised before it saw ready fall, and at power-up it
serves nothing before the ``reg_clk`` side has been reset.
The other decisions rest on no order of arrival either. The core side's clear on the ``reg_clk``
side's reset wins over a request in either order, and after that reset the request stays low until
the core side has set ready again. On the ``reg_clk`` side a reset of the core side drops ready and
the acknowledge at one ``core_clk`` edge: seen in either order, or together, the ``reg_clk`` side
either takes the acknowledge of an access performed before the reset or lowers the request to raise
it again. Ready rises at least 40 cycles after that edge, and a new acknowledge only after a request
raised on it, so both come after the old acknowledge's fall by more than a ``reg_clk`` cycle.
The ``reg_clk`` side takes an acknowledge only while ready is 1. If ready falls under an outstanding
request, it lowers the request and raises it again once ready is back and the old acknowledge has
fallen. Every acknowledge is thus tied to the access that it answers, and a reset of either side
cannot leave a stale acknowledge that completes a new access early. The read data has no reset, so
a core reset cannot change it while the ``reg_clk`` side takes it.

Each reset is asserted asynchronously and released by a synchronizer on the kit's asynchronous flop
(``tcc_reset_sync``), which ``test_mode`` bypasses so that the scan tester controls the reset. Every
other flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. The
slices' resets (``slice_rst_n``) come from flops in the top that follow ``POWER.slice_reset``.

``POWER`` holds ``iso_en`` and ``slice_reset``, one bit of each a slice, both set after ``core_rst_n``.
To power the slices down, clear ``CONTROL.enable``, wait for ``STATUS.idle``, set ``iso_en``, then
``slice_reset``, and only then let the board remove VDD_SW. Power up in the reverse order: supply,
clear ``slice_reset``, then ``iso_en``, then set the enable. The clamp enable is ``iso_en`` and not
``test_mode``, so the slices' scan chains can be shifted while a slice is clamped for functional use.
The top gates each slice's transfers and ``rec_space`` with ``slice_reset`` and ``iso_en``, so neither
end of a slice link sees a transfer while the slice is held or clamped (DR-9).

A memory test starts only from ``STATUS.idle``, which needs the window ended, every flush sent, and
every slice pipeline, queue, FIFO and output register empty (SR-3). It runs March C- (Functional RAM
Testing, the March tests section) with a solid and a checkerboard background, ten operations an
address and background. The slices' eight counter RAMs run in parallel, 2 x 10 x 256 operations or
about 5,120 cycles, and the top's eight FIFO macros in parallel, 2 x 10 x 64 operations. The
sequencer at the strip's centre drives the FIFOs' controls from registers, and each FIFO registers
them again beside its macros, so every read, write and check reaches the far macros one cycle later
and all by the same cycle; the four-cycle drain after the last read covers the last check. The first
window after a memory test is coded against zero.

Clocking
--------

``core_clk`` (889 ps) clocks every register of both levels except the ``reg_clk`` side of the register
port. ``reg_clk`` (10 ns) is asynchronous to it. In shift mode both clock pins are driven at 10 ns.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Bound
   * - ``reg_req`` into ``core_clk``
     - Two-flop synchronizer
     - set_max_delay of one ``core_clk`` period
   * - Acknowledge into ``reg_clk``
     - Two-flop synchronizer
     - set_max_delay of one ``core_clk`` period
   * - Address, write data, read data
     - Held stable and qualified by the synchronized handshake
     - set_max_delay of one ``core_clk`` period
   * - ``core_rst_n``, ``reg_rst_n``
     - Asynchronous assertion, synchronized release
     - Reset synchronizer

``core_clk`` enters at the west edge of the top. The top's tree runs along the strip to the four slice
clock pins, the top's registers and the FIFO macros, and is balanced to the insertion delay in the
slices' timing views. The slices' clock pins leave the tree while it is built, and each is then driven
by a buffer beside a tap within 150 um whose arrival, plus the buffer, the wire and the insertion
delay in the slice's slow view, meets the mean arrival of the top's registers under that slice. The
pin's arrival is measured after each choice, and the buffer moves to an earlier or later tap while it
misses by more than 10 ps. Each slice builds its own tree from its south-edge pin. The counter RAMs' clock
pins are hung on the register tree after clock tree synthesis, because the tree builder otherwise
puts them on a separate macro tree that arrives well before the flops. Explicit clock gates
(``tcc_clock_gate`` on the kit's ICG cell) serve the wide register groups and the RAM clocks, with
their test enable on ``scan_en``, and synthesis adds gates for the remaining enabled registers,
except in the merge. Each of the merge's register groups loads on a decision of the same cycle, by
``pk_ready`` (360 ps of the 889 ps are outside) or by the grant over the four FIFOs' fronts, and a
gate's enable must settle a gate's delay and its setup time before a register's input would: in the
ninth pass the worst setup path at global route (-146.4 ps) and nine of the twenty worst ended at
the merge's gate enables. The merge's registers (about 900) are therefore ungated.

At the top, each clock gate's registers are split into groups of at most 16 within 30 um, each on a
gate of its own at the group's centre, and the ungated registers of ``core_clk`` take groups of the
same size on a buffer of the gate's delay, so that the tree has one kind of sink and is one tree.
The tree builder clusters these gates and buffers onto leaf buffers by eight (by 20 in the tenth
pass, where one leaf took 21 of them spread over 80 um and arrived about 90 ps later at FF on the
global route than on the estimate); it reports its clusters within the 30 um diameter that it is
given, but does not hold the sinks of a leaf to it. Its early leaves are padded with buffers up to
its latest leaf. Its nets route on M5 to M7, and it is built and hold is repaired on M5's wire
estimate; six buffers behind the clock port let the east slice's pin be driven from ahead of them.
In the eleventh pass (runs/tcc_top_pass_11.rst) the registers arrive at about 720 ps at SS on that
estimate, and the merge's registers still spread by about 100 ps on the global route's parasitics:
the pad buffers are sized on the estimate (the cause read so far); how much the clock nets' routes
on M5 to M7, whose one horizontal layer M6 carries the grid's via landings across the strip, add
to it is not yet measured.
Hold that the routed clock nets still break is to be repaired on the routed database: the hold ECO
stage (``flow/common/hold_eco.tcl``) times the routed wires' extracted parasitics, puts hold buffers
on the endpoints under 10 ps at FF, legalizes the new cells alone and routes only the nets that they
change. It is not yet in the chain to the final stage (``TOP_HOLD_ECO=1`` puts it there), since its
detailed route has not yet been timed on the top.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``cnt_`` inputs, ``pk_ready``
     - 360 ps input delay
   * - ``pk_`` outputs, ``cnt_ready``
     - 470 ps output delay, launched by flops at the pins
   * - ``reg_``
     - 4.5 ns each way on ``reg_clk``
   * - ``scan_`` in shift
     - 4.0 ns each way

Uncertainty is 27 ps for setup and 8 ps for hold in every mode, with 5% derates early and late on
cells and nets, and 10% on the macros, whose Liberty views are typical only. Port drivers are
``BUFx4_ASAP7_75t_L`` and loads 10 fF.

The slice's port budgets come from the top's side of each boundary path, which is a flop alone on
the way in and a clamp and a flop on the way out. Each budget is the delay that the top's side needs
plus half of the margin that is left once both sides have theirs. The figures below are estimates
from unplaced ASAP7 LVT cells at SS with the platform's wire estimate (about 1.1 ps/um buffered), and
the first placed top checks them.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Top's side
     - Slice's side
     - Budget
   * - ``cin_valid``, ``cin_count``, ``cin_flush``, ``cin_data``, ``rec_space``, ``bist_start`` (in)
     - Flop and 150 um of strip route, 278 ps
     - 215 ps
     - 460 ps
   * - ``slice_rst_n`` (in)
     - As above
     - Reset tree of about 334 ps
     - 400 ps
   * - ``rec_`` outputs, ``bist_busy``, ``bist_fail``
     - Clamp, 150 um of route and the FIFO macro's setup, 339 ps
     - 220 ps
     - 490 ps
   * - ``cin_ready`` (out)
     - Clamp, route and the queue's select tree, 416 ps
     - 220 ps
     - 530 ps
   * - ``scan_in``, ``scan_out`` (shift)
     - 4.0 ns at the top's pins plus about 1 ns of route to the farthest slice
     -
     - 5.0 ns

Every minimum delay is 0 ps. The top times every boundary path whole through the slice's Liberty
view, so these budgets decide only how the period is shared between the levels.

Sizes
-----

The requirements estimate about 25,000 cells a slice and 12,000 in the top's own logic. Synthesis of
the slice (ORFS, hierarchical, WC corner, scan-ready flops, commit 856054f) gives 37,902 standard
cells and eight RAMs, so the slice estimate is corrected to 38,000 cells. The lanes are not what moves
the size most. The packer is.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``tcc_pack_crossbar``
     - 10,682
     - 640
   * - ``tcc_word_assembler``
     - 9,336
     - 1,220
   * - ``tcc_counter_store``
     - 6,723
     - 988
   * - ``tcc_slice_input``
     - 3,858
     - 301
   * - ``tcc_lane`` (each of five)
     - 1,142
     - 112
   * - ``tcc_prefix_sum``
     - 971
     - 375
   * - ``tcc_run_tracker``, ``tcc_slice_ctrl``, glue
     - 622
     - 45

The crossbar shifts up to 241 bits to any of 128 positions in two stages, and the accumulator holds
eight 128-bit words with per-word selects. Both follow from the record size of up to 44 bits a net
and one word a cycle, not from the lane count, so three or four lanes would save only about 1,100
cells a lane and would cost the throughput margin (DR-4).

The top's own logic was estimated at 12,000 cells, and that estimate left out the four 16-beat
counter queues of the distributor, which alone hold 8,192 flops. Synthesis of the top (``make
top-synth``, the RTL at freeze, the sixth pass's build) gave 63,114 standard cells, 15,539 flops,
345 clock gates and the eight FIFO macros, so the top's estimate is corrected to 60,000 cells. Its
limit in signoff is twice that, 120,000. The registered take of the merge adds the spare, grant and
take registers (334 flops); the restart interlock of MR-7 adds 16 flops to the merge and four to the
distributor. After the ninth pass each FIFO's front (valid bits, four words' flags, two words of
data) and the memory test's controls moved into registers beside the merge and the macros (282 and
21 flops a FIFO), the merge's registers were left ungated, and the distributor's next window number
took a register of its own. That RTL, with each FIFO slot under its own enable again (``make
top-synth``), synthesizes to 72,061 cells, 17,121 flops and 340 clock gates, which the table gives by
unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``tcc_cnt_distributor``
     - 34,285
     - 9,728
   * - ``tcc_record_fifo`` (each of four)
     - 7,305 to 7,580
     - 1,545
   * - ``tcc_merge``
     - 6,185
     - 955
   * - ``tcc_reg_port``
     - 705
     - 123
   * - ``tcc_isolation``
     - 577
     - 0
   * - ``tcc_top_bist``
     - 366
     - 65
   * - ``tcc_regfile``
     - 251
     - 53
   * - Reset synchronizers, local copies, glue
     - 65
     - 17

The whole block then holds 72,061 + 4 x 37,902 = 223,669 synthesized cells, against the
requirements' estimate of 112,000 (4 x 25,000 + 12,000). The tree, hold and repair buffers add to
both levels after synthesis (runs/runs.csv gives each pass's count).

Floorplan
---------

Slice
~~~~~

The slice is a 1.4:1 rectangle with its long edge horizontal, sized so that the standard cells and
the eight RAMs of the synthesized netlist fill 48% of the core. With 4,190 um2 of cells and 5,618 um2
of RAMs that gives a core of 171.56 x 122.58 um and a die of 177.61 x 126.90 um (``make
slice-floorplan``, commit 06e2535). The slice routes on M1 to M6.

The RAMs stand in two groups of 2 x 2 in the north corners, set A on the west and set B on the east,
flush with the core edges. Each group is two banks of two macros stacked. The macros' pins are on one
edge on M4 and are never rotated, so set A is mirrored (MY) and set B is not, and both face the lanes
in the center. The two columns of a group stand 4.32 um apart, within the 12 um limit on channels, and
the halo covers that channel so that no short rows without taps are left there. The lanes, run
tracker, prefix sum and crossbar fill the center, and the word assembler and the input unit sit over
the south edge, where all the slice's pins are: the ``cin_`` group in the west half, clocks, reset and
test pins in the middle, and the ``rec_`` group in the east half, buses in ascending bit order.

Top
~~~

The top places the four slices in a row along its north edge, 10.08 um apart, slices 2 and 3
mirrored so that every slice's record pins face the merge at the center. Below them a strip the width
of the die holds each slice's queue and clamps under that slice, its FIFO's two macros below its
record pins, and the merge at the center beside the ``pk_`` pins. Both macros of a FIFO face the
merge with their pins, with an 8.64 um channel between them for the pins of the farther one, so that
no read word crosses a macro. The core reset synchronizer is fixed at the center of the strip, since
its output resets registers along the whole strip and gates ``cnt_ready`` at the center pins. Each slice's ``cnt_data`` bits sit on
the south edge under that slice, in the order of :doc:`interface`. The register port, clocks and test
pins are on the west edge within the strip's height. With slices of 178 x 127 um the die is 760 x 181
um and the strip 52.8 um tall (``make top-floorplan``). The top routes on M1 to M7, and over the slices
only on M7.

Power
-----

The UPF (``upf/tcc_top.upf``, ``upf/tcc_slice.upf``) describes domain ``PD_TOP`` on VDD and ``PD_SLICE``
on VDD_SW for the four slice instances, with VSS shared and joined in metal. The clamps are ordinary
AND gates in the RTL, enabled from the always-on side, and the UPF names them as the isolation
strategy. There is no retention.

Each slice has its own grid, with M1 and M2 rails, M5 and M6 straps and its VDD_SW and VSS pins on
M6. The top has rails and straps in the strip, M7 only as via landings, and M8 and M9 meshes for all
three nets. Supply enters only at the bumps on M9, on a 50 um pitch, which are the only sources given
to IR analysis, each modeled as its pad's footprint on the M9 straps. Sites are assigned by current:
VSS carries the sum of both supplies, VDD_SW feeds the slices and VDD the strip.

Static drop is linear in current, so the limit of 3% at 1.25 times peak power is 2.4% at peak. The top
takes 2.0% and the slice 0.4%, because the slice's grid is short and dense while the top's carries the
current across the die from the bumps. The macros are counted at 1.8 mW for each counter RAM, since
at peak all eight are accessed, and 1.2 mW for each FIFO macro. IR is checked on the floorplan's grid
before placement (``make top-ir``).

Over each FIFO macro only M5 to M7 carry signals, and the strip's grid joins its M5 straps to the M8
mesh by via stacks whose landings block nearly every M6 track where they stand. The stacks over a
macro are therefore kept to four windows of 1.62 um, at a fifth, two fifths, three fifths and four
fifths of its height, each with one or two M8 stripes of each net; the words that cross the macro
keep about 21.5 um of its 28 um of M6 (19.4 um under the tenth pass's one band of 8.64 um), and no
macro current runs more than about 2.8 um along M5 to a stack. Each FIFO pair is moved by less than
half the strap pitch so that three strap pairs cross every macro clear of the keepout at its pin
edge; two macros had two. On the tenth pass's floorplan the early IR check read VSS at 14.10 mV
(2.24 %) with the band and 13.84, 13.53 and 12.87 mV with three, four and five windows; with four
windows and the pairs moved it reads 12.83 mV (2.04 %) at ``u_fifo1``'s inner macro, with VDD at
1.93 % (trial grids on one floorplan, runs/tcc_top_pass_11.rst).

Test
----

Scan is inserted by the project's own scripts: the flow swaps every flop for its scan twin (SDFH,
which has only QN, so the chains invert) and stitches the chains by location after global placement.
Each slice has four chains with its own pins, and the top has eight, seven on ``core_clk`` and one
on ``reg_clk``. Each slice chain runs from its own bit of the top's ``scan_in`` through the slice
and its clamp to the same bit of ``scan_out``, so the top's pins carry 24 chains (their lengths are
in ``doc/integration.rst``). No chain mixes clocks or crosses the power boundary, and reset
synchronizers are left out of scan. The clamps stay open while ``test_mode`` is 1, so the slices'
chains shift whatever ``iso_en`` holds.

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - Held by case analysis
   * - ``func``
     - both
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``slices_off``
     - top
     - As ``func``, with every ``iso_en`` bit at 1, so the clamps are engaged
   * - ``shift``
     - both
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns, resets released
   * - ``bist``
     - both
     - As ``func``, with the memory test running

Verification
------------

The reference model (``model/``) codes windows into records, words and headers, merges four slices
into output beats and decodes them back, and its own tests run a round trip on random and corner
windows. The testbenches were written from :doc:`interface` by engineers other than the RTL's
authors, and decode every word back to counters with their own parser (``tb/tcc_bench_pkg.sv``).

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
   * - ``tb/tcc_slice_tb.sv``
     - ``workload`` (incompressible counters back to back, ``latency_cycles``), ``rates``, ``random``,
       ``random_full``, ``backpressure``, ``burst``, ``zero_windows``, ``flush_bist``, ``bist``,
       ``reset``, ``reset_offer``, ``boundaries``
   * - ``tb/tcc_top_tb.sv``
     - ``workload`` (64 measured windows of clustered activity, ``nets_per_cycle``, then the peak
       phase for power), ``exact16``, ``backpressure``, ``long_stall``, ``zero_windows``,
       ``heavy_slice``, ``resets``, ``reset_again``, ``power``, ``registers``, ``bist``

The top bench's own model of the register file (``tb/models/fakeregfile_64x64.v``) can hold a
stuck cell in one macro, which the ``bist`` run sets to check that the FIFO's failure is reported in
``BIST_STATUS``. The macro view in ``views/`` stays fault-free.

``signoff`` runs both benches on the RTL and on the netlists, with coverage and mutants. The units
also have short benches of their own under ``tests/units/``.

The top's own logic synthesizes to 62,212 cells with 15,418 flops (commit 856054f), five times the
estimate and over the 36,000 cells that the size check allows for the planned 24,000, so the estimate
for the top is corrected to 62,000 cells and the size check is listed as open. The storage that the
architecture asks for explains most of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``tcc_cnt_distributor``
     - 32,624
     - 9,638
   * - ``tcc_record_fifo`` (each of four)
     - about 5,680
     - 1,238
   * - ``tcc_merge``
     - 4,984
     - 604
   * - ``tcc_reg_port``, ``tcc_regfile``, ``tcc_top_bist``, reset synchronizers
     - 1,276
     - 220
   * - ``tcc_isolation`` (568 clamps)
     - 577
     - 0

The four queues of 16 beats of 128 bits hold 8,192 flops, the FIFOs' head slots 2,560, the flag
arrays 1,536, and the pin, transfer, boundary, output and skid registers about 2,200. The 12,000-cell
estimate left the queue storage out. A depth of 12 would save 2,048 flops. It lost cycles on the
sustained workload while the counter store still stalled at window boundaries, and it has not been
tried since that stall was removed. The queues cannot move into RAM, because every RAM of the plan is
taken.
