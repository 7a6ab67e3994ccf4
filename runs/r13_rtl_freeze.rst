Run r13: RTL freeze and the outline at freeze
=============================================

The RTL is frozen at commit ``5da2e96``, the commit of the whole sign-off run
r11. No report of r11 called for an RTL change: every group of the sign-off
passed on this RTL, and the bench, coverage and mutant runs passed on it in
the same run. A later RTL change needs a reason from a report, a review or a
failing test.

Placed area at freeze
---------------------

The sign-off's placement check of r11 gives the areas of the final layout.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells, with the clock tree, repair buffers and scan
     - 2,337,820 um2 (127,993 cells)
   * - six SRAMs
     - 475,933 um2
   * - placed area
     - 2,813,753 um2
   * - die of the current layout
     - 2,585.28 x 1,723.68 um (4,456,195 um2)
   * - utilization of the current layout
     - 63.1%

The floorplan sized the current die for 62%, with the clock tree and repair
estimated at 5% of the cell area after synthesis (2,169,097 um2 with scan).
They added 7.8%, so the layout ends 1.1 points over the target.

Outline at freeze
-----------------

At 62% the core is 2,813,753 / 0.62 = 4,538,311 um2, which at 3:2 is
2,609.1 x 1,739.4 um. On whole rows of 3.78 um and sites of 0.48 um the
outline is 2,614.08 x 1,742.58 um, or 4,555,244 um2. This is the outline for
a goal on ``die_area_um2``.

Trial at the freeze outline
---------------------------

The flow was run once on the freeze outline (``placement_growth`` of 0.078 in
the floorplan) in a separate build folder. Timing and routing closed (setup
+0.306 ns, hold +0.080 ns, 0 router violations), but the clock tree did not::

    func  slow    clk_core  20735  2.507  2.966  0.437  0.843  0.974  0.285 miss

The latest register (``u_remodulator.rm_x1[16]``) hangs on the clock gate
``u_remodulator.u_second_gate``. On the wider die the tree reached that gate
through seven buffers with longer wires between them (one stage took
0.377 ns), so the gate's output rose at 2.330 ns with the kit's maximum
extraction rules, and the last buffer of the gate's own subtree took 0.348 ns.
In the current layout the latest register sits behind the gate
``u_remodulator.u_first_gate``, also seven buffers from the port, whose output
rises at 1.804 ns, and the register at 2.665 ns.
The gate drives only 48 registers, the remodulator's second regressor
copy, but they lie 704 by 503 um apart in the trial (614 by 484 um in the
current layout), so its own subtree is long however the gate is placed. The
memory clock lead rose to 0.974 ns with the register tree. The current
layout is therefore kept for this sign-off, and the freeze outline waits for
a clock tree that reaches the remodulator's gates earlier, or a clock gate
for each group of those registers.
signoff/pending lists the utilization until then. The trial's cells took
2,339,705 um2, so it came to 61.8%.

Two more trials at the freeze outline followed, each aimed at that cause.
The tree builder was allowed to copy clock gates (``-clone_clock_gates``), so
that each group of the remodulator's registers could get a gate of its own.
It copied none, and the tree came out as before. The clock nets were then
kept off the narrow layers, on Metal3 to Metal5 and, in a second build, on
Metal4 and Metal5 alone. Metal3 to Metal5 brought the latest register to
2.807 ns, Metal4 and Metal5 to 2.970 ns, and both left the memory lead above
0.9 ns. The flow's own estimate put the latest register at 2.18 ns in every
trial, so the tree is built against parasitics 0.6 to 0.8 ns kinder than the
kit's maximum rules that the check reads. All three trials closed timing and
routing.

.. list-table::
   :header-rows: 1

   * - layout
     - die (um)
     - utilization
     - insertion delay at slow
     - memory lead at slow
   * - current (r08)
     - 2,585.28 x 1,723.68
     - 63.1%
     - 2.693 ns
     - 0.621 to 0.792 ns
   * - trial at the freeze outline
     - 2,614.08 x 1,742.58
     - 61.8%
     - 2.966 ns
     - 0.843 to 0.974 ns
   * - trial, gates may be copied
     - 2,614.08 x 1,742.58
     - 61.8%
     - 2.966 ns
     - 0.843 to 0.974 ns
   * - trial, clocks on Metal3 to Metal5
     - 2,614.08 x 1,742.58
     - 61.8%
     - 2.807 ns
     - 0.841 to 0.956 ns
   * - trial, clocks on Metal4 and Metal5
     - 2,614.08 x 1,742.58
     - 61.8%
     - 2.970 ns
     - 0.956 to 1.002 ns

After three trials the utilization target stays open with its best figure, 63.1%
in the signed-off layout. What limits it is the clock tree's insertion delay at
the kit's maximum extraction rules on the wider die.
