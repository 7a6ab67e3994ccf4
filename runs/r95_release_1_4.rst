Run r95: release 1.4 from a clean checkout
==========================================

``make signoff RUN=r95 SIGNOFF_FLAGS=--record SIGNOFF_LAYOUTS=eco`` ran in a
clean checkout of commit ``1918410``, started with ``HOME`` unset, on cores 0
to 7 with 8 threads. It took 103 minutes: 32 for both layouts and their
project checks, 71 for the ECO's sign-off with the kit's extra DRC rules.

Both layouts came out as run r94 made them: release 1.3's final DEF
``8a199e458001`` (runs r89 to r92) and the ECO'd DEF ``a2e512273edc``. Every
project check passed on both, and the hand-off folder was built from the ECO'd
layout. On the ECO'd layout::

    check_floorplan: all checks passed
    scan shift: PASS, 16 chains traced and shifted intact
    four-state: PASS, RTL and netlist
    equiv: PASS
    OPEN  setup -2.193 ns in func at slow on the maximum rules, at least 0 (listed as slack_rules_setup_func ...)
    PASS  0 pins over their transition limit in func at slow on the maximum rules
    PASS  clock tree pin slew within the constraints' clock-path limit 0.25 0.25 ns and the Liberty's, worst 0.237 ns, func slow
    PASS  views at slow: 518 figures within 5% of the block, the worst setup rst_ring_n at 0.74%
    check_stack: all checks passed

The sign-off passed 29 checks and failed one::

    PASS  frozen       7 of 7 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 252 s
    FAIL  rtl          5 of 6 items passed, 1846 s
            fail registers: 5575 of 20809 registers' next states differ from the RTL: g_engine[0].u_engine.busy, ...
    PASS  drc          3 of 3 items passed, 4396 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL dowitcher_eco (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record

The record of the ECO's configuration was written to runs/signoff.csv.

The rtl check
-------------

The registers that the check names include many that the change does not
reach: engine ``busy``, the slot sequencer's ``bus_record`` and
``eng_stream``, the configuration's ``staged_enable``, the detector's tap
words. In the ECO'd netlist the change touches only the FIFO's write data of
header bits 47:40 and the 24 new registers (the fan-out of every net that the
ECO handed over ends at ``u_record_merge.own_storage[*][40..47]``). Four
probes of the same check ran on the working build, with temporary
configurations that differ from the committed one in one entry each, or on a
layout that differs in one naming:

.. list-table::
   :header-rows: 1

   * - RTL
     - layout
     - result of the rtl check
   * - release 1.3's
     - release 1.4's
     - the 512 FIFO bits differ, the 24 new registers have no partner, nothing else
   * - release 1.4's
     - release 1.3's
     - the 512 FIFO bits are unmatched, the 24 new registers have no partner, nothing else
   * - release 1.4's
     - release 1.4's, the new registers' output nets named as the registers
     - 5,575 registers differ, as in run r95
   * - release 1.4's, with the 24 new registers listed under ``[[retimed]]``
     - release 1.4's
     - passes, 7 of 7 items, 698 of 64,027 compare points resting on 20,000 random cycles

So the false differences come with the pairing of the new registers. Listing
them under ``[[retimed]]`` is no fix, because nothing retimes them, and the
committed configuration does not.

The sign-off's own ``equiv`` check proves the ECO'd layout equal to the
patched synthesis, and ``make LAYOUT=eco equiv`` proves the ECO'd netlist
equal to the patched synthesis register by register and the patched
synthesis equal to the patched RTL. The gate simulation runs every bench run
on both netlists and passes. Each of these contradicts the rtl check's
verdict, so it stands in signoff/pending as a tool fault
(``dowitcher_eco:rtl``), with ``make LAYOUT=eco equiv`` as the stand-in.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r90)
     - release 1.4 (r95)
   * - setup at slow, hold at fast
     - +0.370 ns, +0.134 ns
     - +0.364 ns, +0.137 ns
   * - power, clock trees
     - 157.1 mW, 26.9 mW
     - 157.36 mW, 26.99 mW
   * - cells placed, cell area
     - 137,749, 2,425,190 um2
     - 138,048, 2,429,810 um2
   * - synthesized cells
     - 111,616
     - 111,855 (the patched synthesis)
   * - cells added, removed, resized, moved; nets routed again
     - n/a
     - 314, 15, 0, 0; 627
   * - wire length
     - 7.47 m
     - 7.52 m
   * - static drop
     - 0.051%
     - 0.051%
   * - throughput
     - 95,317 cycles
     - 95,317 cycles

Not run: ``--record`` of release 1.3's configuration, whose layout is the one
that run r90 recorded, byte for byte; and ``--release`` on release 1.4, which
the open rtl row fails.

Run r96: CI
-----------

``.ci/run`` from a clean checkout of commit ``c211ea4``, started with ``HOME``
unset, passed in 21 min 46 s. The function checks of both configurations ran
beside the layout checks on cores 8 to 14 (the patched bench 16 of 16, with
coverage and mutants), and the ECO's stage and its checks followed release
1.3's layout checks on cores 0 to 7::

    eco-check: all checks passed or listed
    equiv: PASS
    scan shift: PASS, 16 chains traced and shifted intact
    ci: every check passed

Both layouts came out byte for byte as in run r95.

Run r97: release 1.3's configuration
------------------------------------

In run r95's checkout, ``signoff run signoff/dowitcher.toml --release`` on
release 1.3's unchanged layout (DEF ``8a199e458001``) gave SIGNOFF PASS in 32
minutes, with the release's record of runs/signoff.csv::

    PASS  rtl          7 of 7 items passed, 1916 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults
