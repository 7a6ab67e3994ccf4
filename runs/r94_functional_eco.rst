Run r94: release 1.4's functional ECO on release 1.3's routed block
====================================================================

Release 1.4 puts the engine's matrix exponent eP in bits 47:40 of every record
header. The RTL change (``eco/rtl.patch``) adds 24 registers: ``tap_exponent``
in each engine and in the record merge. Run r94 is the series of trials that
built the ECO stage on release 1.3's final database (DEF ``8a199e458001``) in
the working build. Every trial ran on cores 0 to 7 with 8 threads, and each
took under two minutes from the patched synthesis to the GDS.

Synthesis of the patched copy
-----------------------------

The patched copy synthesized to 111,300 cells with the first RTL patch and to
111,861 with the final one, against release 1.3's 111,622. The counts move by
a few hundred cells either way, because the mapping is redone for the whole
block, so no gate of the start netlist can be found by its name. The
comparison in ``flow/eco_patch.py`` therefore works on functions: both
netlists are simulated on 32,768 random patterns, with every register
output, input and macro output a named leaf, and nets are matched by their
signatures.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - cells copied
     - result on the flow's extraction
     - result on the kit's maximum rules
   * - a
     - the fan-in cones of every changed register pin copied down to start nets
     - 1,992 gates, 24 registers
     - setup -1.970 ns, 372 cells legalized over 12 rows away, a route detoured 1 mm, slews to 2.9 ns
     - not read
   * - b
     - a changed net whose value with the new registers at 0 is a start net takes that net's loads
     - 82 gates
     - setup +0.285 ns, one loop (a copied gate read the net that it now drove)
     - setup -2.841 ns on the new header path, 227 pins over the limit
   * - c
     - the start net keeps its loads and wires, and a buffer of its old driver's strength drives it from the changed logic; a slew round on the routed wires
     - 82 gates
     - setup +0.304 ns
     - setup -2.197 ns, 133 pins over the limit on nets that the ECO did not touch
   * - d
     - the slew rounds may buffer any net (start cells stay dont_touch), a second round, one tie cell beside each register without a reset
     - 78 gates
     - setup +0.293 ns
     - setup -2.196 ns, 0 pins over, clock pin slew 0.248 ns
   * - e
     - at most two, then four, new registers on one clock leaf
     - 78 gates
     - setup +0.299 ns
     - setup -2.212 ns, clock pin slew 0.227 ns
   * - f
     - the new nets routed at twice the spacing
     - 78 gates
     - setup +0.260 ns, 340 cells added
     - setup -2.206 ns, 4 pins over
   * - g
     - each new register beside its clock leaf's buffer, on leaves whose sinks are all registers
     - 78 gates
     - setup +0.295 ns, hold +0.137 ns
     - setup -2.193 ns, 0 pins over, clock pin slew 0.237 ns

Trial a copied the multiplexer of every FIFO entry, because each entry's D
pin changes its function. Trial b stopped at the header's write data, but
its new driver was a synthesized ``sg13g2_inv_1`` where the release had
sized a strong cell for 64 entries, so the path from the record merge's new
register to the FIFO lost 2.8 ns on the maximum rules.

In trial c the routed design had slews over the limit on nets whose wires
had not moved. One of them, ``_051782_``, read 0.029 pF on the maximum rules
in release 1.3 and 0.053 pF after the ECO, with the same route: new wires ran
beside it. The slew rounds of trial d repair those with buffers, so the ECO
adds buffers to start nets as well as to its own.

Trial e came from the clock. In trial d seven new registers shared one leaf,
and the farthest clock pin reached 0.248 ns on the maximum rules, against the
limit of 0.25 ns. Spreading the registers over more leaves made their data
nets longer, and one of them ran 40 um beside ``clknet_leaf_1_clock_trunk_tap_1_2``,
whose capacitance grew from 0.022 to 0.024 pF. That leaf feeds the clock gate
of engine 0's datapath, which launched 26 ps later, and the engine's worst
path (``u_reciprocal.mantissa_1[1]`` to ``left[0][2]``) went from -2.185 to
-2.212 ns::

    clkbuf_leaf_1_clock_trunk_tap_1_2/X   release 1.3  0.022 pF  0.151 ns  1.788 ns
                                          trial e      0.024 pF  0.164 ns  1.805 ns
    mantissa_1[1]$_DFF_P_/CLK             release 1.3                      2.450 ns
                                          trial e                          2.476 ns

Trial f kept the new nets two tracks away from their neighbours, but the
detours cost more than the coupling saved, and the rule was dropped. Trial g
places each new register beside the buffer of its leaf, so that the leaf
wire stays short, and passes over leaves that feed a clock gate.

The final stage
---------------

Trial g is the committed stage (``flow/functional_eco.tcl`` and
``flow/functional_eco_slews.tcl``)::

    eco_patch: 24 new registers, 512 changed register pins
    eco_patch: 8 start nets take the change
    eco_patch: 1 register pins still differ and take copied cones
    eco_patch: every register pin of the patched start netlist matches the changed netlist in simulation
    functional_eco: router_violations 0 nets_rerouted 302 cells_swept 15 cells_created 207
    functional_eco_slews: start_slew_violations 0 router_violations 0 nets_rerouted 478 cells_created 314
        slew_violations_rules 0 setup_slack_ns 0.295 hold_slack_ns 0.137 setup_slack_ns_maximum -2.193

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r89, r90)
     - ECO trial g (r94)
   * - cells added, swept
     - n/a
     - 314 (24 registers, 78 gates, 11 drivers of handed-over nets, 2 tie cells, 190 buffers of the slew repairs and 9 of the hold repair), 15
   * - nets routed again (the flow's count)
     - n/a
     - 478
   * - setup at slow, flow's extraction
     - +0.299 ns
     - +0.295 ns
   * - setup at slow on the maximum rules, func and shift
     - -2.185 and +0.212 ns
     - -2.193 and +0.212 ns
   * - pins over the transition limit on the maximum rules
     - 0
     - 0
   * - hold at fast on the least rules
     - +0.124 ns
     - +0.124 ns
   * - clock on the maximum rules: latest, skew, worst pin slew
     - 2.563, 0.424, 0.233 ns
     - 2.588, 0.445, 0.237 ns
   * - scan chains 3, 4, 5 and 6
     - 1382, 1382, 1383, 1382 flops
     - 1383, 1390, 1390, 1390 flops

On trial d's layout, ``signoff run --only frozen,slack,electrical`` read
setup +0.362 ns at slow and hold +0.137 ns at fast, 39 of 39 slack items and
19 of 19 electrical items passing, and ``cells_moved`` 0. Its ``frozen``
check failed once on a swept cell that the exception list did not yet name;
the list now follows the stage's report.

On trial g's layout every project check passed with ``LAYOUT=eco``: the
equivalence proof of the ECO'd netlist against the patched synthesis and of
that against the patched RTL, the scan shift through every chain, the
four-state simulation (the patched RTL's 900 record beats equal the
netlist's), the clock checks on both extractions, the slack on the kit's
rules (func open under its row, -2.193 ns), the views (within 0.75%), the
abutment, the outline and the stack. The bench, coverage and mutants passed
on the patched copy (16 of 16 runs, the same 5 survivors as release 1.3).

Not run here: the whole sign-off, which runs r95 onward make from clean
checkouts.
