Run r39: the equivalence proof and copied clock gates
=====================================================

Run r39 took commit ``dc397f6`` (the layout of run r34) from a clean checkout
through ``make signoff RUN=r39 SIGNOFF_FLAGS=--release``. The flow rebuilt the
layout in 8 min 25 s (synthesis 143 s, parasitics 209 s), and the first of
the project's checks, ``make equiv``, failed after its whole budget::

    equiv: proving, log in build/equiv/out/eqcheck.log
    eqcheck: the search is at work, 2340 s of 2400
    diagnosis: registers without partner (clock gates): candidate g_engine[0].u_engine.u_clock_gate.u_cell_copy_0_0, ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 157 compare points are not decided: _7547_[11]@1, ...
    equiv: FAIL (exit 2; 1 differs, 2 no answer, 3 to 5 refused or could not run)

The run stopped there, after 48 min 45 s, so the hand-off folder and the
sign-off were not run on this commit.

Cause
-----

The proof compared the last netlist with the RTL in one step, with registers
free. Release 1.1's netlist took about a minute so. With 56 copies of clock
gates, the copies have no partner in the RTL and the search for the registers
behind them did not end. A trial with registers paired against the RTL ended
at once with the same copies unmatched, and with registers that synthesis had
merged or found constant.

Fix
---

``tools/equiv.sh`` now proves two steps that chain, each of which must exit
with 0:

#. the synthesized netlist against the RTL, with registers free, as before;
#. the last netlist against the synthesized netlist, register by register,
   with ``cloned_gates: allow`` (the copies of a clock gate power up alike).

On the layout of run r42 both took 27 s together::

    equiv: proving the synthesized netlist against the RTL
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    equiv: proving the last netlist against the synthesized one
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ... cloned_gates: allow (copies of a clock gate are taken to power up alike) ...
    equiv: PASS

``make equiv-bad`` (one NAND of the last netlist turned into a NOR) passes the
first step and fails the second, with 3,553 points that differ and the
changed gate's neighbours named as suspects. The sign-off's own ``equiv``
check compares the final netlist with the synthesized one and passed with a
copied gate in a trial (58 s).

Not run
-------

The rest of ``make signoff`` on this commit.
