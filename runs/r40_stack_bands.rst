Runs r40 to r44: bands of the slot buffer stack, balance, hold and trim
=======================================================================

Run r34 met every clock limit on the kit's maximum rules but one pin, 0.262
ns at ``clkbuf_leaf_31_clock_trunk_tap_2_2/A``. Its net took four loads in the
channel between slot buffers 2 and 3 and one in the midline gap, and the
router took 813 um round the SRAM to join them. The tree builder's estimates
do not see such a detour, so runs r35 to r38 (runs/r31_clock_htree.rst)
tuned the edge repair in vain. Runs r40 to r44 took the cause away and then
closed the sign-off's figures. Run r44 is the layout of release 1.2.

Changes
-------

r40. Within the slot buffer stack's width (x from 1,008.8 to 1,605.3 um) each
band between the stack's SRAMs has a tap of its own in each region that it
crosses, an ``sg13g2_inv_16`` beside the region's tap inverter on the same
input, 16 taps more. Clock gates are copied per band as well (136 gates, 72
of them copies), so no tree or gated subtree net has loads on both sides of
an SRAM.

r41. The tap balance added cells by rounding the gap to the latest tap, and
each ``sg13g2_buf_4`` in front of a root buffer takes about 0.17 ns, not the
0.15 ns assumed, so early taps overtook the latest and the latest tap's mean
crept from 1.884 to 2.047 ns over three rounds. A tap now takes a cell only
where it is at least 0.7 of a cell early, and the latest stays at 1.884 ns.

r42. The sign-off read +0.038 ns of hold at fast, on the output hold of
``scan_out[15]`` in ``shift``, while the routed repair had left the flow's
hold at +0.053 ns with its margin of 0.05 ns. The routed repair now keeps 0.1
ns.

r43. Skew on the sign-off's parasitics was 0.359 ns at slow, above the aim of
0.3 ns. The earliest registers were whole leaves, such as
``u_error_combiner.residual_q_q`` at 1.537 ns in tap (W/8, 5H/8), whose mean
was 1.719 ns. Delay cells (``sg13g2_buf_2``, about 0.14 ns) now go in front of
each leaf whose earliest register is more than 0.24 ns ahead of the latest on
the flow's values, where the leaf's own latest register allows (53 cells).

r44. The trim aim became 0.21 ns (56 cells), and the memory leads aim at 0.64
ns on the flow's values rather than 0.62 ns, since the sign-off read engine
0's lead at 0.611 ns in r43.

Figures
-------

At slow, sign-off's parasitics (``make check-clocks``) and the kit's maximum
rules (``make check-clocks-max``); sign-off slack from ``signoff run --only
slack,electrical``. Times in ns.

.. list-table::
   :header-rows: 1
   :widths: 8 13 10 14 13 10 14 9 9

   * - run
     - latest, sign-off
     - skew, sign-off
     - lead, sign-off
     - latest, maximum
     - skew, maximum
     - lead, maximum
     - worst slew, maximum
     - setup / hold
   * - 1.1 (r28)
     - 2.162
     - 0.283
     - 0.754 to 0.780
     - 3.251
     - 0.815
     - 0.908 to 0.996
     - 0.725
     - 0.373 / 0.057
   * - r34
     - n/a
     - n/a
     - n/a
     - 2.635
     - 0.454
     - 0.763 to 0.839
     - 0.262
     - n/a
   * - r40
     - n/a
     - n/a
     - n/a
     - 2.696
     - 0.410
     - 0.712 to 0.804
     - 0.234
     - n/a
   * - r41
     - n/a
     - n/a
     - n/a
     - 2.468
     - 0.384
     - 0.739 to 0.843
     - 0.236
     - 0.341 / 0.038
   * - r42
     - 1.991
     - 0.359
     - 0.614 to 0.739
     - 2.472
     - 0.386
     - 0.740 to 0.842
     - 0.236
     - 0.340 / 0.137
   * - r43
     - 1.994
     - 0.310
     - 0.611 to 0.733
     - 2.517
     - 0.391
     - 0.737 to 0.832
     - 0.232
     - n/a
   * - r44
     - 1.982
     - 0.253
     - 0.692 to 0.739
     - 2.467
     - 0.359
     - 0.777 to 0.850
     - 0.235
     - 0.349 / 0.136

Run r44 at typical and fast on the sign-off's parasitics: skew 0.185 and 0.147
ns, worst clock pin slew 0.172 and 0.157 ns, the same in ``func`` and
``shift``. Its routing had 34 overflowed edges after global routing and no
router violation.

Not run
-------

Runs r40 to r43 did not go through the whole sign-off; r44's layout did, as
the release runs r45 and r46 record.
