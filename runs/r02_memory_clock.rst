Run r02: memory clock lead and kit views
========================================

This was the first run of the flow on the RTL, with all four engines. Synthesis gave
224,979 cells, and the core came out at 3,419 x 2,279 um for 62% utilization. The flow
reached detailed routing with no router violation.

The memory clock pins had their own tree from the clock port, with buffers to be added
between the port and the register tree until the memories led by 0.7 ns. The register tree
was already late enough without them, so the memories led by too much::

    cts: 0 root buffers, registers at 2.229 ns, memories lead by 0.986 to 1.005 ns
    cts: memory clock lead 0.986 to 1.005 ns lies outside 0.6 0.9 ns

The fix balances the two trees both ways. A buffer goes behind the memory root while the
lead is above the aim of 0.75 ns by more than half a buffer, and one goes in front of the
register tree while it is below.

An early sign-off run on the placed DEF could not read it. The sign-off reads the flow
platform's copies of the kit's LEF files, whose via rules differ from the kit's own::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow now reads the same copies, and the kit's own files only for the two-port SRAM,
which the platform lacks. Routed hold was -0.059 ns after extraction, so the hold margin of
the repairs went from 0.05 to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - memory clock lead (ns)
     - 0.986 to 1.005
     - 0.758 to 0.768
   * - routed hold slack (ns)
     - -0.059
     - 0.028
   * - early sign-off
     - could not read the DEF
     - sdc, constrained and exceptions pass

The setup miss of -0.519 ns lies in the RTL (``u_config_registers.forget_exp`` to
``u_error_combiner.gain_sum_q``, 49 stages) and was left to the RTL.
