Dowitcher-CE specification
==========================

Dowitcher-CE tracks the downlink channels of up to four TD-SCDMA cells on one
carrier. It is hardened in IHP SG13G2 as one macro clocked at 163.84 MHz, and
the modem abuts three copies in a column, one per carrier of multi-carrier
HSDPA. Each copy takes its own carrier from the interleaved chip stream,
buffers one slot, seeds every cell's 16 channel taps from its midamble, and
then refines the taps with one RLS engine per cell, backward through the first
data field and forward through the second. It sends one tap record per cell
and symbol north, merged with the records of the copy below.

The number of tracked cells is the top-level parameter ``CELLS`` (2 to 4).
The first synthesis counted about 36,000 cells per tracked cell, so the
block is built with ``CELLS`` = 2, nearest the planned size of about 110,000
cells. This document fixes the function, the arithmetic, the schedule, the
floorplan and the clocking. The ports and registers are described in the interface
guide (Dowitcher-CE interface). The reference model in ``model/`` follows
this document bit for bit.

Slot and schedule
-----------------

The core clock runs at 128 times the chip rate of 1.28 Mchip/s, so one chip
lasts 128 cycles and one slot of 864 chips lasts 110,592 cycles (the slot
time). Chips are numbered 0 to 863 within a slot.

.. list-table:: Slot layout
   :header-rows: 1

   * - chips
     - content
   * - 0 to 351
     - data field 1, symbols 0 to 21 (symbol s holds chips 16s to 16s+15)
   * - 352 to 367
     - midamble cyclic prefix (basic midamble elements 112 to 127)
   * - 368 to 495
     - basic midamble, elements 0 to 127
   * - 496 to 847
     - data field 2, symbols 0 to 21 (symbol s holds chips 496+16s to 511+16s)
   * - 848 to 863
     - guard period

Every tracked cell is updated every second chip, so a field takes 176
updates, eight per symbol. Each update has 256 cycles. One slot is tracked in
the steps below, all cells in lockstep.

.. list-table:: Processing budget of one slot
   :header-rows: 1

   * - step
     - cycles
   * - commit and midamble seeding of all cells
     - 1,024 or less
   * - field start: engine load, seed streams, regressor preload, two symbols detected with the seed taps (twice)
     - 2 x 3,072 or less
   * - 22 periods of 8 updates of 256 cycles, with a tap stream window of at most 128 cycles ahead of periods 1 to 21 (twice)
     - 2 x 47,744 or less
   * - drain of the last records (twice)
     - 2 x 512 or less
   * - total
     - 103,680 or less (94% of the slot time)

The remaining 6,912 cycles or more are margin. The sequencer streams the
enabled engines one after the other and then goes on, so the window is
shorter than 128 cycles. With every cell enabled and the north port free,
the symbols of a field leave the north port 2,097 cycles apart at ``CELLS`` =
2 and 2,143 at ``CELLS`` = 4, the last two of each field one cycle sooner, the
first record of field 2 leaves 51,251 or 54,713 cycles after the hand-over,
and ``slot_cycles`` is 95,317 or 99,791. Fewer enabled cells shorten the
window. Every pipeline stage that is added to
the update loop costs 352 cycles a slot, so the update loop is held to 256
cycles.

The largest number of core cycles that any slot takes, from its page
hand-over to the last beat of its last own record at the north port, is the
throughput figure ``slot_cycles``. The specification's limit is 110,592.

Processing order
~~~~~~~~~~~~~~~~

Field 1 is tracked backward and field 2 forward. The processing index q of a
symbol counts the symbols of a field in the order they are updated: in field
1, q = 21 - s; in field 2, q = s.

The update of a field with index u (0 to 175) uses the regressor of 16
reference chips x(j) to x(j+15) and the received chip y(j+15):

* field 1: j = 350 - 2u, so j runs from 350 down to 0. The update counts in
  the symbol that holds chip j.
* field 2: j = 481 + 2u, so j+15 runs from 496 up to 846. The update counts in
  the symbol that holds chip j+15.

Updates 8q to 8q+7 belong to the symbol with processing index q. The
regressor of an update reaches only into its own symbol, the symbol processed
before it, and the midamble (chips 352 to 495). The midamble chips are known
at the receiver, so the first update of either field needs no decision of an
earlier symbol.

Tap age
~~~~~~~

While the engines update the symbol with processing index q, the detector
detects the symbol with index q+2, using the taps that the engines held after
the last update of the symbol with index q-1 (for q = 0, the seed taps). The
symbols with index 0 and 1 are detected with the seed taps before the first
update of the field. Taps used for a decision are therefore never more than
two symbols old, and the detector never stalls the engines.

Arithmetic
----------

Every narrowing rounds half to even and saturates. The operators below are
used throughout. All other sums and products are exact, in accumulators wide
enough that they never overflow, so the order of summation is free.

* ``rne(v, s)`` for an integer v and a shift s: v times 2^s when s >= 0;
  otherwise v divided by 2^-s, rounded to the nearest integer, with ties to
  the even integer.
* ``sat(v, N)`` clamps v to the signed range of N bits, -2^(N-1) to
  2^(N-1)-1. ``usat(v, N)`` clamps to 0 to 2^N-1.
* A complex value has integer I and Q parts. ``rne`` and ``sat`` act on each
  part alone. conj(a) negates Q.
* ``bitlen(m)`` is the number of bits of the non-negative integer m
  (bitlen(0) = 0).

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - received chip y
     - 12-bit signed I and Q, integer sample units
   * - reference chip x
     - 12-bit signed I and Q, reference units
   * - tap h
     - 16-bit signed I and Q, 12 fractional bits (y is predicted as the sum of x times h over 2^12)
   * - error e
     - 16-bit signed I and Q, 4 fractional bits of sample units
   * - gain G
     - 8-bit unsigned, per code
   * - P mantissa Pm
     - 16-bit signed I and Q, with one shared exponent eP (8-bit signed); P = Pm x 2^eP
   * - forgetting exponent n
     - 4 to 10; the inverse forgetting factor is 1 + 2^-n

A received chip is taken from its 16-bit port field as sat(v, 12).

Codes
~~~~~

Each cell has a basic midamble code of 128 bits b(0) to b(127) and a
scrambling code of 16 bits v(0) to v(15), written by the host.

* Midamble element i is m(i) = (1 - 2 b(i)) x j^i (complex: +1, +j, -1, -j).
* Scrambling chip i is sc(i) = (1 - 2 v(i)) x j^i.
* OVSF code k (0 to 15) of spreading factor 16 has chip i equal to
  (-1)^popcount(i AND rev4(k)), where rev4 reverses the four bits of k.
  Code 0 is all ones, and code 1 is eight ones followed by eight minus ones,
  as in the code tree C(16,k).
* Midamble chip c of the slot (352 <= c <= 495) is m((c - 368) mod 128).

