Dowitcher-CE interface
======================

This guide describes what you see at the ports and registers of one
Dowitcher-CE copy. It is complete enough to verify the block from. The
function behind it is in the Dowitcher-CE specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - bits
     - edge
     - meaning
   * - clk_core
     - in
     - 1
     - west
     - core clock, 163.84 MHz
   * - clk_ring
     - in
     - 1
     - west
     - ring clock, 25 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion
   * - rst_ring_n
     - in
     - 1
     - west
     - ring reset, active low, asynchronous assertion
   * - test_mode
     - in
     - 1
     - west
     - 1 in scan test: bypasses the reset synchronizers and opens the clock gates
   * - scan_en
     - in
     - 1
     - west
     - 1 while the scan chains shift
   * - s_chip_tdata
     - in
     - 32
     - south
     - chip sample, I in bits 15:0 and Q in 31:16, two's complement
   * - s_chip_tid
     - in
     - 2
     - south
     - carrier of the chip
   * - s_chip_tuser
     - in
     - 1
     - south
     - first chip of a slot of that carrier
   * - s_chip_tvalid
     - in
     - 1
     - south
     - beat valid; the stream has no TREADY, and a beat may come in every cycle, since the block takes one each cycle
   * - m_chip_tdata, m_chip_tid, m_chip_tuser, m_chip_tvalid
     - out
     - 36
     - north
     - the south chip stream, unchanged
   * - s_rec_tdata, s_rec_tlast, s_rec_tvalid
     - in
     - 66
     - south
     - records of the copy below
   * - s_rec_tready
     - out
     - 1
     - south
     - ready for the copy below, from a register
   * - m_rec_tdata, m_rec_tlast, m_rec_tvalid
     - out
     - 66
     - north
     - merged records
   * - m_rec_tready
     - in
     - 1
     - north
     - ready from the copy above or the host
   * - ring_in_data, ring_in_frame
     - in
     - 9
     - south
     - register ring from the host side
   * - ring_out_data, ring_out_frame
     - out
     - 9
     - north
     - register ring to the next copy
   * - scan_in
     - in
     - 16
     - south
     - scan chain inputs, chain k on bit k
   * - scan_out
     - out
     - 16
     - north
     - scan chain outputs

All chip and record ports are timed on ``clk_core`` and the ring ports on
``clk_ring``. Every output comes from a register, and every input goes to a
register, except ``m_rec_tready``, which reaches the load enable of the
record output buffer through one gate. Both streams follow AXI4-Stream: a
beat transfers on a rising edge where TVALID and TREADY are both high.

Pass-through
~~~~~~~~~~~~

A beat that the south port register samples at a rising edge of
``clk_core`` is in the north port register after the next rising edge, so it
leaves one cycle after it entered, whatever its carrier. A ring byte takes
the same single ``clk_ring`` cycle from the south port register to the north
port register, with the first byte of each frame decremented by 1 modulo 256.
Both stay within the specification's limit of two cycles.

Pages and configuration
-----------------------

A page fills with the chips of the selected carrier from a slot-start marker
(``s_chip_tuser`` high on a chip of that carrier). The marker's chip is chip
0. The page is valid when exactly 864 chips have been written since its own
marker, when the next marker arrives. At that marker:

* If the page is valid and tracking is idle, the page is handed to tracking,
  the staged configuration is committed where a commit is pending, and the
  other page starts to fill with the marker's chip.
* Otherwise the page is dropped and counted, and the same page starts to fill
  again. A page under tracking is never written.

Tracking of a page ends within one slot time (110,592 core cycles) of its
hand-over, with or without an enabled cell, and its exact end is free. With
no cell enabled the block still runs the updates of both fields and sends no
record, and it is idle again after about 92,000 to 94,000 cycles.

Chips after the 864th and before the next marker make the page invalid.
Chips that arrive before the first marker after a reset or a carrier change
are discarded. A reset clears both valid flags. A carrier change takes effect
at once: it discards the page being filled, and filling starts again at the
next marker of the new carrier. A page discarded this way is not counted.

