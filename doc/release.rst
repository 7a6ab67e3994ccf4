Dowitcher-CE releases
=====================

Release 1.5
-----------

Release 1.5 is the sixth hand-off of Dowitcher-CE. It mends two faults of
release 1.4 and lays the block out afresh, with release 1.4's exponent field
now in the sources themselves.

What changed:

- A carrier change performed on the second edge after a closing marker no
  longer relabels the slot. ``slot_buffer`` registers the carrier select that
  its hand-over decision used (``handover_carrier``), and the sequencer takes
  the slot's carrier from it, one edge after the decision instead of two. The
  commit and the slot count were checked for the same fault and need no change
  (design review, F3).
- A ring reset alone no longer performs a write. The ring port's toggle flag
  keeps its value through a ring reset and is cleared only while the core is
  in reset, through the port's synchronizer of the core reset, so no skew
  between the flag's and the reset's crossings matters. The end of a frame is
  registered without a reset and the held frame comes from registers without
  one, so a reset at the completing edge gives the frame whole or not at all
  (review finding F1). The port arms only after it has seen the frame signal
  low following a ring reset, so the rest of a cut frame is never taken
  (review finding F2, also in release 1.4).
- The bench's carrier run sweeps a carrier change over the marker that hands
  a page over, at three ring phases, and ``tb/ring_crossing_tb.sv`` (``make
  check-ring-crossing``, in CI) runs the two units with the ring's crossings
  up to 20 ns apart, a stream of frames across a ring reset and frames cut by
  a reset. Both failed on release 1.4's RTL.
- The interface guide and specification answer nine points on which a reader
  had to guess, among them the bit order of the code bytes, the ring windows
  at a core reset, what a core reset does to records on the ports, and the
  schedule's bounds.
- The layout comes from the block's own flow, with six changes: the
  registers behind SRAM data outputs are placed at their pins, the ring
  clock's repeaters are at most 550 um apart, the memory groups take a pair
  of inverters where a delay cell is too much, and a fourth slew round
  finishes the clock leaves and the memory leads on the routed wires
  (runs/r102_release_1_5_layout.rst). The leaf trim shares its delay cells
  on the branches whose leaves all need them, and the clock's edge repair
  runs once before the tap balance as well, which together take 1.37 mW off
  the workload's power (runs/r110_release_1_5_power.rst).
- Release 1.4's ECO files (``eco/``, ``eco.mk``, ``flow/eco_patch.py``,
  ``flow/functional_eco*.tcl``, ``signoff/dowitcher_eco.toml``) stay in the
  tree outside the build and CI, and run at commit ``ddd2d92``.

What was run
~~~~~~~~~~~~

Runs r102 to r106 were the layout trials in the working tree, and run r105
the first release run, which stopped at the memory clock lead on the
maximum rules (runs/r102_release_1_5_layout.rst). That layout gave 161.0 mW
on the workload (run r107). Runs r110 to r117 found where the power went and
tried six changes to the flow (runs/r110_release_1_5_power.rst); run r115's
is kept. Run r118, ``make signoff RUN=r118 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit ``861fdf1`` with ``HOME`` unset, rebuilt run r115's
layout byte for byte (DEF ``caa37381c389``), passed every project check and
gave SIGNOFF PASS, 29 passed with the kit's extra DRC rules, in 130 minutes.
Run r119, ``signoff run signoff/dowitcher.toml --release`` in a clean
checkout of ``e5042cc`` (which adds run r118's runs/signoff.csv), after
``make final views``, the project's checks and ``make handoff RUN=r119``
there, rebuilt the layout byte for byte and gave SIGNOFF PASS, 30 passed,
its record within 2% of run r118's; at this size the release run leaves the
kit's extra DRC rules out (590 rules, against 862 in run r118). Run r120,
``.ci/run`` from a clean checkout of ``861fdf1`` with
``HOME`` unset, passed in 39 min 18 s beside run r118's sign-off, with the
layout byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r94, r95)
     - release 1.5 (r115, r118)
   * - sign-off
     - 29 passed, ``rtl`` failed as a tool fault (r95 ``--record``)
     - SIGNOFF PASS, 29 passed (r118 ``--record``), 30 passed (r119 ``--release``)
   * - setup slack at slow, hold slack at fast (sign-off)
     - +0.364 ns, +0.137 ns
     - +0.308 ns, +0.127 ns
   * - setup at slow on the maximum rules (func, shift), hold at fast on the least
     - -2.193 ns, +0.212 ns, +0.124 ns
     - -2.048 ns, +0.020 ns, +0.108 ns
   * - pins over 0.6 ns at slow on the maximum rules
     - 0
     - 0
   * - latest register, skew at slow, sign-off's parasitics
     - 1.995 ns, 0.277 ns
     - 2.025 ns, 0.265 ns
   * - latest register, skew, SRAM lead, clock slew at slow, maximum rules
     - 2.588 ns, 0.445 ns, 0.815 to 0.867 ns, 0.237 ns
     - 2.594 ns, 0.452 ns, 0.789 to 0.845 ns, 0.238 ns
   * - power on the workload, clock trees
     - 157.4 mW (+0.16%), 27.0 mW
     - 159.6 mW (+1.6%, open), 27.0 mW
   * - static drop, worst rail
     - 0.051%
     - 0.065%
   * - cell area
     - 2,429,810 um2
     - 2,467,217 um2
   * - two abutted copies: least setup at slow, least hold at fast
     - 1.980 ns, 0.486 ns
     - 2.186 ns, 0.476 ns
   * - models against the routed block
     - within 0.74%
     - within 0.23%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - throughput (bench_slot_cycles)
     - 95,317
     - 95,317
   * - CI from a clean checkout
     - 21 min 46 s (r96), 21 min 32 s (r101)
     - 39 min 18 s beside a sign-off run (r120); not timed alone