Midamble estimation (seed taps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each enabled cell and k = 0 to 15:

  acc(k) = sum over i = 0..127 of y(368 + i) x conj(m((i - k) mod 128))

  seed(k) = sat(rne(acc(k), -3), 16)

The reference chips of the midamble are 256 x m(i) in reference units. With
taps of 12 fractional bits this makes the seed the channel seen by those
chips: 128 x 2^12 / 256 / 2^3 = 1.

Detection
~~~~~~~~~

A symbol of a cell with first chip c0 and taps h(0) to h(15) is detected as
follows, for every active code k of the cell (code mask bit k set):

1. Window w(t) = y(c0 + t) for t = 0 to 30, with y(c) = 0 for c >= 864.
2. Matched filter, i = 0 to 15: mf(i) = sum over k' = 0..15 of conj(h(k')) x w(i + k').
3. mfn(i) = sat(rne(mf(i), -12), 20).
4. Despread: z(k) = sum over i = 0..15 of ovsf(k, i) x conj(sc(i)) x mfn(i).
5. Tap energy: E = sum over k' of hI(k')^2 + hQ(k')^2; A = usat(rne(E, -15), 24).
6. 16QAM threshold of code k: T(k) = rne(A x G(k), -7).
7. Each of zI(k) and zQ(k) is sliced alone. The sign is + for a value >= 0
   and - otherwise. QPSK codes give magnitude 1. 16QAM codes give magnitude 3
   where the absolute value is >= T(k), else 1.

The decision d(k) has I and Q parts in {-3, -1, 1, 3}. A code outside the mask
has d(k) = 0. Detection of one cell uses only that cell's taps.

Remodulation
~~~~~~~~~~~~

Reference chip c of a cell:

* 352 <= c <= 495 (midamble): x(c) = 256 x m((c - 368) mod 128).
* A data chip in symbol s at position i (0 to 15) within the symbol:
  x_full = sum over codes k of G(k) x d(k) x ovsf(k, i) x sc(i), using the
  decisions of that symbol, and x(c) = sat(rne(x_full, -3), 12).

RLS update
~~~~~~~~~~

Each engine holds P as the 136 words of the upper triangle, Pm(a, b) with
a <= b, and the exponent eP. Word Pm(b, a) for a < b is conj(Pm(a, b)). The
diagonal words have Q = 0. The engine also keeps, from its previous update,
the gain vector kv(0..15) and the normalized product ps(0..15) (both 16-bit
complex), a flag ``prev`` that says they are valid, the normalization step ns
(-1, 0 or 1) and the flag ``hold`` (skip the inverse forgetting factor).

The regressor of an update is R(m) = x(j + 15 - m) for m = 0 to 15, and
y = y(j + 15). Constants:

* EP0 = -9. At a field start, Pm(a, a) = 8192, all other words 0, eP = EP0,
  prev = 0, ns = 0, hold = 0, and the taps are set to the seed.
* Lm(n) = round(2^16 x 2^n / (2^n + 1)): 61681, 63550, 64528, 65028, 65281,
  65408 and 65472 for n = 4 to 10. This is the forgetting factor in units of
  2^-16.

One update, for every enabled engine:

1. **Pass.** For every word (a, b), a <= b:

   * t = Pm(a, b)
   * if prev: t = t - rne(kv(a) x conj(ps(b)), -14)
   * if not hold: t = t + rne(t, -n)
   * t = rne(t, -ns)
   * if a = b: tQ = 0
   * Pm(a, b) = sat(t, 16), written back
   * product: p(a) += Pm(a, b) x conj(R(b)); and if a < b,
     p(b) += conj(Pm(a, b)) x conj(R(a)). The product p starts at 0 and is
     exact.

   eP becomes eP + ns. Over the new words, mx is the largest absolute value
   of any I or Q part and md the largest diagonal value. The next update
   uses ns = 1 if mx >= 2^14, ns = -1 if mx < 2^13, else 0 (and 0 where eP
   would leave -128 to 127), and hold = 1 if md x 2^(eP - EP0) > 2^13, else
   0 (compared exactly).

2. **Normalize.** sp = max(0, bitlen(M) - 15), where M is the largest absolute
   value of any I or Q part of p. ps(a) = sat(rne(p(a), -sp), 16).

3. **Quadratic form.** Qs = sum over a of (R(a)I x ps(a)I - R(a)Q x ps(a)Q),
   exact; Qc = max(Qs, 0). The engine's share of the denominator is
   gp = usat(rne(Qc, clamp(sp + eP - 6)), 48), in units of 2^-16.

4. **Denominators.** The engine's own denominator is
   Go = usat(Lm(n) + gp, 48). The joint denominator is
   Gj = usat(Lm(n) + sum of gp over the enabled engines, 48).

5. **Reciprocal** of G (Go or Gj, each alone): b = bitlen(G) - 1;
   M = rne(G, 15 - b); if M = 2^16 then M = 2^15 and b = b + 1;
   r0 = RT(bits 14 to 7 of M), from the reciprocal table;
   u = rne(2^32 - M x r0, -15); r = min(65535, rne(r0 x u, -16)).
   Then 1/G is about r x 2^(-16-b). The results are (ro, bo) for Go and
   (rj, bj) for Gj.

6. **Gain for P.** kv(a) = sat(rne(ps(a) x ro, clamp(2 sp + eP - 8 - bo)), 16).

7. **Error.** Each engine predicts pr = sum over m of R(m) x h(m), exact. The
   joint error is e = sat(rne(y x 2^12 - sum of pr over the enabled engines,
   -8), 16).

8. **Taps.** wv(a) = sat(rne(ps(a) x rj, -16), 16), then
   h(a) = sat(h(a) + rne(wv(a) x e, clamp(sp + eP + 2 - bj)), 16).

9. prev = 1; kv, ps, ns and hold are kept for the next update.

clamp(s) limits a shift to -48 to 15. eP in steps 3, 6 and 8 is the exponent
after the pass. Steps 1 to 3 use the taps from before this update, and step 7
uses the taps from before step 8.

P and its gain are kept in units where the regressor is scaled by 2^-11,
so the tap step's shift of sp + eP + 2 - bj takes that factor back. It
collects the tap's 12 fractional bits, less the error's 4, less 11 for the
product p and 11 for the regressor scale, plus the 16 taken off wv.

The taps are updated with one joint denominator so that the engines share the
correction of the common error. Each engine forms its gain for P from its own
denominator, so that P keeps following the engine's own regressor.

Reciprocal table
~~~~~~~~~~~~~~~~

RT(t) = round(2^25 / (512 + 2t + 1)) for t = 0 to 255, from 65408 down to
32800. The table is generated by ``model/gen_recip_table.tcl`` into
``model/recip_table.svh``, which the RTL and the model both include.

Unit list
---------

Each unit is one module in one file. Wrappers hold every SRAM, clock gate and
synchronizer.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - chip_port
     - Registers the south chip stream, passes it to the north port register one cycle later, and hands this copy's carrier to the slot buffer.
   * - slot_buffer
     - Two pages of 432 words in four 256x48 single-port SRAMs, page 0 in SRAMs 0 and 1, page 1 in SRAMs 2 and 3. Word a of a page holds chips 2a (bits 23:0) and 2a+1 (bits 47:24), each as I (11:0) and Q (23:12); words 0 to 255 lie in the page's first SRAM, 256 to 431 in its second. It keeps the fill state and the valid flags.
   * - slot_sequencer
     - Page hand-over, commit, seeding, field direction and the symbol and update schedule. It reads the tracked page and feeds the estimator, the detector and the engines.
   * - midamble_estimator
     - Correlates the received basic midamble with each enabled cell's code and writes 16 seed taps to each engine.
   * - detector
     - Matched-filters and despreads each active code of each enabled cell, one cell at a time, and slices QPSK or 16QAM.
   * - remodulator
     - Keeps the decisions of four symbols per cell and rebuilds each cell's reference chips, with the midamble chips where a regressor reaches into chips 352 to 495.
   * - rls_engine
     - One per tracked cell, with its own 256x32 two-port SRAM. Holds P, the taps, the tap copy taken at each symbol end, and the seed.
   * - error_combiner
     - Sums the predictions and denominator shares of all enabled engines, and returns the joint error and the joint denominator.
   * - config_registers
     - Staged and committed copies of the ring registers in the core domain, and the carrier select.
   * - ring_port
     - The only logic in the ring clock domain. Registers the ring, forwards it north, and holds each frame addressed to this copy for the core. The registers that hold a frame for the core, its flag and the end of a frame have no ring reset, so that a reset never gives them a value that it cleared.
   * - record_merge
     - Formats tap records, holds them in a FIFO of 64 beats, and merges them with the records of the copy below at record boundaries.

Engine memory
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 135
     - P, upper triangle, one word per Pm(a, b): I in bits 15:0, Q in 31:16
   * - 136
     - eP in bits 7:0
   * - 144 to 159
     - taps h(0) to h(15): I in bits 15:0, Q in 31:16
   * - 160 to 175
     - tap copy, taken after the last update of each symbol
   * - 176 to 191
     - seed taps

Port A reads and port B writes. A word is never read and written in the same
cycle. In one update port A carries at most 190 reads and port B at most 170
writes.

Schedule of one slot
--------------------

At a page hand-over the sequencer commits the staged configuration (where a
commit is pending) and then, for each enabled cell in turn, streams the
received chips 368 to 495 to the estimator, which writes the 16 seed taps to
that cell's engine.

Each field then runs the steps below.

1. Field start. Every enabled engine loads P, eP and the taps, and streams its
   seed on the tap bus, which the detector stores. The remodulator supplies
   the 14 midamble chips that the first regressor needs (field 1: chips 352
   to 365; field 2: chips 481 to 494), in pairs, and the engines shift them
   in. The detector detects the symbols with processing index 0 and 1.
2. Period q = 0 to 21. Ahead of the period (q >= 1) a stream window of 128
   cycles lets every enabled engine stream its tap copy on the tap bus, one
   engine after the other. The detector stores these taps, and the record merge formats
   them into the record of the symbol with index q-1. The detector then
   detects the symbol with index q+2 (for q <= 19). The eight updates of the
   symbol with index q follow, one every 256 cycles. Each update shifts in
   two new reference chips per cell (field 1: x(j) and x(j+1); field 2:
   x(j+14) and x(j+15)), reads y(j+15), and computes as above. The last
   update of the period also writes the tap copy.
3. Drain. Every enabled engine streams its tap copy, which becomes the record
   of the symbol with index 21.

Field 2 starts from the same seed as field 1.

Exponent in the record header
-----------------------------

From release 1.4, bits 47:40 of every own record's header carry eP of the
record's cell, in two's complement (-128 to 127). The value is eP as it
stands after the pass of the last update of the record's symbol, which is the
update that also writes the tap copy that the record carries. Bits 23:18 and
63:48 stay 0, and records of the copy below pass unchanged.

A field's first symbol follows the same rule. eP is EP0 = -9 at every field
start, and each update adds the ns that the update before it decided (0 for
the first update of a field, and 0 where eP would leave -128 to 127). The
record of field 1 symbol 21 or field 2 symbol 0 therefore carries EP0 plus
the steps added by updates 1 to 7 of its field. The first slot after a reset
follows the rule too. The register that holds eP has no reset, but every
record follows the eight updates of its symbol, and each of them loads it.

Each engine loads its register ``exponent`` at cycle 139 of every update with
memory word 136 plus the pass's ns, and holds it until cycle 139 of the next
update. The tap copy is written in cycles 191 to 221 of the symbol's last
update and streamed in the stream window ahead of the next period, or in the
drain after period 21. No update of that engine runs in between, so
``exponent`` still holds the record's eP while the copy streams, and the
exponent and the taps of a record come from the same update.

.. list-table:: Registers of the exponent
   :header-rows: 1
   :widths: 22 14 22 14 28

   * - register
     - unit
     - clock
     - reset
     - loads
   * - ``exponent[7:0]``
     - rls_engine
     - the engine's gated datapath clock
     - none
     - eP after the pass, at cycle 139 of every update (release 1.3)
   * - ``tap_exponent[7:0]``
     - rls_engine
     - ``clk_core``, ungated
     - core reset, to 0
     - ``exponent`` in every cycle of a stream, 0 otherwise
   * - ``tap_exponent[7:0]``
     - record_merge
     - ``clk_core``, ungated
     - none
     - ``bus_exponent``, with the other tap bus registers

A seed stream carries the engine's ``exponent`` too. The record merge reads
the exponent only on the stream of a tap copy (``bus_record`` = 1), so that
value never reaches a record. Release 1.4 adds 24 registers, 8 in each engine
at ``CELLS`` = 2 and 8 in the record merge. No port, ring register, memory
word or schedule step changes. The workload run gives ``slot_cycles`` =
95,317 on the patched testbench, as in release 1.3 (run r94).

Pages, configuration, records, ring and resets
----------------------------------------------

The rules of pages and commits, the record format and merge, the ring frames
and registers, and the effect of each reset are seen at the ports, so they
are given in the Dowitcher-CE interface guide.

Floorplan
---------

The die is a rectangle with a width to height ratio of 3:2 and long edges
south and north. The core is sized for 62% utilization. At RTL freeze the
cells and SRAMs of the routed block took 2,813,753 um2, which gives an outline
of 2,614.08 by 1,742.58 um in whole rows and sites, which the layout
keeps. It comes to 61.8% of the core (run r28). Engines 0 and 1 lie in
the west column (engine 0 south), with each engine's SRAM at a corner of the
die, flush with the west edge and on the core's south or north edge, and its
pins facing the horizontal midline. With ``CELLS`` = 4, engines 2 and 3 take the
east column in the same way; the block is built with ``CELLS`` = 2, and the
east column then holds the center units that do not fit the center column.
The four slot buffer SRAMs are stacked in the center column, the pins of
each pair facing a shared channel, with a channel of about 130 um on each
side for the chained buses. The chip port and the ring port lie in the south
part of the center column and the record merge in the north part. A keep-out
of 200 by 150 um, with no cells and no Metal1 to Metal4, lies off center in
the east half. Its lower-left corner is at (1,950, 700) um on a die of 2,556
by 1,704 um and moves with the die's width and height.

South and north pins lie in the center section between the corner SRAMs,
every north pin at the x and on the layer of its south pin. The west edge
holds the clocks, resets, ``test_mode`` and ``scan_en``.

The chip stacks copies of the block in a column at a pitch of the die
height, so every shape of every layer lies inside the outline, and the
shapes next to the south and north edges are set by the kit's rules that act
across the shared edge. The table gives each inset and the rule that sets
it. A pin on the south edge meets the mirrored pin of the copy below, which
is the only join across the edge.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - feature
     - inset from the edge
     - reason
   * - rows, south and north
     - 1.89 um, half a row
     - 460 rows, so the rail on both edges is VSS. Two copies' edge rails
       stand 3.78 um apart, and their N-wells lie on the far side of each
       edge row.
   * - rows, west and east
     - 1.44 um, three sites
     - A cell's N-well reaches 0.24 um past the end of its row, so it stays
       1.20 um inside, more than half the N-well spacing between nets
       (NW.b1, 1.80 um).
   * - engine SRAMs, south and north
     - 1.89 um, on the core's edge
     - The SRAM's N-well and Metal1 to Metal4 reach its own boundary. Two
       copies' SRAMs stand 3.78 um apart, more than NW.b1.
   * - routing tracks, Metal1 to Metal5
     - first horizontal track 0.21 um, first vertical track 0.48 um
     - A 0.20 um wire on the edge track ends 0.11 um inside, so two copies'
       wires stand 0.22 um apart, more than the metal spacing (M1.b
       0.18 um, Mn.b 0.21 um).
   * - TopMetal1 straps
     - end on the core's south and north edges, 1.26 um inside at least;
       outer straps 5.04 um from the west and east edges
     - Two copies' straps stand at least 2.52 um apart, more than the
       TopMetal1 spacing (TM1.b, 1.64 um).
   * - signal pins
     - none: Metal2, 0.20 by 0.72 um, touching the edge
     - They join the mirrored pins of the next copy.

The engine SRAMs stay flush with the west edge (and with the east edge when
``CELLS`` = 4), so a neighbour there must keep the kit's spacing to an SRAM's
N-well and metal at the edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty (hold, setup)
   * - clk_core
     - 6.1035 ns
     - 40 ns
     - 50 ps, 180 ps
   * - clk_ring
     - 40 ns, asynchronous to clk_core
     - 40 ns
     - 1 ns, 1 ns

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode``
is 1 and ``scan_en`` is free. Crossings between the clocks are bounded by a
maximum delay and have no hold check.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the west edge. From release 1.2 its
distribution is built from the floorplan in four levels: a repeated H-tree
trunk to 16 taps, one leaf tree at each tap, the gated subtrees below the
leaf trees, and four memory branches. W and H are the die's width and height
(2,614.08 and 1,742.58 um).

Sizes come from the kit's maximum extraction rules at the slow corner, the
worst case that a chip may time the block with. On the 1.1 layout (run r28)
these rules gave 2.26 times the wire capacitance of the sign-off's own
extraction at slow over the 3,451 clock nets: 0.27 fF/um for a clock wire of
single width and 0.31 fF/um for one of twice the width and spacing. Their
sheet resistance is 1.18 times that of the sign-off's rules, 0.26 ohm/um for
a wire of twice the width on Metal4 and Metal5. A tree sized on the
sign-off's parasitics alone therefore gets slow edges and long stages on the
maximum rules. Release 1.1 showed this. A tap tree of 870 by 1,740 um made a
first net of 2.87 mm, whose 0.78 pF on the maximum rules gave a slew of 0.64
ns and a stage of 0.50 ns.

Clock transition limit
    Every pin of a clock tree (buffers, inverters, clock gates, SRAM clock
    pins and register clock pins) must switch in 0.25 ns or less, at every
    corner and mode, on the sign-off's parasitics and, at slow, on the kit's
    maximum rules. The sign-off holds register clock pins to 0.15 ns at
    typical. For the same load the kit's cells switch 1.54 to 1.58 times
    slower at slow than at typical (``sg13g2_buf_16``, ``sg13g2_buf_4``),
    which gives 0.23 to 0.24 ns, and the limit rounds that up to 0.25 ns. The
    maximum rules add wire capacitance on top, so the tree is sized on their
    values with 50 ps to spare. The constraints set the limit with
    ``set_max_transition -clock_path`` on both clocks.

Longest trunk net
    One ``sg13g2_buf_16`` at slow switches in 0.022 ns plus 0.377 ns per pF.
    A trunk net that ends on two such inputs (0.032 pF) and stays within half
    the transition limit, 0.125 ns, on the maximum rules may carry up to (0.125
    - 0.022) / 0.377 - 0.032 = 0.241 pF of wire, 777 um at 0.31 fF/um. Its
    wire adds about 0.5 x 0.26 x 777 ohm x 0.241 pF = 24 ps of its own. The
    trunk's inverters drive at least as hard, so no net of the trunk or of the
    ``clk_ring`` trunk is longer than 750 um.

Longest leaf tree net
    The tree builder places no two cells of a leaf or gated tree more than 400
    um apart. An ``sg13g2_buf_8`` at slow switches in about 0.025 ns plus 0.67
    ns per pF, so 400 um of single-width wire (0.108 pF on the maximum rules)
    and eight register clock pins (0.022 pF) give about 0.11 ns, and even an
    ``sg13g2_buf_4`` stays near 0.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - level
     - cells
     - placement and wiring
   * - root
     - one ``sg13g2_inv_16``
     - beside the pin, at (10, H/2); drives the first half of the spine
   * - spine
     - one ``sg13g2_inv_16``
     - at (W/4, H/2); drives the second half of the spine to the centre (W/2, H/2). Each half is W/4, 653.52 um.
   * - centre
     - two ``sg13g2_inv_16``
     - at (W/2, H/2), one for each arm, W/4 west to (W/4, H/2) and W/4 east to (3W/4, H/2)
   * - arms
     - two ``sg13g2_inv_16`` at each arm's end
     - one for each branch, H/4 (435.65 um) south and north to (W/4 or 3W/4, H/4 or 3H/4)
   * - quarters
     - two ``sg13g2_inv_16`` at each of the 4 ends
     - one for each branch, W/8 (326.76 um) west and east to the 8 nodes at (W/8, 3W/8, 5W/8 or 7W/8; H/4 or 3H/4)
   * - eighths
     - two ``sg13g2_inv_16`` at each of the 8 nodes
     - one for each tap, about H/8 (217.82 um) south and north to the root buffer of the tap's leaf tree
   * - taps
     - the root buffer of each leaf tree, chosen by the tree builder
     - near the centre of the tap's region, a rectangle of W/4 by H/4 (653.52 by 435.65 um) centred on (W/8 + k W/4, H/8 + j H/4), k and j from 0 to 3
   * - band taps
     - one ``sg13g2_inv_16`` for each band, beside the eighth-level inverter of its region, on the same input
     - within the slot buffer stack's width (x from 1,008.8 to 1,605.3 um), each band between the stack's SRAMs (south of slot buffer 0, the two shared channels, the midline gap, north of slot buffer 3) has a tap and a leaf tree of its own in each region that it crosses, 16 in all
   * - tap balance
     - ``sg13g2_buf_4``, about 0.17 ns each at slow
     - in front of the root buffers of the earlier taps, beside them, where a tap's mean register clock is at least 0.12 ns early at slow, in up to three rounds
   * - leaf trees
     - buffers and inverters chosen by the tree builder on the maximum rules' wire values, with a slew aim of 150 ps at the registers; the cells that drive flip-flops alone are sized down to ``sg13g2_inv_4`` or ``sg13g2_buf_4``
     - clusters of at most 8 sinks, the Liberty's fanout limit
   * - clock gates
     - ``sg13g2_slgcp_1``, one copy for each tap region that holds the gate's registers
     - beside the root buffer of its gated subtree, so that the weak gate drives a few microns of wire
   * - leaf trim
     - ``sg13g2_buf_2``, about 0.14 ns each at slow, one or two for each leaf cell whose earliest register is more than 0.21 ns ahead of the latest register at slow on the flow's values, as far as the leaf's own latest register allows
     - in front of the highest buffer or inverter whose leaf cells all need them, once for the branch; the tree is then timed again, and a leaf that still needs a cell takes it in front of itself
   * - power sizing
     - one size down at a time (``sg13g2_buf_16`` to ``_8``, ``_4``, ``_2``; ``sg13g2_inv_16`` to ``_8``, ``_4``, ``_2``)
     - after the tap balance, for each cell of the builder's trees, leaves first, while at slow on the maximum rules' values every pin on its output keeps 0.18 ns, the registers below it stay within the clock's latest register plus 0.02 ns, and no register gathers more than 0.05 ns of wire sensitivity (see below)
   * - edge repair
     - one size up
     - for each clock cell whose net has a pin over 0.20 ns at slow on the maximum rules' values, in up to three rounds, before the tap balance and again after the power sizing. The aim keeps 50 ps below the limit for the difference between the estimate and the extraction. The first repair keeps a leaf that is slow over a long net from setting the balance and the power sizing's latency target.
   * - edge repair on the global routes
     - one size up
     - for each clock cell whose net has a pin over 0.22 ns at slow on the maximum rules' values on the global routes, in up to three rounds, before detailed routing. Placement estimates miss the routes' detours, under which a sized-down cell loses its edge.

Every path from the pin to a tap passes the same six inverters and the same
2,940.8 um of trunk wire (W/2 + W/4 + H/4 + W/8 + H/8), by the tree's
symmetry, and an even number of inversions. Its longest net is W/4, 653.52
um. Inverters are used because an ``sg13g2_inv_16`` stage at slow takes 0.04
to 0.11 ns against 0.12 to 0.18 ns for an ``sg13g2_buf_16`` at the same load.
The trunk nets run on Metal4 (vertical) and Metal5 (horizontal) with a
non-default rule of twice the width and twice the spacing, which halves their
resistance and keeps their neighbours' coupling down, and the trunk cells are
kept as placed through every repair. The tree's nodes miss the SRAMs and the
keep-out. The spine runs through the 200 um midline gap of the slot buffer
stack, the east arm's end stands 34 um west of the keep-out, and the nodes
beside the slot buffer stack stand 28 um outside it, in the bus channels.

Each register and clock gate takes the tap of the region that holds it, or of
its band where it lies within the slot buffer stack's width. A tree can reach
such a band only from the side, so a tree net that took loads in two bands
would wind round an SRAM: one did in run r34, with 813 um of wire and a slew of
0.262 ns on the maximum rules. A clock gate whose registers lie in more than
one region or band is copied, one copy for each, so that no gated subtree
spans more than one. In 1.1
the engines' gates spanned up to 1,650 by 824 um and the record merge's 706
by 1,134 um. The 64 gates of the RTL become 136. The copies share the gate's
enable and test enable nets, and the gated clock of each register is the same
function of ``clk_core`` and the enable, which the equivalence checks prove.
The trees below the clock gates are built first, so that each tap's tree is
balanced against the delay behind its gates.

Power. The tree builder drives most nets with ``sg13g2_buf_16`` or
``sg13g2_inv_16``. At a full-rate clock an ``sg13g2_buf_16`` pays about 24 uW
of internal power and 4 uW for its 0.017 pF of input, an ``sg13g2_buf_8``
about 12 and 2 uW; in release 1.2 as first signed off (run r48) the trees
took 33.6 mW of the block's 161.4 mW. The power sizing steps such cells down
where their registers clock early, so that the room below the latest register
pays for it and the latency stays. A smaller cell feels its wire more: on the
maximum rules a wire carries 2.26 times its capacitance on the sign-off's
values, so a step adds to the difference between the two extractions its rise
in drive resistance times 1 - 1/2.26 of the wire's capacitance on the maximum
rules. The resistances are the slopes of the slow Liberty's delays between
0.05 and 0.1 pF at a 0.12 ns input edge (``sg13g2_buf_2`` 2.02, ``_4`` 1.18,
``_8`` 0.59, ``_16`` 0.30 kOhm; ``sg13g2_inv_2`` 2.04, ``_4`` 1.37, ``_8``
0.71, ``_16`` 0.36 kOhm). No register may gather more than 0.05 ns of it, so
that the SRAM lead and the skew read much the same on either extraction. Run
r53b, without that budget, saved 8 mW but moved the engine groups' lead by
0.24 ns between the extractions, against 0.15 ns before, and out of its
window. With it the trees take 26.9 mW of the block's 154.3 mW in the
sign-off's power check (run r59). A leaf trim cell costs about 2 uW on the
workload, so the trim shares its cells on the branches whose leaves all need
them: one in front of each early leaf, release 1.5's layout took 789 of
them and 1.69 mW (run r110), and shared, 479 and 0.87 mW (run r115).

Insertion delay is spent as follows at slow. The limit is 2.7 ns on both
extractions, and the release aims at 2.5 ns on the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - part
     - sign-off parasitics
     - maximum rules
   * - pin to the taps: six inverters (run r44)
     - 0.72 ns
     - 0.9 to 1.1 ns
   * - tap balance
     - up to 0.3 ns
     - up to 0.3 ns
   * - leaf tree, clock gate and gated subtree
     - 0.9 to 1.2 ns
     - 1.1 to 1.6 ns
   * - latest register (run r44)
     - 1.982 ns
     - 2.467 ns
   * - latest register after the power sizing (run r58)
     - 1.992 ns
     - 2.564 ns

Skew is judged over registers and is at most 0.6 ns. The release aims at 0.3
ns on the sign-off's parasitics and 0.45 ns on the maximum rules. The trunk
adds little by design. What remains comes from the leaf trees, which span at
most 653 by 436 um, and from the taps' balance.

At the slow corner an SRAM's read data arrives 5.35 ns after its clock (5.62
ns with the late derate), and its inputs need up to 1.13 ns of hold. The SRAM
clock pins are therefore clocked 0.6 to 0.9 ns ahead of the mean register
clock at the slow corner, on both extractions. They hang on four memory
branches, one for each group of SRAM clock pins. Each branch is an
``sg13g2_buf_16`` beside the root buffer of the tap region that holds its
pins, and drives the pins over one net.

