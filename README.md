# Dowitcher-CE

Dowitcher-CE is a decision-directed multi-cell channel tracker for a TD-SCDMA
handset modem, hardened in IHP SG13G2 as an arrayable macro clocked at
163.84 MHz. Each copy takes its own carrier from the interleaved chip stream,
buffers one slot in two pages, seeds the 16 channel taps of each tracked cell
from its midamble, and refines the taps with an exponentially weighted RLS
engine per cell, backward through the first data field and forward through
the second. One tap record per cell and symbol leaves on a 64-bit
AXI4-Stream, merged with the records of the copy below. The modem abuts three
copies in a column, one per carrier.

The block is built with two tracked cells (`CELLS` = 2), which the first
synthesis chose as nearest the specification's size of about 110,000 cells
(runs/r01_first_synthesis.rst). It has six SRAMs: four for the slot buffer
and one per engine.

**Release 1.2** replaces the clock distribution of release 1.1 with an H-tree
to 16 taps that meets the specification's clock limits on the kit's maximum
extraction rules as well as on the sign-off's parasitics (doc/release.rst).
It is signed off at commit 11157d0: `make signoff` with `--release` from a clean checkout gave SIGNOFF PASS with nothing open (run r48). Its power on the workload is 7.0% above release 1.1's,
where the release aimed at 3%, and that stays open. Release 1.1 (commit
ba0fa0d) stays buildable from its commit. The hand-off folder is built by
`make handoff` or `make signoff` (doc/integration.rst).

![Cell density of the routed block](doc/layout.png)

The picture shows the cell density of the routed block of run r44, without
wires or fill: engine 0's SRAM at the south-west corner and engine 1's at the
north-west, the four slot buffer SRAMs stacked in the center column, and the
keep-out in the east half. doc/clock.png shows the clock wiring on Metal4 and
Metal5, with the H-tree trunk from the west pin to the 16 taps.

## Targets and measured results

