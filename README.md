# Dowitcher-CE

Dowitcher-CE is a decision-directed multi-cell channel tracker for a TD-SCDMA
handset modem, hardened in IHP SG13G2 as an arrayable macro clocked at
163.84 MHz. Each copy takes its own carrier from the interleaved chip stream,
buffers one slot in two pages, seeds the 16 channel taps of each tracked cell
from its midamble and refines them with an exponentially weighted RLS engine
per cell. The tap records leave on a 64-bit AXI4-Stream, merged with those of
the copy below, and the modem abuts three copies in a column. The block has
two tracked cells (`CELLS` = 2, run r01) and six SRAMs.

![Cell density of the routed block](doc/layout.png)

Cell density of run r58's routed block (rebuilt byte for byte by run r59),
without wires or fill. The engine SRAMs sit at the south-west and north-west
corners, the four slot buffer SRAMs in the center column, and the east half is
a keep-out.

## Targets and measured results

The figures are those of release 1.2, on the layout of commit 7936b6a, which
later commits rebuild byte for byte. A sign-off figure names its check, and a
figure of the project's own checks names its make target. `make check-clocks`
works on the sign-off's parasitics, and `make check-clocks-max` at slow on the
kit's maximum extraction rules. Runs are listed in the table of runs in runs/.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 passed, clean checkout (make signoff), also on r60's build (r63) | r65, 823ac44; r63, 303e475 |
| sign-off with the kit's extra DRC rules | SIGNOFF PASS | SIGNOFF PASS with `--record`, 29 passed, clean checkout started without HOME (make signoff) | r64, 98313ee |
| clk_core at slow, 1.08 V, 125 C, func | 163.84 MHz (6.1035 ns), setup uncertainty 180 ps | setup slack +0.350 ns (sign-off slack) | r59, 7936b6a |
| setup and hold, func and shift, slow and fast | no negative slack | 39 of 39 items pass, hold +0.134 ns at fast (sign-off slack) | r59, 7936b6a |
| throughput | at most 110,592 cycles a slot | 95,317 cycles (sign-off bench, bench_slot_cycles) | r59, 7936b6a |
| clock insertion delay at every flop | at most 2.7 ns (release aim 2.5 ns on the sign-off's parasitics) | 1.992 ns at slow (make check-clocks), 2.564 ns (make check-clocks-max) | r59, 7936b6a |
| clock skew over registers | at most 0.6 ns (release aims 0.3 ns, and 0.45 ns on the maximum rules) | 0.276 ns at slow, 0.190 typical, 0.147 fast (make check-clocks), 0.423 ns (make check-clocks-max) | r59, 7936b6a |
| SRAM clock lead, slow | 0.6 to 0.9 ns ahead of the mean register clock, on both extractions | 0.685 to 0.732 ns (make check-clocks), 0.818 to 0.870 ns (make check-clocks-max) | r59, 7936b6a |
| clock transition at every clock tree pin | at most 0.25 ns at every corner and mode, and at slow on the maximum rules | worst 0.200 ns at slow (make check-clocks), 0.239 ns (make check-clocks-max) | r59, 7936b6a |
| setup at slow on the maximum rules, hold at fast on the least | reported, no target | -4.870 ns in func, -1.096 ns in shift, hold +0.117 ns (make slack-sensitivity) | r58 layout, 7936b6a |
| port register skew | near the mean register arrival (sign-off bar 0.5 ns) | 0.140 ns at slow (sign-off clocks) | r59, 7936b6a |
| outline | fixed at RTL freeze, 4,554,000 to 4,557,000 um2, 3:2 | 2,614.08 x 1,742.58 um, 4,555,244 um2 (sign-off goals) | r59, 7936b6a |
| geometry inside the outline | every GDS shape and LEF rectangle | 0 of 33 GDS layers and 0 of 373 LEF rectangles outside (make check-outline) | r59, 7936b6a |
| two copies in a column | no fault across the shared edge | 128 of 128 pin pairs joined, no other join, no VDD to VSS touch, no new DRC marker on a 40 um band (make check-stack) | r59, 7936b6a |
| utilization | 62% | 61.9%, 2,335,790 um2 of cells and 475,933 um2 of SRAMs in a core of 4,540,355 um2 (sign-off placement) | r59, 7936b6a |
| standard cells | about 110,000 | 111,616 synthesized (sign-off size) | r59, 7936b6a |
| router DRC violations, antennas | none | pass (sign-off routing, antenna) | r59, 7936b6a |
| coverage of lines and branches | 90% | 99.7% of lines, 99.4% of branches (sign-off coverage) | r59, 7936b6a |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 16 of 20, the 5 survivors explained in the verification plan | r59, 7936b6a |
| equivalence of the last netlist with the RTL | proved | sign-off equiv and rtl pass, make equiv proves it in two chained steps (scan held off) | r59, 7936b6a |
| power on the workload | at most 155.4 mW, 3% over release 1.1's 150.9 mW (release aim) | 154.3 mW, 2.2% over, clock trees 26.9 mW against 23.8 mW in 1.1 (sign-off power, clock_power_mw) | r59, 7936b6a |
| static IR drop | 3% per rail | 0.059% (0.71 mV) on VSS, 0.05% (0.54 mV) on VDD (sign-off ir) | r59, 7936b6a |
| DRC and LVS of the GDS | no marker | DRC passes with the extra rules (r64) and without (r65), LVS 11 of 11 (r63, r64, r65), SRAMs as the kit's black boxes, density not run | r64, r65 |
| models (Liberty at three corners, LEF) | port arcs and clock latency within 5% of the routed block | 518 figures a corner, all within 0.29% (make check-views) | r59, 7936b6a |
| two abutted instances timed from the models | setup and hold at slow and fast | 128 links met, least setup 2.022 ns at slow, least hold 0.490 ns at fast (make check-abutment) | r59, 7936b6a |
| CI | green, aiming at 30 minutes | `.ci/run` from a clean checkout in 18 min 34 s, alone, function checks beside the layout checks (31 min 20 s in the old order beside another run, r66) | r67, e8b9014 |

What each release changed, what was run for it and what it left open is in
Dowitcher-CE releases (doc/release.rst).

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
and the tools listed in tools/README.rst. The test command is

    make ci

which `.ci/run` calls. It runs the sign-off's function checks (lock, design,
bench, coverage and mutants), the reference model's self-check, the layout
flow at full size through detailed routing and its ECO, the early sign-off on
the placed design, the floorplan and scan check, the equivalence proof, the
scan shift, four-state and clock checks (on both extractions), the view and
abutment checks, and the outline and stack checks of the final GDS. The
floorplan, view, abutment, outline and stack checks also run on a
deliberately broken input, which must fail. Where the machine has cores past
the flow's 0 to 7, the function checks and the model's self-check run on them
beside the layout checks (`CI_SIDE_CORES=` runs them first), and the target
fails if either side fails.