Open
~~~~

- Power on the workload, 159.6 mW, 1.6% over release 1.3's 157.1 mW where
  release 1.4's aim was 1% (``power_release_aim``). The first timing ECO's
  buffering step and the slew repair buffers on switching nets hold it
  there; the trials without that step missed the setup aim or the maximum
  rules' row (runs/r110_release_1_5_power.rst).
- Setup at slow on the kit's maximum rules in ``func``, -2.048 ns
  (``slack_rules_setup_func``), on the midamble estimator's unload path,
  with the RLS engines' arithmetic next at -1.833 ns.
- Skew at slow on the kit's maximum rules, 0.452 ns: within the 0.6 ns
  limit, 2 ps over the specification's release aim of 0.45 ns
  (``clocks_max_skew_aim``).
- The bench run that drives eP to a limit of its range
  (``bench_exponent_limit``): no port stimulus takes eP outside -17 to -9.

The weaknesses are in the integration notes (known weaknesses).

Release 1.4
-----------

Release 1.4 is the fifth hand-off of Dowitcher-CE. It puts each engine's
matrix exponent eP in bits 47:40 of every own record's header (interface
guide, records; specification, exponent in the record header), so that the
host can see a cell whose inverse-correlation matrix runs towards the edge of
its exponent range. The change is made as a functional ECO on release 1.3's
routed block (specification, releases and the functional ECO). Release 1.3's
RTL, model, testbench and flow scripts stay as they are, and make still
builds its layout byte for byte (final DEF ``8a199e458001``); release 1.4's
changes are the patches in ``eco/``.

What changed:

- The RTL adds 24 registers: ``tap_exponent[7:0]`` in each engine, which
  loads the engine's exponent register while the tap copy streams, and
  ``tap_exponent[7:0]`` in the record merge, which the header beat takes. No
  port, register of the ring, memory word or schedule step changes, and the
  throughput stays at 95,317 cycles a slot.
- The reference model records eP with each record, and the patched bench
  checks bits 47:40 of every own record of every run against it, and bits
  23:18 and 63:48 against 0. A new run (``+test=exponent_deep``) takes eP to
  -17, the lowest that any port stimulus reached.
- ``make functional-eco`` synthesizes the patched copy with the block's own
  settings, compares its netlist with release 1.3's routed one by simulation
  (``flow/eco_patch.py``), and runs the ECO stage and two slew rounds on
  release 1.3's final database. ``LAYOUT=eco`` points every layout check, the
  views, the hand-off and the sign-off at the ECO'd layout.
- ``signoff/dowitcher_eco.toml`` is the ECO's sign-off configuration, with
  the block's limits under its own name, a ``[frozen]`` table that holds
  release 1.3's ports, pins, pin order, outline, placement and clock tree,
  and the ECO's own goals (cells added, cells moved, nets routed again).
- ``make signoff`` builds and checks both layouts, runs both configurations
  and builds the hand-off folder from the ECO'd layout, with both
  configurations in it. ``make ci`` adds the patched bench and the ECO with
  its router, slack, scan and equivalence checks.
- The README is short again; the known weaknesses moved to the integration
  notes.

What was run
~~~~~~~~~~~~

The ECO's trials are in runs/r94_functional_eco.rst (run r94) and its
sign-off in runs/r95_release_1_4.rst.

