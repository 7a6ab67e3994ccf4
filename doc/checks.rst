Dowitcher-CE layout checks
==========================

The final layout of Dowitcher-CE is a flat netlist of about 110,000 cells with
six SRAMs, 16 scan chains and two clock trees. The checks below add to the
sign-off. They shift the scan chains, look for unknown values at the ports,
measure the clock trees against the specification's clock budget, compare the
hand-off timing models with the routed block, time two abutted copies
from those models, and check that the layout stays inside its outline and
stacks in a column with no fault across the shared edge. Each one prints its progress and a ``PASS`` or ``FAIL``
line per item, and exits non-zero on any miss, on a missing input or on a
line of a report that it cannot read.

Running the checks
------------------

Build the layout with ``make final`` first. The checks read the final
netlist, database and scan report as they stand and never start the flow.
Each check copies its inputs into its own folder under ``build/checks/`` before
it runs, so a new layout that lands during a run does not change it.

.. list-table::
   :header-rows: 1

   * - target
     - reads
     - run time
   * - ``make check-scan``
     - ``build/flow/final/dowitcher.v``, ``build/flow/reports/scan_chains.txt``
     - 5 s
   * - ``make check-four-state``
     - the RTL of ``rtl/files.f``, ``build/flow/final/dowitcher.v``
     - 15 s
   * - ``make check-clocks``
     - ``build/flow/final/dowitcher.odb``, the sign-off's SPEF of each corner, ``constraints/func.sdc``, ``constraints/shift.sdc``
     - 45 s
   * - ``make check-clocks-max``
     - ``build/flow/final/dowitcher.odb``, the kit's maximum extraction rules, ``constraints/func.sdc``, ``constraints/shift.sdc``, ``signoff/pending``
     - 15 s
   * - ``make check-slack-rules``
     - ``build/flow/final/dowitcher.odb``, the kit's maximum and least extraction rules, ``constraints/func.sdc``, ``constraints/shift.sdc``, ``signoff/pending``
     - 20 s
   * - ``make check-views``
     - the views in ``build/flow/views/``: netlist, SPEF and Liberty of each corner
     - 3 min
   * - ``make check-abutment``
     - the views' netlist and the Liberty at slow and fast
     - 5 s
   * - ``make check-outline``
     - ``build/flow/final/dowitcher.gds`` and ``.def``, ``build/flow/views/dowitcher.lef``
     - 10 s
   * - ``make check-stack``
     - ``build/flow/final/dowitcher.gds`` and ``.def``
     - 3.5 min on 8 threads

