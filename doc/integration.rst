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

The clocks, resets, ``test_mode`` and ``scan_en`` enter on the west edge of
each copy. Each copy builds its own clock tree, so the chip top drives the
west clock pins of the three copies from one point each, with matched
wires, to keep the skew between abutted port registers within the port
budgets of 2.2 ns.

The supply pins are the TopMetal1 straps of each copy. TopMetal2 is left to
the chip, which joins the straps from above. The block's static IR drop is
part of the 3% per rail that the chip shares out between its levels.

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
and the specification's uncertainty, leave at least 1.427 ns of setup at slow
(``s_rec_tready`` of the upper copy into ``m_rec_tready`` of the lower) and
0.423 ns of hold at fast (the scan chains). The skew that the chip allows
between the clock pins of two abutted copies must stay inside these margins.
The model of each copy gives its clock latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk_core`` and ``clk_ring``: at slow, 1.02 to
1.76 ns for ``clk_core``.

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

``make views`` writes the views of the final layout into the flow's views
folder, and ``make final`` writes the GDS.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``final/dowitcher.gds``
   * - abstract
     - ``views/dowitcher.lef``
   * - timing models
     - ``views/dowitcher_slow.lib``, ``views/dowitcher_typical.lib``, ``views/dowitcher_fast.lib``
   * - netlist
     - ``views/dowitcher.v``, without fill cells
   * - parasitics
     - ``views/dowitcher_slow.spef``, ``views/dowitcher_typical.spef``, ``views/dowitcher_fast.spef``
   * - constraints
     - ``views/dowitcher.sdc``, the functional mode as the flow read it, without the input drivers
   * - sign-off configuration
     - ``signoff/dowitcher.toml`` with ``signoff/dowitcher.limits.toml``

The pin order is the order of the ports in the LEF. The models are written
from the sign-off's parasitics of each corner, one corner a session, so that
no corner's delays reach another's model. Their port arcs and clock latency
lie within 0.4% of the routed block's timing (``make check-views``).
