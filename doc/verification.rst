Dowitcher-CE verification
=========================

The top-level testbench drives one Dowitcher-CE copy at its ports only, as the
copy below, the copy above and the host would. It is written from the
Dowitcher-CE specification and the Dowitcher-CE interface guide, and it uses
the reference model package as its scoreboard, so every own record is checked
bit for bit. The bench is ``dowitcher_tb`` in ``tb/dowitcher_tb.sv``, with its
generator and helpers in ``tb/dowitcher_tb_pkg.sv``. It instantiates the design
as ``dut`` with its default ``CELLS``, uses no DPI and writes no files. The
bench's own ``CELLS`` must equal the top's default of 2. A record of a cell at
or beyond it fails the run, and the runs also write the registers of cells 2
and 3, which the design must ignore.

Testbench
---------

The bench has four sources and one set of references.

* The chip source sends pages built by a channel generator. Each cell sends its
  midamble in chips 352 to 495 and data chips of random QPSK or 16QAM symbols
  on its active codes, with its gains and scrambling code. Every cell passes
  through its own 16-tap channel with an exponential power profile. The cells
  are summed, noise is added, and the result is rounded and saturated to 12
  bits, or to 16 bits where the port saturation is under test. Chips of the
  other carriers are interleaved with markers of their own.
* The ring source sends frames of three bytes on ``clk_ring``, including
  frames for other copies, frames held back to back, cut frames and frames to
  unused addresses.
* The south record source sends 9-beat records with random gaps and
  bubbles. Their headers carry a tag that own records cannot have, so each
  record at the north port is known by its first beat.
* The north port takes beats always, at random, in single-cycle pulses, or
  not at all.

The references follow the specification. A configuration model keeps the
staged and committed registers and the pending commit. A page model counts
chips of the selected carrier from each marker and decides each hand-over and
each dropped page. At each hand-over the bench calls ``track_slot`` on the
page as received and queues the 44 records of every enabled cell in
processing order. Every run checks the following in every cycle:

* ``m_chip_*`` equals the south beat of two cycles before, and
  ``ring_out_*`` equals the ring byte of two ring cycles before, with the hop
  count decremented at the first byte of each frame.
* ``m_chip_tvalid``, ``m_rec_tvalid`` and ``s_rec_tready`` are low from the
  fall of the core reset until the second edge after its rise, and
  ``ring_out_frame`` is low through the ring reset.
* A beat at the north port does not change or vanish before it is taken.
* Each record has nine beats and comes from one source. Records of the copy
  below come out once, in order and unchanged. Own records come out in
  processing order, bit for bit as the model gives them, with the counts of
  dropped own records and dropped pages in their headers.

A ring write is applied to the configuration model two ring cycles and six
core cycles after its last byte, and the runs keep every hand-over away from
that window except where a run sweeps the window on purpose. The end of
tracking is taken from the last own record of a slot, and no marker is sent
within 512 cycles of it.

The bench keeps its own random generator, seeded by ``+seed``, so a seed gives
the same traffic in every simulator. The ``clk_ring`` phase moves with the seed
in steps that never meet a ``clk_core`` edge. ``clk_core`` takes its period
from ``+period_ns``.

Running the bench
-----------------

The sign-off runs every run of the bench on the RTL::

    signoff run signoff/dowitcher.toml --only design,bench

