Runs r110 to r120: power of release 1.5's layout
================================================

Release 1.5's first layout (run r107) gave 161.0 mW on the workload, 2.5%
over release 1.3's 157.1 mW, where release 1.4's aim was 1% (158.7 mW).
These runs find where the power went and try to win it back in the flow.
Every power figure below is the sign-off's own power check, ``signoff run
--only power`` on the layout named (about 14 minutes, 4 threads), with the
bench's workload; setup and hold are ``signoff run --only
parasitics,slack,electrical``; the maximum rules' figure is the flow's timing
of its final stage on the kit's maximum extraction rules, which equals
``make check-slack-rules`` on run r106's layout (-2.122 ns). Runs r111 to
r117 are ``make final`` in build folders of their own, from copies of the
working tree, on 7 or 8 threads.

Where the power went (run r110)
-------------------------------

The power check run again on release 1.4's layout (the ECO of run r95) and on
release 1.5's (run r106's DEF ``776f1a7ce8c1``) gave the recorded figures,
157.36 and 161.00 mW. By kind:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.4
     - release 1.5, first layout
   * - clock trees
     - 26.99 mW
     - 27.94 mW
   * - sequential cells
     - 85.62 mW
     - 85.74 mW
   * - other logic
     - 31.57 mW
     - 34.15 mW
   * - SRAMs
     - 13.17 mW
     - 13.17 mW

The power check's file of each instance, summed by the flow step that made
the cell:

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.4: count, power
     - release 1.5: count, power
   * - leaf trim delay cells
     - 80, 0.31 mW
     - 789, 1.69 mW
   * - setup repair buffers
     - 16,811, 4.03 mW
     - 19,014, 5.25 mW
   * - slew repair buffers on the maximum rules
     - 7,107, 6.94 mW
     - 7,285, 8.09 mW
   * - synthesized logic
     - 83,891, 19.24 mW
     - 83,900, 19.54 mW
   * - the other clock tree cells
     - 4,279, 26.55 mW
     - 4,282, 26.05 mW

Placement is not where it grows: release 1.5's cell area after placement is
2,269,731 um2 against release 1.3's 2,277,126 um2. The cells come after it,
from three causes.

1. The leaf trim. It puts one or two delay cells in front of each leaf whose
   earliest register clocks more than 0.21 ns before the latest register on
   the fit. The tree was built on each release's placement with run r111's
   flow and timed just before the trim. Release 1.5's leaves spread from
   1.64 to 2.00 ns, against 1.60 to 1.93 ns for release 1.3. The latest
   leaves are the slot buffer's read registers in the band taps (2.00 ns on
   the fit). The early ones are whole gated branches: the record merge's
   storage gate (1,282 registers), and the engines' clock gates. So 789
   cells went in front of single leaves in run r106, where release 1.3 took
   80.
2. The first timing ECO after routing. Its setup repair stalled at +0.138 ns
   on engine 1's products against its 0.30 ns margin. It then took its
   buffering step, which inserted 1,535 buffers and resized 3,071 cells
   (+0.7% of the area). Release 1.3's repair reached the margin with 113
   resized cells.
3. More slew repair buffers on switching nets. Between 3 and 10 uW each
   there are 800 against 588, on a placement that differs throughout. No one
   region holds the difference.

A fourth candidate was checked and is not the cause. On release 1.5's
placement, one leaf of eight registers had 0.19 pF of wire behind an
``sg13g2_buf_4``. It clocked them 0.10 ns after every other register, and
the power sizing took its latency target from them: 2.888 ns against 2.793
ns without that leaf.

Trials (runs r111 to r117)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 9 14 12 11 14

   * - run
     - change to the flow
     - trim cells
     - sign-off setup, hold
     - flow's setup
     - maximum rules, func
     - power
   * - r111
     - edge repair on the maximum rules' values before the tap balance
     - 827
     - not run
     - +0.221 ns
     - -2.012 ns
     - 160.98 mW
   * - r112
     - r111, and the first timing ECO changes a few cells at a time
       (no buffering step)
     - 827
     - not run
     - +0.268 ns
     - -2.317 ns
     - 160.20 mW
   * - r113
     - r111, and the trim delays each branch whose registers are all
       early, as far as its latest register allows
     - 172
     - +0.137 ns, +0.129 ns
     - +0.056 ns
     - -2.251 ns
     - 159.02 mW
   * - r114
     - r112, and the trim shared: a branch takes the cells that all of
       its leaves need, then the leaves are timed again and trimmed alone
     - 479
     - +0.279 ns, +0.127 ns
     - +0.261 ns
     - -2.196 ns
     - 159.18 mW
   * - r115
     - r111 and the shared trim
     - 479
     - +0.308 ns, +0.127 ns
     - +0.298 ns
     - -2.048 ns
     - 159.63 mW
   * - r116
     - the shared trim alone
     - 437
     - +0.297 ns, +0.128 ns
     - +0.292 ns
     - -2.048 ns
     - 159.71 mW
   * - r117
     - r116, and the first timing ECO changes a few cells at a time, the
       second uses every step
     - 437
     - not run
     - +0.254 ns
     - -2.086 ns
     - not run

