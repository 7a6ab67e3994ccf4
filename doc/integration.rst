Integration notes
=================

The modem stacks three Dowitcher-CE copies in a column, one per carrier. This
guide tells you how to place, join, clock and program them. The ports and
registers are in the Dowitcher-CE interface guide.

Abutment
--------

The copies abut north to south with no routing between them. Every north pin
lies at the x and on the layer of its south pin, so the chip stream, the
record stream, the ring and the scan chains pass from one copy to the next by
abutment. The bottom copy's south pins face the host: it takes the chip
stream and the ring from the host, and its record inputs are tied inactive
(``s_rec_tvalid`` low). The top copy's north record port goes to the host,
and its north chip and ring outputs may be left open.

Outline and pins
----------------

Each copy is 2,614.08 by 1,742.58 um, with its origin at the south-west
corner. A keep-out for the chip's process monitor, with no cells and no
Metal1 to Metal4, lies from (1,994.31, 715.85) to (2,194.31, 865.85) um.
Metal5 and the supply straps cross it. The pins lie on three edges:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - south
     - 128 inputs and outputs between x = 880.3 and 1,734.2 um (chip stream in, record stream in, ring in, scan in)
     - Metal2
   * - north
     - 128, each at the x and on the layer of its south partner
     - Metal2
   * - west
     - ``test_mode``, ``rst_core_n``, ``clk_core``, ``clk_ring``, ``rst_ring_n``, ``scan_en`` at y = 846.09 to 896.49 um, 10.08 um apart
     - Metal3

The hand-off folder's pin table (``dowitcher_pins.tsv``) gives every pin's
direction, edge, position, layer and width, in the order of the LEF.

Edges
-----

Every shape of the block, on every layer, lies inside the outline, and so
does every rectangle of its LEF. You can stack the copies at a pitch of
exactly 1,742.58 um with no gap. The block's rows are inset by half a row
from the south and north edges, and the rail on both edges is VSS, so the
rails of two copies stand 3.78 um apart and never meet. The only shapes that
touch the south and north edges are the signal pins, each of which meets its
partner in the next copy. The specification's floorplan section gives each
inset and the kit's rule that sets it.

Next to the west and east edges:

- The rows end 1.44 um inside, and their N-well 1.20 um inside.
- On the west edge, the two engine SRAMs stand flush with the edge from
  y = 1.89 to 138.86 um and from y = 1,603.72 to 1,740.69 um. Their N-well and Metal1 to Metal4 reach
  the edge, so keep your own shapes the kit's spacing away from them there
  (1.80 um for an N-well on another net).
- The clock, reset and test pins on the west edge are Metal3, 0.72 um long.
- The outer TopMetal1 straps stand 5.04 um inside.

The clocks, resets, ``test_mode`` and ``scan_en`` enter on the west edge of
each copy. Each copy builds its own clock tree, so the chip top drives the
west clock pins of the three copies from one point each, with matched
wires.

Supplies
--------

The supply pins are vertical TopMetal1 straps, 4 um wide, with a VDD and a
VSS strap in every 50 um (VSS centres at x = 7.04 + 50k um, VDD centres at
x = 32.04 + 50k um, 105 straps in all). VDD straps run from y = 1.67 to
1,740.91 um and VSS straps from y = 1.26 to 1,741.32 um at most, so the straps
of two copies in a column stay at least 2.52 um apart and do not join.
TopMetal2 is left to the chip, which joins the straps of each copy from
above. Below TopMetal1 the block has Metal1 rails and, over the SRAMs, Metal5
straps of 2 um every 16 um.

On the testbench's sustained workload at 6.1035 ns, at the typical corner,
the block draws 157.1 mW, of which the clock trees take 26.9 mW and the SRAMs
13.2 mW. Fed over its TopMetal1 straps with ideal supplies, its static drop
is at most 0.051% (0.62 mV) of the supply on either rail (the sign-off's
power and ir checks, run r90). That is about a fiftieth of the 3%
per rail that the chip shares out between its levels, so the chip's own
grid, from the pads to the straps, may take the rest.

