Runs r68 to r87: data paths on the kit's maximum rules
======================================================

Release 1.2 closed its data paths on the sign-off's parasitics only. Its
constraints set no data transition limit, placement repaired with no bound on
wire length, and nothing judged the routed wires on the kit's maximum
extraction rules, which the specification names as the worst case a chip may
time the block with. These runs add the limit of 0.6 ns, the 700 um bound and
a slew ECO on those rules (specification, data path electrical rules), and
try three ways of closing setup on them. Every trial ran the full flow on
cores 0 to 7 with 8 threads (r81 on cores 8 to 14 with 7). Runs r69 to r81
start from the netlist that synthesis makes with the limit in the layout's
constraints (112,052 cells against 111,622); runs r82 and r83 from release
1.2's netlist.

Run r68: release 1.2 on the kit's rules
---------------------------------------

r58's final database was extracted with each of the kit's three rule files
and compared with the sign-off's SPEF of r65, net by net over all 130,961
nets:

.. list-table::
   :header-rows: 1

   * - rules
     - wire capacitance
     - against the sign-off's
     - setup at slow, ``func``
   * - sign-off, typical
     - 1,034.2 pF
     - 1
     -
   * - sign-off, slow
     - 1,158.3 pF
     - 1.12
     - +0.349 ns
   * - kit's least rules
     - 2,346.3 pF
     - 2.27 of typical
     - -2.924 ns
   * - kit's nominal rules
     - 2,669.8 pF
     - 2.58 of typical
     - -3.913 ns
   * - kit's maximum rules
     - 2,981.9 pF
     - 2.57 of slow (2.55 to 2.72 in every class of net)
     - -4.870 ns

The kit's rule files spread by about 12% among themselves, and all three lie
more than twice above the sign-off's extraction. On the maximum rules 34,124
pins (7,652 drivers) switch slower than 0.6 ns and 374 slower than 2.5 ns;
the worst is 3.852 ns at ``_104751_/B``. On the sign-off's own parasitics the
worst data pin is at 1.555 ns (``rebuffer7590/A``).

The new ``make check-slack-rules`` was then run on r58's database with
``SLACK_RULES_DATABASE=``, before the pending list held any row. It failed in
both modes::

    slack: func slow setup worst -4.870 ns
        -4.870  g_engine[0].u_engine.tap_valid$_DFF_PP0_/Q -> u_detector.tap_data[10]$_DFF_P_/D
        -4.849  g_engine[0].u_engine.tap_valid$_DFF_PP0_/Q -> u_record_merge.tap_data[10]$_DFF_P_/D
        -3.322  u_slot_buffer.data_select[0]$_DFF_P_/Q -> u_slot_sequencer.y_next[7]$_DFFE_PP_/D
    FAIL  setup -4.870 ns in func at slow on the maximum rules, at least 0
      slew _104751_/B 3.852 ns, limit 0.600 ns
    FAIL  34124 pins over their transition limit in func at slow on the maximum rules
    PASS  hold 0.117 ns in func at fast on the least rules, at least 0.05
    slack: shift slow setup worst -1.096 ns
        -1.096  u_ring_port.ring_data[6]$_DFFE_PP_/Q -> u_config_registers.staged_midamble[0][70]$_DFFE_PP0P_/D
    FAIL  setup -1.096 ns in shift at slow on the maximum rules, at least 0
    FAIL  34255 pins over their transition limit in shift at slow on the maximum rules
    PASS  hold 0.117 ns in shift at fast on the least rules, at least 0.05

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 22

   * - run
     - flow
     - placement
     - final
     - max-rule setup
     - result
   * - r69
     - setup and electrical repair on the maximum rules' values (slow corner) at placement, behind the tree, on the global routes and in the routed ECO
     - 68.4%
     - not measured
     - -0.739 ns
     - dropped: latest register 2.795 ns on the maximum rules (limit 2.7), SRAM lead 0.569 ns, overflow 34, sign-off-like setup +0.059 ns, 6 pins over
   * - r70
     - electrical repair on the maximum rules' values at placement, behind the tree and on the global routes; setup on the fitted values
     - 62.1%
     -
     - -2.613 ns
     - dropped: 2,075 pins over after routing, mostly hold and slew buffers added after the last repair; sign-off-like setup +0.210 ns
   * - r71
     - r70 with the electrical repair again after each setup repair, and a slew ECO after the timing ECO
     - 63.4%
     - 65.9%
     - -2.054 ns
     - dropped on area: 148,623 cells; 14 pins over
   * - r72
     - electrical repair on the maximum rules only on the global routes, and the slew ECO
     - 62.0%
     - 66.0%
     - -2.295 ns
     - dropped on area: the repair on the global routes took 8,798 buffers and 12,355 resizes for 1,188 pins over; 160.05 mW (r72b)
   * - r73
     - electrical repair on the maximum rules in the slew ECO alone, no margin
     - 62.0%
     - 64.1%
     - -2.60 ns
     - 133 pins over after the ECO's routes, up to 0.66 ns
   * - r74
     - r73 with 10% of the limit in hand
     - 62.0%
     - 64.3%
     - -2.614 ns
     - 13 pins over; sign-off (r74b): 81 pins over 0.6 ns behind tie cells, setup +0.2395 ns, clocks pass, 157.98 mW
   * - r75
     - r74 with the tie trees sized for their load
     - 62.0%
     -
     - -2.594 ns
     - sign-off electrical and slack pass (r75b), setup +0.2415 ns; 11 pins over on the maximum rules
   * - r76
     - the slew ECO in two rounds, 10% in hand
     - 62.0%
     - 64.39%
     - -2.598 ns
     - 0 pins over
   * - r77
     - two rounds, 5% in hand
     - 62.0%
     - 64.22%
     - -2.602 ns
     - 0 pins over; committed as 7f71d7d, dropped after r79
   * - r78
     - two rounds, none in hand
     - 62.0%
     - 64.09%
     - -2.604 ns
     - dropped: 4 pins over

