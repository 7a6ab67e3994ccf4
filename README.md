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

Cell density of the routed block of release 1.3 (run r89, which runs r90 to
r92 rebuilt byte for byte), without wires or fill. The engine SRAMs sit at
the south-west and north-west corners, the four slot buffer SRAMs in the
center column, and the keep-out in the east half. doc/clock.png shows the
clock wiring on Metal4 and Metal5.

## Targets and measured results

The figures are those of release 1.3, on the layout of commit 1d3b311, which
later commits rebuild byte for byte. A sign-off figure names its check, and a
figure of the project's own checks names its make target. `make check-clocks`
works on the sign-off's parasitics; `make check-clocks-max` and `make
check-slack-rules` at slow on the kit's maximum extraction rules, the latter
also at fast on its least rules.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `--record`: SIGNOFF PASS, 29 passed with the kit's extra DRC rules (make signoff, r90); `--release`: SIGNOFF PASS, 30 passed (make signoff, r92) | r90, r92, 1d3b311 |
| clk_core at slow, 1.08 V, 125 C, func | 163.84 MHz (6.1035 ns), setup uncertainty 180 ps | setup slack +0.370 ns (sign-off slack; release aim +0.30 ns) | r90, 1d3b311 |
| setup and hold in func and shift at slow and fast | no negative slack | 39 of 39 items pass, hold +0.134 ns at fast (sign-off slack) | r90, 1d3b311 |
| throughput | at most 110,592 cycles a slot | 95,317 cycles (sign-off bench, bench_slot_cycles) | r90, 1d3b311 |
| data transition at every data pin | at most 0.6 ns at every corner and mode, and at slow on the kit's maximum rules | sign-off electrical 19 of 19, worst 0.409 ns at slow; 0 pins over on the maximum rules (make check-slack-rules), worst 0.575 ns | r90, r89, 1d3b311 |
| setup at slow on the maximum rules, hold at fast on the least | release aims: setup at least 0 ns in func and shift, hold at least +0.05 ns | shift +0.212 ns; func open at -2.185 ns (signoff/pending); hold +0.124 ns (make check-slack-rules) | r90, 1d3b311 |
| clock insertion delay at every flop | at most 2.7 ns (release aim 2.5 ns on the sign-off's parasitics) | 1.994 ns at slow (make check-clocks), 2.563 ns on the maximum rules (make check-clocks-max) | r90, 1d3b311 |
| clock skew over registers | at most 0.6 ns (release aims 0.3 ns, and 0.45 ns on the maximum rules) | 0.277 ns at slow, 0.187 typical, 0.145 fast (make check-clocks), 0.424 ns on the maximum rules (make check-clocks-max) | r90, 1d3b311 |
| SRAM clock lead, slow | 0.6 to 0.9 ns ahead of the mean register clock, on both extractions | 0.685 to 0.732 ns (make check-clocks), 0.816 to 0.866 ns (make check-clocks-max) | r90, 1d3b311 |
| clock transition at every clock tree pin | at most 0.25 ns at every corner and mode, and at slow on the maximum rules | worst 0.199 ns at slow (make check-clocks), 0.233 ns (make check-clocks-max) | r90, 1d3b311 |
| port register skew | near the mean register arrival (sign-off bar 0.5 ns) | 0.139 ns at slow (sign-off clocks) | r90, 1d3b311 |
| outline | fixed at RTL freeze, 4,554,000 to 4,557,000 um2, 3:2 | 2,614.08 x 1,742.58 um, 4,555,244 um2 (sign-off goals) | r90, 1d3b311 |
| geometry inside the outline | every GDS shape and LEF rectangle | 0 of 33 GDS layers and 0 of 373 LEF rectangles outside (make check-outline) | r90, 1d3b311 |
| two copies in a column | no fault across the shared edge | 128 of 128 pin pairs joined, no other join, no VDD to VSS touch, no new DRC marker on a 40 um band (make check-stack) | r90, 1d3b311 |
| utilization | 62% (floorplan check: within 2 points) | 63.9% of the core at the end, 60.6% placed (make check-floorplan); 2,425,190 um2 of cells (sign-off record; 1.2: 2,335,790) | r90, 1d3b311 |
| standard cells | about 110,000 | 111,616 synthesized (sign-off size), 137,749 placed (sign-off placed_cells; 1.2: 130,571) | r90, 1d3b311 |
| router DRC violations, antennas | none | pass (sign-off routing, antenna) | r90, 1d3b311 |
| coverage of lines and branches | 90% | 99.7% of lines, 99.4% of branches (sign-off coverage) | r90, 1d3b311 |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 16 of 20, the 5 survivors explained in the verification plan | r90, 1d3b311 |
| equivalence of the last netlist with the RTL | proved | sign-off equiv and rtl pass, make equiv proves it in two chained steps (scan held off) | r90, 1d3b311 |
| power on the workload | release aim: at most 3% over release 1.2's 154.3 mW (158.9 mW) | 157.1 mW, 1.8% over; clock trees 26.9 mW, the electrical repairs' buffers 7.1 mW (sign-off power, clock_power_mw, instances) | r90, 1d3b311 |
| static IR drop | 3% per rail | 0.051% (0.62 mV) worst rail (sign-off ir) | r90, 1d3b311 |
| DRC and LVS of the GDS | no marker | DRC and LVS pass, with the kit's extra rules in r90; SRAMs as the kit's black boxes, density not run | r90, r92 |
| models (Liberty at three corners, LEF) | port arcs and clock latency within 5% of the routed block | 518 figures a corner, all within 0.73% (make check-views) | r90, 1d3b311 |
| two abutted instances timed from the models | setup and hold at slow and fast; release aim: least hold at fast 0.3 ns | 128 links met, least setup 1.980 ns at slow, least hold 0.486 ns at fast (make check-abutment) | r90, 1d3b311 |
| CI | green, aiming at 30 minutes | `.ci/run` from a clean checkout in 17 min 50 s with HOME unset, function checks beside the layout checks | r91, fe3b2ab |

What each release changed, what was run for it and what it left open is in
Dowitcher-CE releases (doc/release.rst).

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
and the tools listed in tools/README.rst. The test command is

    make ci

which `.ci/run` calls. It runs the sign-off's function checks and the
reference model's self-check, the layout flow at full size through its ECOs,
the early sign-off, and the project's own checks of the layout
(Dowitcher-CE layout checks, doc/checks.rst), most of them also on a
deliberately broken input, which must fail. Where the
machine has cores past the flow's 0 to 7, the function checks run on them
beside the layout checks (`CI_SIDE_CORES=` runs them first).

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

The RTL is frozen at commit d815cf1 (run r21), and the testbench of release
1.0 is locked and unchanged. A later RTL change needs a reason from a report,
a review or a failing test.

Closed in release 1.3: the data paths switch within the 0.6 ns transition
limit on the sign-off's parasitics at every corner and mode and at slow on
the kit's maximum rules, hold at fast on the least rules is +0.124 ns, setup
at slow on the maximum rules is +0.212 ns in shift, and `make
check-slack-rules` judges all three in CI and in `make signoff`. The clock
distribution is release 1.2's, whose placement, tree and routes the flow
rebuilds byte for byte, and it meets every clock limit on both extractions.
The first timing ECO moves the loads of the ring port's registers that feed
the crossing into the core clock ahead of their hold cells, which had cost
that crossing 2.7 ns (runs/r88_crossing_hold.rst). The data repairs work on
the routed block (a slew ECO in three rounds with a second timing ECO), so
utilization stays within the floorplan's bounds and power within the
release's aim. The sign-off's setup is +0.370 ns at slow and hold +0.134 ns
at fast. From clean checkouts, `make signoff --record` gave SIGNOFF PASS with
the kit's extra DRC rules and wrote the record (run r90), and `make signoff
--release` gave SIGNOFF PASS, 30 passed (run r92). The layout that release
1.3 was first signed off on (commit efbfd74, runs r85 to r88) differs only by
that ECO.

Open, in signoff/pending:

- Setup at slow on the kit's maximum rules in func: -2.185 ns, on the RLS
  engines' arithmetic (`cycle` to `left`) (`make check-slack-rules`, run
  r90). Those rules carry 2.27 to 2.88 times the sign-off's wire
  capacitance, more than twice the spread of their own corners, and
  repairing setup on them at every step reached -0.739 ns at 68.4%
  utilization and broke the clock's latency limit (run r69). Only a pipeline
  stage in the frozen RTL could close these paths. A chip must time the
  block's func setup with the sign-off's extraction or the hand-off models.

Weaknesses that stand:

- The engine SRAMs lead by up to 0.866 ns on the maximum rules against the
  0.9 ns limit, and the latest register is at 2.563 ns against 2.7 ns. Every
  placement that held the data limit ahead of the tree broke one of these
  (runs r79 to r81), so the data repairs must stay behind routing.
- The 700 um wire bound is derived but not held, and no electrical repair
  runs after placement, after the tree or on the global routes: each moved
  the clock past a limit on the maximum rules or the block past its area
  (runs r70 to r81). 504 routed nets carry more than 700 um of wire, 182 of
  them behind an `sg13g2_buf_4` or weaker, each within the transition limit
  on the maximum rules (run r89).
- The timer holds nets behind tie cells constant, so `make
  check-slack-rules` does not see them. The slew ECO sizes their cells from
  the slow Liberty by load, and the sign-off's electrical check judges them
  on its own parasitics.
- The sign-off's skew at slow is 0.277 ns, 23 ps inside the aim of 0.3 ns.
- The ECO that moves loads ahead of hold cells handles chains behind a
  register only. One chain behind a gate (`_101666_`) also feeds registers
  of both clocks; its crossing is within the +0.212 ns that the maximum
  rules leave, but it keeps its delay.
- The links between two abutted copies are timed from the views of the
  sign-off's extraction only, not on the maximum rules.
- The stack check runs the kit's main DRC deck alone over the shared edge, on
  copies in one orientation. DRC and LVS treat the SRAMs as the kit's black
  boxes, and metal density is left to the chip.
- `make ci` keeps under 30 minutes by running its function checks on cores 8
  and up; with fewer than 12 cores it runs them first and takes longer.

The block is one hardened level, so there is no flat timing across a
hierarchy to run.
