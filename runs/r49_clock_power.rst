Runs r49 to r58: clock tree power
=================================

Release 1.2's first sign-off (r45, r48) read 161.4 mW on the workload, 7.0%
over release 1.1's 150.9 mW, where the aim is at most 3% (155.4 mW). The
clock trees took 33.6 mW of it, against 23.8 mW in 1.1. The tree builder sizes
on the maximum rules' wire values with a slew aim of 0.15 ns, and it drove
most nets with ``sg13g2_buf_16`` or ``sg13g2_inv_16``: 442 of them in the
middle of the trees, each paying 24 uW at a full-rate clock (its internal
power and the 0.017 pF of its input) where an ``sg13g2_buf_8`` pays 14 uW.
Runs r49 to r58 tried to take that power out without losing what the release
bought: every clock limit on both extractions.

Each trial started from r48's placement (commit ``ab130dd``), which the flow
rebuilds byte for byte at any thread count, and changed only the tree stage
and, from r57b, the routing stage. The trees were priced with
``scripts/clock_power.tcl`` (``make clock-power``; a first form of it for runs
r49 to r57a), on r48's simulated activity: at the tree stage on the flow's
placement estimate, and on the final layout with the sign-off's typical
extraction. On r48's layout it reads 34.40 mW at the tree stage and 33.74 mW
on the final layout, where the sign-off's own power report sums the trees'
cells to 33.6 mW. Each decision was then judged with ``make check-clocks-max``
on the final layout, and the kept ones with ``make check-clocks``, the
sign-off's power check (``signoff run --only power``, which simulates the new
netlist) and its slack (``--only slack,electrical``).

Trials
------

r49. Every cell of the builder's trees stepped down a size while the slew at
its loads stayed within 0.18 ns at slow on the maximum rules' values. The
latest register went to 3.151 ns on those values at the tree stage (limit 2.7
ns), and the leaf trim then put 3,030 delay cells in front of early leaves.
Dropped: a step that takes slew room alone takes delay without bound.

r50. The same with a step allowed only where it moved the arrival at the
cell's loads by 15 ps or less, before each of the three tree builds. 843 steps
priced the trees at 31.90 mW at the tree stage (-2.50 mW), with the latest
register at 2.670 ns on the maximum rules' values and 282 trim cells. Dropped:
the steps add up along each path, and the saving was a third of what was
needed.

r51. Inverters only for the builder (``-buf_list`` of ``sg13g2_inv_4``, ``_8``
and ``_16``), with r50's steps. An inverter of the same drive costs a third of
a buffer's internal power, but the builder's inverter trees left ungated
registers two stages below their root and gated ones six: the spread on the
flow's values was 0.547 ns, the trim added 2,362 cells, and the trees priced
37.21 mW. Dropped.

r52. The builder's own slew aim eased from 0.15 to 0.20 ns, alone (r52a) and
with r50's steps (r52b). The builder balanced its weaker trees with more delay:
35.44 and 32.98 mW, the latest register at 2.858 and 2.979 ns on the maximum
rules' values, and 726 and 542 trim cells. Dropped.

r53. After the tap balance, each builder cell steps down while the latest
register below it stays within the clock's latest register on the maximum
rules' values plus 0.02 ns, so that only branches that clock early give up
time. In r53a each step's delay was credited to the registers below from the
arrival at the cell's own loads, which misses what a weaker edge costs the
stages beyond: the latest register came to 2.874 ns. In r53b the registers'
arrivals are read after each step. The trees priced 26.96 mW, and the
sign-off's power check read 153.49 mW for the block (-7.95 mW). But on the
final layout the maximum rules gave an SRAM lead of 0.858 to 0.940 ns (window
0.6 to 0.9 ns) and a skew of 0.442 ns, and the sign-off's parasitics a skew of
0.286 ns. The smaller cells feel their wires more, so the registers' mean moved
later by more on the maximum rules than on the flow's values: the engine
groups' lead on the two sets of values differed by 0.24 ns, against 0.15 ns in
r48, which is more than the lead window and its aims leave.

r54. r53b with the tap root buffers kept at their size, and a finer memory
delay cell (``sg13g2_buf_16``, 0.10 ns). The lead stayed at 0.946 ns and the
skew on the maximum rules rose to 0.483 ns. Dropped.

r55. Each step also adds to every register below it the rise in drive
resistance times the part of the output wire's capacitance that the maximum
rules put over the fit (1 - 1/2.26), and no register may gather more than a
budget of it. The resistances are the slopes of the slow Liberty's delays
between 0.05 and 0.1 pF. With a budget of 0.04 ns (r55a) the trees priced
28.09 mW and the lead was 0.814 to 0.903 ns; with 0.025 ns (r55b) 29.66 mW,
the lead 0.750 to 0.891 ns and the skew 0.416 ns on the maximum rules, but a
trunk pin's slew 0.249 ns.

r56. An engine memory group that is over its lead aim with no room for a
delay cell now steps its branch buffer down a size instead (to
``sg13g2_buf_8``, then ``sg13g2_buf_4``), as long as its SRAM clock pins keep
0.20 ns on the maximum rules' values. With r55a's budget (r56a) the lead came
to 0.786 to 0.863 ns, but a register clock pin read 0.262 ns of slew on the
maximum rules, ``g_engine[0].u_engine.regressor[5][19]$_DFF_P_/CLK``: the
placement estimate had seen 0.18 ns on a net that the router lengthened. A
slew aim of 0.16 ns instead (r56b) took 1,783 steps for 3,030 and needed 232
trim cells; it was dropped at the tree stage.