Timing
------

The south inputs and north outputs of the core clock are budgeted at 2.2 ns
of the 6.1035 ns period, counted from the mean clock arrival at the port
registers, and the ring ports at 16 ns of 40 ns. Because a neighbour's output
register drives the next copy's input register directly, time the column from
the Liberty models of the block, which give the port arcs and the clock
latency at the slow, typical and fast corners.

Time the models with propagated clocks. With an ideal clock the timer takes
each model's clock tree delay out of its arcs, as it would for a tree that is
not built yet. Apply your on-chip variation to the models as to any cell. The
models carry no input driver of their own, so set the drivers of your nets as
usual.

Two abutted copies timed from the models, with both clock pins on one edge
and the specification's uncertainty, leave at least 2.186 ns of setup at slow
(``s_rec_tready`` of the upper copy into ``m_rec_tready`` of the lower) and
0.476 ns of hold at fast (the scan chains), run r118. A copy's clock pin may
therefore arrive up to 0.47 ns before or after its neighbour's: lateness eats
the hold margin of the links into the later copy and the setup margin of the
links out of it, and 0.476 ns is the smaller of the two. The links are timed on the views of the sign-off's extraction only,
not on the kit's maximum rules.

The block's clock tree is an H-tree to 16 taps, with the SRAM clock pins
0.6 to 0.9 ns ahead of the registers (specification, clock distribution). It
meets the specification's clock limits both on the sign-off's parasitics and
at slow on the kit's maximum extraction rules, so a chip that times the block
with those rules sees the latest register at 2.594 ns, 0.452 ns of skew, the
SRAMs 0.789 to 0.845 ns ahead and 0.238 ns at the worst clock pin (``make
check-clocks-max``, run r118). Its data paths also switch within the 0.6 ns
transition limit on those rules, and hold at fast on the kit's least rules
is +0.108 ns. Setup at slow on the maximum rules is met in ``shift``
(+0.020 ns) but not in ``func``, where the midamble estimator's unload path
reads -2.048 ns and the RLS engines' arithmetic -1.833 ns (``make
check-slack-rules``, run r118), so time the block's setup
with the sign-off's extraction or its models.

The clock latency of each model, given as ``min_clock_tree_path`` and
``max_clock_tree_path`` at zero input slew, is below. The least figure is
that of the SRAM clock pins, which lead the registers on purpose, and the
largest that of the latest register, each the lesser or greater of rise and
fall. The views of run r118 match the routed block within 0.23% (``make
check-views``). The clock check, which reads the same parasitics and adds the
5% late derate and the constraints' input driver at the clock port, puts the
latest register at 2.025 ns at slow.

.. list-table:: Clock latency of release 1.5's models (run r118), in ns
   :header-rows: 1

   * - corner
     - clk_core, SRAM clock pins to the latest register
     - clk_ring
   * - slow
     - 0.986 to 1.835
     - 1.530 to 1.626
   * - typical
     - 0.696 to 1.241
     - 1.000 to 1.058
   * - fast
     - 0.528 to 0.908
     - 0.692 to 0.732

The ring clock arrives about 0.5 ns later than in release 1.3, because its
trunk is 200 um longer and has one more repeater (specification, clock
distribution).

Programming
-----------

The ring addresses copies by position: a frame whose hop count is 0 is taken
by the first copy it reaches, and each copy decrements the hop count as it
forwards the frame. Write the configuration of a copy, then its commit
register. The new configuration applies from the next slot whose page is
handed to tracking. The carrier select takes effect at once, so set it first,
after reset.

Records
-------

The record stream of the column carries every copy's records, merged at
record boundaries. The header's carrier field tells you which copy a record
came from. A copy never drops a record of the copy below; when the host
stalls the north port for long, each copy drops its own records whole and
counts them in the header of its next record.

From release 1.4, bits 47:40 of each own record's header carry eP, the
exponent of the cell's P after the update that gave the record's taps, in
two's complement (interface guide, records). What you read there depends on
the release of the copy that made the record.