The host writes the staged registers, then the commit register. At a page
hand-over the staged copy is committed only if the commit register was
written after the last write to a staged register and after the previous
commit. A write to a staged register after the commit register cancels the
pending commit until the commit register is written again. The carrier
select is not staged and does not affect a pending commit.

Records
-------

Each enabled cell gives one record per symbol, 44 a slot, in processing order:
field 1 symbols 21 down to 0, then field 2 symbols 0 to 21, and within a
symbol in cell order. A record is nine beats. The record carries the taps
after the last update of its symbol and, from release 1.4, the exponent eP as
it stands after the pass of that update (specification, exponent in the
record header). A field's first symbol and the first slot after a reset
follow the same rule.

.. list-table:: Record header, beat 0
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - cell
   * - 2
     - field (0 for field 1, 1 for field 2)
   * - 7:3
     - symbol s (0 to 21)
   * - 15:8
     - slot sequence: number of pages handed to tracking since reset, modulo 256, counting this one from 1
   * - 17:16
     - carrier select at the page hand-over
   * - 23:18
     - 0
   * - 31:24
     - own records dropped since the previous own record entered the FIFO, saturating at 255
   * - 39:32
     - pages dropped since the previous own record entered the FIFO, saturating at 255
   * - 47:40
     - eP, the shared exponent of the cell's P after the last update of the symbol, two's complement, -128 to 127. Added in release 1.4, and 0 from a release 1.3 copy.
   * - 63:48
     - 0

Beats 1 to 8: beat b holds tap 2(b-1) in bits 31:0 and tap 2(b-1)+1 in bits
63:32, each with I in the low 16 bits and Q in the high 16 bits. Beat 8 has
``tlast``.

The record merge writes an own record into its 64-beat FIFO only if all nine
beats fit when its header is formed; otherwise the record is dropped whole
and counted. Records of the copy below are never dropped. At each record
boundary the output takes the next record from the copy below or from the
FIFO, alternating where both are waiting. The beats of a record leave
together, without a record of the other source between them.

Ring
----

The ring carries frames of three bytes on ``ring_in_data`` while
``ring_in_frame`` is high: the hop count, the register address and the data.
Bytes are counted from the rising edge of the frame signal, so frames can
follow each other with the frame signal held high. A frame cut short by the
frame signal falling is discarded.

A copy forwards every byte one ``clk_ring`` cycle after its input register,
with the hop count (the first byte of each frame) decremented by 1, modulo
256. It takes a frame whose hop count is 0. The copy next to the host has
position 0. After a ring reset the port takes and forwards no frame until it
has sampled ``ring_in_frame`` low, so that the rest of a frame that the reset
cut is never taken as a frame, here or in the copies above.

``ring_port`` holds the address and data of the last frame taken and toggles
a flag. ``config_registers`` passes the flag through a three-stage
synchronizer and performs the write when the synchronized flag differs from
its previous value, within five core cycles of the toggle. The flag toggles
one ``clk_ring`` cycle after the south ring register samples the frame's
last byte. The holding
registers change at most once every three ring cycles, so they are stable
while the core reads them.

Registers
~~~~~~~~~

Writes to unused addresses, and to cells at or beyond ``CELLS``, are ignored.
There is no read access.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - reset
   * - 48c + 0
     - cell c enable, bit 0 (staged)
     - 0
   * - 48c + 1 to 48c + 16
     - cell c midamble code, byte i holds b(8i) in bit 0 to b(8i+7) in bit 7 (staged)
     - 0
   * - 48c + 17, 48c + 18
     - cell c scrambling code, bit j of the first byte holds v(j) and bit j of the second v(8 + j) (staged)
     - 0
   * - 48c + 19, 48c + 20
     - cell c code mask, bit j of the first byte for code j and bit j of the second for code 8 + j (staged)
     - 0
   * - 48c + 21, 48c + 22
     - cell c modulation, a bit set for 16QAM, bit j of the first byte for code j and bit j of the second for code 8 + j (staged)
     - 0
   * - 48c + 24 to 48c + 39
     - cell c gain G(k) of code k = address - 48c - 24 (staged)
     - 0
   * - 192
     - forgetting exponent n, bits 3:0, values below 4 read as 4 and above 10 as 10 (staged)
     - 4
   * - 193
     - carrier select, bits 1:0, takes effect at once (3 selects no carrier)
     - 0
   * - 194
     - commit, any data
     - none

