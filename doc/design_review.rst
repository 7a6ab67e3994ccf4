Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and worked concrete cases through it. A
second review of the plan added five cases, and the closure at the freeze
outline, the clock distribution, the data paths, release 1.4's functional
ECO and release 1.5's two mends added the tables after it.
Each row gives the failing case, its severity, the fix that the specification
now holds, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The backward field read its regressor in processing order, so the updates of each symbol needed the symbol detected next and the engines waited for the detector 21 times a field. A slot took 117,760 cycles against 110,592.
     - serious
     - The backward field uses the causal pairing of the forward field, x(j) to x(j+15) with y(j+15), in descending j, counted in the symbol that holds chip j.
     - bench run workload (bit-exact backward records, FIGURE slot_cycles)
   * - R2
     - With a registered ``m_rec_tready`` a ready pulse of one cycle loses a record beat, and the reverse pattern sends one twice.
     - serious
     - ``m_rec_tready`` drives the load enable of a two-entry output buffer through one gate; ``s_rec_tready`` is registered and lowered while fewer than two entries are free.
     - bench run records
   * - R3
     - The first update of field 2 needs reference chips 481 to 495, which are midamble chips, and the plan gave no source for them.
     - moderate
     - At each field start the regressor is cleared and the remodulator supplies the known midamble chips at the scale of the seed taps.
     - bench run fields
   * - R4
     - A slot start between two host writes of one setting commits half of it.
     - serious
     - The host writes a commit register last; the staged copy is committed only if the commit register was written after the last staged write.
     - bench run commit
   * - R5
     - After reset the carrier select reads 0; with no chips on carrier 0 no slot start arrives, and a staged select is never committed.
     - serious
     - The carrier select takes effect at once and discards the page being filled.
     - bench run carrier
   * - R6
     - A page released mid-slot, short of chips or cut by an early marker is still tracked.
     - serious
     - A page is valid only with exactly 864 chips since its own marker; a reset clears both valid flags; an invalid page is dropped and counted.
     - bench run pages
   * - R7
     - Ring frames during a core reset wait for an acknowledge that never comes, and a four-phase handshake is slower than a frame.
     - moderate
     - No acknowledge: the ring port holds a frame and toggles a flag; frames for this copy are discarded during a core reset.
     - bench runs resets_alone and resets_min
   * - R8
     - Sixteen 16 by 16 multipliers per engine take about 12,800 cells on a kit without an adder cell, so four engines bring the block near 134,000 cells.
     - serious
     - ``CELLS`` is set from the first synthesis to come nearest 110,000 cells.
     - first synthesis, recorded in the runs
   * - R9
     - An SRAM clock pull-in of 0.6 to 0.9 ns would exceed the skew limit of 0.6 ns if SRAM clock pins counted as registers.
     - moderate
     - The pull-in stays, and skew is judged over registers; the SRAM offset is reported apart.
     - clock script on the routed layout
   * - R10
     - The plan's column widths did not match their contents: the center column came to 68% while the engine quadrants were at 59%.
     - moderate
     - Each column is sized from its own cell and macro area at 62% after the first synthesis.
     - placement run, density per region

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With four equal-power cells and n = 4 each engine forms its gain as if it alone removed the common error, so the summed correction overshoots (about -1.4 times the error in steady state, -3 times after a field start) and the taps diverge.
     - serious
     - The taps are updated with the product P x over one joint denominator, the forgetting factor plus the sum of x^H P x over the enabled engines; each engine keeps its own denominator for its P update.
     - bench run convergence (every cell at equal power); model tracking test against the true channel
   * - S2
     - A reset of one clock domain alone changes the ring's toggle flag, and the core then performs a write that was never sent, or repeats the last one.
     - serious
     - The core sees the ring reset through a synchronizer, and copies the synchronized flag without writing while either reset lasts and for five cycles after. The ring reset leaves the toggle flag as it is, and the core reset clears it through the ring port's synchronizer of the core reset, so that no skew between the two crossings can make a write (release 1.5, table below).
     - bench run resets_alone, with odd and even frame counts; ``make check-ring-crossing``, with the two crossings up to 20 ns apart
   * - S3
     - A commit that is still pending at a slot start takes a configuration that the host has half rewritten; a marker that drops a page still commits.
     - serious
     - A later staged write cancels a pending commit, and a commit happens only when a page is handed to tracking.
     - bench run commit
   * - S4
     - With one active code the regressors span 15 of 16 directions, so the sixteenth direction of P grows by 1 + 2^-n each update until the shared exponent buries the useful directions.
     - moderate
     - The inverse forgetting factor is skipped while P's largest diagonal value exceeds its field-start value.
     - model test of one code against a floating-point RLS; bench one-code slot
   * - S5
     - A backward field from j = 336 has 169 updates, and its first symbol gets only one.
     - moderate
     - The backward field starts at j = 350 with the midamble chips 352 to 365 preloaded, giving 176 updates and eight for every symbol.
     - bench run fields (field 1 symbol 21 against the model)

