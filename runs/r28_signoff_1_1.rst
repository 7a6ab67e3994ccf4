Run r28: sign-off of the 1.1 layout
===================================

``make signoff RUN=r28 SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit ``486b169``, from an empty build folder. It rebuilt synthesis, the
flow to GDS, the sign-off's parasitics and the views. The final DEF is byte
for byte that of run r25. Every project check passed: ``make equiv``, the
floorplan and scan targets, the scan shift of all 16 chains, the four-state
simulation, the clock checks at every corner and mode, the views, the
abutment, the outline and the stack (doc/checks.rst gives their tables). The
hand-off folder was built, and its manifest reads::

    run     r28
    commit  486b1690a9696e31f7e802251bac744ed6d860cb (work tree clean)

Two starts did not reach the end. The first, at commit ``9d85a08``, stopped
in the hand-off at the pin table, which still wanted every supply strap on
an edge (fixed in ``486b169``). The second ran its sign-off in a checkout
with no lock beside it, so the lock check had nothing to compare; that
sign-off was stopped five minutes in, and ``signoff run
signoff/dowitcher.toml --record -j 8`` was run again on the same build with
the lock in place. It took 90 minutes, 89 of them in DRC with the kit's
extra rules::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 1019 s
    PASS  power        4 of 4 items passed, 1210 s
    PASS  lvs          11 of 11 items passed, 1718 s
    PASS  ir           2 of 2 items passed, 1794 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 5356 s
    SIGNOFF PASS dowitcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote runs/signoff.csv.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r21)
     - r28
   * - setup at slow, hold at fast
     - +0.304, +0.031 ns
     - +0.373, +0.057 ns
   * - latest register, skew, slow, sign-off's parasitics
     - 2.284, 0.298 ns
     - 2.162, 0.283 ns
   * - the same on the kit's maximum rules (sensitivity)
     - 3.264, 0.668 ns
     - 3.251, 0.815 ns
   * - SRAM clock lead, slow
     - 0.807 to 0.836 ns
     - 0.754 to 0.780 ns
   * - port register skew, slow
     - 0.210 ns
     - 0.146 ns
   * - cell area, core area
     - 2,328,230, 4,555,240 um2
     - 2,329,410, 4,540,350 um2
   * - utilization of the core, SRAMs included
     - 61.6%
     - 61.8%
   * - power on the workload, clock trees
     - 152.9, 25.2 mW
     - 150.9, 23.8 mW
   * - static drop, VSS and VDD
     - 0.093%, 0.049%
     - 0.057%, 0.054%
   * - DRC with the extra rules, LVS
     - clean
     - clean
   * - coverage, mutants
     - 99.7% and 99.4%, 29 of 30 and 16 of 20
     - the same, with the same five survivors
   * - outline check, stack check
     - fail, fail (run r25)
     - pass, pass
   * - abutment from the models, least setup at slow and hold at fast
     - 1.825, 0.342 ns
     - 1.468, 0.385 ns

The core shrank by 3.78 um of height, so the same cells fill 0.2 points more
of it. The drop on VSS fell from 0.093% to 0.057%; its cause was not
analysed. The moved clock and abutment figures are explained in
runs/r25_stack_edge.rst.

Not run: density in DRC, the inside of the SRAMs in DRC and LVS (the kit's
black boxes), and the kit's extra rules in the stack check's band.