``make signoff RUN=r95 SIGNOFF_FLAGS=--record SIGNOFF_LAYOUTS=eco`` from a
clean checkout of commit ``1918410``, started with ``HOME`` unset, rebuilt
release 1.3's layout byte for byte (DEF ``8a199e458001``) and the ECO'd
layout byte for byte as run r94 made it (DEF ``a2e512273edc``), passed every
project check on both layouts, built the hand-off folder from the ECO'd one
and ran the ECO's sign-off configuration with the kit's extra DRC rules in
103 minutes. The sign-off passed 29 checks and failed ``rtl``, which reports
5,575 registers as differing from the patched RTL, among them registers that
the change does not reach. Its own probes and the equivalence proofs find
only the change (signoff/pending, ``dowitcher_eco:rtl``), so the row is a
tool fault and ``make LAYOUT=eco equiv`` stands in. In the same
checkout, ``signoff run signoff/dowitcher.toml --release`` on release 1.3's
unchanged layout gave SIGNOFF PASS, 30 passed, in 32 minutes (run r97). ``--release`` was not run on
release 1.4, because the open ``rtl`` row fails it.

The ``rtl`` check was tried again on the ECO'd layout with the same sign-off
and reported the same 5,575 registers (run r99). The first CI run of release
1.4 stopped on a full disk, so ``.ci/run`` now checks for 25 GB free before it
starts; from a clean checkout of commit ``2f1999e`` it then passed in 22 min
45 s with both layouts byte for byte as before (run r100, with a bound of 30
GB), and again from ``4e29f25`` in 21 min 32 s (run r101, runs/r99_ci_space.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r89 to r92)
     - release 1.4 (r94, r95)
   * - sign-off
     - SIGNOFF PASS (r90 ``--record``, r92 and r97 ``--release``)
     - 29 passed, ``rtl`` failed as a tool fault (r95 ``--record``)
   * - setup slack at slow, hold slack at fast (sign-off)
     - +0.370 ns, +0.134 ns
     - +0.364 ns, +0.137 ns
   * - setup at slow on the maximum rules (func, shift), hold at fast on the least
     - -2.185 ns, +0.212 ns, +0.124 ns
     - -2.193 ns, +0.212 ns, +0.124 ns
   * - pins over 0.6 ns at slow on the maximum rules
     - 0
     - 0
   * - latest register, skew at slow, sign-off's parasitics
     - 1.994 ns, 0.277 ns
     - 1.995 ns, 0.277 ns
   * - latest register, skew, SRAM lead, clock slew at slow, maximum rules
     - 2.563 ns, 0.424 ns, 0.816 to 0.866 ns, 0.233 ns
     - 2.588 ns, 0.445 ns, 0.815 to 0.867 ns, 0.237 ns
   * - power on the workload, clock trees
     - 157.1 mW, 26.9 mW
     - 157.4 mW (+0.16%), 27.0 mW
   * - static drop, worst rail
     - 0.051%
     - 0.051%
   * - cells placed, cell area
     - 137,749, 2,425,190 um2
     - 138,048, 2,429,810 um2
   * - ECO: cells added, removed, resized, moved; nets routed again
     - n/a
     - 314, 15, 0, 0; 627 (sign-off frozen)
   * - two abutted copies: least setup at slow, least hold at fast
     - 1.980 ns, 0.486 ns
     - 1.980 ns, 0.486 ns
   * - models against the routed block
     - within 0.73%
     - within 0.74%
   * - throughput (bench_slot_cycles)
     - 95,317
     - 95,317
   * - CI from a clean checkout
     - 17 min 50 s (r91)
     - 21 min 46 s (r96), 21 min 32 s (r101)

Open
~~~~

- The sign-off's ``rtl`` check on the ECO'd layout (``dowitcher_eco:rtl``,
  a tool fault, with ``make LAYOUT=eco equiv`` standing in), so release 1.4
  is not signed off.
- Setup at slow on the kit's maximum rules in ``func``, -2.193 ns
  (``slack_rules_setup_func``), as in release 1.3.
- The bench run that drives eP to a limit of its range
  (``bench_exponent_limit``): no port stimulus takes eP outside -17 to -9.

The weaknesses of both releases are in the integration notes (known
weaknesses).


Release 1.3
-----------

Release 1.3 is the fourth hand-off of Dowitcher-CE. It keeps release 1.2's
RTL (frozen at commit ``d815cf1``), testbench, outline, floorplan, pins,
power grid, edge and clock distribution, and gives the data paths a
transition limit that they meet on the kit's maximum extraction rules as well
as on the sign-off's parasitics (specification, data path electrical rules).
Placement, the clock tree and global routing rebuild release 1.2's
databases byte for byte; everything that 1.3 adds works on the routed block.
Release 1.3 was first signed off at commit ``efbfd74`` (runs r84 to r88) and
then again at commit ``fe3b2ab`` (runs r90 to r92), whose first timing ECO
also takes the hold delay off the ring crossing. Release 1.2 stays buildable
from commit ``29b7ab9``.

What changed:

