Run r07: the flow at CELLS = 2
==============================

With ``CELLS`` = 2 synthesis gives 110,241 cells and 20,770 registers, and the core comes out
at 2,580 x 1,719.9 um, within 1% of the planned outline in each direction. Engines 0 and 1
keep their SRAMs at the west corners, and the east quarters are filled by the center units.
The flow runs from synthesis to the end of the ECO stage in 2 minutes 13 seconds on 8
threads, and every flow check of CI passes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization at placement
     - 61.7%
   * - region density (west south, west north, east south, east north, center)
     - 0.576, 0.580, 0.580, 0.580, 0.567
   * - placed WNS at slow, func
     - +0.409 ns
   * - latest register clock at slow
     - 2.149 ns
   * - register clock spread at slow
     - 0.148 ns
   * - memory clock lead at slow
     - 0.742 to 0.749 ns
   * - WNS and hold after the ECO
     - +0.254 ns, +0.064 ns
   * - router violations, antenna violations
     - 0, 0

The memory tree came out 1.12 ns ahead of the registers, so four buffers went behind its
root::

    cts: 0 root buffers, registers at 1.978 ns, memories lead by 1.121 to 1.127 ns
    cts: 4 root buffers, registers at 1.978 ns, memories lead by 0.742 to 0.749 ns

An early sign-off run on the placed DEF passed its sdc, constrained and exceptions checks.
The figures here come from the flow's own timing. IR drop, DRC and LVS were not run.