.. list-table::
   :header-rows: 1

   * - group
     - clock pins
     - tap region
     - branch hangs on the root buffer's
   * - engine 0
     - ``A_CLK``, ``B_CLK`` at about (351, 139)
     - k = 0, j = 0
     - output
   * - engine 1
     - ``A_CLK``, ``B_CLK`` at about (351, 1,604)
     - k = 0, j = 3
     - output
   * - slot buffer 0 and 1
     - ``A_CLK`` at (1,301, 603) and (1,301, 653), across the shared channel
     - k = 1, j = 1
     - input
   * - slot buffer 2 and 3
     - ``A_CLK`` at (1,301, 1,090) and (1,301, 1,140)
     - k = 1, j = 2
     - input

The lead of an SRAM is then the part of its tap's leaf tree below the branch
point, less the branch. Most of both is wire, so the lead grows with the
extraction about as the leaf tree does, by 10 to 30% from the sign-off's
parasitics to the maximum rules (the engine groups by about 0.2 ns in runs
r104 to r106), so the lead on the first must stay near the low end of its
window. The flow hangs a group on the root buffer's input where its lead on
the sign-off's values falls short of 0.62 ns, and puts ``sg13g2_buf_4`` delay cells (about 0.13 ns each) in front of a
branch buffer, beside it, while its lead is over 0.82 ns on those values or
over 0.85 ns on the maximum rules' values and stays at 0.62 ns or more on
both, and a pair of ``sg13g2_inv_4`` (about 0.07 ns) where a delay cell
does not fit. The sign-off's extraction read every group's lead 0.008 to
0.057 ns above the estimate that set it (run r104). A group that is over
the aim with too little room for a delay cell or a pair steps its branch buffer down a size instead, to ``sg13g2_buf_8`` and then
``sg13g2_buf_4``, while its SRAM clock pins keep 0.20 ns on the maximum
rules' values: the smaller cell adds a fraction of a delay cell, and more of
it on the maximum rules. In run r58 engine 0's branch is an ``sg13g2_buf_4``
and engine 1's an ``sg13g2_buf_8``. The offset is designed, so skew is judged over
registers and not over SRAM clock pins. Read data is captured in a register
beside the pins with no logic in between. Placement moves each such register
to its pin after global placement, because the SRAM's clock to output takes
5.6 ns of the cycle at slow and placement times the read with the mean lead,
which a register on an early leaf does not get. Left to the placer, one read
register of the slot buffer lay 430 um from its pin and set the block's
worst setup at +0.230 ns at sign-off (run r102).

