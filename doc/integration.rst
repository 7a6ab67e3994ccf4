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
and the specification's uncertainty, leave at least 1.980 ns of setup at slow
(``s_rec_tready`` of the upper copy into ``m_rec_tready`` of the lower) and
0.486 ns of hold at fast (the record data and the scan chains), run r90. A
copy's clock pin may therefore arrive up to 0.48 ns before or after its
neighbour's: lateness eats the hold margin of the links into the later copy
and the setup margin of the links out of it, and 0.486 ns is the smaller of
the two. The links are timed on the views of the sign-off's extraction only,
not on the kit's maximum rules.

The block's clock tree is an H-tree to 16 taps, with the SRAM clock pins
0.6 to 0.9 ns ahead of the registers (specification, clock distribution). It
meets the specification's clock limits both on the sign-off's parasitics and
at slow on the kit's maximum extraction rules, so a chip that times the block
with those rules sees the latest register at 2.563 ns and 0.424 ns of skew
(``make check-clocks-max``, run r90). From release 1.3 its data paths also
switch within the 0.6 ns transition limit on those rules, and hold at fast on
the kit's least rules is +0.124 ns. Setup at slow on the maximum rules is
met in ``shift`` (+0.212 ns) but not in ``func``, where the RLS engines'
arithmetic reads -2.185 ns (``make check-slack-rules``, run r89), so time the
block's setup with the sign-off's extraction or its models.

The clock latency of each model, given as ``min_clock_tree_path`` and
``max_clock_tree_path`` at zero input slew, is below. The least figure is
that of the SRAM clock pins, which lead the registers on purpose, and the
largest that of the latest register. The views of run r90 match the routed
block within 0.73% (``make check-views``). The clock check, which reads the
same parasitics and adds the 5% late derate and the constraints' input
driver at the clock port, puts the latest register at 1.994 ns at slow,
0.190 ns after the model.

.. list-table:: Clock latency of the models, in ns
   :header-rows: 1

   * - corner
     - clk_core, SRAM clock pins to the latest register
     - clk_ring
   * - slow
     - 0.934 to 1.804
     - 1.041 to 1.105
   * - typical
     - 0.666 to 1.214
     - 0.686 to 0.729
   * - fast
     - 0.507 to 0.895
     - 0.492 to 0.516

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

Hand-off views
--------------

``make handoff RUN=name`` builds the folder ``build/handoff`` from the final
layout. ``make signoff`` builds it too, after the project's checks and before
the sign-off.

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