``design.json`` lists the runs. To run one of them by hand, build the bench
with the simulator as ``design.json`` gives the files, and start it with the
plusargs of the run, for example ``+test=commit +seed=6 +period_ns=6.1035``.
Each run prints its progress, and its last line is ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run that passes its cycle limit.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 18 12

   * - run
     - checks
     - review finding
     - seconds
   * - workload
     - Every cell, 16 codes, 16QAM, one chip every 128 cycles on each of three interleaved carriers. Two consecutive tracked slots, a configuration staged and committed during the first. Every record bit for bit. Prints ``FIGURE slot_cycles``, the largest count of cycles from the marker that hands a page over to the last beat of that page's last own record.
     - R1
     - 2.3
   * - passthrough
     - Random chips of all carriers with random markers and idle data, random ring frames and records of the copy below under a random ready. Chip and ring latency of exactly two cycles, hop count decrement, no own record.
     - R2
     - 0.3
   * - records
     - Random ready, single-cycle ready pulses and a stall long enough for twelve own records, with records of the copy below sent at random throughout. The stall must keep exactly seven own records (63 of 64 beats) and drop the rest whole, the next own record must count the drops, and after the stall the sources must alternate.
     - R2
     - 1.2
   * - resets_alone
     - A core reset alone in mid-traffic (a ring frame in flight, frames during the reset, chips and records flowing) and a ring reset alone in the middle of a frame, each after an odd and after an even number of frames taken. A marker on the second edge after the core reset is ignored and one on the third edge starts the page, ``s_rec_tready`` is high in the first cycle, and a ring frame on the third ring edge is taken. No write is performed that was not sent after the reset.
     - R7, S2
     - 1.4
   * - resets_min
     - Both resets together at 200 ns from the power-up state, the ring reset alone and the core reset alone at 200 ns, and a 200 ns core reset started in each cycle from 3 before to 13 after the last ring edge of a register write. After each reset the write must be absent.
     - R7, S2
     - 2.2
   * - commit
     - The commit, and a staged write after the commit, each swept over the 15 cycles from 2 before to 12 after the last ring edge of the write, against a marker that hands a page over. The records show whether the slot used the new configuration, and the change must happen once, within 12 cycles. Staged writes with no commit are never used.
     - R4, S3
     - 2.4
   * - carrier
     - Carrier 0 absent and carrier 2 selected: the first slot of carrier 2 is tracked and its records carry carrier 2, also after the select changes during tracking. A change from carrier 2 to 1 in the middle of a page discards the page without counting it, and filling starts at the next marker of carrier 1. Then a page of carrier 0 and a change to carrier 1 whose frame ends at three phases of the ring against the core, with the closing marker 4 to 14 cycles after the frame's last ring edge: each point must drop the marker or give records that carry carrier 0 and match the model, and the outcome must change once.
     - R5
     - 0.6
   * - pages
     - A core reset released in the middle of a slot followed by 864 chips with no marker, then pages of 863 and 865 chips and an early marker after 500 chips: no record for any of them, and three drops in the first record of the next good page. A page dropped while tracking is busy, with a commit pending, must not commit, and the next hand-over takes the commit. Writes to the unused addresses 48c + 23 and 48c + 40 to 48c + 47 of every cell below ``CELLS``, sent after the commit, must leave it pending.
     - R6, S3
     - 1.5
   * - fields
     - The first record of each field of every cell, on channels that the seed does not match, with chips beyond 12 bits in the guard period: bit for bit against the model and different from the seed. Field 1 symbol 21 is the first of these.
     - R3, S5
     - 0.8
   * - modes
     - One active code and QPSK on all 16 codes at n = 4 (written as 2), checked over the whole slot, then mixed modulation on a mask with gaps and a disabled cell at n = 10 (written as 13).
     - S4
     - 2.1
   * - convergence
     - Every cell at equal power and n = 4, with four QPSK codes each and only the tracked cells on the air, one slot checked whole. At the end of each field the tap error of every cell against its true channel must be below the error of its seed. Prints ``FIGURE tap_error_cellC_fieldF``.
     - S1
     - 2.1

The seconds are the wall times of the sign-off's build of the bench on this
machine, with ``CELLS`` at 2. All runs together take about 17 seconds.

The review findings R8 to R10 concern size, clocks and placement, and no bench
run covers them.

Results
-------

Every run passes on the RTL in the sign-off's bench check. The figures below
are from that check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - limit
   * - ``slot_cycles`` (workload)
     - 95,317 cycles
     - 110,592 cycles
   * - own records kept over the long stall (records)
     - 7 (7 dropped and counted)
     - exactly 7
   * - first marker offset at which a write is taken before the hand-over (commit, both sweeps)
     - 8 cycles after the last ring edge
     - 12 cycles
   * - tap error at the end of field 1, cells 0 and 1 (convergence)
     - 0.029 and 0.031
     - seed 0.081 and 0.069
   * - tap error at the end of field 2, cells 0 and 1 (convergence)
     - 0.024 and 0.037
     - seed 0.081 and 0.069

The tap error is the squared distance of the 16 taps from the true channel,
with a tap of 4096 as one.

Every run also passes from a random start state (the simulator's
``+verilator+rand+reset+2``, as the gate runs use). The bench lowers both
resets half a nanosecond after time 0, so that the asynchronous resets act
before the first clock edge.

Surviving mutants
-----------------