``clk_ring`` enters beside ``clk_core``. It has a root buffer beside its pin
and a trunk of ``sg13g2_buf_16`` cells at most 550 um apart, 50 um south of
the pin's row and so clear of the ``clk_core`` spine, to the centroid of its
53 registers, where the tree builder makes its leaf tree. Segments of 597 um
gave 0.27 ns at the next cell's input on the maximum rules (run r103).

Both trees are checked at slow on the kit's maximum rules in ``func`` and
``shift`` (latest register, skew, SRAM lead and every tree pin's slew against
the limits above) as well as on the sign-off's parasitics at every corner and
mode.

Data path electrical rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

Data paths are timed on the sign-off's parasitics at every corner and mode,
and at slow on the kit's maximum extraction rules, the worst case that a chip
may time the block with. On the 1.2 layout the maximum rules gave 2.57 times
the wire capacitance of the sign-off's extraction at slow over all 130,961
nets, between 2.55 and 2.72 times in every class of net from under 10 fF to
over 0.3 pF, and their sheet resistance is 1.18 times that of the sign-off's
rules (run r68). A driver sized on the sign-off's parasitics therefore
switches about 2.5 times slower on the maximum rules. Release 1.2 had no data
transition limit of its own, and on those rules at slow 34,124 of its pins
switched slower than 0.6 ns, 10,852 slower than 1.0 ns and 374 slower than
2.5 ns. Its setup there was -4.870 ns in ``func`` and -1.096 ns in ``shift``.