- A data transition limit of 0.6 ns, derived in the specification from the
  period, the slow cells' delay tables and the registers' setup against their
  input edge, in ``constraints/transition.sdc``. The constraints of ``func``
  and ``shift`` read it, so the sign-off's electrical check and the views
  hold it at every corner and mode. The layout's own constraints leave it
  out until the slew ECO, because every placement that held it ahead of the
  tree broke a clock limit on the maximum rules (runs r79 to r81).
- A slew ECO on the routed block, in three rounds with a second timing ECO
  between the second and third. Each round times the slow corner on the
  maximum rules' extraction of its routed wires, sizes the trees behind tie
  cells for their load, repairs every pin over its limit with 5% in hand and
  the hold that this takes, and routes the changed nets again, with the
  cells on clock nets held in place. The second timing ECO wins back the
  sign-off's setup that the rounds' buffers cost on the reset tree.
- ``make check-slack-rules`` replaces ``make slack-sensitivity``: at slow on
  the maximum rules it fails on negative setup and on any pin over its
  limit, at fast on the least rules on hold under +0.05 ns. It runs in CI and
  in ``make signoff``. Release 1.2's layout fails it in both modes on setup
  and on 34,124 pins over the limit (runs/r68_data_paths.rst).
- The first timing ECO moves each load on a chain of hold cells behind a
  register that reaches a register of another clock ahead of the chain, and
  copies the chain's cells in front of the pins of the register's own clock
  that the load also reaches (``flow/hold_branches.tcl``). The hold repair
  after the tree had hung the ring port's crossing into the core clock's
  staging registers behind 2.7 ns of delay cells meant for chain 15's scan
  inputs, and the crossing missed its 6.1035 ns bound by 0.327 ns at slow on
  the maximum rules (runs/r88_crossing_hold.rst). It now has +0.212 ns there.
- signoff/pending lists setup at slow on the maximum rules in ``func``,
  which the frozen RTL cannot meet there. Its ``shift`` row of the first
  sign-off went with the ECO above.
- The README is short again, with this note holding the history, and the
  equivalence proof's log excerpt of run r39 stands in tools/logs.

What was run
~~~~~~~~~~~~

The trials are in runs/r68_data_paths.rst (runs r68 to r83) and the crossing's
ECO in runs/r88_crossing_hold.rst (runs r88 to r92).

First sign-off, on run r83's layout (commit ``efbfd74``): ``.ci/run`` passed
from a clean checkout in 22 min 28 s, alone on the machine with ``HOME``
unset (run r84). In that checkout, ``make signoff RUN=r85
SIGNOFF_FLAGS=--release`` passed every project check and built the hand-off
folder; the sign-off passed 29 checks and failed ``record``, whose cell area
was still release 1.2's (2,335,790 um2 against 2,425,025). ``make signoff
RUN=r86 SIGNOFF_FLAGS=--record`` then gave SIGNOFF PASS, 29 passed with the
kit's extra DRC rules, in 80 min 44 s, and wrote the new record.
``signoff run --release`` on that build gave SIGNOFF PASS, 30 passed (run
r87), and ``make signoff RUN=r88 SIGNOFF_FLAGS=--release`` from a fresh clean
checkout of ``5b1d954`` rebuilt the same layout and gave SIGNOFF PASS, 30
passed, in 51 minutes.

