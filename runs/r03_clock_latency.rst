Run r03: register clock insertion delay
=======================================

With the memory lead in its window, the register tree of ``clk_core`` was the problem. Its
latest register clock came to 2.702 ns at the slow corner, over the limit of 2.7 ns. The
core of this netlist is 3,419 um wide, so the trunk from the clock pin in the middle of the
west edge to the far east corner is about 4.5 mm long::

    [INFO CTS-0901]  Latency 2459.0 - 2557.2 ps, skew 98.2 ps, largest slew at a register 100.3 ps
    cts: clk_core at slow: 33515 registers, latest 2.702 ns, spread 0.098 ns

The tree builder was tried on the placed database with three settings, and the strongest
buffer at the root and on the trunk gave the shortest tree. The flow takes that setting.

.. list-table::
   :header-rows: 1

   * - tree setting
     - latency at slow (ps)
     - skew (ps)
   * - cluster size 8, no skew on purpose
     - 2459 to 2557
     - 98
   * - the same, ``sg13g2_buf_16`` at the root and on the trunk
     - 2189 to 2296
     - 107
   * - the same, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only
     - 2214 to 2313
     - 100

In r04 the latest register clock was 2.434 ns, and the memories led by 0.768 to
0.776 ns. The repairs behind the tree add about 0.15 ns to the tree's own latency.