Data transition limit
    Every data pin must switch in 0.6 ns or less, at every corner and mode
    on the sign-off's parasitics and at slow on the kit's maximum rules. The
    slow Liberty's default of 2.51 ns is only the end of its tables. The
    value comes from the slow Liberty and the period:

    * Every register is an ``sg13g2_sdfrbp_1`` after the scan swap. Its setup
      time at slow grows with the edge at D, from 0.32 to 0.35 ns for a sharp
      edge to 0.49 to 0.52 ns at 0.52 ns and 0.61 to 0.65 ns at 1.26 ns (clock
      edge 0.02 ns). At 0.6 ns it costs at most 0.2 ns more than a sharp edge,
      3% of the 6.1035 ns period, where 1.26 ns would cost 0.3 ns and 2.5 ns
      0.43 ns.
    * A cell's delay grows by about 0.35 ns for each ns of its input edge
      (``sg13g2_inv_1`` at 0.02 pF from 0.156 to 0.348 ns between edges of
      0.1 and 0.64 ns, ``sg13g2_nand2_1`` from 0.217 to 0.419 ns). A stage fed
      at the limit is then at most 0.14 ns slower than one fed at 0.2 ns.
    * The cells' delay tables are characterized at input edges of 0.019,
      0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns. Above 0.641 ns the points
      lie twice as far apart, and delays between them are interpolated. The
      limit keeps every delay arc inside the dense part of its table. The
      registers' setup and hold tables have points at 0.52 and 1.26 ns only,
      so they are interpolated at the limit either way.
    * 0.6 ns is just under a tenth of the period.

    Hold does not bound the limit. At fast a slower edge at D lowers the
    register's hold time, from -0.09 to -0.10 ns at a sharp edge to -0.19 ns
    at 0.52 ns and -0.32 ns at 2.51 ns. The sharper edges that the limit
    brings therefore need up to 0.23 ns more hold at the registers that they
    reach, which hold repair keeps with its margin of 0.1 ns. The SRAMs'
    inputs keep their own Liberty limit of 0.595 ns, which is tighter.

    The limit stands in ``constraints/transition.sdc``, as
    ``set_max_transition`` on the design, which the constraints of ``func``
    and ``shift`` read after the clock limit of 0.25 ns. The sign-off and the
    views therefore hold it at every corner and mode. The layout's own
    constraints leave it out until the slew ECO, so that placement and the
    clock tree stay those of release 1.2, as the next paragraphs explain.

