Run r05: scan enable into the ring chain
========================================

Behind the clock tree, the ring-clock registers missed by up to 0.46 ns on paths from
``scan_en``. The port is timed on ``clk_core``, and it also drives the scan enables of
chain 15, whose flops run on ``clk_ring``. The bound of one core period on crossings from
``clk_core`` to ``clk_ring`` took these paths too, and the enable's buffer tree over 33,000
flops does not fit in it::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_ring_port.ring_out_data[5]$_DFF_PP0_
    -0.462   slack (VIOLATED)

``scan_en`` holds still for a whole ring clock cycle around each shift edge, so the
constraints now bound its paths to the ring registers by 16 ns, the budget of the ring
ports, with the reason written above the exception. The other crossings keep their bound of
one core period.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - worst ring-clock end behind the tree (ns)
     - -0.462
     - met
   * - WNS behind the tree (ns)
     - -0.690
     - -0.003
   * - WNS after the ECO (ns)
     - -0.166
     - -0.037

The remaining miss of -0.037 ns after the ECO is the gain sum of the error combiner
(``rtl/error_combiner.sv``, ``gain_sum`` from ``lambda`` and four 48-bit engine gains in one
stage), which is left to the RTL. The run did not check IR drop, DRC or LVS, which the
sign-off measures.
