Ophicleide-TCC interface
========================

Ophicleide-TCC takes the activity counters of 8,192 emulated nets as a 512-bit valid/ready stream and
returns them as a packed record stream on a 256-bit valid/ready output. Four slices (``tcc_slice``)
on the switched rail VDD_SW each code 2,048 nets. The always-on top (``tcc_top``) splits the counter
stream, queues each slice's words, inserts window headers and merges the words onto the output. A
four-phase register port configures the block. This document defines what you see at the ports and
registers of both levels, completely enough to verify the design from it.

Every signal is active high unless its name ends in ``_n``. A transfer on a valid/ready link happens
at a rising edge of ``core_clk`` at which both valid and ready are 1. Cycle numbers count rising
edges of ``core_clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Description
   * - ``core_clk``
     - both
     - Core clock, 889 ps (1.125 GHz). Every port except the register port is timed on it.
   * - ``reg_clk``
     - top
     - Register port clock, 10 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - top
     - Core reset. Asserted asynchronously, released through a two-flop synchronizer on ``core_clk``.
   * - ``reg_rst_n``
     - top
     - Register port reset. Asserted asynchronously, released through a synchronizer on ``reg_clk``.
   * - ``slice_rst_n``
     - slice
     - Slice reset, synchronous to ``core_clk``. Driven by the top from a flop.

``core_rst_n`` and ``reg_rst_n`` must each stay low for at least two cycles of their clock, and the
clock must run during the reset, because the reset synchronizer releases the logic two edges after
the pin and the queue storage is cleared by the edges that pass while the reset is held.

A reset of one domain acts as follows.

* ``core_rst_n`` resets every register on ``core_clk`` in the top, including the register file, so
  ``POWER`` returns to all slices held and clamped, and every slice is then held in reset through
  ``slice_rst_n``. ``cnt_ready`` falls in the first cycle of the reset, because it is gated by the
  synchronized reset after its flop. ``pk_valid`` is 0 from the first edge of the reset. The port
  performs no register access while ``core_clk`` logic is in reset. An access in flight is
  acknowledged exactly once. If its acknowledge reaches the ``reg_clk`` side within three
  ``reg_clk`` cycles of the reset, the access took effect before the reset. Otherwise the port
  performs it after the release, so a write cut off this way can take effect both before and after
  the reset. A ``reg_ack`` that is already 1 stays 1 until ``reg_req`` falls.
* ``reg_rst_n`` resets only the ``reg_clk`` side of the register port. ``reg_ack`` and ``reg_rdata``
  fall at the first ``reg_clk`` edge of the reset. An access that the reset cuts off before
  ``reg_ack`` rises takes effect whole or not at all. Read the register to learn which. No register
  changes because of the reset. The host must start a new access only after the reset ends.
* ``slice_rst_n`` (through ``POWER.slice_reset``) resets one slice. The top discards that slice's
  queued beats, and after the release it sends the slice nothing until the next window of the
  counter stream starts, so the slice's net count always matches the stream. Its first window is
  coded against zero. Words already in the slice's record FIFO are kept. If the slice is reset again
  after the restart word of its previous reset has entered the record FIFO but before that word's
  header has left the output, delivery restarts with the first window that starts after that header
  has left. A reset before that word has entered the FIFO restarts delivery as a single reset does. The skipped windows are not delivered, and the
  next restart header gives the window at which delivery resumed.

The core side of the register port serves no request until it has seen the ``reg_clk`` side out of
reset with its request low, so the resets can be released in either order at power-up and no register
changes without a request.

