Runs r63 to r66: the LVS crash found, and release 1.2 signed off
================================================================

Runs r59, r60, r60b and r62 (runs/r59_release_1_2_power.rst) stopped in the
sign-off's LVS step: its layout extractor (magic) exited on a segmentation
fault right after its start-up lines, while ``signoff run --only lvs`` on the
same build passed (r59b), and so did the extractor started by hand on the
same GDS.

Cause
-----

The kernel's log gave the same fault for all four crashes: a read at address
0 inside the C library's string comparison (the AVX2 ``strcmp``, at the same
offset each time), called from the extractor before it reads its
technology file. The environment of the crashed runs was not recorded.
Started by hand from ``/tmp/mg`` with the kit's start-up file and a
one-line script, under different environments, the extractor

- finished with the environment of an interactive shell, with an empty
  ``HOME``, without ``PWD`` and without ``USER`` and ``LOGNAME``;
- stopped with signal 11 and the same log end (``Switching to BOX tool.``)
  and the same kernel fault (``segfault at 0``, the same offset in the C
  library) with ``HOME`` unset (``env -u HOME``) or with an empty
  environment (``env -i``).

So the crash follows an unset ``HOME``. The runs that crashed had been
started from a shell without it; r59b and the run by hand had it. The
sign-off passes its own environment on to the extractor, so ``make
signoff`` now gives it ``build/home`` where ``HOME`` is unset (commit
``98313ee``). Nothing in the layout, the constraints or the sign-off's
configuration changed.

Run r63
-------

``signoff run signoff/dowitcher.toml --release -j 8`` on run r60's build (a
clean checkout of ``303e475``, whose layout is that of ``7936b6a``), with
``HOME`` set, alone on cores 0 to 7, 10:07 to 10:30. The extractor's
environment was read from the running process and held ``HOME=/root``. The
sign-off ended::

    PASS  lvs          11 of 11 items passed, 1571 s
    PASS  drc          3 of 3 items passed, 1764 s
    ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is the first whole sign-off of the power-sized layout that passed.

Run r64
-------

``env -u HOME make signoff RUN=r64 SIGNOFF_FLAGS=--record`` at commit
``98313ee``, in a clean checkout with an empty build folder, on cores 0 to 7,
10:30 to 12:19 (108 min 20 s; until 11:02 beside run r66 on cores 8 to 14).
It was started without ``HOME``, the case that had crashed, so that
``make signoff`` gave the sign-off ``build/home``. Every project check passed
and the hand-off folder was built. The sign-off, with the kit's extra DRC
rules, ended::

    PASS  lvs          11 of 11 items passed, 1574 s
    PASS  drc          3 of 3 items passed, 5299 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=2.3358e+06 wire_length_um=7.4037e+06 power_mw=154.27 period_ns=6.1035 setup_slack_ns=0.34952 hold_slack_ns=0.1339 ...
    SIGNOFF PASS dowitcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its runs/signoff.csv came out equal to r59's, which is committed, so the
figures of r59 stand for this layout.
