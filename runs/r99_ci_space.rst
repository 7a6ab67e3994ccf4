Runs r99 to r101: the rtl check again, and CI with room on the disk
===================================================================

The CI run of release 1.4's first submission stopped after 341 s in release
1.3's first slew round, with the disk full::

    Error: slews.tcl, 122 error writing "file8": no space left on device
    slews_1: failed

The working builds and old clean checkouts had left 3.8 GB free. A clean
checkout's build reaches 20 GB by the end of ``make ci`` (run r100), so
``.ci/run`` now reads the free space of ``build/`` first and stops, with the
figure and the reason, below 25 GB. On a 200 MB scratch file system it
printed the message below and exited with 1, having run nothing::

    ci: build/ has 0 GB free and the run needs about 25 GB; nothing was run

Run r100 ran with a bound of 30 GB. Its build's 20 GB showed that 25 GB
leaves a quarter in hand, and run r101 ran with that bound.

No design file, constraint, flow script or sign-off configuration changed.

Run r99: the rtl check tried again
----------------------------------

``signoff run signoff/dowitcher_eco.toml --only rtl`` on the working build's
ECO'd layout (DEF ``a2e512273edc``, cores 8 to 11, 4 threads), with the same
sign-off (1.6d) as run r95, gave the same result in 467 s::

    OPEN  rtl          5 of 6 items passed, 467 s
            fail registers: 5575 of 20809 registers' next states differ from the RTL: g_engine[0].u_engine.busy, ...

The 5,575 registers are the engines' whole datapath and control, the
detector's tap words, the error combiner, the remodulator and the slot
sequencer's stream and bus fields; 160 more in the detector's products are
undecided. The row ``dowitcher_eco:rtl`` stays open as a tool fault, with
``make LAYOUT=eco equiv`` standing in (run r95).

Run r100: CI
------------

``.ci/run`` from a clean checkout of commit ``2f1999e``, started with
``HOME`` unset, passed in 22 min 45 s::

    PASS  bench        16 of 16 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 320 s
    ci: every check passed

Both layouts came out byte for byte as before: release 1.3's final DEF
``8a199e458001`` and the ECO'd DEF ``a2e512273edc``. Its build held 20 GB at
the end.

Run r101: CI with the 25 GB bound
---------------------------------

``.ci/run`` from a clean checkout of commit ``4e29f25``, started with
``HOME`` unset, passed in 21 min 32 s, with both layouts byte for byte as in
run r100 and 20 GB in its build at the end.