Closure at the freeze outline
-----------------------------

A reading of the signed-off layout against the freeze outline found the five
cases below. They are numbered in the order of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The clock check timed the slow corner with the kit's maximum extraction rules, while the sign-off's slack and the hand-off models read the sign-off's own extraction. On the r08 layout the latest register read 2.693 ns by the first and 1.994 ns by the second, and the utilization miss rested on the first.
     - serious
     - The clock check reads the sign-off's SPEF of each corner. The old extraction stays as a sensitivity figure that judges nothing.
     - run r19, ``make check-clocks``, ``make clock-sensitivity``
   * - F2
     - The flow's wire values were the platform's, with the via resistance folded into each layer, and the ECO read one unscaled SPEF at both corners. Routed setup read +0.252 ns in the flow and +0.096 ns in the sign-off.
     - serious
     - Layer and wire values fitted to the sign-off's parasitics by layer, each corner's capacitance scaled as the sign-off scales it, and repair margins taken from the gap that remains.
     - run r20
   * - F3
     - The clock was a stock tree from the west pin, seven buffers deep to the far east registers, with one stage of 0.377 ns.
     - moderate
     - A trunk designed from the floorplan, with taps at the centres of the three columns (specification, clock distribution).
     - runs r20 and r21, ``make check-clocks``
   * - F4
     - One clock gate of the remodulator drove the second regressor copy of both cells, 48 registers spread over 704 by 503 um beside two engines.
     - moderate
     - Each cell has its own pair of output gates in the RTL, and every gate is placed at the centroid of its registers before the tree is built.
     - bench, coverage and mutants at commit ``d815cf1``, ``make equiv``, run r21
   * - F5
     - The pending list held the locked cell count as a miss, although it is a ceiling set at twice the design's estimate.
     - minor
     - The row was removed. The design's size is held by ``CELLS``.
     - ``signoff run`` lock and size checks

Hand-off of release 1.0
-----------------------

A reading of release 1.0's GDS, DEF and LEF, rebuilt from a clean checkout,
found the case below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - Two copies in a column short VDD to VSS at every shared edge. The core was the die, with 461 rows, so the lower copy's north rail was VDD and lay on the upper copy's south VSS rail. Shapes on 18 GDS layers crossed the outline, N-well by 0.24 um at the row ends, and the TopMetal1 straps and 71 LEF rectangles by 0.63 um past the south and north edges.
     - serious
     - 460 rows inset by half a row, so that both edge rails are VSS, rows three sites inside the west and east edges, engine SRAMs on the core's edges, no routing track on the outline and straps that end on the core's edges (specification, floorplan). The block was laid out and closed again.
     - ``make check-outline`` and ``make check-stack``, both seen to fail on 1.0; release run of 1.1

Clock distribution
------------------

