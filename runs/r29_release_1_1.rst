Run r29: release 1.1
====================

``make signoff RUN=r29 SIGNOFF_FLAGS=--release`` ran at commit ``ba0fa0d``
in a clean checkout. Its build folder was that of run r28, made from
nothing at commit ``486b169``; the commits between them change only
documents and runs/, so make kept every stage by its hashes and the layout
is r28's. The run took 38 minutes: the project's checks (``make equiv``,
floorplan, scan shift, four-state, clocks, views, abutment, outline and
stack, all passed), the hand-off folder, and the sign-off::

    signoff run signoff/dowitcher.toml --release -j 8
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1456 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1758 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure lies within the record check's tolerance of runs/signoff.csv,
written by r28 on the same layout: setup +0.373 ns, hold +0.057 ns,
150.9 mW. The release's DRC left out the kit's extra rules, as the sign-off
does for a release of this size; r28 ran them on the same GDS and found
nothing.

The hand-off folder ``build/handoff`` holds 15 files and the manifest, whose
head reads::

    run     r29
    commit  ba0fa0dbf8aa61f0bab6b0d30a06c5683c8bf9c1 (work tree clean)

Not run: density in DRC, the inside of the SRAMs in DRC and LVS (the kit's
black boxes), and in the stack check the kit's extra rules, density and
antennas. The nothing-to-judge items are ``frozen`` (no ECO), ``rebuilt``
(no committed views), ``levels`` (one level) and ``faults`` (no project
faults listed).
