# Dowitcher-CE

Dowitcher-CE is a decision-directed multi-cell channel tracker for a TD-SCDMA
modem, hardened in IHP SG13G2 as an arrayable macro clocked at 163.84 MHz.
Each copy takes its own carrier from the interleaved chip stream, buffers one
slot, seeds 16 channel taps per tracked cell from its midamble and refines
them with one RLS engine per cell. Tap records leave on a 64-bit AXI4-Stream,
merged with those of the copy below. The block tracks two cells with six
SRAMs. Release 1.4 adds each engine's matrix exponent to every record header,
made as a functional ECO on release 1.3's routed block.

![Cell density of the routed block](doc/layout.png)

Cell density of release 1.4's routed block (run r94, which r95 rebuilt byte
for byte), without wires or fill; doc/clock.png shows the clock wiring.

## Targets and measured results

Release 1.4's ECO'd layout (DEF a2e512273edc, commit 1918410, run r95 from a
clean checkout). Own checks are make targets with `LAYOUT=eco`.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | FAIL: 29 passed with the kit's extra DRC rules; `rtl` fails, listed as a tool fault | r95 |
| setup at slow, hold at fast, func and shift | 163.84 MHz; release 1.4: at least +0.30 ns and +0.05 ns | +0.364 ns, +0.137 ns; 39 of 39 slack items | r95 |
| throughput | at most 110,592 cycles a slot | 95,317 (bench_slot_cycles) | r95 |
| data transition | 0.6 ns at every corner, and on the kit's maximum rules | electrical 19 of 19; 0 pins over on the maximum rules (check-slack-rules) | r95 |
| maximum and least rules (release aims) | setup at least 0 (func within 0.02 ns of 1.3's -2.185 ns), hold at least +0.05 ns | func -2.193 ns (open), shift +0.212 ns, hold +0.124 ns | r95 |
| clock insertion delay, skew | 2.7 ns, 0.6 ns | 1.995, 0.277 ns (check-clocks); 2.588, 0.445 ns on the maximum rules | r95 |
| clock transition, SRAM lead | 0.25 ns; 0.6 to 0.9 ns | 0.199 ns, 0.685 to 0.732 ns; 0.237 ns, 0.815 to 0.867 ns on the maximum rules | r95 |
| ECO | release 1.3's placement frozen | 314 cells added (bound 320), 15 removed, 0 moved, 627 nets routed again; frozen 7 of 7 | r95 |
| equivalence | proved | equiv 6 of 6; make equiv proves the ECO'd netlist against the patched synthesis and RTL | r95 |
| function | coverage 90%; mutants 26 of 30, 14 of 20 | bench 16 of 16; coverage and mutants pass, 5 survivors as in 1.3 | r95 |
| power on the workload | within 1% of release 1.3's 157.1 mW | 157.36 mW (+0.16%) | r95 |
| IR drop, DRC, LVS | 3%; no marker | 0.051%; DRC and LVS pass | r95 |
| models, abutment | within 5%; least hold at fast 0.3 ns | within 0.74%; least hold 0.486 ns | r95 |
| outline, stack, floorplan, scan, four states | pass | pass | r95 |
| CI | green, under 30 minutes | `.ci/run` from a clean checkout of 4e29f25 in 21 min 32 s, HOME unset; it stops at once below 25 GB free | r101 |

Release 1.3's layout still builds byte for byte (DEF 8a199e458001, r95), and
its configuration gives SIGNOFF PASS with `--release`, 30 passed (r97); its
figures and each release's history are in doc/release.rst.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off,
and the tools in tools/README.rst. The test command is

    make ci

which `.ci/run` calls. It runs the sign-off's function checks on release
1.3's sources and on release 1.4's patched copy, the model's self-check, the
layout flow at full size, the ECO, and the project's own checks of both
layouts (doc/checks.rst).

`make functional-eco` builds release 1.4 on release 1.3's final database, and
`LAYOUT=eco` points any check at it. `make signoff RUN=name` rebuilds both
layouts from a clean checkout, runs every own check on both, builds the
hand-off folder from the ECO'd layout and runs both sign-off configurations
(`SIGNOFF_LAYOUTS`, `SIGNOFF_FLAGS=--record` or `--release`).

## What is closed and what is open

Closed: the exponent field, with its RTL, model and bench changes as patches
in eco/, release 1.3's sources and flow unchanged, and every sign-off check
of release 1.4 but `rtl` passing from a clean checkout (r95), and release
1.3's configuration passing again on its unchanged layout (r97).

Open, in signoff/pending: the sign-off's `rtl` check, which reports 5,575
unrelated registers as differing while its own probes and the equivalence
proofs find only the intended change (a tool fault; `make LAYOUT=eco equiv`
stands in, and tried again in r99 with the same result); setup at slow on the kit's maximum rules in func; and the bench
run that drives eP to a limit, which no port stimulus reaches. Release 1.4 is
therefore not signed off. Weaknesses are listed in the integration notes.