Longest wire of one driver
    A long net is driven by an ``sg13g2_buf_4`` or ``sg13g2_inv_4`` at least.
    The flow's wire values are fitted to the sign-off's parasitics, 0.443
    ohm/um and 0.164 fF/um for Metal3 at typical, and not taken from the
    platform's layer table, which folds the vias into the layers. At slow on
    the maximum rules they give 0.52 ohm/um and 0.47 fF/um (times 1.18, and
    times 1.12 for the corner and 2.57). An ``sg13g2_buf_4`` with a 0.3 ns
    input edge reaches 0.6 ns at 0.36 pF. With four loads of 4 fF and the
    wire's own delay r L (c L / 2 + C\ :sub:`pins`), 0.07 ns at 730 um, the
    far end meets the limit up to 730 um of wire, and the bound is 700 um. A
    weaker cell is held shorter by the transition limit itself: an
    ``sg13g2_buf_2`` reaches 0.6 ns at 360 um and an ``sg13g2_buf_1`` at 160
    um. The flow does not hold the bound itself. It is not given to
    placement's repair, because on this floorplan every change of placement
    ahead of the tree moved a clock limit on the maximum rules (below), and
    the repair after routing cuts nets for their slew, not for their length.
    On run r89's routed wires 504 nets carry more than 700 um of wire, 179
    of them behind an ``sg13g2_buf_4`` or ``sg13g2_inv_4`` and 3 behind
    weaker cells, each within the transition limit on the maximum rules
    (run r83: 503, 177 and 3).