The sign-off's mutant check draws its mutants with the seed that CI uses, and
you can repeat it with ``signoff run signoff/dowitcher.toml --only mutants``.
Six of the drawn mutants survived the runs above. The pages run now catches
one of them. The other five change nothing that the specification or the
interface guide states at the ports, so they are left as survivors, which the
check's bars allow for. The check then catches 29 of the 30 mutants drawn over
all modules (at least 26 needed) and 16 of the 20 in control logic (at least
14 needed). The table numbers the mutants as release 1.3's draw did. Release
1.5's RTL draws the same five survivors as 24, 91, 92, 96 and 109, with the
same catch counts (runs r107 and r118); the hashed reruns below were made on
release 1.3's RTL and not repeated.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - mutant
     - signal
     - change
     - outcome
   * - 24
     - ``quad_sum`` of engine 1
     - bit 2 of ``cycle`` stuck at 1 in ``cycle >= QUAD_FIRST``
     - equivalent
   * - 92
     - ``commit_count`` of the sequencer
     - loaded with 2 instead of 0 at a hand-over
     - latency only
   * - 93
     - clock gate of the decisions of cell 1, slot 1
     - ``dec_we`` stuck at 1 in the enable
     - equivalent at the ports
   * - 97
     - ``ring_rotate`` of engine 1
     - ``cycle >= 8`` stuck at 1
     - equivalent at the ports
   * - 99
     - ``cell_register`` of the configuration registers
     - ``addr_offset <= 39`` stuck at 1
     - caught by pages
   * - 109
     - ``eng_copy`` of the sequencer
     - held at 1 in ``S_UPDATE``
     - equivalent at the ports

Mutant 99 treats the offsets 40 to 47 of a cell's block as staged registers.
A write there stores nothing, but it cancels a pending commit, which the
interface guide forbids. The pages run writes these offsets between the
commit and the hand-over, and the records of that slot then differ from the
model.

Mutant 24 changes only the comparison with ``QUAD_FIRST``, which is 152. Bit
2 of 152 is 0, and the counts 148 to 151 already have bit 2 set, so the
comparison gives the same result for all 256 counts. The sign-off's proof runs
on the whole design and did not finish in its time, which is why the mutant
is listed as a survivor and not as proved.

Mutant 93 lets the decision word of cell 1, slot 1 load whenever ``dec_cell``
is 1 and ``dec_slot`` is 1. The detector sets ``dec_slot`` at ``det_start``,
while ``dec_cell`` keeps the last cell of the previous detection until cell 0
of the new one is written. The extra loads therefore happen only during a
detection into slot 1, and only into the word that the same detection writes
with the final decisions of cell 1 when it ends. While the engines update the
symbol with processing index q, that slot holds the symbol q - 2, and at a
field start a symbol of the field before, which no regressor reads. Between detections ``dec_data`` does not change, so a reload
stores the same word.

Mutant 97 also enables the product ring's clock in the first eight cycles of
an update, where the ring only rotates the sums of the previous update. The
first diagonal of the pass shifts 16 new sums in at place 15 before any place
is read, so the old sums never reach an output.

Mutant 109 sets ``eng_copy`` on updates 1 to 7 of every period instead of
update 7 alone, and each engine then writes its tap copy after each of those
updates. The copy is read only by the stream window ahead of the next period
and by the drain, which both follow update 7, so every stream still carries
the copy of update 7.

Mutant 92 shortens the wait after ``commit_request`` from four cycles to two.
The commit still happens in the cycle after ``commit_request``, before the
first cell is seeded, so the slot uses the same configuration. Every later
step moves two cycles earlier, and with it every own record and the end of
tracking (``slot_cycles`` is 95,315 instead of 95,317 in the workload run).
The specification fixes no latency from a hand-over to a record, only the
limit on ``slot_cycles``. A check that fails on this mutant would have to fix
a latency that the specification leaves free.

For these five mutants, the changed RTL file was copied outside the
repository and all eleven runs were repeated on the simulator, with a monitor
that hashed every output port in every cycle. For 24, 93, 97 and 109 the
hashes equal those of the design in every run. For 92 every run still
passes, and each record leaves two cycles earlier after its hand-over than on
the design, with the same beats.

Exponent field
--------------

