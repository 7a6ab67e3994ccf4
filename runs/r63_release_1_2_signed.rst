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

Run r65
-------

``make signoff RUN=r65 SIGNOFF_FLAGS=--release`` at commit ``823ac44`` (r64's
record added), in a clean checkout with an empty build folder and ``HOME``
set, on cores 0 to 7, alone on the machine, 12:20 to 13:09 (48 min 59 s).
The final DEF's checksum is r58's (``f50ece9905e4...``). Every project check
passed and the hand-off folder was built (16 files). The sign-off ended::

    PASS  lvs          11 of 11 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 1290 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=2.3358e+06 wire_length_um=7.4037e+06 power_mw=154.27 period_ns=6.1035 setup_slack_ns=0.34952 hold_slack_ns=0.1339 ...
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

Runs r66 and r67: CI time
-------------------------

``make ci CORES=8-14 THREADS=7`` from a clean checkout of ``98313ee``, with a
home folder of its own, beside r64's flow and sign-off on cores 0 to 7
(run r66), passed in 31 min 20 s: over the aim of 30 minutes, where r61 had
taken 26 min 11 s beside r59. The function side (the sign-off's bench,
coverage and mutants, then the model's self-check) took 8 min 13 s of it,
10:30:49 to 10:39:02, ahead of the flow. Commit ``e8b9014`` runs that side
beside the layout checks, on the cores past the flow's 0 to 7, and the
target still fails if either side fails: with a target that does not exist
on the function side, and then on the layout side, ``make ci`` stopped with
``ci: no-such-target failed (status 2)`` and ``ci: the layout checks failed
(status 2)``.

``.ci/run`` from a clean checkout of ``e8b9014``, started with ``HOME`` unset
and alone on the machine (run r67), passed in 18 min 34 s (1,114 s): the
flow and the layout checks on cores 0 to 7, and the function side on cores
8 to 14, which ended after 6 min 52 s with all of its checks passed (the
sign-off's five, the model's 14 and 17).

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (r59; r64 and r65 give the same sign-off figures)
   * - sign-off, from a clean checkout
     - SIGNOFF PASS (r29)
     - SIGNOFF PASS with ``--record`` (r64) and ``--release`` (r65)
   * - setup slack at slow, hold slack at fast
     - +0.373 ns, +0.057 ns
     - +0.350 ns, +0.134 ns
   * - latest register, skew at slow, kit's maximum rules
     - 3.251 ns, 0.815 ns
     - 2.564 ns, 0.423 ns
   * - latest register, skew at slow, sign-off's parasitics
     - 2.162 ns, 0.283 ns
     - 1.992 ns, 0.276 ns
   * - power on the workload, clock trees
     - 150.9 mW, 23.8 mW
     - 154.3 mW, 26.9 mW
   * - CI from a clean checkout
     - 28 min 55 s (r30)
     - 18 min 34 s (r67)
