Runs r88 to r92: the ring crossing's hold delay, and release 1.3 from clean checkouts
======================================================================================

Release 1.3 left two rows in signoff/pending: setup at slow on the kit's
maximum rules, -2.188 ns in ``func`` and -0.327 ns in ``shift`` (run r83).
These runs sign off the layout of commit ``efbfd74`` from a fresh checkout,
find the cause of the ``shift`` miss in its path, move it out in the first
timing ECO and sign off the new layout from clean checkouts. Every flow ran
on cores 0 to 7 with 8 threads.

Run r88: release 1.3 as first signed off
----------------------------------------

``make signoff RUN=r88 SIGNOFF_FLAGS=--release`` from a fresh clean checkout
of ``5b1d954``, started with ``HOME`` unset, rebuilt the block from
synthesis (final DEF SHA-256 ``3333f870082f``, run r83's), passed every
project check, built the hand-off folder and gave SIGNOFF PASS in 51
minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup at slow was +0.372 ns, hold at fast +0.134 ns and power 157.1 mW, as in
runs r85 to r87. This is the run that release 1.3's note still lacked.

The ``shift`` miss on the maximum rules
---------------------------------------

The worst ``shift`` path at slow on the maximum rules of run r83, read with
the routed wires extracted on those rules (``report_checks`` with fanout,
load and slew), starts at the ring port's data register and spends 2.7 ns
in four delay cells before it reaches the crossing's logic::

    u_ring_port.ring_data[6]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   0.390   0.390
    hold33467/X (sg13g2_dlygate4sd3_1)                        0.644   1.036
    hold33468/X (sg13g2_dlygate4sd3_1)                        0.673   1.709
    hold33469/X (sg13g2_dlygate4sd3_1)                        0.645   2.355
    hold33470/X (sg13g2_dlygate4sd3_1)                        0.726   3.081
    rebuffer4230/Y (sg13g2_inv_1)                             0.427   3.509
    ...
    u_config_registers.staged_midamble[0][70]$_DFFE_PP0P_/D           6.105
    max_delay 6.104, library setup 0.326, slack -0.327

The crossing from ``clk_ring`` into ``clk_core`` has no hold check, so the
delay cells were not there for it. At fast, the chain's end net holds
``u_ring_port.ring_data[5]``'s scan input (chain 15, hold slack +0.232 ns
behind 0.99 ns of delay, against ``clk_ring``'s hold uncertainty of 1.0 ns)
and ``rebuffer4230``, whose tree reaches 61 staging registers of
``clk_core`` and one register of ``clk_ring``: ``ring_data[6]``'s own D pin
through its enable's feedback, which needs the delay too. The hold repair
after the tree put one chain behind the register for both, and so in front
of the crossing.

A survey of run r83's routed database found 223 chains of hold cells behind
a cell's output, and six loads on them whose endpoints lie in more than one
group. Two reach registers of both clocks: ``rebuffer4230`` behind
``ring_data[6]`` and ``_100074_`` behind ``ring_data[2]``. Three, behind
``u_slot_buffer.write_chip_data``, reach a ``clk_core`` register and the
SRAMs' pins, which have no register clock pin and count as the driver's own
clock. One, ``rebuffer4247``, follows a chain that starts at a gate
(``_101666_``), not a register, reaching three ``clk_core`` and two
``clk_ring`` registers; the move leaves such chains alone, and the crossing
behind it keeps more slack than +0.212 ns on the maximum rules.

Run r89: the loads ahead of the chains
--------------------------------------

The first timing ECO now moves each load on a chain of hold cells that
reaches a register of another clock onto the register's own net, ahead of
the chain, and puts a copy of the chain's cells in front of each pin of the
register's own clock that the load also reaches (flow/hold_branches.tcl,
commit ``1d3b311``). It moved the two loads and copied four
``sg13g2_dlygate4sd3_1`` in front of ``ring_data[6]``'s and
``ring_data[2]``'s D pins; the ECO's hold repair and the later stages then
ran as before. Placement, the tree and global routing are release 1.2's,
byte for byte as in run r83.

.. list-table:: Run r83 against run r89
   :header-rows: 1

   * - figure
     - r83
     - r89
   * - setup at slow on the maximum rules, ``func`` / ``shift``
     - -2.188 / -0.327 ns
     - -2.185 / +0.212 ns
   * - worst ``shift`` crossing on the maximum rules
     - ``ring_data[6]`` to ``staged_midamble[0][70]``, -0.327 ns
     - ``ring_addr[7]`` to ``staged_gain[1][18]``, +0.212 ns (``staged_midamble[0][70]`` +1.27 ns)
   * - hold at fast on the least rules
     - +0.124 ns
     - +0.124 ns
   * - pins over 0.6 ns at slow on the maximum rules; worst data slew there
     - 0; 0.570 ns
     - 0; 0.575 ns
   * - setup / hold, the flow's sign-off-like extraction, after the slew ECO
     - +0.305 / +0.134 ns
     - +0.299 / +0.134 ns
   * - clock at slow, maximum rules: latest, skew, lead, slew
     - 2.562, 0.422, 0.816 to 0.866, 0.233 ns
     - 2.563, 0.424, 0.816 to 0.866, 0.233 ns
   * - clock at slow, sign-off's parasitics: latest, skew, lead
     - 1.995, 0.278, 0.685 to 0.732 ns
     - 1.994, 0.277, 0.685 to 0.732 ns