Every own record carries eP in bits 47:40 of its header (specification,
exponent in the record header). The model's ``record_t`` holds ``ep``, eP of
the engine after the pass of the symbol's last update, and the testbench puts
it in bits 47:40 of each expected header. Every own record of every run is
checked in those bits against the model, and in bits 23:18 and 63:48 against
0. A miss prints ``record ... carries exponent X, expected Y``, and each run
prints the range of exponents that it checked. Two runs aim at the deepest
exponents.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - run
     - checks
     - outcome (run r94)
   * - exponent_deep
     - Cells 0 and 1, all 16 codes 16QAM at gain 255, n = 10, and random chips of amplitude 25. The small taps keep the 16QAM threshold at 0, so every decision has magnitude 3, which gives each engine the most regressor energy and the least forgetting. The run fails unless the model's records reach eP = -17, the lowest that any port stimulus reached, and unless the headers checked cover the same range as the model.
     - passes
   * - exponent_limit
     - The same run, which also asks for eP at -128 or 127.
     - fails, listed miss

Both runs use ``+seed=17``, and ``exponent_limit`` is not in ``design.json``.

No run reaches eP = -128 or 127, so the hold of ns at those limits is never
seen at the ports. P stays positive definite, so the hold rule keeps its
diagonal below 2^14 at EP0 and eP never rises above -9, and one field's
regressor energy bounds its fall. A search of the model over 12,000 stimuli
of chips, codes, gains, modulation, n and cells, with hill-climbs both ways,
found nothing beyond -17 to -9 (run r94), and the testbench may only drive
the block's ports. The run stays in as ``bench_exponent_limit`` in
``signoff/pending``, and ``make check-exponent-limit`` prints it as ``OPEN``
while that row stands and as ``FAIL`` without it.

The check of bits 47:40 was seen to fail when it was added (run r94):
release 1.3's testbench failed on the field in 10 of 11 runs, and the
testbench with the field failed in 11 of 12 runs on an RTL with header bit
40 tied to 0 (``carries exponent -10, expected -9``).

Ring reset crossing
-------------------

A whole-block simulation cannot separate the ring flag's crossing from the
ring reset's, because both start in one flop clear. ``tb/ring_crossing_tb.sv``
runs ``ring_port`` and ``config_registers`` with their two reset
synchronizers, and delays the two crossing nets by amounts that the bench
sets for each point. ``make check-ring-crossing`` runs it on the simulator,
and ``make ci`` runs it beside the layout checks. It takes under a second.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - case
     - stimulus and check
     - points
   * - skew
     - A frame that writes 1 to cell 1's enable leaves the flag at 1, a core reset alone clears the staged enable, then a ring reset alone. ``ring_active`` reaches the core from 20 ns before to 20 ns after ``ring_flag``, with ``ring_flag``'s change 0 to 5.5 ns ahead of a core edge. A commit afterwards must leave cell 1 disabled.
     - 14 skews at 6 phases
   * - stream
     - Frames back to back with the frame signal held high, and a ring reset alone released at each byte of a frame. No write may follow until the frame signal falls, and the next frame must then be written.
     - 3
   * - cut
     - A frame cut by a ring reset from 0.5 ns before to 0.5 ns after the edge that takes its last byte and the two edges around it. A write, if any, must carry the frame's own address and data.
     - 15

On release 1.4's ring port 40 points write: 37 of the skew points, from a
skew of 0.1 ns at a phase of 0.05 ns, and all three stream points, with 4 to
8 writes of bytes that were never a frame. The first release 1.5 mend, which
kept the flag through a ring reset, still failed the three stream points. The
final port passes every point. A zero-delay simulation cannot show a reset
that clears the frame logic while the flag samples it; that race was worked
through edge by edge in the review (design review, release 1.5).

What is not checked
-------------------

* ``test_mode`` and ``scan_en`` stay low, and ``scan_in`` and ``scan_out`` are
  not used. The scan chains are checked by the scan shift simulation.
* Only the default ``CELLS`` of 2 is run. A top built with 3 or 4 cells needs
  the bench's ``CELLS`` changed to match.
* A ring frame completed within six ring cycles after a core reset ends may be
  taken or discarded, because the specification does not fix when the ring
  port sees the core again. The runs send no frame in that window.
* The alternation of the two record sources is checked after the long stall,
  where both sources are known to wait. Elsewhere the bench checks only that
  both sources get through.
* The exact cycle on which a register write is performed is not checked. The
  commit run checks that the write takes effect once and within 12 cycles of
  its last ring edge.
* No run drives eP to -128 or 127 (exponent field, above). The run that asks
  for it is the listed miss ``bench_exponent_limit``.
* The ring crossing bench runs the RTL of two units, not the netlist, and
  with zero-delay logic. The carrier sweep runs at ``CELLS`` = 2 only.
* No run feeds the south port the records of a release 1.3 copy, which the
  review of release 1.4's change asked for. Records of the copy below are
  checked to pass unchanged, as in release 1.3.