r69 shows what setup on the maximum rules costs. Repaired on them at every
step, the block needed 6.9% more cell area at placement alone, the placed
density pushed the clock tree past its latency limit on those rules, and
setup still missed by 0.739 ns. The worst paths, the RLS engines' arithmetic
(``cycle`` to ``left``, ``u_reciprocal`` to ``left``), are deep logic whose
every stage carries 2.57 times the wire there; only a pipeline stage in the
RTL could close them. The shift miss is the ring crossing into the
configuration registers, bounded at 6.1035 ns. Both stand in
``signoff/pending`` with r77's figures.

The area went where the electrical repair met the global routes. There it
also buffers nets that only come near a limit, for what routing may add
(9,521 such nets in r72), so it was moved after routing, where the wires are
known (r73). The sign-off's electrical check then found 81 pins at 0.80 ns
behind tie cells (r74b)::

    fail slew/func/slow_1p08V_125C: 81 pins over; worst u_slot_buffer.u_sram_3.rdata[26]$_DFF_P_/RESET_B 0.8056 ns (at most 0.6)

The registers without a reset have their ``RESET_B`` tied high through
trees of up to 40 buffers and inverters behind a tie cell, 3,317 cells in
all. The timer holds these nets constant and gives them no edge, so neither
the repair nor ``check-slack-rules`` sees them; the sign-off times each
cell by its load. The slew ECO now sizes those cells from the slow
Liberty's tables (452 cells in the first round, 17 in the second), and the
sign-off's electrical check passed (r75b).

Run r79: the clock on the new placement
---------------------------------------

``.ci/run`` from a clean checkout of ``7f71d7d`` (r77's flow), with ``HOME``
unset, alone on the machine, failed after 886 s in ``make check-clocks-max``::

    FAIL  memory clock lead 0.758 to 0.928 ns, outside 0.6 to 0.9 ns, func slow
    func  slow    clk_core  20735  2.223  2.667  0.423  0.758  0.928  0.238 miss

Engine 0's SRAM led by 0.928 ns on the maximum rules. On the sign-off's
parasitics its skew at slow was 0.316 ns, over the release's aim of 0.3 ns.
Release 1.2's tree meets the lead limit there with 30 ps to spare, and its
sizes were chosen on its own placement. Two more placements were tried, each
from the same scripts:

.. list-table:: The clock at slow on the maximum rules, in ns
   :header-rows: 1

   * - run
     - placement
     - latest
     - skew
     - lead
     - slew
     - verdict
   * - r58 (1.2)
     - release 1.2
     - 2.564
     - 0.423
     - 0.818 to 0.870
     - 0.239
     - met
   * - r79
     - limit held by the placer and its repairs, 700 um bound
     - 2.667
     - 0.423
     - 0.758 to 0.928
     - 0.238
     - lead over
   * - r80
     - the placer's own repair on the Liberty's limit, 700 um bound
     - 2.705
     - 0.450
     - 0.765 to 0.868
     - 0.249
     - latest register over
   * - r81
     - the placer's own repair on the Liberty's limit, no bound
     - 2.499
     - 0.439
     - 0.792 to 0.942
     - 0.228
     - lead over

So the layout's constraints went back to release 1.2's, with the limit in
the modes' constraints (``constraints/transition.sdc``) for the sign-off and
the views, and placement, the tree, global routing and the timing ECO
rebuilt 1.2's databases byte for byte (placed, tree and ECO DEF alike,
run r82). The slew ECO then met the limit after routing, with the cells on
clock nets held in place.

