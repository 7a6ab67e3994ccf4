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

![Routed layout](doc/layout.png)

The picture shows the routed block of run r08: engine 0's SRAM at the
south-west corner and engine 1's at the north-west, the four slot buffer
SRAMs stacked in the center column, and the keep-out in the east half.

## Targets and measured results

Figures from the flow's own reports are marked "flow"; those from the
sign-off command name its group. Run names refer to runs/runs.csv.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core at slow, 1.08 V, 125 C, func | 163.84 MHz (6.1035 ns), setup uncertainty 180 ps | setup slack +0.252 ns, hold +0.077 ns (flow, after ECO) | r08, fa819ae |
| setup and hold in func and shift at slow and fast | no negative slack | 39 of 39 slack items pass (sign-off slack group) | r08, fa819ae |
| throughput | at most 110,592 cycles a slot | 95,317 cycles (bench workload, FIGURE slot_cycles) | bench, 1ac26ea |
| clock insertion delay at every flop, slow | at most 2.7 ns | 2.693 ns with the kit's maximum extraction rules (make check-clocks), 2.149 ns with the flow's rules; the first leaves only 7 ps | r09, f8bd791 |
| clock skew over registers | at most 0.6 ns | 0.384 ns at slow (make check-clocks) | r09, f8bd791 |
| SRAM clock lead, slow | 0.6 to 0.9 ns ahead of the mean register clock | 0.621 to 0.792 ns (make check-clocks) | r09, f8bd791 |
| utilization | 62% | 61.5% placed (flow) | r08, fa819ae |
| outline | rectangle, 3:2, long edges south and north | 2,580.00 x 1,719.90 um | r08, fa819ae |
| router DRC violations | none | 0 (flow) | r08, fa819ae |
| standard cells | about 110,000 | 110,241 synthesized | r07, f65d1fa |
| coverage of lines and branches | 90% | passes (sign-off coverage) | lead run, 1ac26ea |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 16 of 20; the 5 survivors are explained in doc/verification.rst | mutant run, b7a0956 |
| equivalence of the last netlist with the RTL | proved | EQUIVALENT (scan held off); sign-off equiv and rtl pass | make equiv, 50563ea; r10, 46a4ff4 |
| static IR drop | 3% per rail | 0.049% (0.585 mV) at 161.6 mW (sign-off ir, workload run) | r08, 46a4ff4 |
| DRC and LVS of the GDS | no marker | pass (sign-off drc with the extra rules, and lvs; SRAMs as the kit's black boxes; density not run) | r08, 46a4ff4 |
| models (Liberty at three corners, LEF) within 5% of the routed block | 5% | not run yet | |
| two abutted instances timed from the models | setup and hold at slow and fast | not run yet | |

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
and the tools that tools/README.rst lists with the step each one runs. The
test command is

    make ci

which `.ci/run` calls. It runs the sign-off's function checks (lock, design,
bench, coverage and mutants), the reference model's self-check, the layout
flow at full size through detailed routing and its ECO, the early sign-off
on the placed design, the floorplan and scan check and its deliberately
broken input, and the equivalence proof of the last netlist. `make signoff`
rebuilds the block from a clean checkout to GDS and the hand-off views and
runs the whole sign-off.

The documents are in doc/: the specification, the interface guide, the
design review, the verification plan and the project's own checks. runs/
holds the table of runs and a record of each run that decided something.

## What is closed and what is open

The block is not signed off: no whole sign-off run has given SIGNOFF PASS
yet. `make ci` passes from a clean checkout in about 16 minutes (run r09).

Closed, as far as it was run:

- function: bench (eleven runs), coverage and mutants pass in the sign-off;
  the reference model's self-check passes;
- logic: crossings, structure, size, equiv, rtl and gatesim pass in the
  sign-off on the final netlist (run r10), and make equiv proves the final
  netlist equal to the RTL;
- layout and timing: placement, macros, grid, routing, antenna, corners,
  parasitics, slack (39 of 39 items), clocks and electrical pass in the
  sign-off on run r08, and its power and ir checks, run with the workload
  named in full, measured 161.6 mW and 0.049% of drop; drc (with the extra
  rules, 71 minutes) and lvs pass on its GDS;
- the project's own checks: floorplan and scan targets, scan shift through
  all 16 chains, four-state simulation of the RTL and the final netlist, and
  insertion delay, skew and SRAM clock lead at every corner and mode
  (doc/checks.rst).

Open:

- a whole `signoff run` in one piece: every group has passed in some run on
  this layout (r08, r09, r10), but not yet all in one run;
- the hand-off views against the routed block (port arcs and clock latency
  within 5%) and the timing of two abutted instances from the models;
- RTL freeze, which follows the whole sign-off run.

The block is one hardened level, so there is no flat timing across a
hierarchy to run.

The locked limit `cells = 220000` is twice the requirements' figure of about
110,000 cells; signoff/pending lists it, and the design keeps to the
requirements' figure.
