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
extraction rules as well as on the sign-off's parasitics, and sizes its trees
down for power (doc/release.rst). Its power on the workload is 154.3 mW, 2.2%
above release 1.1's and within the release's aim of 3% (run r59). This
layout (that of commit 7936b6a, which later commits rebuild byte for byte)
is signed off: `make signoff` from clean checkouts gave SIGNOFF PASS with
`--record`, the kit's extra DRC rules included (run r64, commit 98313ee),
and with `--release` (run r65, commit 823ac44). The whole runs before them
(r59 to r62) had stopped in LVS, because the sign-off's layout extractor
crashes when HOME is unset; `make signoff` now gives it a home folder
(runs/r63_release_1_2_signed.rst). It replaces release 1.2 as first signed
off (commit 11157d0, 161.4 mW, run r48). Release 1.1 (commit ba0fa0d) stays
buildable from its commit. The hand-off folder is built by `make handoff` or `make
signoff` (doc/integration.rst).

![Cell density of the routed block](doc/layout.png)

The picture shows the cell density of the routed block of run r58 (which run
r59 rebuilt byte for byte), without
wires or fill: engine 0's SRAM at the south-west corner and engine 1's at the
north-west, the four slot buffer SRAMs stacked in the center column, and the
keep-out in the east half. doc/clock.png shows the clock wiring on Metal4 and
Metal5, with the H-tree trunk from the west pin to the 16 taps.

## Targets and measured results

