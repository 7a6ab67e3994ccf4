Runs r45 to r48: signing off release 1.2
========================================

Run r45
-------

``make signoff RUN=r45 SIGNOFF_FLAGS=--record`` at commit ``5eabb58``, in a
clean checkout with an empty build folder, took 109 min 34 s. The flow rebuilt
run r44's layout byte for byte (the final DEF's checksum equals r44's), and
every project check passed: the two-step equivalence proof, the floorplan and
scan targets, the scan shift through all 16 chains, the four-state
simulation, the clock check at every corner and mode, the new check on the
kit's maximum rules, the models against the block (518 figures a corner,
within 0.88%), two abutted copies (128 links, least setup 1.819 ns at slow,
least hold 0.484 ns at fast), the outline and the stack. The hand-off folder
was built. The sign-off, with the kit's extra DRC rules, ended::

    PASS  drc          3 of 3 items passed, 5542 s
    PASS  lvs          11 of 11 items passed, 1484 s
    FAIL  routing      5 of 6 items passed, 2389 s
    SIGNOFF FAIL dowitcher (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2.3678e+06 wire_length_um=7.4109e+06 power_mw=161.44 setup_slack_ns=0.34868 hold_slack_ns=0.13565

The routing check's one fault::

    Metal Spacing/Metal1: _020557_ at 1724.960 374.010 um
    Metal Spacing/Metal1: _020557_ at 1724.960 374.220 um

The net joined two stacked Via1 on Metal1, and the router's patches round
them left a notch. The router's own check in the ECO session read the net
clean, and so did the kit's DRC deck. The run wrote runs/signoff.csv.

Run r46
-------

The routed ECO (``flow/eco.tcl``) now destroys the wires of ``_020557_`` and
routes it again on Metal2 to Metal5, with Metal1 only at its pins. Routing it
again on the same layers gave the same wires. The layout of commit
``7f9047f`` then passed ``signoff run --only routing``::

    PASS  routing      6 of 6 items passed, 525 s

Slack in the ECO stage stayed at +0.291 / +0.137 ns (the flow's reading).

Run r47
-------

``make ci`` from a clean checkout of ``5eabb58`` passed in 27 min 21 s, on
cores 8 to 14 while run r45 ran on the others. Every check passed, each
broken input failed as it must, and ``check-clocks-max`` met every limit.

Run r48
-------

``make signoff RUN=r48 SIGNOFF_FLAGS=--release`` at commit ``11157d0`` (that
of run r46's layout, with run r45's runs/signoff.csv), in a clean checkout
whose build folder held the flow's stages of the same commit, took 39 min 18 s.
Every project check passed as in r45, the hand-off folder was built (16
files, the manifest naming r48 and a clean work tree), and the sign-off
ended::

    PASS  routing      6 of 6 items passed, 1781 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dowitcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r45's: setup +0.349 ns, hold +0.136 ns, power 161.4 mW.
The release's DRC leaves out the kit's extra rules, which r45 ran.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r28)
     - 1.2 (r45)
   * - setup at slow, hold at fast
     - +0.373, +0.057 ns
     - +0.349, +0.136 ns
   * - latest register and skew at slow, sign-off's parasitics
     - 2.162, 0.283 ns
     - 1.982, 0.253 ns
   * - the same on the kit's maximum rules
     - 3.251, 0.815 ns
     - 2.467, 0.359 ns
   * - SRAM lead at slow, both extractions
     - 0.754 to 0.780, 0.908 to 0.996 ns
     - 0.692 to 0.739, 0.777 to 0.850 ns
   * - worst clock pin slew at slow, both extractions
     - 0.351, 0.725 ns
     - 0.199, 0.235 ns
   * - power, clock trees
     - 150.9, 23.8 mW
     - 161.4, 33.6 mW (7.0% over 1.1; the aim was 3%)
   * - static drop, VSS and VDD
     - 0.057%, 0.054%
     - 0.05%, 0.04%
   * - cell area
     - 2,329,410 um2
     - 2,367,820 um2
   * - abutment: least setup at slow, least hold at fast
     - 1.468, 0.385 ns
     - 1.819, 0.484 ns
   * - models against the block
     - within 0.22%
     - within 0.88%

The clock trees' power is taken from the sign-off's power report, summed
over the tree's buffers, inverters, clock gates and delay cells.

Not run
-------

The kit's extra DRC rules ran on r45's layout, not on r46's, which differs in
the wires of one net. The stack check's DRC leaves out the extra rules,
density and antennas over the shared edge; DRC and LVS treat the SRAMs as
black boxes, and metal density is not checked.
