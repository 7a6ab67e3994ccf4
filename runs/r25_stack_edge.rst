Run r25: an edge that stacks
============================

Release 1.0's layout, rebuilt from a clean checkout of commit ``1a4a28a``
(the same layout as runs r21 and r23), was read with the two checks that
this release adds. Both fail on it. The floorplan and grid were then changed
so that every shape lies inside the outline, and the block was laid out and
closed again at commit ``d422e85``. Runs r26 and r27 are two trials on the
clock tree that were dropped.

The 1.0 layout
--------------

``scripts/check_outline.py`` on the final GDS and the hand-off LEF::

    FAIL  no LEF rectangle outside the outline (71 outside)
          OBS Metal1 to TopMetal1: 1 rectangle each
          PIN TopMetal1: 65 rectangles
          PIN VDD TopMetal1 2585 0 2589 1743.21 ;
    check_outline: dowitcher.gds, bounding box (-0.24,-0.63;2614.32,1743.21)
    FAIL  no GDS shape outside the outline on any layer (18 layers cross it)
          Metal1.drawing (8/0): (0,-0.22;2614.08,1742.8)
          NWell.drawing (31/0): (-0.24,0;2614.32,1742.97)
          TopMetal1.drawing (126/0): (10,-0.63;2614,1743.21)

``scripts/check_stack.py`` with two copies at a pitch of the die height::

    PASS  128 of 128 pin pairs are joined across the edge
    FAIL  every join is a north pin of A on the south pin of B at its x (131 joins, 3 others)
    FAIL  no join holds a supply shape (3 joins do)
    FAIL  no VDD to VSS touch (1 nets across the edge, 0 inside one copy)
      touch  A VDD Metal1 rail y 1742.580 on B VSS Metal1 rail y 0.000, at x 707.040 to 2614.080
      same supply join, 54 places on Metal4 TopMetal1 within x 6.145 to 696.685
    FAIL  no new DRC marker in the stack band (51 new, in 5 rules)
      M2.b 21, M5.b 3, M5.e 1, NW.b 4, NW.b1 22

Cause
-----

The core was the die and held 461 rows. Row 0 put VSS on the south edge and
row 460 VDD on the north edge, each rail centred on the edge, so in a column
the lower copy's VDD rail, and its top row's N-well, lay on the upper copy's
VSS rail and bottom row. The routing tracks started on the outline, the cells'
N-well reached 0.24 um past the row ends, the TopMetal1 straps were extended
to the boundary and their via stacks on the edge rails overhung it by
0.63 um, and the engine SRAMs, whose N-well and Metal1 to Metal4 reach their
own boundary, stood flush with the south and north edges. The views' LEF
copied those shapes into its pins and obstructions.

Fix
---

- 460 rows, made by the floorplan script, 1.89 um (half a row) inside the
  south and north edges, so that both edge rails are VSS, and three sites
  (1.44 um) inside the west and east edges.
- The core spans the rows' height, and the engine SRAMs stand on its edges.
- Tracks on the rows' grid (0.21 um offset in y) with none on the outline.
- TopMetal1 straps that end on the core's edges, the outer pair 5.04 um
  from the west and east edges.
- West pins snapped to the new Metal3 tracks (y = 846.09 to 896.49 um).
- The routed repair aims at release 1.0's sign-off figures: setup margin
  0.3 ns and hold margin 0.05 ns, in place of 0.03 ns each. The first
  layout at the new floorplan, with the old margins, read setup +0.138 ns
  and hold +0.025 ns in the sign-off's slack check, below 1.0's figures.

The specification's floorplan section derives each inset from the kit's
rules that act across the edge (NW.b1, M1.b, Mn.b, TM1.b).

Figures
-------

Sign-off figures come from ``signoff run --only slack,electrical``, clock
figures from the clock report on the sign-off's SPEF of each corner, both on
the layout of ``d422e85``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r21)
     - first layout, old margins
     - r25
   * - outline check, stack check
     - fail, fail
     - not run
     - pass, pass
   * - setup, slow (sign-off slack)
     - +0.304 ns
     - +0.138 ns
     - +0.373 ns
   * - hold, fast (sign-off slack)
     - +0.031 ns
     - +0.025 ns
     - +0.057 ns
   * - routed setup and hold in the flow
     - +0.210, +0.036 ns
     - +0.040, +0.035 ns
     - +0.292, +0.102 ns
   * - latest register, skew, slow
     - 2.284, 0.298 ns
     - 2.162, 0.282 ns
     - 2.162, 0.283 ns
   * - SRAM clock lead, slow
     - 0.807 to 0.836 ns
     - 0.754 to 0.780 ns
     - 0.754 to 0.780 ns
   * - latest register, skew, slow, kit's maximum rules
     - 3.264, 0.668 ns
     - not run
     - 3.251, 0.815 ns
   * - global route overflow, router violations
     - 67, 0
     - 35, 0
     - 35, 0
   * - views against the block, worst
     - 0.22%
     - not run
     - 0.22%
   * - abutment, least setup at slow and hold at fast
     - 1.825, 0.342 ns
     - not run
     - 1.468, 0.385 ns

The routed repair added 246 resized cells and 356 hold buffers. The worst
setup paths are the midamble estimator's accumulators, launched from the
centre tap and captured at the east tap; the worst hold paths are the input
ports ``scan_in[11]`` and ``s_rec_tdata[27]`` at +0.057 and +0.059 ns. The
flow reads those two at +0.13 and +0.11 ns, 50 to 70 ps above the sign-off.

Two figures moved the wrong way, although both checks still pass:

- On the kit's maximum extraction rules the skew rose from 0.668 to
  0.815 ns. The latest registers sit on the centre tap, whose first tree net
  now carries 2.87 mm of wire from one ``sg13g2_buf_16`` (2.25 mm in 1.0),
  and the registers behind clock gates, on short local trees, are the
  earliest. The maximum rules' resistance widens that gap. It is a
  sensitivity figure that judges nothing; on the sign-off's parasitics the
  skew fell from 0.298 to 0.283 ns.
- The least setup between two abutted copies fell from 1.825 to 1.468 ns,
  on ``s_rec_tready`` to ``m_rec_tready``. The specification sets no bar on
  it beyond a met link.

Run r26: a cell every 400 um in the tap trees
---------------------------------------------

The tap trees were built with ``-distance_between_buffers 400``, so that no
tree net carries more than 400 um of wire. On the tree's own estimate the
latest register went from 2.231 to 2.431 ns and the spread from 0.296 to
0.335 ns, ``clk_ring`` from 0.907 to 1.412 ns, and on the maximum rules the
latest register read 3.409 ns and the skew 0.859 ns. Dropped.

Run r27: the wide rule on long tree nets
----------------------------------------

The 16 tree nets longer than 800 um (half-perimeter of their pins) took the
trunk's rule of double width and spacing before the taps were balanced. On
the sign-off's parasitics: setup +0.357 ns, hold +0.100 ns, latest register
2.242 ns, skew 0.248 ns. On the maximum rules: 3.383 ns and 0.781 ns, so the
latest register moved past 1.0's 3.264 ns while the skew stayed above
0.668 ns. Dropped, because it moved one more figure past 1.0 than r25 does.

Not run here
------------

The whole sign-off, DRC and LVS of the GDS, power and IR drop, and the
hand-off folder were left to the sign-off run r28.