r57. r57a: a budget of 0.03 ns and 0.06 ns of room over the latest register,
with r56's branch sizing. Every clock limit was met on both extractions, but
the sign-off's power check read 155.53 mW, 0.1 mW over the aim. r57b: r56a's
settings (budget 0.04 ns, room 0.02 ns, slew aim 0.18 ns) with a repair on the
global routes, where the router's detours show: a clock cell with a pin over
0.22 ns on the maximum rules' values steps up a size (99 cells). Every clock
limit met, 154.79 mW, and a skew of 0.475 ns on the maximum rules, over its
aim of 0.45 ns.

r58. r57b with a budget of 0.05 ns; the repair on the global routes sized up
107 cells in two rounds. Every clock limit is met on both extractions, the
skew on the maximum rules is within its aim, and the sign-off's power check
reads 154.27 mW. This is the flow of commit ``7936b6a``.

Figures
-------

On the final layout at slow. Maximum rules from ``make check-clocks-max``,
sign-off parasitics from ``make check-clocks``; power from the sign-off's
power check, and the trees' price from ``scripts/clock_power.tcl`` at the tree
stage. Times in ns, power in mW. A dash is a figure that was not measured,
since the trial was dropped before it; release 1.1's trees were not priced at
the tree stage. Release 1.1's figures are those of its sign-off and of ``make
clock-sensitivity`` on its layout.

.. list-table::
   :header-rows: 1
   :widths: 7 9 9 11 8 9 9 11 8 9

   * - run
     - trees, tree stage
     - latest, maximum
     - lead, maximum
     - skew, maximum
     - slew, maximum
     - skew, sign-off
     - lead, sign-off
     - power
     - verdict
   * - 1.1 (r29)
     - \-
     - 3.251
     - 0.908 to 0.996
     - 0.815
     - 0.725
     - 0.283
     - 0.754 to 0.780
     - 150.90
     - release 1.1
   * - r48
     - 34.40
     - 2.467
     - 0.777 to 0.850
     - 0.359
     - 0.235
     - 0.253
     - 0.692 to 0.739
     - 161.44
     - release 1.2 as first signed off
   * - r50
     - 31.90
     - 2.670 (tree stage)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - dropped
   * - r51
     - 37.21
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - dropped
   * - r52a, r52b
     - 35.44, 32.98
     - 2.858, 2.979 (tree stage)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - dropped
   * - r53b
     - 26.96
     - 2.612
     - 0.858 to 0.940
     - 0.442
     - 0.235
     - 0.286
     - 0.696 to 0.744
     - 153.49
     - lead over
   * - r54
     - \-
     - 2.661
     - 0.859 to 0.946
     - 0.483
     - 0.239
     - \-
     - \-
     - \-
     - lead over
   * - r55a
     - 28.09
     - 2.638
     - 0.814 to 0.903
     - 0.513
     - 0.236
     - \-
     - \-
     - \-
     - lead over
   * - r55b
     - 29.66
     - 2.560
     - 0.750 to 0.891
     - 0.416
     - 0.249
     - \-
     - \-
     - \-
     - met, 1 ps of slew to spare
   * - r56a
     - \-
     - 2.613
     - 0.786 to 0.863
     - 0.504
     - 0.262
     - \-
     - \-
     - \-
     - slew over
   * - r57a
     - 28.99
     - 2.572
     - 0.784 to 0.856
     - 0.480
     - 0.233
     - 0.266
     - 0.682 to 0.738
     - 155.53
     - power over
   * - r57b
     - 28.06
     - 2.583
     - 0.791 to 0.869
     - 0.475
     - 0.235
     - 0.259
     - 0.680 to 0.736
     - 154.79
     - met, skew aim missed
   * - r58
     - 27.68
     - 2.564
     - 0.818 to 0.870
     - 0.423
     - 0.239
     - 0.276
     - 0.685 to 0.732
     - 154.27
     - kept

On the final layout with the sign-off's typical extraction,
``scripts/clock_power.tcl`` priced the trees at 33.74 mW for r48, 28.33 mW for
r57a, 27.50 mW for r57b and 27.02 mW for r58. Summed over the same cells, the
sign-off's own power report gives the trees 33.64 mW of 161.44 mW in r48 and
26.92 mW of 154.27 mW in r58 (release 1.1: 23.8 mW of 150.9 mW). Setup and hold from ``signoff run --only
slack,electrical``: r57b +0.357 and +0.128 ns, r58 +0.350 and +0.134 ns.

Weaknesses
----------

- The sizing judges each step on placement estimates. The repair on the
  global routes then sizes up about a hundred cells whose routes came out
  longer, and the worst slew on the maximum rules is set by a trunk pin
  (``clock_trunk_tap_2_1_buffer/A``, 0.239 ns), which none of these steps
  touch.
- The sign-off's skew at slow rose from 0.253 ns (r48) to 0.276 ns, within
  its 0.3 ns aim with 24 ps to spare.
- The branch buffers of the engine groups are now ``sg13g2_buf_8`` and
  ``sg13g2_buf_4``. Their lead follows the maximum rules more closely, but a
  chip that loads their SRAM clock pins differently would move it more than
  before.