The trunk plan was reviewed before it was built, by a reviewer who had no
part in it and had only the requirements and the plan. The plan then had a
spine with a repeater every sixth of the die width, five stages to every tap,
and leaf trees built from a list of nets with no rule for the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - Trees built from a list of nets do not balance the registers behind a gate against those beside it. A 64-register gate with sg13g2_buf_16 below it puts its registers 0.96 ns after their ungated neighbours at slow.
     - serious
     - The trees below the gates are built first, and the tap trees then allow for the delay behind each gate. The check measures skew over all registers.
     - run r20 (skew 0.150 ns at slow), ``make check-clocks``
   * - K2
     - Five trunk stages at a pitch of 436 um, a tree of four levels and the gate put the latest register at 2.5 to 3.0 ns at slow, against 2.7 ns. Wire delay on the double-width trunk is only 5 to 8 ps a segment.
     - serious
     - A root beside the pin drives the spine to the split, and each arm is one wire of a third of the die width: three stages to every tap.
     - run r20 (latest register 2.236 ns at slow on the sign-off's parasitics)
   * - K3
     - A tap balance that adds 0.108 ns steps against a 50 ps window can swing between two taps without end.
     - moderate
     - The balance adds a step only in front of the earliest tap, stops within 80 ps, and runs at most eight rounds.
     - run r20 (spread of tap means 33 ps)
   * - K4
     - With the memory branch taken from the pin, both whole clock paths differ between an SRAM and its capture registers, and 5% OCV takes 0.14 to 0.19 ns from the read path.
     - moderate
     - The memory branch hangs on the split, so that root and spine are shared.
     - sign-off slack, run r21
   * - K5
     - Registers on either side of a column edge share only the root and spine, so OCV on the rest costs about 0.13 ns of setup at slow and 0.065 ns of hold at fast.
     - minor
     - None in the tree: the repairs see these paths as they are, and the sign-off times them with OCV.
     - sign-off slack, run r21
   * - K6
     - An output register's clock latency of 1.75 ns or more leaves little of the 2.2 ns output budget if the budget counts from the pin.
     - minor
     - None needed: the constraints count port budgets from the mean clock arrival at the port registers, as the integration notes give under Timing.
     - sign-off clocks and slack checks
   * - K7
     - The east tap lies 3.5 um above the keep-out, and the centre tap's branches must leave the SRAM stack through the side channels.
     - minor
     - None needed: the tree builder places around obstructions, and the trunk's own wires run on Metal4 and Metal5 above the keep-out's Metal1 to Metal4.
     - router DRC, run r21

Clock distribution of release 1.2
---------------------------------

The H-tree plan of release 1.2 was handed, with the specification alone, to a
reviewer who had no part in it, who worked its numbers from the kit's Liberty,
LEF and extraction rules and tried to break it. The plan then had a trunk of
``sg13g2_buf_16`` cells with a tap buffer at each of the 16 taps, memory
branches that hung on the eighth-level nodes with delay cells behind their
buffers, and a bound of 450 um on leaf tree nets. Rows C14 and C15 came from
the runs that built it, and rows C16 to C18 from the runs that took the
trees' power down (runs/r49_clock_power.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The registers' side of an SRAM's lead is mostly wire, and the branch side was to be cell delay, so the lead grows by 0.17 to 0.35 ns from the sign-off's parasitics to the maximum rules. A lead of 0.80 ns on the first lands at 0.89 to 1.15 ns on the second, and delay cells can only shorten it.
     - serious
     - Each branch hangs on the root buffer of its tap's leaf tree, so that its lead is the rest of that tree and grows with the extraction as the tree does. A group whose lead is short hangs on the root buffer's input, and delay cells trim only what is over the aim on either set of wire values.
     - ``make check-clocks`` and ``make check-clocks-max`` (SRAM lead at slow on both extractions), runs r33, r34 and r44
   * - C2
     - The lead is taken from the mean register clock, while an SRAM's hold depends on the registers that drive it. A driving register 0.3 ns early needs 0.52 to 0.56 ns of data path to meet the SRAM's address hold at slow with a lead of 0.6 ns.
     - moderate
     - None in the tree. The repairs see these paths as they are, and the sign-off times hold at every SRAM input with OCV at slow and fast.
     - sign-off slack (hold at slow and fast), release runs
   * - C3
     - ``sg13g2_slgcp_1`` reaches 0.25 ns at slow with 0.038 pF of load. Eight registers and 100 um of wire give 0.32 ns on the maximum rules.
     - serious
     - Each gate drives only the root buffer of its subtree and stands beside it. The tree builder's root for gated trees is ``sg13g2_buf_8``.
     - ``make check-clocks-max`` (slew at every tree pin), runs r33 and r44
   * - C4
     - Delay cells behind a strong buffer would leave an ``sg13g2_buf_4`` driving a long net: 560 um and two SRAM clock pins give 0.27 ns at slow on the maximum rules.
     - serious
     - Delay cells go in front of the root and branch buffers, beside them, and every branch buffer is ``sg13g2_buf_16``.
     - ``make check-clocks-max``, run r34
   * - C5
     - A bound of 450 um on leaf nets lets an ``sg13g2_buf_4`` with eight registers reach 0.24 ns at slow on the maximum rules.
     - moderate
     - The tree builder places no two tree cells more than 400 um apart and sizes the trees on the maximum rules' wire values, and an edge repair sizes up a driver whose net has a pin over 0.20 ns on those values.
     - ``make check-clocks-max``, runs r32 to r34 and r44
   * - C6
     - The 0.25 ns limit was derived for the same load at slow and typical, while the maximum rules add 2.2 to 2.6 times the wire capacitance.
     - minor
     - The specification now sizes the tree on the maximum rules' values with 50 ps to spare.
     - ``make check-clocks-max``
   * - C7
     - Six ``sg13g2_buf_16`` trunk stages take 0.94 ns on the sign-off's parasitics and 1.21 ns on the maximum rules, which leaves the latest register at about 2.66 ns against 2.7 ns.
     - moderate
     - The trunk uses ``sg13g2_inv_16`` (0.04 to 0.11 ns a stage against 0.12 to 0.18 ns), and the tree builder's root buffer serves as the tap.
     - ``make check-clocks-max`` (latest register), runs r31 to r34
   * - C8
     - The trunk is symmetric in geometry only. Trunk nets beside the bus channels have more neighbours than those in open logic, up to 60 to 80 ps between taps at slow on the maximum rules.
     - moderate
     - The trunk's rule of twice the spacing keeps its neighbours off, and the tap balance measures the taps after the tree is built.
     - skew at every corner on both extractions, ``make check-clocks`` and ``make check-clocks-max``
   * - C9
     - The taps are balanced at slow on the flow's values only, and balance cells are mostly cell delay, so a balanced tap moves by 30 to 50 ps on other corners and extractions.
     - moderate
     - None in the flow. Skew is checked at every corner and mode on the sign-off's parasitics and at slow on the maximum rules.
     - ``make check-clocks``, ``make check-clocks-max``
   * - C10
     - Two copies in a column join scan_out to scan_in with no logic between. With each copy's port registers 0.3 ns from the mean, the join could miss hold.
     - serious
     - None in the tree. The abutment check times every link of two copies from the hand-off views, with the allowed clock-pin skew between them.
     - ``make check-abutment`` (least hold at fast at least 0.3 ns), release runs
   * - C11
     - A copied gate's enable reaches copies up to 1.2 mm apart, and the equivalence checks must take several gates for one.
     - moderate
     - The repairs time every gate enable (the gating check), and both equivalence checks compare the final netlist.
     - sign-off slack and equiv, ``make equiv``, release runs
   * - C12
     - A ``clk_ring`` trunk beside the ``clk_core`` spine couples two asynchronous clocks.
     - moderate
     - The ``clk_ring`` trunk runs 50 um south of its pin's row, and both trunks have the rule of twice the spacing.
     - router DRC and the clock checks, release runs
   * - C13
     - The keep-out lies inside the region of tap (7W/8, 3H/8), so its registers west of the keep-out reach their tree round it.
     - minor
     - The tree builder places round obstructions, and the slew check covers every leaf pin.
     - ``make check-clocks-max``
   * - C14
     - A leaf tree net took four loads in the channel between slot buffers 2 and 3 and one in the midline gap. The router joined them round the SRAM with 813 um of wire, 0.262 ns at slow on the maximum rules, which the flow's estimates did not show.
     - serious
     - Within the slot buffer stack's width each band between the SRAMs has a tap and a leaf tree of its own, and clock gates are copied per band.
     - ``make check-clocks-max``, runs r34 and r40 (worst tree slew 0.262 to 0.234 ns)
   * - C15
     - With 56 copied clock gates, the proof of the last netlist against the RTL found no partner for the copies and stopped undecided after its 2,400 s budget.
     - serious
     - The proof chains two steps, the synthesized netlist against the RTL and the last netlist against the synthesized one with copies of a clock gate allowed.
     - ``make equiv`` and ``make equiv-bad``, runs r39 and r42
   * - C16
     - Cells sized down for power feel the maximum rules' wire more, so the registers' mean clock moved later on the maximum rules than on the flow's values: the engine groups' lead differed by 0.24 ns between the two (0.15 ns before), and read 0.858 to 0.940 ns on the maximum rules against the 0.9 ns limit (run r53b).
     - serious
     - Each sizing step adds its rise in drive resistance times the wire capacitance that the maximum rules put over the fit to every register below it, within a budget of 0.05 ns a register; an engine group over its lead aim with no room for a delay cell steps its branch buffer down.
     - ``make check-clocks-max``, runs r55 to r58
   * - C17
     - A leaf sized on the placement estimate lost its edge where the router lengthened its net: 0.262 ns of slew at ``g_engine[0].u_engine.regressor[5][19]$_DFF_P_/CLK`` on the maximum rules, limit 0.25 ns (run r56a).
     - serious
     - A repair on the global routes, before detailed routing, sizes up each clock cell with a pin over 0.22 ns on the maximum rules' values.
     - ``make check-clocks-max``, runs r57b and r58
   * - C18
     - Crediting each sizing step from the arrival at the cell's own loads missed what its weaker edge costs the stages beyond, and the latest register reached 2.874 ns on the maximum rules' values, over the 2.7 ns limit (run r53a).
     - moderate
     - The registers' arrivals below a cell are read again after each step.
     - the tree stage's figures, run r53b

Data paths of release 1.3
-------------------------

The plan for the data paths' electrical rules was reviewed before the release
layout was chosen, by a reviewer that had only the specification and the plan
and tried to break both. It read the kit's Liberty and LEF to check the
numbers. Findings that the reviewer's own estimates made and that the runs
did not bear out are given with the figure that decided them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The 700 um bound was read against the platform's layer table (1.82 ohm/um on Metal3 with the maximum rules' 1.18), which gives 0.83 ns at the far end of 700 um behind an ``sg13g2_buf_4``.
     - minor
     - None needed. The flow's wire values are the ones fitted to the sign-off's parasitics (0.443 ohm/um and 0.164 fF/um on Metal3 at typical), because the platform's table folds the vias into the layers. The specification now names the values that the bound comes from.
     - specification, data path electrical rules
   * - D2
     - The bound does not reach release 1.2's worst nets: 0.30 to 0.38 pF on the maximum rules are 0.12 to 0.15 pF on the fitted values, inside the limit and mostly shorter than 700 um.
     - serious
     - The slew ECO judges every pin on the maximum rules' extraction of the routed wires, so these nets are repaired there, not by the bound.
     - ``make check-slack-rules``, runs r73 to r83
   * - D3
     - Nets that an ECO changes are estimated from the layer values, which the plan scaled only for the placement estimate.
     - moderate
     - The data repairs scale the slow corner's layer values and placement values alike.
     - the slew ECO's figures, run r83
   * - D4
     - The slew ECO times the slow corner on the maximum rules only, so neither its slew repair nor its hold repair is judged against the sign-off's setup at slow.
     - moderate
     - On release 1.2's placement the slew rounds took the sign-off-like setup from +0.284 to -0.004 ns, on the reset tree (run r82). A second timing ECO on the sign-off-like extraction now follows them with 0.15 ns more in hand, and a third round takes the pins that it changed, which left +0.305 ns (run r83).
     - sign-off slack, runs r82, r83 and the release runs
   * - D5
     - The slot buffer SRAMs' clock lead fell to 0.600 to 0.604 ns at the tree (1.2: 0.647 to 0.696 ns), and the worst sign-off path, ``u_slot_buffer.u_sram_3`` to ``rdata[26]``, loses setup one for one with it.
     - serious
     - The lead falls because the tap balance puts more delay cells in front of the center taps once placement moves, and other placements broke the lead or latency limit on the maximum rules (runs r79 to r81). Placement and the tree are now release 1.2's byte for byte, the first timing ECO differs from 1.2's only by the move of D13, and the data repairs wait for the routed wires, with the cells on clock nets held in place.
     - ``make check-clocks`` and ``make check-clocks-max``, runs r83 and r84
   * - D6
     - Setup at slow on the maximum rules cannot reach 0 ns with the frozen RTL.
     - serious
     - Listed in signoff/pending under ``slack_rules_setup_func`` with its best figure and cause; the check prints it as open. The ``shift`` miss had another cause (D13) and is met.
     - ``make check-slack-rules``, runs r69 to r83 and r89
   * - D7
     - "Bounded at one core period" reads as 40 ns in ``shift``, while the constraints bound the crossing to 6.1035 ns in both modes, so the ring crossing misses in ``func`` too, hidden behind the worst path.
     - minor
     - The specification gives the bound as 6.1035 ns in both modes; the core-to-ring direction has the same bound in the constraints.
     - ``make check-slack-rules`` (both modes)
   * - D8
     - Sharper edges raise the registers' hold need at fast by up to 0.23 ns (from -0.09 ns at a sharp edge to -0.32 ns at 2.51 ns), not 0.1 ns, and the plan repairs no hold on the least rules.
     - moderate
     - The specification gives the full range. Hold is repaired on the sign-off-like extraction with 0.1 ns in hand, and the new check holds +0.05 ns at fast on the least rules.
     - ``make check-slack-rules`` at fast, runs r73 to r83
   * - D9
     - Between two abutted copies each sender drives the receiver's wire, which a limit judged on the output load alone misses, and the hand-off views come from the sign-off's extraction only.
     - moderate
     - The abutment check times the links from the views; the links on the maximum rules are not timed (doc/checks.rst says so).
     - ``make check-abutment``, run r84
   * - D10
     - Final utilization of 64.1% is over the floorplan check's 62% within 2 points, which only the placed design is held to.
     - serious
     - With release 1.2's placement and the repair after routing, final utilization is 63.8% (run r83); the placements that held the limit ended at 64.1 to 66.0% (runs r71 to r78).
     - runs r71 to r83
   * - D11
     - Repeaters spend internal energy per edge several times that of the input pin that they drive, so "their power is mostly that of the larger input pins" is wrong, and 8,000 buffers could take the 4.6 mW of headroom.
     - serious
     - The repair waits for the routed wires. The sign-off measured 160.05 mW on the workload with the repair on the global routes (run r72b) and 157.98 mW with it after routing (run r74b); the release runs give the released layout's figure.
     - sign-off power, runs r72b, r74b and the release runs
   * - D12
     - The registers' setup and hold tables step from 0.52 to 1.26 ns, so "inside the dense part of the tables" holds for the cells' delay tables only; the SRAM inputs' own limit of 0.5952 ns is tighter than 0.6 ns.
     - minor
     - The specification says so; the tighter limit stands at the SRAM pins.
     - specification
   * - D13
     - (From the worst paths of run r83, after the review.) The hold repair after the tree put four delay cells, 2.7 ns at slow on the maximum rules, behind ``u_ring_port.ring_data[6]``, for the scan input of chain 15 and the register's own D pin, and the crossing into ``u_config_registers.staged_*`` hung behind them: it missed its 6.1035 ns bound by 0.327 ns in ``shift`` (and in ``func``, behind the worst path), though the crossing has no hold check.
     - serious
     - The first timing ECO moves each load on a chain of hold cells that reaches a register of another clock ahead of the chain, and copies the chain's cells in front of the pins of the register's own clock that the load also reaches (specification, data path electrical rules). The crossing then has +0.212 ns in both modes.
     - ``make check-slack-rules``, run r89 and the release runs

