Run r09: CI from a clean checkout
=================================

``.ci/run`` was run on a fresh clone of commit f8bd791, with an empty build
folder and a new home folder, as CI runs it. It passed in 15 minutes 31
seconds of wall time.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - sign-off lock, design, bench, coverage, mutants
     - all pass; bench_slot_cycles 95,317; mutants 29 of 30 and 16 of 20
   * - model self-check
     - 17 of 17 checks pass
   * - flow through routing and its ECO
     - setup +0.252 ns at slow, hold +0.077 ns at fast, 0 router violations, 0 unrouted nets, 0 unconstrained endpoints
   * - early sign-off on the placed design
     - SIGNOFF PARTIAL, no failed item
   * - floorplan and scan check, and its broken input
     - pass, and the broken input fails on the turned SRAM and the moved pin
   * - equivalence of the final netlist with the RTL
     - proved equal
   * - scan shift, four-state and clock checks
     - pass; insertion delay 2.693 ns at slow against 2.7 ns

The flow repeated the figures of r08 to the picosecond, because both tools
give the same result at any thread count and the threads are pinned.

The clock check clears the insertion delay limit by 7 ps at the slow corner
with the kit's maximum extraction rules. That margin is thin, and is the
first place to look if a layout change moves the clock tree.