No port accepts a transfer while the logic behind it is in reset. ``cnt_ready`` is 0 during a core
reset, ``reg_ack`` from the first ``reg_clk`` edge of a register port reset, and both in the first
cycle after it. ``cin_ready`` is 0 from the first edge of a slice
reset to the end of the first cycle after it, and the slice ignores ``cin_valid`` in any cycle that
does not follow a cycle with ``cin_ready`` at 1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cnt_valid``
     - in
     - 1
     - Counter beat valid.
   * - ``cnt_ready``
     - out
     - 1
     - Counter beat accepted at this edge if ``cnt_valid`` is 1. Launched by a flop.
   * - ``cnt_data``
     - in
     - 512
     - Counter beat. Bits [128s+32j+31:128s+32j] are net 4k+j of slice s in beat k of a window.
       Counter A is in the low 16 bits of a net, counter B in the high 16 bits.
   * - ``pk_valid``
     - out
     - 1
     - Output beat valid.
   * - ``pk_ready``
     - in
     - 1
     - Output beat taken at this edge if ``pk_valid`` is 1.
   * - ``pk_data``
     - out
     - 256
     - Slot 0 in bits [127:0], slot 1 in bits [255:128]. An empty slot reads 0.
   * - ``pk_keep``
     - out
     - 2
     - Slots in use: 2'b01 or 2'b11 while ``pk_valid`` is 1, 2'b00 otherwise.
   * - ``pk_slice``
     - out
     - 4
     - Slice of slot 0 in bits [1:0], of slot 1 in bits [3:2].
   * - ``pk_header``
     - out
     - 2
     - Bit i is 1 when slot i holds a window header rather than a record word.
   * - ``reg_req``
     - in
     - 1
     - Register request, four-phase, on ``reg_clk``.
   * - ``reg_we``
     - in
     - 1
     - Write when 1, read when 0. Stable while ``reg_req`` is 1.
   * - ``reg_addr``
     - in
     - 16
     - Byte address. Stable while ``reg_req`` is 1.
   * - ``reg_wdata``
     - in
     - 32
     - Write data. Stable while ``reg_req`` is 1.
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge, from a flop on ``reg_clk``.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, from flops on ``reg_clk``. Valid while ``reg_ack`` is 1 after a read, else 0.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - Scan chains. Bits [4s+3:4s] are the four chains of slice s, bits [22:16] the top's chains on
       ``core_clk`` and bit 23 the top's chain on ``reg_clk``.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Opens the isolation clamps and bypasses the reset synchronizers.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cin_valid``
     - in
     - 1
     - Transfer valid. Sent only in the cycle after ``cin_ready`` was 1.
   * - ``cin_count``
     - in
     - 3
     - Nets in the transfer, 1 to 5, or 0 for a flush.
   * - ``cin_flush``
     - in
     - 1
     - The transfer is a flush (``cin_count`` is 0).
   * - ``cin_data``
     - in
     - 160
     - Nets of the transfer, net i in bits [32i+31:32i], lowest net index first.
   * - ``cin_ready``
     - out
     - 1
     - From a flop. When 1 in cycle t, the top may send one transfer in cycle t+1.
   * - ``rec_valid``
     - out
     - 1
     - Record word valid, from a flop. Every word presented is written into the FIFO.
   * - ``rec_data``
     - out
     - 128
     - Record word. Stream bit 128w+i is bit i of word w.
   * - ``rec_eow_count``
     - out
     - 3
     - End-of-window codes that end in this word, 0 to 7.
   * - ``rec_restart``
     - out
     - 1
     - The slice's bit stream restarts at bit 0 of this word.
   * - ``rec_zero_ref``
     - out
     - 1
     - With ``rec_restart``: the window that begins at bit 0 of this word is coded against zero.
   * - ``rec_space``
     - in
     - 7
     - Free FIFO entries, 0 to 64, from a flop in the top.
   * - ``rec_idle``
     - out
     - 1
     - No net or flush is in the slice and its packer holds no bits. 0 while ``slice_rst_n`` is low.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts the slice's memory test. Taken only while ``rec_idle`` is 1.
   * - ``bist_busy``
     - out
     - 1
     - Memory test running.
   * - ``bist_fail``
     - out
     - 1
     - The last memory test found a fault. Valid while ``bist_busy`` is 0, cleared by ``bist_start``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains of the slice.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top.

Every slice output passes an isolation clamp in the top, which forces it to 0 while the slice's
``POWER.iso_en`` bit is 1 and ``test_mode`` is 0.

Counter stream
--------------

A window is 512 beats. Beat k of a window carries nets 4k to 4k+3 of every slice. The first beat
accepted after ``core_rst_n`` is beat 0 of window 0, and windows are numbered modulo 65,536.

``cnt_ready`` is 1 only while all of these hold: the core is out of reset, ``CONTROL.enable`` is in
effect, no slice is held or clamped, BIST is not running, and every slice queue has room for the
beats that may still arrive. The source may change ``cnt_data`` and ``cnt_valid`` at any edge at
which no beat is accepted. The enable takes effect at a window boundary. When software clears it,
the top accepts the rest of the current window and ``cnt_ready`` is 0 from the cycle after beat 511
is accepted. When software sets it while the stream is stopped, acceptance resumes with beat 0 of
the next window. If the enable is cleared again before beat 0 of the next window is accepted, the
stream stops with no beat taken. After the last transfer of a stopped window has reached a slice, the
top sends that slice a flush, ahead of any transfer of the next window, even when the enable has been
set again by then.

Record stream
-------------

Each slice codes its nets in order into one continuous bit stream. The first field of a record sits
at the lowest bit, and each field is written with its least significant bit first. Records straddle
words, and the next window's records follow the end-of-window code in the same word.

