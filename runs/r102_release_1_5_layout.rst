Runs r102 to r106: the first layouts of release 1.5
===================================================

Release 1.5 carries the exponent field and the two mends in its own sources,
so its layout comes from the block's own flow rather than from an ECO. Each
run below is ``make final`` in a build folder of its own in the working tree,
on 8 threads (r104 on 7), with ``signoff run --only
parasitics,slack,electrical`` on the result. Run r102 had the first ring
port mend (the flag kept through a ring reset); runs r103 and r104 have the
final ring port.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - run
     - sign-off setup at slow, hold at fast
     - flow's setup, hold
     - maximum rules: func setup, pins over the limit
     - least rules: hold at fast
     - flow change that followed
   * - r102
     - +0.230 ns, +0.126 ns
     - +0.242 ns, +0.126 ns
     - -1.853 ns, 0
     - +0.120 ns
     - read registers at their memory pins
   * - r103
     - +0.391 ns, +0.129 ns
     - +0.398 ns, +0.129 ns
     - -2.150 ns, 1 (a clock pin at 0.27 ns)
     - +0.093 ns
     - ring trunk repeaters at most 550 um apart
   * - r104
     - +0.330 ns, +0.128 ns
     - +0.286 ns, +0.128 ns
     - -2.046 ns, 7 (one net at 0.61 ns)
     - +0.111 ns
     - a fourth slew round
   * - r104, fourth round
     - not run
     - +0.286 ns, +0.128 ns
     - -2.046 ns, 0
     - +0.111 ns
     - (run r105 rebuilt this layout and stopped at the memory clock lead)
   * - r106
     - +0.328 ns, +0.128 ns
     - +0.309 ns, +0.127 ns
     - -2.122 ns, 0
     - +0.100 ns
     -

Release 1.3's layout gives +0.370 ns and +0.134 ns at sign-off (run r90),
+0.299 ns on the flow's extraction, and -2.185 ns in func on the maximum
rules.

Read register far from its SRAM
-------------------------------

Run r102's worst setup at sign-off was a read of slot SRAM 1::

    setup/func/slow_1p08V_125C  0.23002 ns, u_slot_buffer.u_sram_1.u_macro/A_DOUT[12]
                                to u_slot_buffer.u_sram_1.rdata[12]$_DFF_P_/D
      1.2535 ^ u_slot_buffer.u_sram_1.u_macro/A_CLK
      6.8722 ^ u_slot_buffer.u_sram_1.u_macro/A_DOUT[12]
      6.9542 v rebuffer23877/Y (sg13g2_inv_8)
      7.0428 ^ rebuffer23878/Y (sg13g2_inv_16)
      7.7745 ^ u_slot_buffer.u_sram_1.rdata[12]$_DFF_P_/CLK

The SRAM's clock to output takes 5.62 ns. The register stood at (1,440,
433) um, 430 um from the SRAM, where release 1.3 had it at (1,157, 641) um,
and its leaf put its clock only 0.42 ns after the SRAM's. Placement times the
read with the tree's mean SRAM lead of 0.75 ns (``flow/place.tcl``), so it
saw room and let the register's other loads pull it away. The flow now moves
each of the 218 registers behind an SRAM data output to its pin after the
timing-driven placement, before repair and legalization. Run r103's
placement read +0.466 ns of setup on the placement estimate, as release
1.3's did (+0.470 ns, against +0.321 ns in r102), and its sign-off +0.391 ns.

Ring trunk segment
------------------

Run r103 left one pin over its limit on the maximum rules::

    clock_ring_trunk_3_buffer/A             0.25    0.27   -0.02 (VIOLATED)

The ``clk_ring`` trunk runs from the pin to the centroid of the ring
registers with repeaters at most 650 um apart. The centroid now lies 1,790
um away (release 1.3: 1,592 um), so the three segments were 597 um long
against 531 um. The slew rounds hold clock cells in place and cannot mend
it. The repeaters are now at most 550 um apart, which gives four segments of
448 um here, and run r104 has no clock pin over 0.25 ns.

Residual net after the third slew round
---------------------------------------

Run r104's third slew round started from 35 pins over the limit and its new
routes left one net just over it::

    rebuffer27209/Y                         0.60    0.61   -0.01 (VIOLATED)

with its six loads. A fourth round, in a session of its own, now takes what
the third leaves. Its first try read setup -0.357 ns: ``flow_open`` did not
count the new stage ``slews_3`` as behind the tree, so the round timed hold
on ideal clocks, found 262 endpoints and inserted 83 hold buffers. With
``slews_3`` on the list, the round found 3 slew violations, inserted 3 hold
buffers and left no pin over the limit, with setup and hold unchanged.

Memory clock lead on the maximum rules
--------------------------------------

Run r105 was ``make signoff RUN=r105 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``a320ff3``, with ``HOME`` unset. It rebuilt run r104's
layout byte for byte (final DEF ``784053bd7df2``, on 8 threads where r104
had 7), passed the floorplan, scan, four-state, equivalence and clock checks
on the sign-off's parasitics, and stopped at ``check-clocks-max``::

    FAIL  memory clock lead 0.863 to 0.941 ns, outside 0.6 to 0.9 ns, func slow
      g_engine[1].u_engine.u_sram.u_macro/A_CLK   1.178   1.302   0.941

On the sign-off's parasitics the same SRAM led by 0.742 ns. The engine
groups lead by about 0.2 ns more on the maximum rules than on the fit, and
the tree had set engine 1 at 0.705 ns on the fit and 0.907 ns on the
maximum rules' estimate, with no room on the fit for a 0.13 ns delay cell
(aim 0.64 ns). The tree now has a finer step, a pair of ``sg13g2_inv_4``
(about 0.07 ns), and a lower aim of 0.62 ns on the fit, since the sign-off's
extraction read every group's lead 0.008 to 0.057 ns above the estimate.
``check-slack-rules`` on the same layout (in the working tree) also found
15 register clock pins at 0.253 to 0.254 ns on the maximum rules, on two
leaf nets.

In run r106 both engine groups took a pair (0.627 and 0.629 ns on the fit,
0.813 and 0.819 ns on the estimate; 0.802 and 0.831 ns on the routed wires),
but slot SRAMs 2 and 3 read 0.916 ns on the routed wires where the estimate
gave 0.784 ns. The fourth slew round now times every memory group on both
extractions of the routed wires and puts a pair or a delay cell in front of
a branch over 0.87 ns on the maximum rules, and steps up each clock cell
whose net has a pin over 0.24 ns. On run r106 it gave both slot groups a
pair and sized 4 clock cells::

    slews: memory group slot_1 leads by 0.782 ns on the sign-off-like extraction and 0.916 ns on the maximum rules
    slews: memory group slot_1 delayed on the routed wires
    slews: 4 clock cells sized up
    PASS  memory clock lead 0.754 to 0.831 ns, within 0.6 to 0.9 ns, func slow
    PASS  0 pins over their transition limit in func at slow on the maximum rules

Run r106's final DEF begins ``776f1a7ce8c1``. Its sign-off setup is
+0.328 ns, on a read of engine 1's SRAM, and hold +0.128 ns. Run r107 is its
release run from a clean checkout.