Repairs on the maximum rules
    Release 1.2's clock tree meets its limits on the maximum rules with little
    to spare: the engine SRAMs lead by up to 0.870 ns against 0.9 ns, and the
    latest register is at 2.564 ns against 2.7 ns. Its sizes were chosen on
    its own placement, so the data repairs must not move the cells ahead of
    the tree. Each of three placements that held the limit before the tree
    broke one clock limit there: the engine 0 SRAM's lead reached 0.928 ns
    with the limit in the placer and its repairs and the wire bound (run
    r79), the latest register 2.705 ns with the limit and the bound in the
    repairs after the placer (run r80), and the lead 0.942 ns with the limit
    alone in those repairs (run r81).

    Placement, the tree, global routing and the timing ECO therefore run as
    in release 1.2, with setup and hold repaired on the fitted values and,
    after routing, on the extraction that the sign-off's follows; the timing
    ECO also takes the hold delay off the crossings (below). The limit
    is then met by a slew ECO in four rounds, each in a session of its own.
    A round extracts the routed wires with the maximum rules and times the
    slow corner on them, and the fast corner on the sign-off-like
    extraction. It sizes the trees of buffers and inverters behind tie cells
    for their load, repairs every pin over its limit with 5% of the limit in
    hand for the new routes, repairs the hold that the stronger cells take,
    and routes the changed nets again. Legalization leaves the cells on clock
    nets, the tree's cells and the registers, where they are. The second
    round takes the pins that the first round's new routes left over the
    limit. The buffers that these rounds put on the maximum rules' slow nets
    cost the sign-off's setup, most on the reset tree (from +0.284 to -0.004
    ns in run r82), so a second timing ECO on the sign-off-like extraction
    follows them, with 0.15 ns more in hand, and a third round takes the few
    pins that it changed. A fourth round takes what the third round's routes
    left, which was one net just over the limit in run r104, and does
    nothing where none is left. It also finishes the clock on the routed
    wires: each clock cell whose net has a pin over 0.24 ns on the maximum
    rules steps up one size where it stands (15 register clock pins were at
    0.254 ns in run r104), and each memory group whose lead on the maximum
    rules is over 0.87 ns takes a pair of ``sg13g2_inv_4`` (about 0.07 ns)
    or an ``sg13g2_buf_4`` (about 0.13 ns) in front of its branch buffer,
    while its lead on the sign-off-like extraction stays at 0.62 ns or more.
    The tree's estimates read the slot groups' lead on the maximum rules 0.06
    to 0.13 ns short of the routed wires (0.916 ns at slot SRAMs 2 and 3 in
    run r106). Nets that a round adds are estimated at slow with
    the fitted values times 1.18 in resistance and 2.57 in capacitance, on
    the layers and for the placement estimate alike (2.26 on clock wires, as
    the tree is sized).

    The timer holds a tie cell's net constant and times no edge behind it,
    so the electrical repair passes over tie trees, while the sign-off judges
    each of their cells by its load. Each takes the smallest size of its kind
    that stays within the limit less 10% at its load, from the slow Liberty
    (``sg13g2_buf_1`` to ``_16`` up to 0.084, 0.168, 0.334, 0.672 and 1.340
    pF, ``sg13g2_inv_1`` to ``_16`` up to 0.075, 0.150, 0.300, 0.600 and
    1.195 pF). The repair waits for the routed wires also because on the
    global routes it buffers nets that only come near a limit, for what
    routing may add: with the maximum rules' values there it took 8,798
    buffers for 1,188 pins over the limit, and the block reached 66.0%
    utilization (run r72).

The floorplan makes three kinds of long net. The slew ECO holds each to the
transition limit on the maximum rules, by sizing its driver and repeaters or
adding repeaters along its route. The table gives what an ``sg13g2_buf_4``
would need to keep within the bound.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - nets
     - route
     - repeaters that an ``sg13g2_buf_4`` needs at the bound
   * - engines to the detector (tap bus, ``tap_valid``, ``tap_index``, ``tap_data``)
     - from the engines' logic west of and in the center column (x up to about 1,000 um) to the detector in the east column (x about 1,900 to 2,300 um), 1.0 to 1.6 mm
     - at least one, and two on the longest
   * - slot buffer stack to every engine (read data, pages)
     - from the stack's pins in the shared channels (x about 1,301 um, y 603 to 1,140 um) to both engines in the west column, 0.5 to 1.3 mm
     - none to one
   * - chained buses across the full height
     - in the 130 um channels on each side of the stack, 1,743 um from the chip port in the south to the record merge in the north
     - at least two on each bit

Hold delay and the crossings
    The ring port's registers are shifted by scan chain 15 on ``clk_ring``,
    whose hold uncertainty of 1.0 ns asks for about 1 ns of delay on each of
    their scan inputs. The hold repair after the tree puts that delay, three
    to five delay cells, behind the register's output, and
    every load that shares the output net hangs behind it. Where such a load
    also feeds the crossing into ``clk_core``'s staging registers, which has
    no hold check and is bounded at 6.1035 ns, the delay only takes from the
    bound: about 2.7 ns at slow on the maximum rules behind
    ``u_ring_port.ring_data[6]``, whose crossing missed the bound by 0.327 ns
    there (run r83). The first timing ECO therefore moves each load on a
    chain of hold cells that reaches a register of another clock ahead of the
    chain, onto the register's own net, and puts a copy of the chain's cells
    in front of each register of the register's own clock that the load also
    reaches, so that its hold path keeps its delay. A load that also reaches
    a port keeps its place. On the released layout this moved two loads,
    behind ``ring_data[6]`` and ``ring_data[2]``, and copied four cells in
    front of each of their own D pins (run r89).