Every target but the two on the kit's maximum rules has a ``-bad`` twin,
which feeds the check a broken input and passes only if the check fails on
exactly the fault that was put in. The broken input of those two is an older
release's layout, named by ``CLOCK_MAX_DATABASE`` or
``SLACK_RULES_DATABASE``. Run these
whenever you change a check. The simulations and the timer run on 4 threads
(``CHECK_THREADS`` in the tools' make include).

Scan shift
----------

``scripts/scan_shift_sim`` proves that every chain shifts. It first traces each
chain in the netlist from ``scan_in[k]`` through buffers, delay cells and
inverters to ``scan_out[k]`` and compares the trace with the flow's scan
report: the length of every chain, its clock (chains 0 to 14 on ``clk_core``,
chain 15 on ``clk_ring``, as the specification's Test section gives them), an
even number of inverters on every link, and every scan flop of the netlist on
exactly one chain.

It then simulates the netlist with the kit's cell models, from unknown state
and with the cells' timing off. ``test_mode`` and ``scan_en`` are held at 1,
both resets high, and both clocks run at the shift period of 40 ns. A
pseudo-random pattern of twice the longest chain's length goes into every
chain at once. A chain passes when its output stays unknown for exactly its
length less one shift and then gives back every bit of its pattern in order.
On a miss the testbench also reports the delay at which the pattern fits best,
which is the chain's real length.

.. list-table:: Results of run r28
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - result
   * - 0, 1, 3, 4, 6, 7, 9, 10, 12, 13
     - clk_core
     - 1,382
     - intact after exactly 1,382 shifts
   * - 2, 5, 8, 11, 14
     - clk_core
     - 1,383
     - intact after exactly 1,383 shifts
   * - 15
     - clk_ring
     - 51
     - intact after exactly 51 shifts

All 20,786 scan flops lie on a chain and no link inverts. The core chains
differ by one flop, well inside the specification's 5%.

``make check-scan-bad`` cuts the 700th flop out of chain 4 in a copy of the
netlist. Both the trace (a fork at the cut) and the shift of chain 4 alone
must fail, and the shift must find the pattern one shift early.

Four-state simulation
---------------------

``scripts/four_state_sim`` runs one testbench, ``scripts/four_state_sim_tb.sv``,
first on the RTL and then on the final netlist. Registers start unknown, and
every input is known from time 0. The run follows these steps:

1. Both resets are held low for 400 ns. The checks start once both have been
   low for the specification's minimum of 200 ns.
2. The ring reset is released, then the core reset. The ring writes the full
   configuration of both cells, the carrier select and the commit, with frames
   held back to back and frames with gaps, and one frame addressed to another
   copy.
3. Records of the copy below (12 of them, tagged in their header) arrive at
   random, and the north port stalls one beat in eight.
4. Chips of all four carriers come one a cycle, so the selected carrier's page
   fills in 3,456 cycles and is handed to tracking. The run ends when all 88
   own records of the slot have left (about 102,000 core cycles).
5. The core reset is applied alone during traffic, and then the ring reset
   alone in the middle of a frame.

The testbench samples the outputs half a cycle after each rising edge of their
clock. It checks the rules in the table below from the start of the checks to
the end of the run.

.. list-table::
   :header-rows: 1

   * - outputs
     - rule
   * - ``m_chip_tvalid``, ``m_rec_tvalid``, ``m_rec_tlast``, ``s_rec_tready``, ``ring_out_frame``
     - never unknown
   * - ``m_chip_tdata``, ``m_chip_tid``, ``m_chip_tuser``
     - known while ``m_chip_tvalid`` is high
   * - ``m_rec_tdata``
     - known while ``m_rec_tvalid`` is high
   * - ``ring_out_data``
     - known while ``ring_out_frame`` is high
   * - ``m_chip_tvalid``, ``m_rec_tvalid``, ``s_rec_tready``
     - low while the core reset is low
   * - ``ring_out_frame``
     - low while the ring reset is low

So that a quiet design cannot pass, the run must also carry every chip north
unchanged, forward every ring byte with the hop count decremented, pass the
records of the copy below unchanged and in order, and deliver the 88 own
records. The script then compares the record beats at the north port of the
two runs, which must agree beat for beat. A netlist that is not built from
the RTL under test fails there. The run stops after 200 findings, or 20,000
core cycles past its limit of 150,000, since unknown values slow the netlist
down.

.. list-table:: Results of run r28
   :header-rows: 1

   * - run
     - unknown controls
     - unknown data
     - wrong values
     - chips
     - records (own, from below)
   * - RTL
     - 0
     - 0
     - 0
     - 100,000
     - 88, 12
   * - netlist
     - 0
     - 0
     - 0
     - 100,000
     - 88, 12

The 900 record beats of the netlist equal those of the RTL.

``make check-four-state-bad`` runs the check twice on broken inputs. The first
copy of the netlist leaves open the D pin of the register behind
``m_rec_tvalid``, and its netlist run must fail on ``m_rec_tvalid`` being
unknown. The second run gives one record of the copy below an unknown data
bit, and both runs must fail on ``m_rec_tdata`` being unknown under its valid.

Clock trees
-----------

``scripts/clock_report.tcl`` times the final database in one session per mode
(``func`` and ``shift``) and corner (slow, typical and fast), so that no
corner's delays reach another's. Each session reads the sign-off's SPEF of its
corner (``make parasitics``), the parasitics that the sign-off's slack and the
hand-off models are timed from, so that the three describe one block. The
constraints are the project's own, read as the sign-off reads them, with the
clocks propagated and their derates of 5%.

The registers of a clock are its edge-triggered flops. The SRAM clock pins and
the clock gates are left out of them, and the report insists that every flop
of the layout is reached by one of the two clocks. The tree pins are every pin
on the nets from a clock port through buffers, inverters and clock gates down
to the register and SRAM clock pins. The report applies the limits below.

.. list-table::
   :header-rows: 1

   * - figure
     - taken as
     - limit
   * - insertion delay
     - the late arrival of the clock at each register
     - 2.7 ns at every register, at every corner and in both modes
   * - skew
     - the spread of the mean of early and late arrival over the registers of one clock
     - 0.6 ns
   * - memory clock lead
     - the mean register arrival of ``clk_core`` less the mean arrival at each SRAM clock pin
     - 0.6 to 0.9 ns at slow, reported only at typical and fast
   * - tree pin slew
     - the larger of the rising and falling slew at each tree pin
     - the constraints' ``set_max_transition -clock_path`` of the pin's clock where one is set, and the Liberty's limits in any case

The constraints set a clock-path limit of 0.25 ns on both clocks
(specification, clock distribution), and the timer's own slew check adds the
Liberty's limits: 2.5 ns at the cells' pins, and 0.595, 0.476 and 0.38 ns at
the SRAM clock pins at slow, typical and fast. The report names the worst
tree pin and the worst register or SRAM clock pin of every session, and lists
every pin over a limit in its report file.

.. list-table:: Results of run r44, in ns
   :header-rows: 1

   * - corner
     - clock
     - registers
     - insertion delay
     - skew
     - memory lead
     - worst tree slew
   * - slow
     - clk_core
     - 20,735
     - 1.716 to 1.982
     - 0.253
     - 0.692 to 0.739
     - 0.199
   * - slow
     - clk_ring
     - 51
     - 1.159 to 1.228
     - 0.065
     -
     - 0.150
   * - typical
     - clk_core
     - 20,735
     - 1.146 to 1.340
     - 0.185
     - 0.441 to 0.483
     - 0.172
   * - typical
     - clk_ring
     - 51
     - 0.758 to 0.805
     - 0.045
     -
     - 0.103
   * - fast
     - clk_core
     - 20,735
     - 0.829 to 0.984
     - 0.147
     - 0.297 to 0.337
     - 0.157
   * - fast
     - clk_ring
     - 51
     - 0.537 to 0.565
     - 0.027
     -
     - 0.068

The ``func`` and ``shift`` modes gave the same figures, as the clocks take the
same path in both. Every limit is met, and so are the release's aims of 2.5 ns
and 0.3 ns at every corner.

Maximum rules
~~~~~~~~~~~~~

``make check-clocks-max`` runs the same report at slow in ``func`` and
``shift``, both sessions side by side, with the parasitics extracted from the
database by the kit's rules of largest resistance and capacitance. A chip may
time the block with these rules, which give about 2.2 times the wire
capacitance of the sign-off's extraction, so the tree must meet the same
limits on them. The check fails on any miss. A miss under a key that
``signoff/pending`` lists (``clocks_max_latency``, ``clocks_max_skew``,
``clocks_max_lead`` or ``clocks_max_slew``) is printed as ``OPEN`` and does
not fail it; the list holds none.

.. list-table:: At slow on the kit's maximum rules, in ns
   :header-rows: 1

   * - layout
     - clock
     - insertion delay
     - skew
     - memory lead
     - worst tree slew
     - verdict
   * - 1.1 (run r28)
     - clk_core
     - 2.395 to 3.251
     - 0.815
     - 0.908 to 0.996
     - 0.725
     - fails on all four, 378 tree pins over 0.25 ns
   * - 1.2 (run r44)
     - clk_core
     - 2.090 to 2.467
     - 0.359
     - 0.777 to 0.850
     - 0.235
     - met
   * - 1.2 (run r44)
     - clk_ring
     - 1.525 to 1.580
     - 0.053
     -
     - 0.164
     - met

The 1.1 layout is the check's broken input: ``make check-clocks-max
CLOCK_MAX_DATABASE=`` its database fails in both modes (runs/r31_clock_htree.rst
gives the lines).

``make clock-sensitivity`` times the same layout with the kit's extraction
rules of each corner (largest at slow, nominal at typical, least at fast) in
``func``. It judges nothing and fails only on a missing report.
``make clock-power`` prices the clock trees at typical: each buffer,
inverter and clock gate found from the clock pins down, on the activity that
a sign-off run simulated (``POWER_ACTIVITY``, by default that of the build's
last sign-off). A pin of a cell that the simulated netlist did not have takes
the rate of the pin that drives it. ``POWER_STAGE=cts`` prices a trial tree on
the placement estimate; at ``final`` (the default) it reads the sign-off's
typical extraction. It judges nothing; it fails where the activity, a clock
pin's activity or a clock gate's is missing, and a run with no activity file
was seen to fail. The sign-off's power check is the figure that counts.

``make check-clocks-bad`` breaks a copy of the database in
``tests/cases/clock_tree_broken.tcl``. One register is hung on the clock port,
another behind 20 small buffers, and one SRAM clock pin is moved onto a
register leaf. The report at slow in ``func`` must fail on insertion delay,
on skew and on the memory lead.

Data paths on the kit's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-slack-rules`` times the whole block from the final database in
four sessions side by side: ``func`` and ``shift`` at slow with parasitics
extracted by the kit's maximum rules, and both modes at fast with its least
rules. At slow it fails on negative setup and on any pin over its
transition limit (0.6 ns on data pins, 0.25 ns on clock pins), and at fast on
hold under +0.05 ns (specification, data path electrical rules). Each session
prints the five worst paths of setup and hold, and the ten worst pins over
their limit. A check of a session that gives no report fails. A miss under a
key that ``signoff/pending`` lists (``slack_rules_setup_MODE``,
``slack_rules_hold_MODE`` or ``slack_rules_slew_MODE``) is printed as
``OPEN`` and does not fail it. The list holds setup in both modes, which the
frozen RTL cannot meet on these rules.

The timer holds nets behind tie cells constant and times no edge on them, so
this check does not see those nets. The sign-off's electrical check does,
on its own parasitics; the flow sizes them for the maximum rules.

.. list-table:: At slow on the maximum rules and fast on the least rules
   :header-rows: 1

   * - layout
     - setup, func
     - setup, shift
     - pins over the limit
     - hold at fast
     - verdict
   * - 1.2 (run r58)
     - -4.870 ns
     - -1.096 ns
     - 34,124 (worst 3.852 ns)
     - +0.117 ns
     - fails on setup and slews in both modes
   * - 1.3 (run r83)
     - -2.188 ns
     - -0.327 ns
     - 0 (worst 0.570 ns)
     - +0.124 ns
     - passes, setup open in both modes
   * - 1.3, crossings' loads ahead of the hold cells (run r89)
     - -2.185 ns
     - +0.212 ns
     - 0 (worst 0.575 ns)
     - +0.124 ns
     - passes, setup open in ``func``

The 1.2 layout is the check's broken input: ``make check-slack-rules
SLACK_RULES_DATABASE=`` its database fails in both modes on setup and on the
pins over the limit (runs/r68_data_paths.rst gives the lines).

Equivalence
-----------

``make equiv`` proves the final netlist equal to the RTL in two steps that
chain, and fails unless both end with a proof. The synthesized netlist is
proved against the RTL with registers free, and the final netlist against the
synthesized one register by register, with copies of a clock gate taken to
power up alike. Scan is held off (``scan_en`` and ``test_mode`` at 0) and the
scan outputs are left out of both. Since release 1.2 the layout copies clock
gates into the tap regions, and a single proof from the RTL found no partner
for the copies and ran out of its 2,400 s (run r39); the two steps take about
30 s. ``make equiv-bad`` turns one NAND of the final netlist into a NOR, which
the second step must fail.

Hand-off views
--------------

``scripts/check_views.tcl`` compares each corner's Liberty model with the
routed block that it was written from. ``make views`` writes the models from
the final database and the sign-off's SPEF of the corner (``make
parasitics``), one corner a session, and without the driver that the
constraints give the inputs. The check then runs two timer sessions a corner
under the same constraints. Both clocks are propagated, every port has a zero
delay against its clock, the clocks have no uncertainty, the inputs have no
driver, every output has the specification's 10 fF load, and the functional
mode's 5% on-chip variation applies. The first session times the block's
netlist with the SPEF, the second a wrapper that holds the model.

.. list-table::
   :header-rows: 1

   * - figure
     - ports
     - read as
   * - setup and hold
     - every input but the clocks, ``test_mode`` and ``scan_en`` (130 and 128)
     - the period less the setup slack, and the negative of the hold slack
   * - latest and earliest clock to output
     - every output (128 each)
     - the period less the setup slack, and the hold slack
   * - clock latency
     - ``clk_core``, ``clk_ring``
     - least and most rising arrival at the registers and SRAM clock pins, without
       on-chip variation, against the model's ``min_clock_tree_path`` and
       ``max_clock_tree_path`` at zero input slew

A figure passes within 5% of the block's, and a figure under 0.1 ns within
5 ps, because a share of a figure near zero is only rounding. A figure that
only one side has fails. There is no hold from the resets on either side,
since the functional constraints declare their assertion asynchronous.

.. list-table:: Results of run r28
   :header-rows: 1

   * - corner
     - figures
     - largest difference
     - clock latency of clk_core, block and model (ns)
   * - slow
     - 518
     - 0.20% (setup of ``scan_in[1]``)
     - 1.080 to 2.005, and 1.080 to 2.005
   * - typical
     - 518
     - 0.22% (setup of ``rst_ring_n``)
     - 0.713 to 1.325, and 0.713 to 1.325
   * - fast
     - 518
     - 0.13% (setup of ``rst_ring_n``)
     - 0.495 to 0.950, and 0.495 to 0.950

The least latency is that of the SRAM clock pins, and the largest that of the
latest register. The clock check reads 2.162 ns for that register at slow,
0.157 ns more than the model: 0.100 ns is the late derate of 5%, which the
models leave to the chip, and the rest is the constraints' input driver at the
clock port, which the models leave out.

Timed from the flow's own extraction instead of the sign-off's, the same
layout reads up to 7.6% differently at some scan ports, which is why the
models are written from the sign-off's parasitics. A model written with the
constraints' input driver carried that driver in every clock arc and missed
by up to 1 ns.

``make check-views-bad`` lengthens the clock-to-output arcs of
``m_chip_tvalid`` by 10% in a copy of the slow model. The check must fail on
that port's two output figures and on nothing else.

Abutment
--------

``scripts/check_abutment.tcl`` builds a column of two copies from the views'
netlist ports and times it from one Liberty model. The lower copy's north
outputs drive the upper copy's south inputs, the upper copy's
``s_rec_tready`` drives the lower copy's ``m_rec_tready``, and the clocks,
resets and test controls are shared. Both copies take their clock at the same
edge, so the uncertainty of the specification (180 ps for setup and 50 ps
for hold on ``clk_core``, 1 ns on ``clk_ring``) stands for the chip's skew
between them. The functional mode's 5% on-chip variation applies, and
``test_mode`` and ``scan_en`` are held at 0. The scan links are timed at the
functional period, which is harder than shift. Every one of the 128 links
must have a timed path, with no negative setup or hold slack.

.. list-table:: Worst slack of each link in run r28, in ns
   :header-rows: 1

   * - link
     - bits
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``m_chip_tdata`` to ``s_chip_tdata``
     - 32
     - 2.608
     - 1.788
     - 4.689
     - 0.591
   * - ``m_chip_tid``, ``m_chip_tuser``, ``m_chip_tvalid``
     - 4
     - 2.789
     - 2.038
     - 4.770
     - 0.692
   * - ``m_rec_tdata`` to ``s_rec_tdata``
     - 64
     - 2.978
     - 1.255
     - 4.901
     - 0.433
   * - ``m_rec_tlast``, ``m_rec_tvalid``
     - 2
     - 3.584
     - 1.556
     - 5.075
     - 0.485
   * - ``s_rec_tready`` to ``m_rec_tready``
     - 1
     - 1.468
     - 1.994
     - 4.212
     - 0.715
   * - ``ring_out_*`` to ``ring_in_*``
     - 9
     - 31.260
     - 4.930
     - 35.927
     - 1.335
   * - ``scan_out`` to ``scan_in``
     - 16
     - 3.370
     - 1.188
     - 5.017
     - 0.385

The smallest margins are 1.468 ns of setup at slow, on the record stream's
ready, and 0.385 ns of hold at fast, on the scan chains. They bound the
clock skew that the chip may leave between two abutted copies.

``make check-abutment-bad`` adds 1 ns to the hold arcs of ``s_chip_tvalid``
in a copy of the fast model. The check must fail on the hold of that link
alone.

Outline
-------

``scripts/check_outline.py`` takes the outline from the LEF's ``SIZE`` and
holds it to the DEF's die area. It fails on any rectangle of a LEF pin or
obstruction outside that outline, and on any GDS layer whose shapes, in the
top cell and in every cell below it, reach past it. ``make
check-outline-bad`` adds a Metal2 wire across the west edge to a copy of the
GDS and pushes one obstruction 1 um past the north edge in a copy of the
LEF. The check must fail on those two alone.

Stack
-----

``scripts/check_stack.py`` places two copies of the final GDS in a column at
a pitch of the die height, copy B above copy A, and clips a band across the
shared edge: the die's width, and 40 um on each side of the edge. That is
twice the longest reach of the kit's main deck across an edge (LU.b, 20 um),
so that the false markers at the band's cut lines lie a reach away from the
edge. The kit's main DRC deck runs on the stack band and on each copy's band
alone, clipped at the same box, and only a marker that the stack band has and
neither single band has counts as a fault. The check also fails on any marker
of a single band within 20 um of the edge.

It then extracts the band's nets over Activ (cut at the gates), GatPoly,
Metal1 to TopMetal2 and their cuts, and names each copy's shapes from its
DEF: the supply rails, straps and vias, and the signal pins. A net that holds
shapes of both copies is a join across the edge. The check passes only when
every join is a north pin of A on the south pin of B at its x and layer,
every such pair is joined, and no join holds a supply shape. It names every
VDD to VSS touch with its place.

Density and antenna rules judge a whole layout and are not run. The kit's
extra rules are not run either: on the 60 um band that they would need they
had not finished after 25 minutes on one thread. Only a column of copies in
the same orientation is checked, with no neighbour on the west or east edge.

``make check-stack-bad`` stacks the copies two rows (7.56 um) short of the
die height, so that they overlap, and must fail on VDD to VSS touches of the
Metal1 rails. It leaves out the DRC, which takes about ten minutes on the
overlap's 32,500 markers. The DRC part was seen to fail on release 1.0's
layout, with 51 new markers in five rules (runs/r25_stack_edge.rst).

Release 1.4's ECO'd layout
--------------------------

Release 1.4 was a functional ECO on release 1.3's final database, and its
checks ran with ``LAYOUT=eco``, with the ECO stage's own check and
``eco-equiv-bad`` and ``eco-check-bad`` as its bad inputs (runs r94 and r95,
runs/r94_functional_eco.rst). Release 1.5 lays the block out afresh with the
change in its sources, so those targets run only at commit ``ddd2d92``.

Layout checked
--------------

Each table above names the run of its figures; they describe earlier
layouts and show how each check reads. Release 1.5's layout is that of run
r115 (commit ``861fdf1``), which run r118 rebuilt from a clean checkout and
passed every check above on (runs/r110_release_1_5_power.rst). Its final
netlist's SHA-256 begins ``b20e2c0b233b``, the database's ``1ed5b56f2ce1``,
the DEF's ``caa37381c389`` and the scan report's ``a6f72f1c40e0``.

.. list-table:: Results on release 1.5's layout, run r118
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``check-scan``
     - 16 chains traced and shifted intact: chains 0 to 13 of 1,384 flops, chain 14 of 1,385, chain 15 of 53 on ``clk_ring``
   * - ``check-four-state``
     - RTL and netlist pass, with equal record beats
   * - ``equiv``
     - proved in both steps
   * - ``check-clocks``, slow
     - latest register 2.025 ns, skew 0.265 ns, SRAM lead 0.650 to 0.691 ns, worst tree pin 0.198 ns
   * - ``check-clocks-max``
     - latest register 2.594 ns, skew 0.452 ns, SRAM lead 0.789 to 0.845 ns, worst clock pin 0.238 ns
   * - ``check-slack-rules``
     - setup -2.048 ns in ``func`` (open) and +0.020 ns in ``shift``, no pin over its limit, hold +0.108 ns at fast
   * - ``check-views``
     - within 0.23% at every corner
   * - ``check-abutment``
     - least setup 2.186 ns at slow, least hold 0.476 ns at fast
   * - ``check-outline``, ``check-stack``, ``check-floorplan``
     - pass

The layouts of release 1.3 (run r89, DEF ``8a199e458001``) and of release
1.4 (run r94, DEF ``a2e512273edc``) are built at commit ``ddd2d92``. The
outline and stack checks were also run on release 1.0's layout, where both
fail (runs/r25_stack_edge.rst).

What is not checked
-------------------

* Scan capture and the scan enable's timing are not simulated. The shift runs
  with the cells' timing off, so hold on the chains rests on the timing
  sign-off of the ``shift`` mode.
* ``scan_out`` is not checked for unknown values in function. It shows the
  last flop of each chain, and most of those hold data that needs no reset.
* The four-state run tracks one slot with both cells enabled at one
  configuration. Configurations with fewer cells, other codes and later slots
  are left to the testbench, which runs in two states.
* Setup at slow on the kit's maximum rules is not met in ``func`` on any
  release's layout; it is listed in ``signoff/pending``. The abutment check
  times the links between two copies from the views of the sign-off's
  extraction only, so the links on the maximum rules are not timed.