.. list-table::
   :header-rows: 1

   * - copy that made the record
     - bits 47:40
     - bits 63:48
   * - release 1.3
     - 0
     - 0
   * - release 1.4 or 1.5
     - eP, -128 to 127
     - 0

A copy of any release passes the records of the copy below unchanged, so
in a mixed column each record keeps the bits that its own copy wrote. Because
0 is a legal value of eP, the record alone does not tell you the release. Your
chip must know the release of each copy, and it finds the copy of a record by
the carrier select in bits 17:16, since each copy tracks its own carrier. Do
not take the 0 of a release 1.3 copy for eP = 0. In every bench run eP
stayed between -17 and -9 (run r94).

Layout
------

``make final`` builds release 1.5's layout in ``build/flow``, and ``make
signoff RUN=name`` builds it from a clean checkout, runs the project's
checks, builds the hand-off folder and runs the sign-off. Release 1.4's
layout, an ECO on release 1.3's, and release 1.3's own are built by commit
``ddd2d92`` (``make final`` and ``make functional-eco`` there).

A release 1.4 copy differs from a release 1.5 copy at its ports in three
ways: it can label a slot's records with a carrier changed just after the
marker that handed the slot over, a ring reset alone can make it repeat the
last ring write, and after a ring reset released in the middle of a frame it
can take the rest of the ring stream out of step.

Hand-off views
--------------

``make handoff RUN=name`` builds the folder ``build/handoff`` from the final
layout. ``make signoff`` builds it after the project's checks and before the
sign-off.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``dowitcher.gds``
   * - abstract
     - ``dowitcher.lef``, with pins and obstructions
   * - timing models
     - ``dowitcher_slow.lib``, ``dowitcher_typical.lib``, ``dowitcher_fast.lib``
   * - netlist
     - ``dowitcher.v``, and ``dowitcher_power.v`` with the supply connections, both without fill cells
   * - parasitics
     - ``dowitcher_slow.spef``, ``dowitcher_typical.spef``, ``dowitcher_fast.spef``, the sign-off's extraction
   * - constraints
     - ``dowitcher_func.sdc`` and ``dowitcher_shift.sdc``, each mode as the timer holds it behind the built tree, in one file
   * - pin order
     - ``dowitcher_pins.tsv``, generated by ``scripts/pin_order.py`` from the LEF
   * - sign-off configuration
     - ``dowitcher.toml`` and ``dowitcher.limits.toml``
   * - manifest
     - ``MANIFEST``: the run, the commit and whether the work tree was clean, the date, and each file's size and SHA-256

The models are written from the sign-off's parasitics of each corner, the
same files as the folder's SPEF, one corner a session, so that no corner's
delays reach another's model. The target fails if a model was timed from
other parasitics. Port delays in the mode constraints stand as numbers
against each port's reference register, so read them with propagated clocks
on the routed netlist.

What the views were not checked for: the SRAMs are the kit's black boxes in
the sign-off's DRC and LVS, and metal density is left to the chip, which
fills the die. The models carry no noise or power figures.

Known weaknesses
----------------

The weaknesses below stand in release 1.5. Each figure names its run.

- Setup at slow on the kit's maximum rules is not met in ``func``. It reads
  -2.048 ns on release 1.5's layout (run r118), on the midamble estimator's
  unload path (``unload_index`` to ``seed_data``), with the RLS engines'
  arithmetic (``cycle`` to ``left``) next at -1.833 ns, against -2.185 ns on
  release 1.3's (run r90). In ``shift`` it is met by +0.020 ns only. The kit's least to maximum rules read 2.27 to 2.88 times the
  sign-off's typical wire capacitance (run r68), so they differ from the
  sign-off's extraction in calibration and not only by corner. Repairing
  setup on the maximum rules at every step reached -0.739 ns at 68.4%
  utilization and broke the clock's latency limit (run r69). Only pipeline
  stages could close these paths, so time the block's
  ``func`` setup with the sign-off's extraction or the hand-off models. The
  miss is listed in ``signoff/pending``.
