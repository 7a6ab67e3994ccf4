Dowitcher-CE releases
=====================

Release 1.2
-----------

Release 1.2 is the third hand-off of Dowitcher-CE, at commit ``11157d0``. It keeps release 1.1's
RTL (frozen at commit ``d815cf1``), testbench, outline, floorplan, pins,
power grid and edge, and replaces the clock distribution, so that the clock
meets the specification's limits on the kit's maximum extraction rules as
well as on the sign-off's parasitics. Use it in place of 1.1 where the chip
may time the block with the kit's maximum rules.

What changed:

- ``clk_core`` runs through an H-tree of six ``sg13g2_inv_16`` stages, with
  matched wire, to 16 taps, each the root of a leaf tree over a region of
  W/4 by H/4. Within the slot buffer stack's width each band between the
  SRAMs has a tap of its own. Clock gates are copied into each region and
  band that holds their registers (64 gates become 136). The SRAM clock pins
  hang on the tap roots, 0.6 to 0.9 ns ahead of the registers. The
  specification's clock distribution section gives every size and its
  derivation.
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
  extraction rules.

What was run
~~~~~~~~~~~~

``make signoff RUN=r45 SIGNOFF_FLAGS=--record`` at commit ``5eabb58``, in a
clean checkout, passed every project check and ran the whole sign-off with
the kit's extra DRC rules: 28 checks passed, DRC and LVS among them, and
routing failed on one net (runs/r45_release_1_2.rst). Commit ``7f9047f``
routes that net again, and the sign-off's routing check passed on the new
layout (run r46). ``make signoff RUN=r48 SIGNOFF_FLAGS=--release`` at commit ``11157d0``, in a clean checkout, gave SIGNOFF PASS with nothing open: 30 checks passed, record 20 of 20 against run r45's figures, 4 with nothing to judge. Ahead of the sign-off it ran every project check and built the hand-off folder.
``make ci`` passed from a clean checkout of ``5eabb58`` in 27 min 21 s, beside
run r45 (run r47).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack at slow, hold slack at fast (sign-off)
     - +0.373 ns, +0.057 ns
     - +0.349 ns, +0.136 ns
   * - latest register, skew at slow, sign-off's parasitics
     - 2.162 ns, 0.283 ns
     - 1.982 ns, 0.253 ns
   * - skew at typical and fast, sign-off's parasitics
     - 0.203 ns, 0.188 ns
     - 0.185 ns, 0.147 ns
   * - SRAM lead at slow, sign-off's parasitics
     - 0.754 to 0.780 ns
     - 0.692 to 0.739 ns
   * - worst clock pin slew, slow, sign-off's parasitics
     - 0.351 ns
     - 0.199 ns
   * - latest register, skew at slow, kit's maximum rules
     - 3.251 ns, 0.815 ns
     - 2.467 ns, 0.359 ns
   * - SRAM lead, worst clock pin slew, kit's maximum rules
     - 0.908 to 0.996 ns, 0.725 ns
     - 0.777 to 0.850 ns, 0.235 ns
   * - setup at slow on the maximum rules, hold at fast on the least
     - not measured
     - -3.908 ns, +0.114 ns (``make slack-sensitivity``)
   * - power on the workload, clock trees
     - 150.9 mW, 23.8 mW
     - 161.4 mW, 33.6 mW
   * - static drop, VSS and VDD
     - 0.057%, 0.054%
     - 0.05%, 0.04%
   * - cell area, utilization of the core
     - 2,329,410 um2, 61.8%
     - 2,367,820 um2, 62.6%
   * - two abutted copies: least setup at slow, least hold at fast
     - 1.468 ns, 0.385 ns
     - 1.819 ns, 0.484 ns
   * - models against the routed block
     - within 0.22%
     - within 0.88%
   * - CI from a clean checkout
     - 28 min 55 s
     - 27 min 21 s

What remains open
~~~~~~~~~~~~~~~~~

- Power on the workload is 161.4 mW, 7.0% above release 1.1's 150.9 mW,
  where the release aimed at 3% at most. The clock trees take 33.6 mW, 9.8
  mW more than in 1.1: 1,107 ``sg13g2_buf_4`` leaves where 1.1 had 270, and
  398 ``sg13g2_buf_16`` where it had 182, because the leaf trees are sized on
  the maximum rules' wire values and no two tree cells stand more than 400 um
  apart. No attempt to win it back has been made yet; sizing the leaves down
  where the maximum rules leave slew to spare is the next step.
- The data paths are closed on the sign-off's parasitics only. On the kit's
  maximum rules at slow the setup is -3.908 ns in ``func``, on long
  wire-dominated paths such as ``g_engine[1].u_engine.tap_valid`` to
  ``u_detector.tap_data[1]``, and -1.110 ns in ``shift`` on the ring's
  crossing into the configuration registers. Those rules give 2.2 times the
  wire capacitance of the sign-off's extraction.
- The skew aim of 0.45 ns on the maximum rules is met (0.359 ns).
- The names of the nets in front of the trim cells carry a database handle
  (``_000000000001f82a_p_odb__dbNet_trim_1``) rather than the leaf's net
  name. They are the same from run to run (runs r44 and r45 gave equal
  DEFs), but they do not tell you which leaf they feed.
- The stack check, DRC and LVS leave out what release 1.1 left out: the
  extra rules, density and antennas over the shared edge, the SRAMs' insides
  and metal density.

Release 1.1
-----------

Release 1.1 is the second hand-off of Dowitcher-CE, at commit ``ba0fa0d``.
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
