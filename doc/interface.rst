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
     - beat valid; the stream has no TREADY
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
