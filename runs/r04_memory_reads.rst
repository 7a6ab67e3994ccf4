Run r04: memory reads at placement and hold after extraction
============================================================

Placed timing missed by 0.310 ns, at the edge of the aim of 5% of the period. The worst ends
were the read registers of the slot buffer, whose memory clock-to-output is 5.52 ns at the
slow corner with the late derate. Placement times with ideal clocks, so it did not see the
0.75 ns lead that the memory tree gives later, and it pulled the read registers away from
the pins (289 um and three buffers on the worst one)::

    u_slot_buffer.u_sram_0.rdata  -310.3 ps  launch 5521.5  buffer 294.0  wire 78.9  distance 289.12

The placement stage now sets a clock latency of -0.75 ns on the memory clock pins. The
constraints of later stages are read afresh, so the setting ends with placement.

After routing, extraction lost 0.32 ns of hold on the input of chain 15, where the ring
clock's hold uncertainty of 1 ns needs over 1 ns of delay cells::

    Startpoint: scan_in[15] (input port clocked by clk_ring)
    Endpoint: u_ring_reset_sync.stage[0]$_DFF_PN0_
    -0.220   slack (VIOLATED)

The ECO stage repairs it on the extracted wires, so CI now runs the flow through that
stage and reads its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - placed WNS (ns)
     - -0.310
     - +0.088
   * - routed hold before the ECO (ns)
     - -0.220
     - -0.055
   * - hold after the ECO (ns)
     - +0.054
     - +0.052