Figures of the sign-off name its check; those of the project's own checks
name their make target. Run names refer to runs/runs.csv.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | release 1.2: SIGNOFF PASS with --release, 30 checks passed, record 20 of 20, 4 with nothing to judge | r48, 11157d0 |
| sign-off with the kit's extra DRC rules | SIGNOFF PASS | 28 passed, routing failed on one net (SIGNOFF FAIL); that net is routed again in 7f9047f, whose routing check passed (r46) | r45, 5eabb58 |
| clk_core at slow, 1.08 V, 125 C, func | 163.84 MHz (6.1035 ns), setup uncertainty 180 ps | setup slack +0.349 ns (sign-off slack) | r45, 5eabb58 |
| setup and hold in func and shift at slow and fast | no negative slack | 39 of 39 items pass; hold +0.136 ns at fast (sign-off slack) | r45, 5eabb58 |
| throughput | at most 110,592 cycles a slot | 95,317 cycles (sign-off bench, bench_slot_cycles) | r45, 5eabb58 |
| clock insertion delay at every flop | at most 2.7 ns (release aim 2.5 ns on the sign-off's parasitics) | 1.982 ns at slow on the sign-off's parasitics (make check-clocks); 2.467 ns at slow on the kit's maximum rules (make check-clocks-max) | r45, 5eabb58 |
| clock skew over registers | at most 0.6 ns (release aims 0.3 ns on the sign-off's parasitics, 0.45 ns on the maximum rules) | 0.253 ns at slow, 0.185 typical, 0.147 fast (make check-clocks); 0.359 ns at slow on the maximum rules (make check-clocks-max) | r45, 5eabb58 |
| SRAM clock lead, slow | 0.6 to 0.9 ns ahead of the mean register clock, on both extractions | 0.692 to 0.739 ns (make check-clocks); 0.777 to 0.850 ns on the maximum rules (make check-clocks-max) | r45, 5eabb58 |
| clock transition at every clock tree pin | at most 0.25 ns at every corner and mode, and at slow on the maximum rules | worst 0.199 ns at slow (make check-clocks); 0.235 ns on the maximum rules (make check-clocks-max) | r45, 5eabb58 |
| setup at slow on the maximum rules, hold at fast on the least | reported, no target | -3.908 ns in func, -1.110 ns in shift; hold +0.114 ns (make slack-sensitivity) | r44 layout, b343836 |
| port register skew | near the mean register arrival (sign-off bar 0.5 ns) | 0.134 ns at slow (sign-off clocks) | r45, 5eabb58 |
| outline | fixed at RTL freeze, 4,554,000 to 4,557,000 um2, 3:2 | 2,614.08 x 1,742.58 um, 4,555,244 um2 (sign-off goals) | r45, 5eabb58 |
| geometry inside the outline | every GDS shape and LEF rectangle | 0 of 33 GDS layers and 0 of 373 LEF rectangles outside (make check-outline) | r45, 5eabb58 |
| two copies in a column | no fault across the shared edge | 128 of 128 pin pairs joined, no other join, no VDD to VSS touch, no new DRC marker on a 40 um band (make check-stack) | r45, 5eabb58 |
| utilization | 62% | 62.6% of the core: 2,367,820 um2 of cells and 475,933 um2 of SRAMs in 4,540,350 um2 (sign-off placement) | r45, 5eabb58 |
| standard cells | about 110,000 | 111,616 synthesized (sign-off size) | r45, 5eabb58 |
| router DRC violations, antennas | none | antennas pass; the routing check failed on one net in r45 and passed after it was routed again (r46) | r45, r46 |
| coverage of lines and branches | 90% | 99.7% of lines, 99.4% of branches (sign-off coverage) | r45, 5eabb58 |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 16 of 20; the 5 survivors are explained in doc/verification.rst | r45, 5eabb58 |
| equivalence of the last netlist with the RTL | proved | sign-off equiv and rtl pass; make equiv EQUIVALENT in two chained steps (scan held off) | r45, 5eabb58 |
| power on the workload | release aim: at most 3% over release 1.1's 150.9 mW | 161.4 mW, of which the clock trees 33.6 mW (sign-off power, clock_power_mw); 7.0% over, open | r45, 5eabb58 |
| static IR drop | 3% per rail | 0.055% (0.66 mV) on VSS, 0.04% on VDD (sign-off ir) | r45, 5eabb58 |
| DRC and LVS of the GDS | no marker | pass (sign-off drc with the extra rules, and lvs; SRAMs as the kit's black boxes; density not run) | r45, 5eabb58 |
| models (Liberty at three corners, LEF) | port arcs and clock latency within 5% of the routed block | 518 figures a corner, all within 0.88% (make check-views) | r45, 5eabb58 |
| two abutted instances timed from the models | setup and hold at slow and fast | 128 links met; least 1.819 ns of setup at slow, 0.484 ns of hold at fast (make check-abutment) | r45, 5eabb58 |
| CI | green, aiming at 30 minutes | make ci passed from a clean checkout in 27 min 21 s on 7 cores beside a sign-off run | r47, 5eabb58 |

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
and the tools that tools/README.rst lists with the step each one runs. The
test command is

    make ci

which `.ci/run` calls. It runs the sign-off's function checks (lock, design,
bench, coverage and mutants), the reference model's self-check, the layout
flow at full size through detailed routing and its ECO, the early sign-off
on the placed design, the floorplan and scan check and its deliberately
broken input, the equivalence proof of the last netlist, the scan shift,
four-state and clock checks (on the sign-off's parasitics and on the kit's maximum rules), the view and abutment checks, and the outline
and stack checks of the final GDS, each with its broken input.

`make signoff RUN=name` rebuilds the block from a clean checkout to GDS and
the hand-off views, runs the project's own checks, builds the hand-off folder
(`make handoff`, in build/handoff) and then runs the whole sign-off. Give
`SIGNOFF_FLAGS=--release` for the release bars, or `SIGNOFF_FLAGS=--record`
to write runs/signoff.csv; the sign-off takes one or the other in a run.

The documents are in doc/: the specification, the interface guide, the
integration notes with the hand-off views, the design review, the
verification plan, the project's own checks and the release note. runs/
holds the table of runs and a record of each run that decided something.

## What is closed and what is open

The RTL is frozen at commit d815cf1, which gave each cell its own pair of
output clock gates in the remodulator (runs/r21_freeze_outline.rst). A later
RTL change needs a reason from a report, a review or a failing test. The
testbench of release 1.0 is locked and unchanged.

Closed: release 1.2's clock distribution meets every clock limit of the
specification on the sign-off's parasitics at every corner and mode and at
slow on the kit's maximum extraction rules, and reaches the release's aims
there: latest register 1.982 ns and skew 0.253 ns on the first, 2.467 and
0.359 ns on the second, SRAM leads inside 0.6 to 0.9 ns on both, and no clock
pin over the new 0.25 ns transition limit (runs r31 to r44,
runs/r40_stack_bands.rst). `make check-clocks-max` judges the maximum rules
in CI and in `make signoff`, and fails on release 1.1's layout. Sign-off
slack is +0.349 ns of setup and +0.136 ns of hold. `make signoff` with
`--record` from a clean checkout (run r45) passed every project check and
built the hand-off folder; the sign-off with the kit's extra DRC rules passed
28 checks, DRC and LVS among them, and failed on one routed net, which the
routed ECO now routes again (run r46). The release run r48 repeated `make signoff` from a clean checkout of 11157d0 with `--release`: every project check passed, the hand-off folder was built (manifest naming r48 and a clean tree), and the sign-off gave SIGNOFF PASS with nothing open, 30 checks passed, record 20 of 20. `make ci` passed
from a clean checkout in 27 min 21 s (run r47). signoff/pending is empty.

Open:

- Power on the workload is 161.4 mW, 7.0% above release 1.1's 150.9 mW,
  where the release aimed at 3% at most. The clock trees take 33.6 mW (1.1:
  23.8 mW): the leaf trees are sized on the maximum rules' wire values, with
  1,107 `sg13g2_buf_4` leaves where 1.1 had 270. No attempt to win it back
  has been made yet.

Weaknesses that stand:

- The data paths are closed on the sign-off's parasitics. On the kit's
  maximum rules at slow the block's setup is -3.908 ns in func, on long
  wire-dominated paths such as `g_engine[1].u_engine.tap_valid` to
  `u_detector.tap_data[1]`, and -1.110 ns in shift on the ring's crossing
  into the configuration registers; hold at fast on the least rules is
  +0.114 ns (`make slack-sensitivity`). A chip must time the block with the
  sign-off's extraction or the hand-off models.
- The kit's extra DRC rules ran on run r45's layout, which differs from the
  release's in the wires of one net.
- The nets in front of the 56 trim cells are named after a database handle
  rather than the leaf's net. They repeat from run to run.
- The stack check runs the kit's main DRC deck over the shared edge; the
  extra rules there, density and antennas are not run, and only a column of
  copies in one orientation is checked. The engine SRAMs stand flush with
  the west edge, so a west neighbour must keep the kit's spacing to them
  (doc/integration.rst).
- DRC and LVS treat the SRAMs as the kit's black boxes, and metal density is
  left to the chip.
- CI takes 27 to 29 minutes, close to its aim of 30.

The block is one hardened level, so there is no flat timing across a
hierarchy to run.
