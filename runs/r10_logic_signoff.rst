Run r10: logic and gate-level checks of the sign-off
====================================================

The sign-off's size, equiv, rtl and gatesim checks were run on the flow's
final netlist of r08 (``--only size,equiv,rtl,gatesim,goals``), at commit
46a4ff4. All four passed; goals failed only because the bench, which gives
the goal's figure, was not part of that run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size
     - pass, 105,837 logic cells against 1.5 times the locked 220,000
   * - equiv
     - pass, 6 of 6 items, with scan_en at 0 and the scan outputs not compared
   * - rtl
     - pass, 7 of 7 items; 698 of 63,955 compare points (the engines' multiplier products) rest on random cycles, not on a proof
   * - gatesim
     - pass, 22 of 22 items: every bench run on the synthesized and the final netlist, from random starts and from all ones

With r08 (layout, timing, power, IR drop, DRC and LVS) and the CI run r09
(lock, design, bench, coverage and mutants), every group of the sign-off
has now passed in some run on this layout. No single run has yet covered
them all, so the block is not signed off.