- No testbench run drives eP to -128 or 127, so the hold of ns at those
  limits is not seen at the ports. The run that asks for it
  (``+test=exponent_limit``) fails and is listed in ``signoff/pending`` as
  ``bench_exponent_limit``, and ``make check-exponent-limit`` prints it as
  open. P stays positive definite, so the hold rule keeps its diagonal below
  2^14 at EP0 and eP never rises above -9, and one field's regressor energy
  bounds its fall. A search of the model over 12,000 stimuli, with
  hill-climbs both ways, found nothing outside -17 to -9 (run r94), and the
  testbench may only drive the block's ports.
- A record alone does not tell you the release of its copy, because 0 is a
  legal eP (records, above). A flag bit was not added, because the
  requirement keeps bits 63:48 at 0.
- The layout's sign-off setup depends on where placement leaves a few
  registers and on small changes to the clock tree. Layouts of nearly the
  same netlist read from +0.137 to +0.391 ns (runs r102 to r116), and the first
  of them had a read register 430 um from its SRAM, which the flow now
  prevents. Release 1.5 keeps +0.308 ns against the aim of +0.30 ns.
- Power on the workload is 159.63 mW (run r118), 1.6% over release 1.3's
  157.1 mW against release 1.4's aim of 1% (``power_release_aim``). The
  first timing ECO's buffering step and the slew repair buffers on switching
  nets cost about 2 mW over release 1.4's layout, and the layouts that went
  without that step missed the setup aim (runs/r110_release_1_5_power.rst).
- Skew on the kit's maximum rules is 0.452 ns (run r118): within the 0.6 ns
  limit, but 2 ps over the specification's release aim of 0.45 ns, where
  release 1.5's first layout read 0.416 ns (run r107). The shared leaf trim
  leaves the tree's spread on the flow's values as before (0.229 ns against
  0.242 ns after the tree, runs r115 and r106), but the routed tree reads
  wider on the maximum rules. The miss is listed in ``signoff/pending`` as
  ``clocks_max_skew_aim``.
- The SRAMs lead by 0.650 to 0.691 ns on the sign-off's parasitics (run
  r118), near the bottom of the 0.6 to 0.9 ns window, because on the
  maximum rules the same SRAMs lead by 0.789 to 0.845 ns: the engine groups
  gain about 0.2 ns between the two extractions, and the window leaves
  little room on either side. The tree's estimates read the slot groups up
  to 0.13 ns short of the routed wires, so the last slew round sets their
  final delay on the routed wires.
- The engine SRAMs' read paths set the block's worst setup at sign-off
  (+0.308 ns, run r118): an SRAM's clock to output takes 5.6 ns of the
  6.1 ns cycle at slow.
- The 700 um wire bound is derived but not held, and no electrical repair
  runs after placement, after the tree or on the global routes. Each of these
  moved the clock past a limit on the maximum rules or the block past its
  area (runs r70 to r81). The routed nets' lengths were counted on release
  1.3's layout (504 nets over 700 um, run r89) and not again on release
  1.5's; each net is held to the transition limit on the maximum rules.
- The timer holds nets behind tie cells constant, so ``make
  check-slack-rules`` does not see them. The slew ECO sizes their cells from
  the slow Liberty by load, and the sign-off's electrical check judges them
  on its own parasitics.
- The ECO that moves loads ahead of hold cells handles chains behind a
  register only, so a chain behind a gate that feeds registers of both
  clocks keeps its delay. Release 1.3's layout had one, within the
  crossing's bound (run r89); release 1.5's was not searched for one, and
  its crossings meet their bound at sign-off.
- The ring reset crossing is checked in zero-delay simulation of the two
  units (``make check-ring-crossing``). A ring reset that falls at the edge
  completing a frame was worked through edge by edge in the review of the
  mend (design review, F1), not simulated with the cells' delays.
- The links between two abutted copies are timed from the views of the
  sign-off's extraction only, not on the maximum rules.
- The stack check runs the kit's main DRC deck alone over the shared edge,
  on copies in one orientation.
- ``make ci`` keeps under 30 minutes by running its function checks on cores
  8 and up. With fewer than 12 cores it runs them first and takes longer.