Figures of the sign-off name its check; those of the project's own checks
name their make target. Run names refer to runs/runs.csv.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed, from a clean checkout (make signoff); also on r60's build (r63) | r65, 823ac44; r63, 303e475 |
| sign-off with the kit's extra DRC rules | SIGNOFF PASS | SIGNOFF PASS with `--record`, 29 passed, from a clean checkout started without HOME (make signoff) | r64, 98313ee |
| clk_core at slow, 1.08 V, 125 C, func | 163.84 MHz (6.1035 ns), setup uncertainty 180 ps | setup slack +0.350 ns (sign-off slack) | r59, 7936b6a |
| setup and hold in func and shift at slow and fast | no negative slack | 39 of 39 items pass; hold +0.134 ns at fast (sign-off slack) | r59, 7936b6a |
| throughput | at most 110,592 cycles a slot | 95,317 cycles (sign-off bench, bench_slot_cycles) | r59, 7936b6a |
| clock insertion delay at every flop | at most 2.7 ns (release aim 2.5 ns on the sign-off's parasitics) | 1.992 ns at slow on the sign-off's parasitics (make check-clocks); 2.564 ns at slow on the kit's maximum rules (make check-clocks-max) | r59, 7936b6a |
| clock skew over registers | at most 0.6 ns (release aims 0.3 ns on the sign-off's parasitics, 0.45 ns on the maximum rules) | 0.276 ns at slow, 0.190 typical, 0.147 fast (make check-clocks); 0.423 ns at slow on the maximum rules (make check-clocks-max) | r59, 7936b6a |
| SRAM clock lead, slow | 0.6 to 0.9 ns ahead of the mean register clock, on both extractions | 0.685 to 0.732 ns (make check-clocks); 0.818 to 0.870 ns on the maximum rules (make check-clocks-max) | r59, 7936b6a |
| clock transition at every clock tree pin | at most 0.25 ns at every corner and mode, and at slow on the maximum rules | worst 0.200 ns at slow (make check-clocks); 0.239 ns on the maximum rules (make check-clocks-max) | r59, 7936b6a |
| setup at slow on the maximum rules, hold at fast on the least | reported, no target | -4.870 ns in func, -1.096 ns in shift; hold +0.117 ns (make slack-sensitivity) | r58 layout, 7936b6a |
| port register skew | near the mean register arrival (sign-off bar 0.5 ns) | 0.140 ns at slow (sign-off clocks) | r59, 7936b6a |
| outline | fixed at RTL freeze, 4,554,000 to 4,557,000 um2, 3:2 | 2,614.08 x 1,742.58 um, 4,555,244 um2 (sign-off goals) | r59, 7936b6a |
| geometry inside the outline | every GDS shape and LEF rectangle | 0 of 33 GDS layers and 0 of 373 LEF rectangles outside (make check-outline) | r59, 7936b6a |
| two copies in a column | no fault across the shared edge | 128 of 128 pin pairs joined, no other join, no VDD to VSS touch, no new DRC marker on a 40 um band (make check-stack) | r59, 7936b6a |
| utilization | 62% | 61.9% of the core: 2,335,790 um2 of cells and 475,933 um2 of SRAMs in 4,540,355 um2 (sign-off placement) | r59, 7936b6a |
| standard cells | about 110,000 | 111,616 synthesized (sign-off size) | r59, 7936b6a |
| router DRC violations, antennas | none | routing and antennas pass (sign-off routing, antenna) | r59, 7936b6a |
| coverage of lines and branches | 90% | 99.7% of lines, 99.4% of branches (sign-off coverage) | r59, 7936b6a |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 16 of 20; the 5 survivors are explained in doc/verification.rst | r59, 7936b6a |
| equivalence of the last netlist with the RTL | proved | sign-off equiv and rtl pass; make equiv EQUIVALENT in two chained steps (scan held off) | r59, 7936b6a |
| power on the workload | release aim: at most 3% over release 1.1's 150.9 mW (155.4 mW) | 154.3 mW, 2.2% over; the clock trees 26.9 mW (sign-off power, clock_power_mw; 1.1: 23.8 mW) | r59, 7936b6a |
| static IR drop | 3% per rail | 0.059% (0.71 mV) on VSS, 0.05% (0.54 mV) on VDD (sign-off ir) | r59, 7936b6a |
| DRC and LVS of the GDS | no marker | DRC passes with the extra rules (r64) and without (r65); LVS passes 11 of 11 (r63, r64, r65); SRAMs as the kit's black boxes, density not run | r64, r65 |
| models (Liberty at three corners, LEF) | port arcs and clock latency within 5% of the routed block | 518 figures a corner, all within 0.29% (make check-views) | r59, 7936b6a |
| two abutted instances timed from the models | setup and hold at slow and fast | 128 links met; least 2.022 ns of setup at slow, 0.490 ns of hold at fast (make check-abutment) | r59, 7936b6a |
| CI | green, aiming at 30 minutes | `.ci/run` passed from a clean checkout in 18 min 34 s, alone, the function checks beside the layout checks (31 min 20 s in the old order beside another run, r66) | r67, e8b9014 |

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
and stack checks of the final GDS, each with its broken input. Where the
machine has cores past the flow's 0 to 7, the function checks and the
model's self-check run on them beside the layout checks (`CI_SIDE_CORES=`
runs them first), and the target fails if either side fails.

`make signoff RUN=name` rebuilds the block from a clean checkout to GDS and
the hand-off views, runs the project's own checks, builds the hand-off folder
(`make handoff`, in build/handoff) and then runs the whole sign-off. Give
`SIGNOFF_FLAGS=--release` for the release bars, or `SIGNOFF_FLAGS=--record`
to write runs/signoff.csv; the sign-off takes one or the other in a run.
The sign-off's layout extractor crashes when HOME is unset, so `make
signoff` gives it build/home in a shell without one.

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
there: latest register 1.992 ns and skew 0.276 ns on the first, 2.564 and
0.423 ns on the second, SRAM leads inside 0.6 to 0.9 ns on both, and no clock
pin over the 0.25 ns transition limit (runs r31 to r44 and r49 to r58,
runs/r40_stack_bands.rst and runs/r49_clock_power.rst). Its trees are sized
down for power within the latency and a budget of wire sensitivity, and the
block draws 154.3 mW on the workload, 2.2% over release 1.1 and within the
release's 3% (run r59). `make check-clocks-max` judges the maximum rules in
CI and in `make signoff`, and fails on release 1.1's layout. Sign-off slack
is +0.350 ns of setup and +0.134 ns of hold. `make signoff` from clean
checkouts passed every project check, built the hand-off folder and gave
SIGNOFF PASS with `--record` (run r64) and with `--release` (run r65).
`.ci/run` passed from a clean checkout in 18 min 34 s (run r67).
signoff/pending is empty.

Open: no item of the specification or of release 1.2.

Weaknesses that stand:

- The data paths are closed on the sign-off's parasitics. On the kit's
  maximum rules at slow the block's setup is -4.870 ns in func, on long
  wire-dominated paths such as `g_engine[0].u_engine.tap_valid` to
  `u_detector.tap_data[10]` (0.96 ns worse than before the power sizing,
  which put 0.47 ns of clock skew between those two taps on those rules),
  and -1.096 ns in shift on the ring's crossing into the configuration
  registers; hold at fast on the least rules is +0.117 ns (`make
  slack-sensitivity`). A chip must time the block with the sign-off's
  extraction or the hand-off models.
- The sign-off's skew at slow is 0.276 ns, 24 ps inside the release's aim
  of 0.3 ns.
- The engine SRAMs' clock branches are `sg13g2_buf_4` and `sg13g2_buf_8`
  after the power sizing, so their lead follows the load on their clock pins
  more than a larger buffer's would.
- The sizing judges each step on placement estimates; the repair on the
  global routes then sizes up about a hundred cells (107 in r59).
- The nets in front of the trim cells are named after a database handle
  rather than the leaf's net. They repeat from run to run.
- The stack check runs the kit's main DRC deck over the shared edge; the
  extra rules there, density and antennas are not run, and only a column of
  copies in one orientation is checked. The engine SRAMs stand flush with
  the west edge, so a west neighbour must keep the kit's spacing to them
  (doc/integration.rst).
- DRC and LVS treat the SRAMs as the kit's black boxes, and metal density is
  left to the chip.
- `make ci` keeps under 30 minutes by running its function checks on cores
  8 and up beside the flow; on a machine of fewer than 12 cores, or with
  CORES other than 0-7, it runs them first, and took 26 to 31 minutes so.

The block is one hardened level, so there is no flat timing across a
hierarchy to run.