Resets
------

Each clock domain has an active-low asynchronous reset with synchronized
release, ``rst_core_n`` for ``clk_core`` and ``rst_ring_n`` for
``clk_ring``. A reset must be held low for at least 200 ns (five
``clk_ring`` cycles, 33 ``clk_core`` cycles). Its synchronizer has two
stages, so the domain leaves reset at the second rising edge of its clock
after the reset input rises, and a transfer at the third edge is the first
one accepted. ``s_rec_tready`` comes from a register that is low through the
second edge and rises at the third, so the first record beat from the copy
below is taken at the fourth edge. In test mode the synchronizers are
bypassed.

The core reset alone clears the slot buffer's fill state and valid flags,
stops tracking, empties the record FIFO and the output buffer, clears the
counters and returns every register of ``config_registers`` to its reset
value. While it lasts, ``m_chip_tvalid``, ``m_rec_tvalid`` and
``s_rec_tready`` are low, chips are ignored, and ring frames addressed to
this copy are discarded (the ring port sees the core reset through a
synchronizer, which also clears the toggle flag within 160 ns). The ring
keeps forwarding. After the core reset no frame taken before or during it is
performed.

A core reset also cuts the records that are crossing the record ports. The
beats that the copy holds are lost, and a record leaving north is cut
without ``tlast``. The rest of a record from below that the reset cut
leaves as a record of fewer than nine beats, ending with ``tlast``.

The ring reset alone clears the ring port: ``ring_out_frame`` is low while it
lasts and the frame in progress is lost. It causes no register write. The
toggle flag keeps its value through it, so that a ring reset never looks
like a frame to the core, whatever the delays of the two crossings. The core
domain sees the ring reset through a two-stage synchronizer, and copies the
synchronized flag into its previous value, without a write, while the ring
reset or the core reset lasts and for five core cycles after either ends.

Where requests meet
-------------------

The cases below are those where two requests can meet on one register, page
or port. Each gives the outcome, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A ring write to a staged register in the cycle of a commit
     - The commit takes the staged values from before the write. The write then lands in the staged copy and waits for the next commit register write.
   * - A write to the commit register in the cycle of a commit
     - The commit happens only if it was already pending. The new write leaves a commit pending for the next hand-over.
   * - A staged write after the commit register, before the hand-over
     - The pending commit is cancelled. Writes to unused addresses and to cells at or beyond ``CELLS`` cancel nothing.
   * - A carrier change while a page fills
     - The page is discarded without being counted. The first marker of the new carrier starts a page. A write of the value already selected changes nothing. Select 3 takes no chips.
   * - A carrier change within five core cycles of a marker of either carrier
     - Whether that marker is taken is free; the host cannot place a ring write more closely. Where it hands a page over, the slot's records carry the carrier of that page.
   * - A marker while tracking is busy, or after a short or long page
     - The page is dropped and counted, and the same page fills again from this marker. The staged configuration is not committed.
   * - The first marker after a reset or a carrier change
     - It starts a page and is not counted as a drop.
   * - A dropped page and an own record header in the same cycle
     - The drop counts toward the next own record.
   * - An own record that finds fewer than nine free FIFO beats
     - The record is dropped whole and counted in the next own record that enters the FIFO. Counters clear when a record enters the FIFO.
   * - An own record and a record of the copy below both waiting at a record boundary
     - They alternate. An own record takes part only once all nine beats are in the FIFO. The beats of one record are never separated by a beat of the other source.
   * - ``s_rec_tready`` and the copy below
     - The input buffer holds four beats behind the port register. ``s_rec_tready`` is high in a cycle when at most two beats will be held after the next edge, counting the beat that leaves.
   * - A ring frame whose last byte the south ring register samples during a core reset, or at or before the first ``clk_ring`` edge after the core domain leaves reset
     - The frame is discarded. A frame whose last byte is sampled later is performed.
   * - A ring reset during a frame
     - The frame is lost; no write results, whatever the number of frames taken before. A frame whose last byte the south ring register sampled at or before the edge where the ring reset falls may still be performed, with its own address and data; whether it is, is free.