`make signoff RUN=name` rebuilds the block from a clean checkout, runs the
project's own checks, builds the hand-off folder (`make handoff`, in
build/handoff) and runs the whole sign-off. Give `SIGNOFF_FLAGS=--release`
for the release bars or `SIGNOFF_FLAGS=--record` to write runs/signoff.csv,
one of the two in a run. The sign-off's layout extractor crashes when HOME is
unset, so `make signoff` gives it build/home in a shell without one.

The specification, the interface guide, the integration notes, the design
review, the verification plan and the project's own checks are in doc/.
runs/ holds the table of runs and a record of each run that decided something.

## What is closed and what is open

The RTL is frozen at commit d815cf1, which gave each cell its own pair of
output clock gates in the remodulator (run r21). A later RTL change needs a
reason from a report, a review or a failing test. The testbench of release
1.0 is locked and unchanged.

Closed: release 1.2's clock meets every clock limit of the specification on
the sign-off's parasitics at every corner and mode and at slow on the kit's
maximum rules, and reaches the release's aims there (runs r31 to r44 and r49
to r58). `make check-clocks-max` judges the maximum rules in CI and in `make
signoff`. The power is within the release's aim, and signoff/pending is
empty.

Open: no item of the specification or of release 1.2.

Weaknesses that stand:

- The data paths are closed on the sign-off's parasitics only. On the kit's
  maximum rules at slow, setup is -4.870 ns in func on long wire-dominated
  paths such as `g_engine[0].u_engine.tap_valid` to `u_detector.tap_data[10]`,
  0.96 ns worse than before the power sizing, which put 0.47 ns of clock skew
  between those two taps on those rules. In shift it is -1.096 ns, where the
  ring crosses into the configuration registers. Hold at fast on the least
  rules is +0.117 ns (`make slack-sensitivity`). A chip must time the block
  with the sign-off's extraction or the hand-off models.
- The sign-off's skew at slow is 0.276 ns, 24 ps inside the aim of 0.3 ns.
- The engine SRAMs' clock branches are `sg13g2_buf_4` and `sg13g2_buf_8`
  after the power sizing, so their lead follows their clock pin load more
  than a larger buffer's would.
- The sizing judges each step on placement estimates, and the repair on the
  global routes then sizes up about a hundred cells (107 in r59).
- The nets in front of the trim cells are named after a database handle, not
  the leaf's net. The names repeat from run to run.
- The stack check runs only the kit's main DRC deck over the shared edge
  (not the extra rules, density or antennas), on a column of copies in one
  orientation. The engine SRAMs are flush with the west edge, so a west
  neighbour must keep the kit's spacing to them (integration notes).
- DRC and LVS treat the SRAMs as the kit's black boxes, and metal density is
  left to the chip.
- `make ci` keeps under 30 minutes by running its function checks on cores 8
  and up. With fewer than 12 cores, or CORES other than 0-7, it runs them
  first and took 26 to 31 minutes.

The block is one hardened level, so there is no flat timing across a
hierarchy to run.
