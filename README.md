# Dowitcher-CE

Dowitcher-CE is a decision-directed multi-cell channel tracker for a TD-SCDMA
modem, hardened in IHP SG13G2 as an arrayable macro clocked at 163.84 MHz.
Each copy takes its own carrier from the interleaved chip stream, buffers one
slot, seeds 16 channel taps per tracked cell from its midamble and refines
them with one RLS engine per cell. Tap records leave on a 64-bit AXI4-Stream,
merged with those of the copy below, and carry each engine's matrix exponent.
The block tracks two cells with six SRAMs. Release 1.5 mends the carrier
label of a slot whose carrier changes just after its hand-over and a ring
reset that could repeat a register write, and is laid out afresh, with its
clock tree's leaf trim shared on branches for power.

![Cell density of the routed block](doc/layout.png)

Cell density of release 1.5's routed block (run r115, which r118 rebuilt
byte for byte), without wires or fill; doc/clock.png shows the clock wiring.

## Targets and measured results

Release 1.5's layout (DEF caa37381c389, commit 861fdf1, run r118 from a
clean checkout).

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed with the kit's extra DRC rules (`--record`, r118); SIGNOFF PASS, 30 passed with `--release`, whose DRC left out the extra rules at this size (r119) | r118, r119 |
| setup at slow, hold at fast, func and shift | 163.84 MHz; release aims at least +0.30 ns and +0.05 ns | +0.308 ns, +0.127 ns; 39 of 39 slack items | r118 |
| throughput | at most 110,592 cycles a slot | 95,317 (bench_slot_cycles) | r118 |
| data transition | 0.6 ns at every corner, and on the kit's maximum rules | electrical 19 of 19; 0 pins over on the maximum rules (check-slack-rules) | r118 |
| maximum and least rules (release aims) | setup at least 0, hold at least +0.05 ns | func -2.048 ns (open), shift +0.020 ns, hold +0.108 ns | r118 |
| clock insertion delay, skew | 2.7 ns, 0.6 ns; release aims 2.5 ns, and skew 0.3 ns (0.45 ns on the maximum rules) | 2.025, 0.265 ns (check-clocks); 2.594, 0.452 ns on the maximum rules (2 ps over that aim; open, clocks_max_skew_aim) | r118 |
| clock transition, SRAM lead | 0.25 ns; 0.6 to 0.9 ns | 0.198 ns, 0.650 to 0.691 ns; 0.238 ns, 0.789 to 0.845 ns on the maximum rules | r118 |
| ring reset and carrier mends | no write from a ring reset alone; a slot's records carry its page's carrier | check-ring-crossing 102 of 102 points; bench carrier sweep 33 of 33 points | r107, r109 |
| equivalence | proved | equiv 6 of 6; make equiv proves the netlist against the RTL | r118 |
| function | coverage 90%; mutants 26 of 30, 14 of 20 | bench 16 of 16; coverage 99.7% of lines; mutants 29 of 30, 16 of 20 | r118 |
| power on the workload | within 1% of release 1.3's 157.1 mW | 159.63 mW, 1.6% over (open, power_release_aim); clock trees 27.0 mW | r118 |
| IR drop, DRC, LVS | 3%; no marker | 0.065%; DRC and LVS pass | r118 |
| models, abutment | within 5%; least hold at fast 0.3 ns | within 0.23%; least hold 0.476 ns | r118 |
| outline, stack, floorplan, scan, four states | pass | pass | r118 |
| CI | green, under 30 minutes | `.ci/run` from a clean checkout of 861fdf1 passed in 39 min 18 s beside a sign-off run, HOME unset (r120); not timed alone since 6569327's 24 min 22 s (r109) | r120, r109 |

Each release's figures and history are in doc/release.rst.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
and the tools in tools/README.rst. The test command is

    make ci

which `.ci/run` calls. It runs the sign-off's function checks, the model's
self-check and the ring reset crossing bench beside the layout flow at full
size and the project's own layout checks (doc/checks.rst).

`make signoff RUN=name` rebuilds the layout from a clean checkout, runs every
own check, builds the hand-off folder and runs the sign-off
(`SIGNOFF_FLAGS=--record` or `--release`). Release 1.4's functional ECO
(eco/, eco.mk, flow/eco_patch.py, flow/functional_eco*.tcl and
signoff/dowitcher_eco.toml) is no longer part of the build and runs at commit
ddd2d92, which also builds release 1.3's layout.

## What is closed and what is open

Closed: both mends of release 1.5 with their tests (the carrier sweep in the
bench, make check-ring-crossing), the nine points of the interface guide and
specification, and the sign-off of the layout, SIGNOFF PASS from clean
checkouts with `--record` (r118) and `--release` (r119).

Open, in signoff/pending: power on the workload, 1.6% over release 1.3's
where release 1.4's aim was 1% (161.0 mW on release 1.5's first layout; the
cause and the trials are in runs/r110_release_1_5_power.rst); setup at slow
on the kit's maximum rules in func, which needs pipeline stages; the bench
run that drives eP to a limit, which no port stimulus reaches; and skew
on the kit's maximum rules, 2 ps over the specification's release aim of
0.45 ns and within the 0.6 ns limit. The layouts' sign-off setup spread from
+0.137 to +0.391 ns (runs r102 to r116). Weaknesses are listed in the
integration notes.
