Runs r59 to r61: signing off release 1.2 with its trees sized for power
=======================================================================

Run r59
-------

``make signoff RUN=r59 SIGNOFF_FLAGS=--record`` at commit ``7936b6a``, in a
clean checkout with an empty build folder, took 85 min 41 s (06:03 to
07:29), on cores 0 to 7. The flow rebuilt
run r58's layout byte for byte (the final DEF's checksum,
``f50ece9905e4...``, equals r58's), and every project check passed: the
two-step equivalence proof, the floorplan and scan targets, the scan shift
through all 16 chains, the four-state simulation, the clock check at every
corner and mode, the check on the kit's maximum rules, the models against
the block (518 figures a corner, within 0.29%), two abutted copies (128
links, least setup 2.022 ns at slow, least hold 0.490 ns at fast), the
outline and the stack. The hand-off folder was built (16 files, manifest
naming r59 and a clean tree). The sign-off, with the kit's extra DRC rules,
ended::

    ERROR lvs          5 of 6 items passed, 954 s
            error run: magic exited with -11: Switching to BOX tool.; see .../lvs/extract.log
    PASS  drc          3 of 3 items passed, 4192 s
    SIGNOFF FAIL dowitcher (not signed off): 28 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2.3358e+06 wire_length_um=7.4037e+06 power_mw=154.27 setup_slack_ns=0.34952 hold_slack_ns=0.1339

The LVS step's layout extractor stopped on a segmentation fault after its
start-up lines, with nothing of the design in its log. It ran beside the DRC
with the extra rules and, until 06:30, beside run r61. ``signoff run --only
lvs`` on the same build, alone on cores 0 to 7 (run r59b), passed 11 of 11 in
732 s. The crash is the extractor's, not the layout's, and it did not repeat;
run r62 ran the whole ``--record`` again. The run wrote runs/signoff.csv,
committed as ``303e475``.

Clock figures of r59 (``make check-clocks`` and ``make check-clocks-max``):

.. list-table::
   :header-rows: 1

   * - mode, corner, extraction
     - latest register
     - skew
     - SRAM lead
     - worst clock pin slew
   * - func and shift, slow, sign-off
     - 1.992 ns
     - 0.276 ns
     - 0.685 to 0.732 ns
     - 0.200 ns
   * - func and shift, typical, sign-off
     - 1.335 ns
     - 0.190 ns
     - 0.427 to 0.465 ns
     - 0.173 ns
   * - func and shift, fast, sign-off
     - 0.977 ns
     - 0.147 ns
     - 0.282 to 0.321 ns
     - 0.158 ns
   * - func and shift, slow, maximum rules
     - 2.564 ns
     - 0.423 ns
     - 0.818 to 0.870 ns
     - 0.239 ns

The lead window of 0.6 to 0.9 ns is judged at slow. The worst pin on the
maximum rules is ``clock_trunk_tap_2_1_buffer/A`` on the trunk; the worst
register clock pin there reads 0.220 ns.

Power, from the sign-off's power check: 154.27 mW on the workload, 2.2% over
release 1.1's 150.9 mW (aim: at most 3%, 155.4 mW). The sign-off's own
figure for the clock trees is 26.92 mW (r48: 33.64 mW); sequential cells
take 87.69 mW, other logic 26.48 mW and the SRAMs 13.18 mW.

Setup and hold on the kit's extraction rules (``make slack-sensitivity`` on
run r58's layout, which r59 rebuilt byte for byte), for the record:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow, maximum rules
     - hold at fast, least rules
   * - func
     - -4.870 ns, ``g_engine[0].u_engine.tap_valid`` to ``u_detector.tap_data[10]``
     - +0.117 ns, ``g_engine[1].u_engine.ring_i[5][0]`` to ``ring_i[1][0]`` (scan input)
   * - shift
     - -1.096 ns, ``u_ring_port.ring_data[6]`` to ``u_config_registers.staged_midamble[0][70]``
     - +0.117 ns, the same path

The func path crosses from tap region (3W/8, 5H/8) to (7W/8, 5H/8): its nets
carry 0.30 to 0.38 pF on those rules behind an ``sg13g2_inv_2`` and an
``sg13g2_a22oi_1`` (slews of 1.2 to 3.8 ns), and the launch clock reads 2.470
ns against the capture's 2.001 ns. In r48 the worst path was -3.908 ns.

Run r60
-------

``make signoff RUN=r60 SIGNOFF_FLAGS=--release`` at commit ``303e475`` (which
adds r59's runs/signoff.csv), in a clean checkout on cores 8 to 14, took 46
min 7 s. Every project check passed and the hand-off folder was built (16
files). The sign-off ended::

    ERROR lvs          5 of 6 items passed, 731 s
            error run: magic exited with -11: Switching to BOX tool.; see .../lvs/extract.log
    SIGNOFF FAIL dowitcher (not signed off): 29 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults

Run r60b ran ``signoff run signoff/dowitcher.toml --release -j 8`` again on
r60's build, with nothing else on the machine, and the extractor crashed
again the same way (``ERROR lvs 5 of 6 items passed, 709 s``). The load of
other runs is therefore not the cause. Started by hand with the sign-off's own
script on r60b's extracted GDS, the extractor ran past the point where it had
stopped and finished its extraction (exit 0, as in r59b). Why it crashes inside a whole sign-off run and not
alone is not found; no row for it stands in signoff/pending, and the layout
of ``7936b6a`` is not signed off.

Run r62
-------

``make signoff RUN=r62 SIGNOFF_FLAGS=--record`` at commit ``c1cc42f`` (the same
flow and layout as ``7936b6a``), from a clean checkout on cores 0 to 7,
started at 07:37 beside r59b and r60. Its flow, project checks and hand-off
folder passed; in the sign-off its LVS extractor crashed the same way, and
after 1,935 s the system ran out of memory and ended the sign-off's process
(13.7 GB), with its DRC and r60's running. Its DRC processes were then
stopped by hand. Two whole sign-offs do not fit in this machine's 47 GB side
by side.

Run r61
-------

``make ci CORES=8-14 THREADS=7`` from a clean checkout of ``7936b6a``, with
an empty home folder, passed in 26 min 11 s (1,571 s) on cores 8 to 14, while
run r59 used cores 0 to 7. ``.ci/run`` runs the same target on cores 0 to 7;
the flow gives the same layout at any thread count (r58 on 6 threads and r59
on 8 gave equal DEFs).