For each net, a lane forms the deltas d = current - previous of counters A and B as 17-bit signed
values, maps each by zigzag (z = 2d for d >= 0, z = -2d - 1 for d < 0, 0 to 131,070) and codes it as a
5-bit length (the number of significant bits of z, 0 to 17) followed by the low ``len`` bits of z.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields, lowest bit first
     - Bits
   * - net
     - ``len_a``, ``val_a[len_a-1:0]``, ``len_b``, ``val_b[len_b-1:0]``
     - 11 to 44
   * - run
     - code 31, then the run length minus one in 11 bits
     - 16
   * - end of window
     - code 30
     - 5

A net whose two deltas are both zero emits no net record. Consecutive zero nets of one window form a
run, which is emitted as one run record just before the next net record, or before the end-of-window
code if the window ends with zero nets. A run never spans two windows. The end-of-window code follows
the records of net 2,047.

The previous counters of a window are the current counters of the window before it. The first window
after ``slice_rst_n`` and the first window after a memory test of that slice are coded against zero, and the word in
which that window begins carries ``rec_restart`` and ``rec_zero_ref``.

An end-of-window code that straddles two words counts in ``rec_eow_count`` of the word that holds
its last bit.

A flush pads the packer's partial word with zeros up to the word boundary and presents it. The next
word after a flush, a slice reset or a memory test carries ``rec_restart``. A flush with no bits in the
packer presents no word. The top sends a flush only after the last transfer of a window, so a restart
without a zero reference always continues with the next window. ``rec_zero_ref`` is 0 whenever
``rec_restart`` is 0.

Slice links
-----------

``cin_`` has a ready latency of one. The slice's registered ``cin_ready`` in cycle t allows one
transfer in cycle t+1, which the slice captures at its port register at the end of that cycle. A
transfer holds 1 to 5 consecutive nets and never spans two windows. The top never sends a transfer to
a slice that is held or clamped.

``rec_`` has no ready. ``rec_space`` in cycle t counts the FIFO's free entries after every word that
the slice presented in cycle t-1 or earlier has been written. The slice presents a word only when its
own count of free entries, which subtracts the words presented since, is at least 1. It admits nets
only while the free entries cover every word that the admitted nets can still produce, so a FIFO
that stays full stops the slice without loss. ``rec_space`` is 0 while the slice is held or clamped.

Latency, measured from the edge at which the slice captures a net at its port register to the edge
at which it presents the word holding that net's last record bit, is at most 11 cycles on
incompressible counters offered back to back with ``rec_space`` never limiting.

Output stream and headers
-------------------------

The merge reads the four record FIFOs round robin, skips empty ones, and fills up to two slots a
beat. Slot 0 is filled first, so ``pk_keep`` is never 2'b10. Each slice's words keep their order, and
how the slices' words interleave is free. A receiver splits the stream by ``pk_slice`` and parses each
slice's record words as one bit stream, using ``pk_header`` to tell headers from records.

While ``pk_valid`` is 1 and ``pk_ready`` is 0, every ``pk_`` output holds. While ``pk_valid`` is 0,
``pk_keep``, ``pk_slice``, ``pk_header`` and ``pk_data`` are 0. In an empty
slot 1, ``pk_slice[3:2]`` and ``pk_header[1]`` are 0 as well.

The merge puts a window header into a slice's slot just before each word that carries
``rec_restart`` or a nonzero ``rec_eow_count``, and nowhere else, so the header comes in an earlier slot of the same beat
or in an earlier beat, with no other word of that slice between them. The first word after
``core_rst_n`` always carries ``rec_restart``.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - [15:0]
     - marker
     - 16'hC3A5
   * - [17:16]
     - slice
     - Slice index
   * - [18]
     - restart
     - The slice's bit stream restarts at bit 0 of the next word. Bits after the last end-of-window
       code received before it are padding or belong to an aborted window, and are discarded.
   * - [19]
     - zero_ref
     - With restart: the window that begins at bit 0 of the next word is coded against zero. 0
       without restart.
   * - [22:20]
     - eow_count
     - End-of-window codes that end in the next word.
   * - [39:24]
     - window
     - Number of the window in progress at bit 0 of the next word.
   * - [127:40], [23]
     - zero
     -