Run r82 showed what the slew ECO costs the sign-off's setup on 1.2's
layout, where 34,296 pins start over the limit:

.. list-table:: The flow's sign-off-like setup at slow, run r82
   :header-rows: 1

   * - stage
     - pins over on the maximum rules
     - setup
   * - timing ECO
     - 34,296
     - +0.284 ns
   * - slew ECO, first round
     - 77
     - +0.103 ns
   * - second round
     - 10
     - -0.004 ns
   * - second timing ECO, 0.3 ns in hand
     - 25
     - +0.302 ns
   * - third round
     - 0
     - +0.236 ns

The first rounds put buffers into the reset tree's chains, which are slow
nets on the maximum rules, and the recovery check of
``u_slot_sequencer.win_valid`` fell to -0.004 ns. The second timing ECO won
it back, and the third round's 25 pins took 0.066 ns off
``u_config_registers.cell_enable[0]`` to ``u_error_combiner.residual_q_q``.
Run r83 gives the second timing ECO 0.15 ns more in hand. It reached
+0.316 ns, and the third round left +0.305 ns.

Release candidate, run r83
--------------------------

.. list-table:: Release 1.2 (r58, r59) against run r83
   :header-rows: 1

   * - figure
     - 1.2
     - r83
   * - pins over 0.6 ns, slow, maximum rules
     - 34,124
     - 0
   * - worst data slew, slow, maximum rules
     - 3.852 ns
     - 0.570 ns
   * - worst data slew, slow, sign-off's parasitics
     - 1.555 ns (flow's reading)
     - 0.409 ns (sign-off, r85)
   * - setup at slow, maximum rules, ``func`` / ``shift``
     - -4.870 / -1.096 ns
     - -2.188 / -0.327 ns
   * - hold at fast, least rules
     - +0.117 ns
     - +0.124 ns
   * - clock at slow, maximum rules: latest, skew, lead, slew
     - 2.564, 0.423, 0.818 to 0.870, 0.239 ns
     - 2.562, 0.422, 0.816 to 0.866, 0.233 ns
   * - setup / hold, the flow's sign-off-like extraction
     - +0.284 / +0.134 ns
     - +0.305 / +0.134 ns
   * - cells without fill
     - 130,571
     - 137,751
   * - cell area
     - 2,335,790 um2
     - 2,425,025 um2
   * - utilization, placement / final
     - 60.6% / 61.9%
     - 60.6% / 63.8%

Runs r69 to r78 are kept as the record of the trials; their flows are in
commit ``7f71d7d`` and the working copies before it.

Run r84
-------

``.ci/run`` from a clean checkout of ``efbfd74`` with ``HOME`` unset, alone
on the machine, passed in 22 min 28 s (1,348 s). A first start stopped when
the disk filled with the trials' builds, which were then removed. The
function checks ran on cores 8 to 14 beside the layout checks, which now
include the slew ECO's stages and ``make check-slack-rules``.

Runs r85 and r86
----------------

In run r84's checkout, ``make signoff RUN=r85 SIGNOFF_FLAGS=--release`` kept
the CI's build, passed every project check and built the hand-off folder. The
sign-off passed 29 checks (setup +0.372 ns, hold +0.134 ns, 157.10 mW, worst
data slew 0.409 ns at slow) and failed one, because the record still held
release 1.2's figures::

    FAIL  record       19 of 20 items passed, 0 s
            fail cell_area_um2: 2.425e+06, recorded as 2.3358e+06 (within 4.67e+04)

``make signoff RUN=r86 SIGNOFF_FLAGS=--record`` in the same checkout then
gave SIGNOFF PASS, 29 passed, with the kit's extra DRC rules, in 80 min 44 s,
and wrote runs/signoff.csv. ``signoff run --release`` against the new record
on that build, with the record committed (``78b1b14``), gave SIGNOFF PASS, 30
passed, in 30 min 49 s (run r87).

Not run
-------

The links between two abutted copies are timed on the views of the
sign-off's extraction only. The placement trials r70 to r72 and r80, r81
were judged on the flow's figures and the clock check, without the
sign-off.