Cost
    On the layout of run r89 the block has 137,749 cells against 130,571 in
    release 1.2 (+5.5%) and 2,425,190 against 2,335,790 um2 of cell area
    (+3.8%), counted without fill (the sign-off's figures, run r90).
    Utilization of the core is 63.8% against 61.9%, inside the floorplan's
    62% within 2 points; placement itself is release 1.2's, at 60.6%.
    Repeaters spend several times the energy of the input pin that they
    drive on every edge; the sign-off's power on the workload is given in
    the release note.

Setup on the maximum rules
    Setup at slow on the maximum rules is met in ``shift``, +0.212 ns, and
    not in ``func`` with the frozen RTL, -2.185 ns (run r89; -0.327 ns in
    ``shift`` and -2.188 ns in ``func`` before the hold delay came off the
    crossings, run r83). On the 1.2 layout
    the kit's least, nominal and maximum rules gave 2.27, 2.58 and 2.88 times
    the sign-off's typical wire capacitance, and even the least rules read
    the block's setup at slow as -2.92 ns (run r68). The kit's extraction
    rules and the sign-off's thus differ in calibration by far more than the
    corners' spread of 12%. Repairing setup on the maximum rules' values at
    every step (run r69) took placement to 68.4% utilization, put the latest
    register at 2.795 ns against the limit of 2.7 ns, and still left -0.739
    ns. The worst paths are the RLS engines' arithmetic in ``func``
    (``cycle`` to ``left``). Only an RTL change, a pipeline stage in the
    engines' products, could close them. The ring crossing into the
    configuration registers, bounded at 6.1035 ns in both modes, now has
    +0.212 ns there, from ``u_ring_port.ring_addr[7]``.

Checks
    ``make check-slack-rules`` times the routed block at slow on the maximum
    rules and at fast on the least rules, in ``func`` and ``shift``. It fails
    on negative setup at slow, on hold under +0.05 ns at fast, and on any
    pin over its transition limit at slow, and names the worst paths and
    pins. The sign-off holds the limit at every corner and mode on its
    parasitics.

Releases and the functional ECO
-------------------------------

Release 1.4 added the exponent field as a functional ECO on release 1.3's
final database, with the RTL, model, bench and design description changes as
patches in ``eco/`` and the ECO stage in ``eco.mk``, ``flow/eco_patch.py``
and ``flow/functional_eco.tcl``, with ``signoff/dowitcher_eco.toml`` as its
sign-off configuration. Release 1.5 carries the field and two mends in its
own sources and is laid out with the block's own flow, so those files are no
longer part of the build. They run at commit ``ddd2d92``, the last of release
1.4.

Test
----

Full scan with 16 chains, each in one clock domain. Chains 0 to 14 hold the
``clk_core`` registers, balanced within 5%, and chain 15 holds the
``clk_ring`` registers. Chain k enters at ``scan_in[k]`` on the south edge and
leaves at ``scan_out[k]`` on the north edge. Clock gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable driven by
``scan_en`` or ``test_mode``.

Unit interfaces
---------------

All units run on ``clk_core`` and the synchronized core reset ``rst_n``,
except ``ring_port``. A pulse is high for one cycle. Complex values are packed
with I in the low half and Q in the high half. ``CELLS`` is the top-level
parameter, and arrays indexed by cell have ``CELLS`` entries.
``clock_gate_test`` is ``scan_en | test_mode`` and drives the test enable of
every clock gate.

Chip path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - own_valid, own_first, own_chip[23:0]
     - chip_port, slot_buffer
     - a chip of the selected carrier, its marker bit, I in 11:0 and Q in 23:12 (saturated to 12 bits)
   * - carrier_select[1:0], carrier_changed
     - config_registers, chip_port and slot_buffer and record_merge
     - the select, and a pulse when a write changes it
   * - tracking_busy
     - slot_sequencer, slot_buffer
     - high from a hand-over until tracking of the page ends
   * - handover, page_dropped
     - slot_buffer, slot_sequencer and record_merge
     - pulses at a marker: the filled page goes to tracking, or it is dropped and counted
   * - handover_carrier[1:0]
     - slot_buffer, slot_sequencer
     - the carrier select that the hand-over decision used, registered with handover; the sequencer keeps it as ``slot_carrier``
   * - rd_en, rd_addr[8:0]
     - slot_sequencer, slot_buffer
     - read of word rd_addr of the page under tracking
   * - rd_data[47:0]
     - slot_buffer, slot_sequencer
     - the word, valid exactly two cycles after rd_en

Configuration
~~~~~~~~~~~~~

``config_registers`` gives the committed values to every unit:
``cell_enable[CELLS]``, ``midamble_code[CELLS][127:0]``,
``scrambling_code[CELLS][15:0]``, ``code_mask[CELLS][15:0]``,
``modulation[CELLS][15:0]``, ``gain[CELLS][16][7:0]`` (flattened as
``[CELLS][127:0]``, code k in bits 8k+7:8k) and ``forget_exp[3:0]`` (4 to 10).
``slot_sequencer`` pulses ``commit_request`` at each hand-over, before any
unit reads the configuration, and ``config_registers`` commits in the next
cycle where a commit is pending.

From ``ring_port``, in the ring domain: ``ring_flag``, ``ring_addr[7:0]``,
``ring_data[7:0]`` and ``ring_active`` (high while the ring domain is out of
reset). To ``ring_port``: ``core_active`` (high while the core domain is out
of reset), which ``ring_port`` synchronizes without the ring reset. While the
synchronized ``core_active`` is low, ``ring_port`` takes no frame and holds
``ring_flag`` at 0. The ring reset leaves ``ring_flag`` as it is, so that it
never changes the flag that the core compares.

Seeding
~~~~~~~

``slot_sequencer`` pulses ``est_start`` with ``est_cell[1:0]``, then sends the
chips y(368) to y(495) in order with ``est_valid`` and ``est_chip[23:0]``, one
a cycle or slower. ``midamble_estimator`` writes the 16 seeds with
``seed_we``, ``seed_cell[1:0]``, ``seed_index[3:0]`` and ``seed_data[31:0]``,
then pulses ``est_done``.

Detection
~~~~~~~~~

``slot_sequencer`` loads the window with ``win_valid``, ``win_index[4:0]`` and
``win_chip[23:0]`` (t = 0 to 31, y = 0 beyond chip 863), then pulses
``det_start`` with ``det_slot[1:0]`` (the processing index modulo 4).
``detector`` detects every enabled cell with the taps it holds and writes
each cell's decisions with ``dec_we``, ``dec_cell[1:0]``, ``dec_slot[1:0]``
and ``dec_data[95:0]`` (code k in bits 6k+5:6k, I in the low three bits and Q
in the high three, each a signed value -3, -1, 0, 1 or 3), then pulses
``det_done``. It finishes within 2,048 cycles for four cells. The detector
stores every tap that appears on the tap bus.

Tap bus
~~~~~~~

Engine c drives ``tap_valid[c]``, ``tap_index[c][3:0]``,
``tap_data[c][31:0]`` and, from release 1.4, ``tap_exponent[c][7:0]`` when it
streams. The top combines them into ``bus_valid``, ``bus_cell[1:0]``,
``bus_index[3:0]``, ``bus_data[31:0]`` and ``bus_exponent[7:0]``, each
engine's fields masked by its ``tap_valid``; only one engine streams at a
time. ``slot_sequencer`` gives the meaning with ``bus_record`` (1 for a tap
copy that forms a record, 0 for a seed), ``bus_field`` and
``bus_symbol[4:0]``, held while the stream lasts, and ``slot_seq[7:0]`` and
``slot_carrier[1:0]`` for the header. The taps of one stream come in index
order, 0 to 15.

Remodulation
~~~~~~~~~~~~

``slot_sequencer`` pulses ``rm_req`` with ``rm_chip[9:0]`` (chip c of the pair
c and c+1). Within 64 cycles ``remodulator`` pulses ``rm_valid`` with
``rm_x0[CELLS][23:0]`` = x(c) and ``rm_x1[CELLS][23:0]`` = x(c+1), and each
engine latches its pair as the pending pair. The decisions of chip c come
from slot q mod 4 of that cell, where q is the processing index of the
symbol that holds c.

Engines
~~~~~~~

``slot_sequencer`` drives every engine with the same commands, each a pulse
that the engine carries out within 256 cycles. It never sends a command
while ``eng_busy`` is high, except that ``eng_update`` comes exactly every
256 cycles within a period, and an engine that is still busy then is a
design error.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - eng_field_start
     - clear the regressor, set P, eP and the flags as at a field start, copy the seed to the taps
   * - eng_preload
     - shift the pending pair into the regressor
   * - eng_update (with eng_y[23:0], eng_dir, eng_copy)
     - shift the pending pair in, then carry out one update with y; with eng_copy, also write the tap copy. eng_dir is 0 in field 1 and 1 in field 2
   * - eng_stream (with eng_stream_cell[1:0], eng_stream_seed)
     - the addressed engine streams its seed or its tap copy on the tap bus

The shift of field 2 moves R(m) to R(m+2) and sets R(1) = x(c), R(0) = x(c+1).
The shift of field 1 moves R(m+2) to R(m) and sets R(14) = x(c+1), R(15) =
x(c). A disabled engine ignores every command and drives zeros.

Each engine sends ``pr_valid`` with ``pr[71:0]`` (its prediction, 36-bit I
and Q) and later ``gp_valid`` with ``gp[47:0]``. ``error_combiner`` answers
exactly two cycles after the valid of any enabled engine with ``e_valid`` and
``e[31:0]``, and with ``gj_valid`` and ``gj[47:0]``. It sums the values of the
enabled engines only. It takes y from ``eng_y``.

Records
~~~~~~~

``record_merge`` registers the tap bus, ``bus_exponent`` included, builds a
record from each stream with ``bus_record`` set, counts ``page_dropped``, and
drives the record ports. The header beat takes the registered exponent in
bits 47:40. ``m_rec_tready`` reaches the load enable of its two-entry output
buffer through one gate, and ``s_rec_tready`` is a register, lowered while
fewer than two entries of its input buffer are free.
