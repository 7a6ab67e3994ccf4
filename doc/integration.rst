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
register drives the next copy's input register directly, two abutted copies
meet setup when their clock arrivals differ by less than the period less the
two budgets and the wire. The Liberty models of the block give the port arcs
and the clock latency at the slow, typical and fast corners; time the column
from them.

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

``make views`` writes the LEF, the Liberty models at the slow, typical and
fast corners, the netlist, the SPEF and the SDC into the flow's views folder,
and ``make final`` writes the GDS. The pin order is the order of the ports in
the LEF.