Functional ECO of release 1.4
-----------------------------

The plan of release 1.4's change, with the requirements and release 1.3's
specification, was given to one reviewer who had no part in it. The reviewer
worked the cases through release 1.3's RTL and the proposed patch. Severity
follows this document's scale. The run figures are those of run r94.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The clock rule took the nearest leaf of the core clock with fewer than 8 sinks, which could be the leaf of a gated subtree or a memory branch. On a leaf of the FIFO's gated storage the record merge's exponent register misses its load, and a record carries -16 in place of -12. On engine 0's memory branch a register is clocked up to 0.87 ns early on the maximum rules, past the 0.6 ns skew limit, and has no chained flop to join.
     - serious
     - A leaf is taken only among the clock nets of registers that the patched netlist clocks from the same net (the ungated ``clk_core``), only where every sink is a register, and only with fewer than 8 sinks, counted again after each join. The stage's log names the leaf of each new register.
     - sign-off equivalence of clocks, ``make LAYOUT=eco check-clocks`` and ``check-clocks-max`` (latest register 2.588 ns, skew 0.445 ns, worst clock pin 0.237 ns on the maximum rules)
   * - E2
     - Setup was judged on the flow's extraction alone, and the stage has no timing ECO after its slew repair, which in release 1.3 cost the sign-off's setup on the reset tree. The 16 new reset pins load reset nets whose drivers are frozen.
     - moderate
     - No timing ECO was added. The sign-off's setup reads +0.364 ns (run r95), and setup at slow on the maximum rules reads -2.193 ns, 0.008 ns below release 1.3's. The new reset pins join the reset tree's nets that the simulation chose, and the slew rounds may buffer them.
     - sign-off slack, ``make LAYOUT=eco check-slack-rules``
   * - E3
     - A chip that reads bits 47:40 gets 0 from a release 1.3 copy, also as the copy below, and 0 is a legal eP. Where eP is -12 it would scale P and the gain 4,096 times too large.
     - moderate
     - No flag bit, because the requirement keeps bits 63:48 at 0. The integration notes tell the chip to know each copy's release and to find a record's copy by its carrier select.
     - integration notes, records; the testbench's checks of bits 47:40 and 63:48
   * - E4
     - The engine's term that kept seed streams off the exponent changed no port, because the record merge reads the exponent only on a tap copy's stream, so its mutant would survive any test.
     - minor
     - The term was removed.
     - sign-off mutants on the patched copy, with release 1.3's five survivors and none in the changed lines
   * - E5
     - The record merge's new registers have no reset, so their reset pins need a tie. One tie cell for all eight, spread over several leaves, can pass 0.6 ns at slow, and the timer's repair does not see tie nets.
     - minor
     - Each new register without a reset is given a tie cell of its own beside it. The repair then merged six of the eight into neighbouring tie cells.
     - sign-off electrical check, 19 of 19 (run r95)