With a restart, ``window`` is the number that the top gave that window of the counter stream when it
started delivering it to the slice. Otherwise it is the previous header's ``window`` plus the
``eow_count`` of every word of that slice since, counting the word that followed the previous
header, so windows ``window`` to ``window + eow_count - 1``
end in the next word.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable. The port performs the access on ``core_clk`` and raises
``reg_ack``, with ``reg_rdata`` valid after a read. The host then lowers ``reg_req``, and the port
lowers ``reg_ack``. The request and the acknowledge each cross through a two-flop synchronizer.
Away from resets, ``reg_ack`` rises at the fourth or fifth ``reg_clk`` edge after the edge that first
samples ``reg_req`` at 1. A request that is up when ``core_rst_n`` or ``reg_rst_n`` is released, or
that rises in the first ``reg_clk`` cycle after the release, is acknowledged by the tenth
``reg_clk`` edge after the release. ``reg_ack`` falls at the first edge that samples ``reg_req`` at 0.
A new request is served once the previous acknowledge has fallen on the core side, two or three
``reg_clk`` cycles later. An access takes effect at one ``core_clk`` edge. A read returns the
register as it was before that edge. Unmapped addresses read 0 and ignore writes. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - read
     - 0x54434301
     - Block identifier
   * - 0x0004
     - ``CONTROL``
     - read/write
     - 0
     - [0] ``enable``: accept the counter stream, from the next window boundary
   * - 0x0008
     - ``POWER``
     - read/write
     - 0x00000F0F
     - [3:0] ``iso_en``: clamp slice s. [11:8] ``slice_reset``: hold slice s in reset
   * - 0x000C
     - ``STATUS``
     - read
     - 0x0000FF01
     - [0] ``idle``. [1] ``running``: the enable is in effect (0 while a memory test runs).
       [2] ``bist_busy``. [7:4] slice
       idle (``rec_idle`` after the clamp). [11:8] queue empty. [15:12] FIFO empty. [31:16] number
       of the window that the next accepted beat belongs to
   * - 0x0010
     - ``BIST_CONTROL``
     - write
     - 0
     - [0] ``start``: writing 1 starts the memory test. Reads 0
   * - 0x0014
     - ``BIST_STATUS``
     - read
     - 0
     - [0] ``busy``. [1] ``done``: a test has ended since reset. [2] ``pass``: the last test found no
       fault. [7:4] slice tested. [11:8] slice failed. [15:12] FIFO of slice s failed. While ``busy``
       is 1, ``tested`` and the failed bits describe the running test, and ``done`` and ``pass`` the
       previous one
   * - 0x0018
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - [0] ``bist_refused``: a start while not idle. [1] ``power_not_idle``: an ``iso_en`` or
       ``slice_reset`` bit changed from 0 to 1 while not idle

``STATUS.idle`` is 1 when the enable is not in effect, every flush has been sent, every slice queue,
top-to-slice transfer and record FIFO is empty, every slice that is released and unclamped shows
``rec_idle``, and the merge holds no granted beat and its output and skid registers are empty.

The fields of ``STATUS`` other than ``bist_busy`` show the block as it was up to three ``core_clk``
cycles before the read. ``idle`` is 0 from the cycle after the enable is set, or, while a memory test
runs, from the cycle after it ends, so the delay never lets it read 1 while anything is in flight.

A memory test runs March C- with a solid background (all zeros) and a checkerboard background
(0x5555... at even addresses and 0xAAAA... at odd ones) on the eight counter RAMs of every slice that
is released and unclamped, and on both FIFO macros of every slice. Slices that are held or clamped are
not tested, and their ``tested`` bits stay 0. ``cnt_ready`` is 0 while the test runs. A slice that is
held or clamped during its test counts as failed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of 1 to an ``ERROR`` bit in the cycle in which the hardware sets it
     - The bit stays set.
   * - ``BIST_CONTROL.start`` while not idle, while a test runs, or in the cycle after a test ends
     - The test does not start, and ``ERROR.bist_refused`` is set.
   * - ``CONTROL.enable`` set while a test runs
     - The bit is written. The stream starts after the test ends.
   * - ``POWER`` bit set while not idle
     - The write takes effect, and ``ERROR.power_not_idle`` is set. Words in flight in that slice
       are lost. A slice clamped this way without a slice reset gives an undefined record stream
       until its next slice reset.
   * - ``POWER`` change of a slice under test
     - The slice counts as failed.
   * - Slice reset while words of that slice wait in its FIFO
     - The words are kept and sent with their headers. The first header after them is a restart
       header.
   * - Counter beat and enable clear in the same cycle
     - The beat is accepted if ``cnt_ready`` was 1. The stream stops at the end of its window.
   * - Words of several slices ready in one beat
     - Round robin from the slice after the one served last. The order between slices is free, and
       a receiver or testbench must not depend on it.

Pin order
---------

Both wide buses sit on the south edge of ``tcc_top``, in the pin order of the neighbors that abut
there. From west to east: ``cnt_data[127:0]`` under slice 0 in ascending bit order, then
``cnt_data[255:128]`` under slice 1, then at the center ``cnt_valid``, ``cnt_ready``, ``pk_valid``,
``pk_ready``, ``pk_keep``, ``pk_slice``, ``pk_header`` and ``pk_data[255:0]`` in ascending bit order,
then ``cnt_data[383:256]`` under slice 2 and ``cnt_data[511:384]`` under slice 3. The register port,
the clocks, the resets and the test pins are on the west edge. Every slice has all its pins on its
south edge, which faces the top's strip.
