Run r39: the equivalence proof and copied clock gates
=====================================================

Run r39 took commit ``dc397f6`` (the layout of run r34) from a clean checkout
through ``make signoff RUN=r39 SIGNOFF_FLAGS=--release``. The flow rebuilt the
layout in 8 min 25 s (synthesis 143 s, parasitics 209 s). The first of the
project's checks, ``make equiv``, then failed after its whole budget of
2400 s. The equivalence proof had left 157 compare points undecided and named
the copies of the clock gates as registers without a partner. The excerpt in
tools/logs holds the log lines.

The run stopped there, after 48 min 45 s, so the hand-off folder and the
sign-off were not run on this commit.

Cause
-----

The proof compared the last netlist with the RTL in one step, with registers
free. Release 1.1's netlist took about a minute that way. With 56 copies of
clock gates, the copies have no partner in the RTL and the search for the
registers behind them did not end. A trial with registers paired against the
RTL ended at once with the same copies unmatched, and with registers that
synthesis had merged or found constant.

Fix
---

``tools/equiv.sh`` now proves two steps that chain, each of which must exit
with 0:

#. the synthesized netlist against the RTL, with registers free, as before;
#. the last netlist against the synthesized netlist, register by register,
   with the copies of a clock gate allowed to pair with the gate they were
   copied from, because the copies power up alike.

On the layout of run r42 both steps proved the netlists equal, in 27 s
together (the excerpt in tools/logs).

.. list-table::
   :header-rows: 1

   * - proof
     - r39 (r34 layout, one step)
     - after the fix (r42 layout, two steps)
   * - result
     - undecided, 157 compare points open
     - equal in both steps
   * - time
     - whole budget of 2400 s
     - 27 s for both steps

``make equiv-bad`` (one NAND of the last netlist turned into a NOR) passes the
first step and fails the second, with 3,553 points that differ and the
changed gate's neighbours named as suspects. The sign-off's own ``equiv``
check compares the final netlist with the synthesized one and passed with a
copied gate in a trial (58 s).

Not run
-------

The rest of ``make signoff`` on this commit.
