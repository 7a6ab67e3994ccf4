Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and worked concrete cases through it. A
second review of the plan added five cases. Each row gives the failing case,
its severity, the fix that the specification now holds, and the test or run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The backward field read its regressor in processing order, so the updates of each symbol needed the symbol detected next and the engines waited for the detector 21 times a field. A slot took 117,760 cycles against 110,592.
     - serious
     - The backward field uses the causal pairing of the forward field, x(j) to x(j+15) with y(j+15), in descending j, counted in the symbol that holds chip j.
     - bench run workload (bit-exact backward records, FIGURE slot_cycles)
   * - R2
     - With a registered ``m_rec_tready`` a ready pulse of one cycle loses a record beat, and the reverse pattern sends one twice.
     - serious
     - ``m_rec_tready`` drives the load enable of a two-entry output buffer through one gate; ``s_rec_tready`` is registered and lowered while fewer than two entries are free.
     - bench run records
   * - R3
     - The first update of field 2 needs reference chips 481 to 495, which are midamble chips, and the plan gave no source for them.
     - moderate
     - At each field start the regressor is cleared and the remodulator supplies the known midamble chips at the scale of the seed taps.
     - bench run fields
   * - R4
     - A slot start between two host writes of one setting commits half of it.
     - serious
     - The host writes a commit register last; the staged copy is committed only if the commit register was written after the last staged write.
     - bench run commit
   * - R5
     - After reset the carrier select reads 0; with no chips on carrier 0 no slot start arrives, and a staged select is never committed.
     - serious
     - The carrier select takes effect at once and discards the page being filled.
     - bench run carrier
   * - R6
     - A page released mid-slot, short of chips or cut by an early marker is still tracked.
     - serious
     - A page is valid only with exactly 864 chips since its own marker; a reset clears both valid flags; an invalid page is dropped and counted.
     - bench run pages
   * - R7
     - Ring frames during a core reset wait for an acknowledge that never comes, and a four-phase handshake is slower than a frame.
     - moderate
     - No acknowledge: the ring port holds a frame and toggles a flag; frames for this copy are discarded during a core reset.
     - bench runs resets_alone and resets_min
   * - R8
     - Sixteen 16 by 16 multipliers per engine take about 12,800 cells on a kit without an adder cell, so four engines bring the block near 134,000 cells.
     - serious
     - ``CELLS`` is set from the first synthesis to come nearest 110,000 cells.
     - first synthesis, recorded in the runs
   * - R9
     - An SRAM clock pull-in of 0.6 to 0.9 ns would exceed the skew limit of 0.6 ns if SRAM clock pins counted as registers.
     - moderate
     - The pull-in stays, and skew is judged over registers; the SRAM offset is reported apart.
     - clock script on the routed layout
   * - R10
     - The plan's column widths did not match their contents: the center column came to 68% while the engine quadrants were at 59%.
     - moderate
     - Each column is sized from its own cell and macro area at 62% after the first synthesis.
     - placement run, density per region

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - With four equal-power cells and n = 4 each engine forms its gain as if it alone removed the common error, so the summed correction overshoots (about -1.4 times the error in steady state, -3 times after a field start) and the taps diverge.
     - serious
     - The taps are updated with the product P x over one joint denominator, the forgetting factor plus the sum of x^H P x over the enabled engines; each engine keeps its own denominator for its P update.
     - bench run convergence (every cell at equal power); model tracking test against the true channel
   * - S2
     - A reset of one clock domain alone changes the ring's toggle flag, and the core then performs a write that was never sent, or repeats the last one.
     - serious
     - The core sees the ring reset through a synchronizer, and copies the synchronized flag without writing while either reset lasts and for five cycles after; the flag's synchronizer has one stage more than the reset's.
     - bench run resets_alone, with odd and even frame counts
   * - S3
     - A commit that is still pending at a slot start takes a configuration that the host has half rewritten; a marker that drops a page still commits.
     - serious
     - A later staged write cancels a pending commit, and a commit happens only when a page is handed to tracking.
     - bench run commit
   * - S4
     - With one active code the regressors span 15 of 16 directions, so the sixteenth direction of P grows by 1 + 2^-n each update until the shared exponent buries the useful directions.
     - moderate
     - The inverse forgetting factor is skipped while P's largest diagonal value exceeds its field-start value.
     - model test of one code against a floating-point RLS; bench one-code slot
   * - S5
     - A backward field from j = 336 has 169 updates, and its first symbol gets only one.
     - moderate
     - The backward field starts at j = 350 with the midamble chips 352 to 365 preloaded, giving 176 updates and eight for every symbol.
     - bench run fields (field 1 symbol 21 against the model)
