Runs r31 to r38: an H-tree trunk, judged on the maximum rules
==============================================================

Release 1.1's clock met its limits on the sign-off's parasitics only. Runs
r31 to r38 built the distribution of the specification's clock section (an
H-tree trunk to 16 taps, clock gates copied into the tap regions, memory
branches on the tap roots) and judged each change at slow on the kit's
maximum extraction rules with ``make check-clocks-max``, after the flow's own
clock figures at CTS. Each run took about four minutes from placement to the
final database and 15 s for the check. Run r34 became the base of the next
step (runs r40 to r44); the others were dropped.

The check on the 1.1 layout
---------------------------

``make check-clocks-max CLOCK_MAX_DATABASE=`` the 1.1 layout of run r28, with
the 0.25 ns clock transition limit in the constraints, fails in both modes on
all four limits::

    FAIL  clk_core: 11203 registers over the insertion delay limit of 2.7 ns, latest 3.251 ns at u_slot_buffer.u_sram_1.rdata[38]$_DFF_P_/CLK, func slow
    FAIL  clk_core: skew over registers 0.815 ns, over the limit of 0.6 ns, func slow
    FAIL  memory clock lead 0.908 to 0.996 ns, outside 0.6 to 0.9 ns, func slow
    FAIL  378 clock tree pins over the constraints' clock-path limit 0.25 0.25 ns and the Liberty's, func slow
      over the clock-path limit: clock_trunk_split_buffer/A        0.261
    mode  corner  clock      regs  first latest   skew lead_lo lead_hi   slew verdict
    func  slow    clk_core  20735  2.395  3.251  0.815  0.908  0.996  0.725 miss
    shift slow    clk_core  20735  2.395  3.251  0.815  0.908  0.996  0.725 miss

Before routing
--------------

Two structures were dropped at CTS, on the flow's estimates, before any was
routed:

- A trunk of ``sg13g2_buf_16`` with a buffer at each tap put the taps' inputs
  at 1.02 ns at slow and the latest register at 3.0 ns on the fitted values
  (3.6 ns on the maximum rules' values). Inverters take 0.04 to 0.11 ns a
  stage against 0.12 to 0.18 ns, and the tree builder's own root buffer can
  serve as the tap, so the trunk became six ``sg13g2_inv_16`` stages.
- Clock gates on a tap of their own beside each register tap put the gated
  registers 0.9 ns after the others, since the builder made four levels for
  a handful of gates, and 91 balance cells were needed. The gates went back
  onto the register taps.

Routed trials
-------------

All figures at slow on the kit's maximum rules (``make check-clocks-max``);
the sign-off's parasitics (``make check-clocks``) where given.

.. list-table::
   :header-rows: 1
   :widths: 7 37 12 10 14 10 10

   * - run
     - change
     - latest register
     - skew
     - SRAM lead
     - worst slew
     - kept
   * - 1.1
     - three taps, one tree each (run r28)
     - 3.251
     - 0.815
     - 0.908 to 0.996
     - 0.725
     -
   * - r31
     - inverter H-tree, 16 taps, gates copied per region, memory branches on tap roots
     - 2.650
     - 0.475
     - 0.752 to 0.890
     - 0.305
     - base
   * - r32
     - gates beside their tree roots, branch buffers ``sg13g2_buf_16``, edge repair at 0.20 ns, the transition limit in the constraints
     - 2.784
     - 0.537
     - 0.799 to 0.842
     - 0.360
     - yes
   * - r33
     - no two tree cells more than 400 um apart
     - 2.612
     - 0.407
     - 0.746 to 0.947
     - 0.240
     - yes
   * - r34
     - memory delay cells trim a lead of 0.949 ns (aim 0.62 ns, step 0.13 ns)
     - 2.635
     - 0.454
     - 0.763 to 0.839
     - 0.262
     - yes
   * - r35
     - edge repair aim 0.15 ns
     - 2.703
     - 0.553
     - 0.758 to 0.840
     - 0.288
     - dropped
   * - r36
     - edge repair before the tap balance
     - 2.690
     - 0.503
     - 0.756 to 0.831
     - 0.254
     - dropped
   * - r37
     - split the nets of the largest tree cells
     - 2.724
     - 0.538
     - 0.741 to 0.802
     - 0.353
     - dropped
   * - r38
     - no two tree cells more than 350 um apart
     - 2.840
     - 0.536
     - 0.739 to 0.801
     - 0.210
     - dropped

On the sign-off's parasitics r31 gave 2.157 ns, skew 0.427 ns and a lead of
0.693 to 0.765 ns, and r32 2.120 ns, 0.336 ns and 0.679 to 0.757 ns.

What each run showed
--------------------

r31. Ten nets had a pin over 0.22 ns. A ``sg13g2_buf_8`` drove 776 um in tap
(5W/8, 5H/8), a leaf cell sized down to ``sg13g2_buf_4`` drove one gate 563 um
away (the sizing counted the gate as a register), two gates drove their
subtree's root 74 and 85 um away, and a branch ``sg13g2_buf_8`` drove 483 um
to two SRAMs. Two trials of the router's own tree repair on this routed
layout were dropped: judged on the sign-off's rules it cut their skew from
0.435 to 0.266 ns but took the maximum rules' latest register from 2.650 to
2.745 ns; judged on the maximum rules it left their skew at 0.470 ns and the
latest register at 2.694 ns.

r32. The fixes of r31 held, but the latest register moved to 2.784 ns: a tree
in tap (5W/8, 5H/8) had nets of 808 and 1,111 um that wound round the slot
buffer SRAMs, with a stage of 0.34 ns.

r33 and r34. The bound on the distance between tree cells cut that tree's
nets, and the lead of engine 0 (0.947 ns) came down once a delay cell could be
taken with 0.13 ns of room. One pin stayed over the limit::

    OPEN  1 clock tree pins over the constraints' clock-path limit 0.25 0.25 ns and the Liberty's, worst 0.262 ns at clkbuf_leaf_31_clock_trunk_tap_2_2/A
    net clknet_5_4__f_clock_trunk_tap_2_2: sg13g2_buf_16, 5 loads, 813 um; four loads in the channel between slot buffers 2 and 3 at 0.146 to 0.167 ns,
        one in the midline gap at 0.262 ns

r35 to r38. Each aimed at that pin without knowing why it was slow. A lower
edge aim sized up 65 cells after the balance and spread the registers; the
repair ahead of the balance, the split nets and a tighter bound each added
stages or long input nets. The cause was a tree net with loads on both sides
of an SRAM, which the estimates do not see; runs r40 to r44 removed it.

Not run
-------

None of these layouts went through the whole sign-off. Run r39 took r34's
layout from a clean checkout and stopped at the project's equivalence proof.