Second sign-off, on run r89's layout (commit ``1d3b311``): ``make signoff
RUN=r90 SIGNOFF_FLAGS=--record`` from a clean checkout, started with
``HOME`` unset, rebuilt run r89's layout byte for byte, passed every project
check and gave SIGNOFF PASS, 29 passed with the kit's extra DRC rules, in 86
minutes, and wrote the record (commit ``fe3b2ab``). From a fresh clean
checkout of ``fe3b2ab``, ``.ci/run`` passed in 17 min 50 s (run r91), and ``make
signoff RUN=r92 SIGNOFF_FLAGS=--release`` in that checkout gave SIGNOFF PASS,
30 passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r59, r64, r65)
     - release 1.3, first (r83 to r88)
     - release 1.3 (r89 to r92)
   * - setup slack at slow, hold slack at fast (sign-off)
     - +0.350 ns, +0.134 ns
     - +0.372 ns, +0.134 ns
     - +0.370 ns, +0.134 ns
   * - worst data slew at slow, sign-off's parasitics
     - 1.555 ns (the flow's reading)
     - 0.409 ns (limit 0.6 ns)
     - 0.409 ns
   * - pins over 0.6 ns at slow, kit's maximum rules; worst data slew there
     - 34,124; 3.852 ns
     - 0; 0.570 ns
     - 0; 0.575 ns
   * - setup at slow on the maximum rules (func, shift), hold at fast on the least
     - -4.870 ns, -1.096 ns, +0.117 ns
     - -2.188 ns, -0.327 ns, +0.124 ns
     - -2.185 ns, +0.212 ns, +0.124 ns (``make check-slack-rules``)
   * - latest register, skew at slow, sign-off's parasitics
     - 1.992 ns, 0.276 ns
     - 1.995 ns, 0.278 ns
     - 1.994 ns, 0.277 ns
   * - SRAM lead at slow, sign-off's parasitics
     - 0.685 to 0.732 ns
     - 0.685 to 0.732 ns
     - 0.685 to 0.732 ns
   * - latest register, skew, SRAM lead, clock slew at slow, maximum rules
     - 2.564 ns, 0.423 ns, 0.818 to 0.870 ns, 0.239 ns
     - 2.562 ns, 0.422 ns, 0.816 to 0.866 ns, 0.233 ns
     - 2.563 ns, 0.424 ns, 0.816 to 0.866 ns, 0.233 ns
   * - power on the workload, clock trees, the electrical repairs' buffers
     - 154.3 mW, 26.9 mW, 0.3 mW
     - 157.1 mW (1.8% over 1.2), 26.9 mW, 7.1 mW
     - 157.1 mW (1.8% over 1.2), 26.9 mW, 7.1 mW
   * - static drop, worst rail
     - 0.059%
     - 0.051%
     - 0.051%
   * - cells placed, cell area, utilization of the core
     - 130,571, 2,335,790 um2, 61.9%
     - 137,751, 2,425,025 um2, 63.9%
     - 137,749, 2,425,190 um2, 63.9%
   * - two abutted copies: least setup at slow, least hold at fast
     - 2.022 ns, 0.490 ns
     - 1.982 ns, 0.486 ns
     - 1.980 ns, 0.486 ns
   * - models against the routed block
     - within 0.29%
     - within 0.73%
     - within 0.73%
   * - CI from a clean checkout
     - 18 min 34 s (r67)
     - 22 min 28 s (r84)
     - 17 min 50 s (r91)

The buffers of the electrical repairs are those whose names the repair gives
(``load_slew``, ``wire``, ``fanout``, ``max_length``, ``split``), summed from
the sign-off's power of each instance; the clock trees' figure is the
sign-off's ``clock_power_mw``.

What remains open
~~~~~~~~~~~~~~~~~

- Setup at slow on the kit's maximum rules in ``func``, -2.185 ns, in
  signoff/pending. The kit's rule files carry 2.27 to 2.88 times the
  sign-off's wire capacitance. Repairing setup on them at every step reached
  -0.739 ns at 68.4% utilization and broke the clock's latency limit there
  (run r69). Only a pipeline stage in the frozen RTL's engines could close
  these paths.
- The 700 um wire bound is derived in the specification but not held, and
  the electrical repair does not run after placement, after the tree or on
  the global routes, as the release's plan had it. Those repairs moved the
  clock past a limit on the maximum rules (runs r79 to r81) or the block to
  64.1 to 66.0% utilization (runs r71 to r78). On run r89's layout 504
  routed nets carry more than 700 um of wire, 182 of them behind an
  ``sg13g2_buf_4`` or weaker cell, each within the transition limit (run
  r83: 503 and 180).
- The crossing's ECO moves loads only on chains of hold cells that start at
  a register. One chain behind a gate (``_101666_``) also feeds registers of
  both clocks and keeps its delay; its crossing is within the +0.212 ns that
  the maximum rules leave.

Release 1.2
-----------

Release 1.2 is the third hand-off of Dowitcher-CE. It keeps release
1.1's RTL (frozen at commit ``d815cf1``), testbench, outline, floorplan, pins,
power grid and edge, and replaces the clock distribution, so that the clock
meets the specification's limits on the kit's maximum extraction rules as
well as on the sign-off's parasitics. Use it in place of 1.1 where the chip
may time the block with the kit's maximum rules.

Release 1.2 was first signed off at commit ``11157d0`` (runs r45 to r48,
runs/r45_release_1_2.rst) with 161.4 mW on the workload, 7.0% over release
1.1, where the release aimed at 3%. Its trees were then sized down for power
(runs r49 to r58, runs/r49_clock_power.rst), and the layout of commit
``7936b6a`` went through the whole sign-off again. Runs r59 to r62 stopped
in LVS, whose layout extractor crashes when ``HOME`` is unset
(runs/r63_release_1_2_signed.rst). With that mended in ``make signoff``, the
layout gave SIGNOFF PASS from clean checkouts with ``--record`` (run r64,
commit ``98313ee``) and with ``--release`` (run r65, commit ``823ac44``). It
replaces the layout of ``11157d0`` as release 1.2.

What changed:

- ``clk_core`` runs through an H-tree of six ``sg13g2_inv_16`` stages, with
  matched wire, to 16 taps, each the root of a leaf tree over a region of
  W/4 by H/4. Within the slot buffer stack's width each band between the
  SRAMs has a tap of its own. Clock gates are copied into each region and
  band that holds their registers (64 gates become 136). The SRAM clock pins
  hang on the tap roots, 0.6 to 0.9 ns ahead of the registers. The
  specification's clock distribution section gives every size and its
  derivation.
- After the taps are balanced, the tree builder's cells step down in size
  where their registers clock early, within the latest register's arrival
  and a budget of wire sensitivity on the kit's maximum rules; the engine
  SRAMs' branch buffers step down for their lead; and a repair on the global
  routes sizes up each clock cell whose edge the routes slowed. The trees
  take 26.9 mW, against 33.6 mW as first signed off and 23.8 mW in 1.1.
- A clock transition limit of 0.25 ns on both clocks in the constraints.
- ``make check-clocks-max``, the clock limits at slow on the kit's maximum
  rules in both modes, in CI and in ``make signoff``. The 1.1 layout fails it
  on all four limits.
- ``make equiv`` proves the last netlist in two chained steps, through the
  synthesized netlist, since a single step from the RTL did not end with the
  copied gates (run r39).
- The routed repair keeps 0.1 ns of hold, and routes one net again off
  Metal1 where the sign-off's routing check found a fault (run r45).
- ``make slack-sensitivity`` prints the block's setup and hold on the kit's
  extraction rules, and ``make clock-power`` the clock trees' power on a
  sign-off run's activity.

What was run
~~~~~~~~~~~~

``make signoff RUN=r59 SIGNOFF_FLAGS=--record`` at commit ``7936b6a``, in a
clean checkout, rebuilt run r58's layout byte for byte, passed every project
check, built the hand-off folder and ran the whole sign-off with the kit's
extra DRC rules: 28 checks passed, and LVS stopped on a crash of the layout
extractor (runs/r59_release_1_2_power.rst). Runs r60, r60b and r62 stopped
the same way. The extractor crashes when ``HOME`` is unset, as those runs
were started; ``make signoff`` now gives it ``build/home`` then
(runs/r63_release_1_2_signed.rst). ``signoff run --release`` on r60's build
with ``HOME`` set gave SIGNOFF PASS (r63). From clean checkouts, ``make
signoff RUN=r64 SIGNOFF_FLAGS=--record`` at ``98313ee``, started without
``HOME``, and ``make signoff RUN=r65 SIGNOFF_FLAGS=--release`` at
``823ac44`` rebuilt the same layout (the final DEF's checksum equals r58's),
passed every project check, built the hand-off folder and gave SIGNOFF PASS
(29 and 30 checks passed). r64's DRC took in the kit's extra rules, and its
figures equal r59's, which runs/signoff.csv holds. ``.ci/run`` passed from a
clean checkout of ``e8b9014`` in 18 min 34 s, with the function checks
beside the layout checks (run r67); in the old order, beside run r64, ``make
ci`` had taken 31 min 20 s (r66).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 as first signed off (r45, r48)
     - release 1.2 (r59, r64, r65)
   * - setup slack at slow, hold slack at fast (sign-off)
     - +0.373 ns, +0.057 ns
     - +0.349 ns, +0.136 ns
     - +0.350 ns, +0.134 ns
   * - latest register, skew at slow, sign-off's parasitics
     - 2.162 ns, 0.283 ns
     - 1.982 ns, 0.253 ns
     - 1.992 ns, 0.276 ns
   * - skew at typical and fast, sign-off's parasitics
     - 0.203 ns, 0.188 ns
     - 0.185 ns, 0.147 ns
     - 0.190 ns, 0.147 ns
   * - SRAM lead at slow, sign-off's parasitics
     - 0.754 to 0.780 ns
     - 0.692 to 0.739 ns
     - 0.685 to 0.732 ns
   * - worst clock pin slew, slow, sign-off's parasitics
     - 0.351 ns
     - 0.199 ns
     - 0.200 ns
   * - latest register, skew at slow, kit's maximum rules
     - 3.251 ns, 0.815 ns
     - 2.467 ns, 0.359 ns
     - 2.564 ns, 0.423 ns
   * - SRAM lead, worst clock pin slew, kit's maximum rules
     - 0.908 to 0.996 ns, 0.725 ns
     - 0.777 to 0.850 ns, 0.235 ns
     - 0.818 to 0.870 ns, 0.239 ns
   * - setup at slow on the maximum rules, hold at fast on the least
     - not measured
     - -3.908 ns, +0.114 ns
     - -4.870 ns, +0.117 ns (``make slack-sensitivity``, run r58's layout)
   * - power on the workload, clock trees
     - 150.9 mW, 23.8 mW
     - 161.4 mW, 33.6 mW
     - 154.3 mW (2.2% over 1.1), 26.9 mW
   * - static drop, VSS and VDD
     - 0.057%, 0.054%
     - 0.05%, 0.04%
     - 0.059%, 0.05%
   * - cell area, utilization of the core
     - 2,329,410 um2, 61.8%
     - 2,367,820 um2, 62.6%
     - 2,335,790 um2, 61.9%
   * - two abutted copies: least setup at slow, least hold at fast
     - 1.468 ns, 0.385 ns
     - 1.819 ns, 0.484 ns
     - 2.022 ns, 0.490 ns
   * - models against the routed block
     - within 0.22%
     - within 0.88%
     - within 0.29%
   * - CI from a clean checkout
     - 28 min 55 s
     - 27 min 21 s
     - 18 min 34 s (r67)

What remains open
~~~~~~~~~~~~~~~~~

- The data paths are closed on the sign-off's parasitics only. On the kit's
  maximum rules at slow the setup is -4.870 ns in ``func``, on long
  wire-dominated paths such as ``g_engine[0].u_engine.tap_valid`` to
  ``u_detector.tap_data[10]``, whose nets carry up to 0.38 pF behind
  cells of the smallest drives, with 0.47 ns of clock skew between the two
  taps on those rules; and -1.096 ns in ``shift`` on the ring's crossing into the
  configuration registers. Those rules give 2.26 times the wire capacitance
  of the sign-off's extraction. Sizing the trees for power made the ``func``
  figure 0.96 ns worse than 1.2 as first signed off.
- The sign-off's skew at slow is 0.276 ns, 24 ps inside the release's aim of
  0.3 ns (0.253 ns before the power sizing).
- The engine SRAMs' branch buffers are now ``sg13g2_buf_4`` and
  ``sg13g2_buf_8``, so their lead follows the load on their clock pins more
  than before.
- The names of the nets in front of the trim cells carry a database handle
  (``_000000000001f82a_p_odb__dbNet_trim_1``) rather than the leaf's net
  name. They are the same from run to run, but they do not tell you which
  leaf they feed.
- The stack check, DRC and LVS leave out what release 1.1 left out: the
  extra rules, density and antennas over the shared edge, the SRAMs' insides
  and metal density.

Release 1.1
-----------

Release 1.1 is the second hand-off of Dowitcher-CE, at commit ``ba0fa0d``,
and stays buildable from that commit.
It keeps release 1.0's RTL, frozen at commit ``d815cf1``, its testbench, its
constraints and its outline of 2,614.08 by 1,742.58 um, and changes the
block's edges, so that copies can be stacked in a column.

Release 1.0's layout shorts VDD to VSS at every shared edge of a column. Its
core was the die, with 461 rows, so the lower copy's north rail was VDD and
lay on the upper copy's south VSS rail, and shapes on 18 layers, the
TopMetal1 straps and 71 LEF rectangles reached up to 0.63 um past the
outline. Use release 1.1 in place of 1.0 wherever copies abut.

What changed:

- 460 rows, inset by half a row from the south and north edges so that both
  edge rails are VSS, and by three sites from the west and east edges. The
  engine SRAMs stand on the core's south and north edges, 1.89 um inside the
  die, and no routing track lies on the outline (the specification's
  floorplan section gives each inset and the kit's rule behind it).
- The TopMetal1 straps end inside the outline and no longer join the next
  copy's straps. They moved by 4.96 um: VSS centres are now at
  x = 7.04 + 50k um and VDD centres at x = 32.04 + 50k um.
- The west pins moved onto the new Metal3 tracks (y = 846.09 to 896.49 um).
  The south and north pins did not move.
- The routed repair aims at release 1.0's sign-off figures.
- Two checks were added, both in CI and in ``make signoff``: every GDS shape
  and LEF rectangle inside the outline (``make check-outline``), and two
  copies in a column, with the kit's DRC over the shared edge and a check of
  every join across it (``make check-stack``). Both fail on release 1.0's
  layout (runs/r25_stack_edge.rst).
- The hand-off pin table gives one row per supply strap, on edge ``top``.

What was run
~~~~~~~~~~~~

``make signoff RUN=r29 SIGNOFF_FLAGS=--release`` at commit ``ba0fa0d``, in a
clean checkout, gave SIGNOFF PASS with nothing open: 30 checks passed, record 20 of 20, 4 with nothing to judge
(runs/r29_release_1_1.rst). Ahead of the sign-off it ran every project
check, the outline and stack checks included, and built the hand-off
folder. The sign-off of run r28 at commit ``486b169``, on the same layout,
ran the kit's extra DRC rules with no marker and wrote runs/signoff.csv.
``make ci`` passed from a clean checkout in 28 min 55 s (run r30).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack at slow, hold slack at fast
     - +0.304 ns, +0.031 ns
     - +0.373 ns, +0.057 ns
   * - insertion delay and skew at slow
     - 2.284 ns, 0.298 ns
     - 2.162 ns, 0.283 ns
   * - the same on the kit's maximum extraction rules
     - 3.264 ns, 0.668 ns
     - 3.251 ns, 0.815 ns
   * - utilization of the core
     - 61.6%
     - 61.8%
   * - power on the workload, static drop on VSS
     - 152.9 mW, 0.093%
     - 150.9 mW, 0.057%
   * - two copies in a column
     - VDD shorted to VSS at the shared edge
     - no fault across the edge (``make check-stack``)
   * - slot cycles
     - 95,317 against 110,592
     - 95,317 against 110,592

What remains open
~~~~~~~~~~~~~~~~~

No target of the specification is open, and ``signoff/pending`` is empty.
These weaknesses stand and are listed for the chip team:

- On the kit's maximum extraction rules the skew at slow reads 0.815 ns,
  up from 0.668 ns in 1.0. The figure judges nothing. The centre tap's
  first tree net is long and resistance-sensitive, and two trials to
  shorten or widen it made the figure worse (runs/r25_stack_edge.rst).
- Two abutted copies keep 1.468 ns of setup (1.825 ns in 1.0) and 0.385 ns
  of hold, so the chip may leave up to 0.38 ns of clock skew between
  copies.
- Hold at fast is met by 57 ps, at input ports.
- The stack check runs the kit's main DRC deck over the shared edge, not
  its extra rules, density or antennas, and checks a column of copies in
  one orientation only. The engine SRAMs stand flush with the west edge.
- DRC and LVS treat the SRAMs as the kit's black boxes, and metal density is
  not checked. Scan capture is not simulated.

Release 1.0
-----------

Release 1.0, at commit ``8a4da84``, stays buildable from that commit. Its
layout must not be stacked: see release 1.1.

Release 1.0 is the first hand-off of Dowitcher-CE: the block with two tracked
cells (``CELLS`` = 2) at the outline of RTL freeze, 2,614.08 by 1,742.58 um in
IHP SG13G2, clocked at 163.84 MHz.

Contents
~~~~~~~~

- The RTL, frozen at commit ``d815cf1``, with the reference model, the
  testbench and the constraints of the ``func`` and ``shift`` modes.
- The scripts that build the layout from the RTL: synthesis, scan, floorplan,
  power grid, placement, clock distribution, routing, ECO and views.
- The hand-off folder that ``make handoff`` or ``make signoff`` builds in
  ``build/handoff``: GDS, LEF, Liberty at slow, typical and fast, the netlists,
  the sign-off's SPEF of each corner, one SDC per mode, the pin order and the
  sign-off configuration, with a manifest of checksums (the Dowitcher-CE
  integration notes, hand-off views).
- The specification, the interface guide, the integration notes, the design
  review, the verification plan and the project's own checks in ``doc/``.

What was run
~~~~~~~~~~~~

``make signoff RUN=r23 SIGNOFF_FLAGS=--release`` at commit ``8a4da84``, in a
clean checkout, gave SIGNOFF PASS with nothing open: 30 checks passed,
among them the record against runs/signoff.csv, and four had nothing to
judge (runs/r23_release.rst). Ahead of the sign-off it ran every project
check: the equivalence proof, the floorplan and scan targets, the scan shift
through all 16 chains, the four-state simulation, the clock check at every
corner and mode, the models against the routed block and two abutted copies.
It built the hand-off folder. The release's DRC leaves out the kit's extra
rules at this size; run r21 ran them on the same GDS, with no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack at slow, hold slack at fast
     - +0.304 ns, +0.031 ns
   * - insertion delay and skew at slow
     - 2.284 ns, 0.298 ns
   * - utilization
     - 61.6%
   * - power on the workload, static drop
     - 152.9 mW, 0.093% on VSS
   * - slot cycles
     - 95,317 against 110,592

What remains open
~~~~~~~~~~~~~~~~~

No target of the specification is open, and ``signoff/pending`` is empty.
These weaknesses stand and are listed for the chip team:

- Hold at fast is met by 31 ps, on a path inside the ring port.
- Timed with the kit's maximum extraction rules instead of the sign-off's
  extraction, the latest register reads 3.264 ns of insertion delay and the
  registers 0.668 ns of skew at slow. The figure judges nothing, but it shows
  that the sized-down leaves of the tree are sensitive to wire resistance.
- The TopMetal1 supply straps reach 0.63 um beyond the north edge, and
  overlap the straps of the same net in the copy above.
- DRC and LVS treat the SRAMs as the kit's black boxes, and metal density is
  not checked. Scan capture is not simulated.
