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

**Release 1.1** is signed off at commit ba0fa0d: `make signoff` with
`--release` from a clean checkout gave SIGNOFF PASS with nothing open (run
r29, doc/release.rst). It replaces release 1.0 (commit 8a4da84), whose copies
short VDD to VSS where they abut in a column (doc/design_review.rst, H1). The
hand-off folder is built by `make handoff` or `make signoff`
(doc/integration.rst).

![Cell density of the routed block](doc/layout.png)

The picture shows the cell density of the routed block of run r28, without
wires or fill: engine 0's SRAM at the south-west corner and engine 1's at the
north-west, the four slot buffer SRAMs stacked in the center column, and the
keep-out in the east half. doc/clock.png shows the clock wiring on Metal4 and
Metal5, with the trunk along the midline.

## Targets and measured results

Figures of the sign-off name its check; those of the project's own checks
name their make target. Run names refer to runs/runs.csv.

| target | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | release 1.1: SIGNOFF PASS with --release, 30 checks passed, record 20 of 20, 4 with nothing to judge | r29, ba0fa0d |
| sign-off with the kit's extra DRC rules | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, with --record | r28, 486b169 |
| clk_core at slow, 1.08 V, 125 C, func | 163.84 MHz (6.1035 ns), setup uncertainty 180 ps | setup slack +0.373 ns (sign-off slack) | r28, 486b169 |
| setup and hold in func and shift at slow and fast | no negative slack | 39 of 39 items pass; hold +0.057 ns at fast (sign-off slack) | r28, 486b169 |
| throughput | at most 110,592 cycles a slot | 95,317 cycles (sign-off bench, bench_slot_cycles) | r28, 486b169 |
| clock insertion delay at every flop | at most 2.7 ns | 2.162 ns at slow on the sign-off's parasitics (make check-clocks); 3.251 ns on the kit's maximum rules, a sensitivity figure only (make clock-sensitivity) | r28, 486b169 |
| clock skew over registers | at most 0.6 ns | 0.283 ns at slow, 0.203 typical, 0.188 fast (make check-clocks); 0.815 ns at slow on the kit's maximum rules (make clock-sensitivity) | r28, 486b169 |
| SRAM clock lead, slow | 0.6 to 0.9 ns ahead of the mean register clock | 0.754 to 0.780 ns (make check-clocks) | r28, 486b169 |
| port register skew | near the mean register arrival (sign-off bar 0.5 ns) | 0.146 ns at slow (sign-off clocks) | r28, 486b169 |
| outline | fixed at RTL freeze, 4,554,000 to 4,557,000 um2, 3:2 | 2,614.08 x 1,742.58 um, 4,555,244 um2 (sign-off goals) | r28, 486b169 |
| geometry inside the outline | every GDS shape and LEF rectangle | 0 of 33 GDS layers and 0 of 373 LEF rectangles outside (make check-outline) | r28, 486b169 |
| two copies in a column | no fault across the shared edge | 128 of 128 pin pairs joined, no other join, no VDD to VSS touch, no new DRC marker on a 40 um band (make check-stack) | r28, 486b169 |
| utilization | 62% | 61.8% of the core: 2,329,410 um2 of cells and 475,933 um2 of SRAMs in 4,540,350 um2 (sign-off placement) | r28, 486b169 |
| standard cells | about 110,000 | 111,616 synthesized; 105,253 without buffers and ties synthesized (sign-off size) | r28, 486b169 |
| router DRC violations, antennas | none | 0 and 0 (sign-off routing, antenna) | r28, 486b169 |
| coverage of lines and branches | 90% | 99.7% of lines, 99.4% of branches (sign-off coverage) | r28, 486b169 |
| mutants | 85% of 30 and 70% of 20 caught | 29 of 30 and 16 of 20; the 5 survivors are explained in doc/verification.rst | r28, 486b169 |
| equivalence of the last netlist with the RTL | proved | sign-off equiv and rtl pass; make equiv EQUIVALENT (scan held off) | r28, 486b169 |
| static IR drop | 3% per rail | 0.057% (0.68 mV) on VSS, 0.054% on VDD, at 150.9 mW on the workload (sign-off ir, power) | r28, 486b169 |
| DRC and LVS of the GDS | no marker | pass (sign-off drc with the extra rules, and lvs; SRAMs as the kit's black boxes; density not run) | r28, 486b169 |
| models (Liberty at three corners, LEF) | port arcs and clock latency within 5% of the routed block | 518 figures a corner, all within 0.22% (make check-views) | r28, 486b169 |
| two abutted instances timed from the models | setup and hold at slow and fast | 128 links met; least 1.468 ns of setup at slow, 0.385 ns of hold at fast (make check-abutment) | r28, 486b169 |
| CI | green, aiming at 30 minutes | make ci passed from a clean checkout in 28 min 55 s on 8 threads, the outline and stack checks included | r30, 49f68e0 |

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
four-state and clock checks, the view and abutment checks, and the outline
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

Closed: release 1.1 is signed off at the outline of RTL freeze, with an edge
that stacks. Every shape lies inside the outline, both edge rails are VSS,
and two copies in a column join only at their mirrored signal pins
(runs/r25_stack_edge.rst). `make signoff` from a clean checkout (run r28)
passed every project check: floorplan and scan targets, scan shift through
all 16 chains, four-state simulation of the RTL and the final netlist, the
equivalence proof, the clock checks at every corner and mode on the
sign-off's parasitics, the hand-off models against the routed block, two
abutted copies timed from the models, the outline and the stack
(doc/checks.rst). It built the hand-off folder, and the whole sign-off with
`--record` gave SIGNOFF PASS and wrote runs/signoff.csv. The release run r29
repeated `make signoff` from a clean checkout with `--release`: SIGNOFF PASS
with nothing open. signoff/pending is empty. `make ci` passed from a clean
checkout in 28 min 55 s (run r30).

Against release 1.0, setup rose from +0.304 to +0.373 ns, hold from
+0.031 to +0.057 ns, and on the sign-off's parasitics the latest register
fell from 2.284 to 2.162 ns and the skew from 0.298 to 0.283 ns.

Weaknesses that stand, none of them a miss of a target:

- On the kit's maximum extraction rules, a sensitivity figure that judges
  nothing, the skew at slow rose from 0.668 to 0.815 ns (latest register
  3.251 ns, 1.0: 3.264). The centre tap's first tree net carries 2.87 mm of
  wire from one buffer, and the gated registers on short trees are the
  earliest. Two trials that shortened or widened the long tree nets (runs
  r26 and r27) made the maximum-rule figures worse and were dropped.
- The least setup between two abutted copies fell from 1.825 to 1.468 ns,
  on the record stream's ready, so the chip may leave 0.38 ns of clock skew
  between copies (the hold margin of 0.385 ns on the scan links binds).
- Hold at fast is met by +0.057 ns at the input ports `scan_in[11]` and
  `s_rec_tdata[27]`, which the flow reads 50 to 70 ps better.
- The stack check runs the kit's main DRC deck over the shared edge; the
  extra rules there, density and antennas are not run, and only a column of
  copies in one orientation is checked. The engine SRAMs stand flush with
  the west edge, so a west neighbour must keep the kit's spacing to them
  (doc/integration.rst).
- DRC and LVS treat the SRAMs as the kit's black boxes, and metal density is
  left to the chip.
- CI takes 28 min 55 s, close to its aim of 30 minutes. The stack check and
  its broken case take about five of them.

The block is one hardened level, so there is no flat timing across a
hierarchy to run.