Mends of release 1.5
--------------------

The two mends of release 1.5 (the slot carrier taken with the hand-over
decision, and a ring reset that no longer moves the toggle flag), with the
interface guide, were given to one reviewer who had no part in them. The
reviewer worked the cases edge by edge through the RTL and in small
simulations of the units.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - With the flag and the held frame kept through a ring reset, a reset that falls at the edge completing a frame clears the frame logic and the input registers while the flag and ``ring_addr``/``ring_data`` sample them. The flag toggles with a half-cleared frame, and the core writes 0 to register 0, cancelling a pending commit.
     - serious
     - The end of a frame is registered without a reset as its last byte enters, and the held frame comes from the input register and the byte before it, which have no reset. The flag and the held frame follow that one register on the next edge.
     - worked edge by edge in the review; ``make check-ring-crossing`` cut points, which zero-delay simulation can only check for the frame's own address and data
   * - F2
     - A ring reset released while frames run back to back with the frame signal held high takes the next byte as a hop count, writes bytes that were never a frame, and forwards a frame edge in mid-stream to the copies above. Release 1.4 did the same.
     - serious
     - The port arms only once it has sampled the frame signal low after a ring reset, and neither takes nor forwards a frame before that.
     - ``make check-ring-crossing`` stream points, which fail on release 1.4's port with 4 to 8 writes each
   * - F3
     - The commit takes the staged copy two edges after the hand-over decision, so a staged write performed on those edges cancels the commit, while the guide grants a free window near a marker only to carrier changes.
     - minor
     - No change. The commit takes the staged copy and the pending flag on one edge, the guide's rows are given against the commit, and two ring writes land at least about 20 core cycles apart, so a host cannot see the two edges.
     - bench run commit