The sign-off's setup aim is +0.30 ns, and the maximum rules' func row may
be no worse than run r107's -2.122 ns.

- The edge repair before the balance (r111) mends the latency target, but
  saves no power.
- Without the buffering step (r112), the ECO saves 0.78 mW. It leaves
  engine 0's products on the maximum rules at -2.317 ns. Both later
  trials with it (r114, r117) also miss the sign-off's setup aim. The
  second ECO's repair, which may use every step, stalled at +0.253 ns in
  r117.
- Delaying whole branches (r113) cut the trim to 172 cells and 0.39 mW.
  It also delayed registers that were not early, such as engine 1's
  ``left`` registers under a copy of its clock gate. Their product paths
  then missed by 0.16 ns at sign-off (+0.137 ns).
- The shared trim gives every leaf the cells that it needs and no more. It
  takes 479 cells, 0.87 mW. With the buffering step kept (r115), it meets
  every timing aim.

Run r114b was r114 with ``sg13g2_buf_1`` as the trim cell. The shared
trim's second call put in 2,229 cells there, since that cell's delay in
front of a large buffer is far from the step. The run was stopped at its
third slew round.

Run r115's layout is kept (commit ``861fdf1``). It spends 1.37 mW less than
release 1.5's first layout:

- trim 0.81 mW less;
- setup repair buffers 0.57 mW less;
- synthesized logic 0.15 mW less;
- other clock cells 0.13 mW less;
- slew repair buffers 0.26 mW more.

It is still 0.93 mW, 1.6%, over release 1.3's figure. The buffering step
and the slew buffers on switching nets are what limit it. In these trials,
every layout that went without the buffering step missed the setup aim or
the maximum rules' row.

Sign-off of the kept layout (runs r118 to r120)
-----------------------------------------------

Run r118, ``make signoff RUN=r118 SIGNOFF_FLAGS=--record`` from a clean
checkout of ``861fdf1`` with ``HOME`` unset, on cores 4 to 14 (11 threads),
took 130 minutes (22:15 to 00:25). It rebuilt run r115's layout byte for
byte (DEF ``caa37381c389``), passed every project check and ended::

    PASS  drc          3 of 3 items passed, 6363 s
    SIGNOFF PASS dowitcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2.4672e+06 wire_length_um=7.6476e+06 power_mw=159.63 setup_slack_ns=0.3078 hold_slack_ns=0.12666

Its DRC ran the kit's deck with the extra rules (862 rules). It wrote
runs/signoff.csv, committed as ``e5042cc``. Its power check splits
the 159.63 mW into 27.00 mW of clock trees, 85.75 mW of sequential cells,
33.71 mW of other logic and 13.17 mW of SRAMs; the static drop is 0.065%.
The project's checks on the maximum rules read 0.452 ns of skew (release 1.5's
first layout: 0.416 ns), within the 0.6 ns limit and 2 ps over the
specification's release aim of 0.45 ns, and +0.020 ns of setup in
``shift``.

Run r119 is the release run, in a clean checkout of ``e5042cc`` on 14
threads with ``HOME`` unset: ``make final views`` and the project's checks
on cores 0 to 3 (23:30 to 00:05, beside run r118; every check passed), then
``make handoff RUN=r119``, which rebuilt the layout on 14 threads byte for
byte (DEF ``caa37381c389``), and ``signoff run signoff/dowitcher.toml
--release -j 14`` (00:39 to 01:13). It ended::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 1831 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

Run r120, ``.ci/run`` from a clean checkout of ``861fdf1`` with ``HOME``
unset, passed in 39 min 18 s while run r118's sign-off ran beside it, with
the layout byte for byte.