The worst data slew was read with the limit set to 0.5 ns, so that the
report lists every pin above it. The same run passed ``make equiv``,
``check-scan``, ``check-four-state``, ``check-clocks``,
``check-clocks-max``, ``check-outline``, ``check-stack`` and
``check-floorplan``. ``signoff/pending`` keeps the ``func`` row with r89's
figure and loses the ``shift`` row.

The long nets were counted over the routed wires of the final database
(signal nets whose wire is longer than 700 um, by their driver's cell): 504
on run r89's layout, 179 behind an ``sg13g2_buf_4`` or ``sg13g2_inv_4`` and
3 behind weaker cells, against 503, 177 and 3 on run r83's.

Run r90: the record
-------------------

``make signoff RUN=r90 SIGNOFF_FLAGS=--record`` from a clean checkout of
``1d3b311``, started with ``HOME`` unset, rebuilt run r89's layout byte for
byte (final DEF SHA-256 ``8a199e458001``), passed every project check, built
the hand-off folder and gave SIGNOFF PASS with the kit's extra DRC rules in
86 minutes::

    PASS  drc          3 of 3 items passed, 4174 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dowitcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ``make check-slack-rules`` lines::

    OPEN  setup -2.185 ns in func at slow on the maximum rules, at least 0 (listed as slack_rules_setup_func in the pending list)
    PASS  0 pins over their transition limit in func at slow on the maximum rules
    PASS  hold 0.124 ns in func at fast on the least rules, at least 0.05
    PASS  setup 0.212 ns in shift at slow on the maximum rules, at least 0
    PASS  0 pins over their transition limit in shift at slow on the maximum rules
    PASS  hold 0.124 ns in shift at fast on the least rules, at least 0.05

The record changed in four figures against run r86's: cell area 2,425,025 to
2,425,190 um2, power 157.096 to 157.105 mW, setup slack +0.3718 to +0.3705
ns and wire length 7,470,260 to 7,470,910 um (commit ``fe3b2ab``).

Run r91: CI
-----------

``.ci/run`` from a fresh clean checkout of ``fe3b2ab``, with ``HOME`` unset,
passed in 17 min 50 s (1,070 s), rebuilding run r89's layout byte for byte.
Nothing else ran on the machine but two probes of about a minute each on
cores 12 to 14 (the long-net counts above), beside the function checks on
cores 8 to 14. Run r84 took 22 min 28 s on run r83's flow.

Run r92: the release
--------------------

In run r91's checkout, ``make signoff RUN=r92 SIGNOFF_FLAGS=--release`` kept
the CI's build, passed every project check, built the hand-off folder and
gave SIGNOFF PASS in 35 minutes::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (r58, r59, r64, r65)
     - 1.3 first (r83 to r88)
     - 1.3 (r89 to r92)
   * - setup at slow, hold at fast (sign-off)
     - +0.350 / +0.134 ns
     - +0.372 / +0.134 ns
     - +0.370 / +0.134 ns
   * - worst data slew at slow, sign-off's parasitics
     - 1.555 ns (the flow's reading)
     - 0.409 ns
     - 0.409 ns
   * - pins over 0.6 ns, slow, maximum rules; worst data slew there
     - 34,124; 3.852 ns
     - 0; 0.570 ns
     - 0; 0.575 ns
   * - setup at slow on the maximum rules, ``func`` / ``shift``
     - -4.870 / -1.096 ns
     - -2.188 / -0.327 ns
     - -2.185 / +0.212 ns
   * - hold at fast, least rules
     - +0.117 ns
     - +0.124 ns
     - +0.124 ns
   * - clock at slow, maximum rules: latest, skew, lead, slew
     - 2.564, 0.423, 0.818 to 0.870, 0.239 ns
     - 2.562, 0.422, 0.816 to 0.866, 0.233 ns
     - 2.563, 0.424, 0.816 to 0.866, 0.233 ns
   * - clock at slow, sign-off's parasitics: latest, skew, lead
     - 1.992, 0.276, 0.685 to 0.732 ns
     - 1.995, 0.278, 0.685 to 0.732 ns
     - 1.994, 0.277, 0.685 to 0.732 ns
   * - power, clock trees, the electrical repairs' buffers
     - 154.3, 26.9, 0.3 mW
     - 157.1, 26.9, 7.1 mW
     - 157.1, 26.9, 7.1 mW
   * - cells placed, cell area
     - 130,571, 2,335,790 um2
     - 137,751, 2,425,025 um2
     - 137,749, 2,425,190 um2
   * - abutment: least setup at slow, least hold at fast
     - 2.022, 0.490 ns
     - 1.982, 0.486 ns
     - 1.980, 0.486 ns
   * - views against the routed block
     - within 0.29%
     - within 0.73%
     - within 0.73%
   * - CI from a clean checkout
     - 18 min 34 s (r67)
     - 22 min 28 s (r84)
     - 17 min 50 s (r91)

The buffers of the electrical repairs (7,542 cells named by the repair) are
summed from the sign-off's power of each instance in run r90; the clock
trees' figure is the sign-off's ``clock_power_mw``, 26.95 mW.
