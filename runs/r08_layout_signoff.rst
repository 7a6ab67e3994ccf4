Run r08: first layout and timing sign-off checks
================================================

The sign-off's layout and timing groups were run on the final database of r07
(placement, macros, grid, routing, antenna, corners, parasitics, slack, clocks and
electrical). Placement, macros, grid, routing, antenna, corners and clocks passed. Three
checks failed::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_out[13], ...
    fail slow_1p08V_125C: 5 of 130275 loaded nets have no or partial parasitics (unrouted or open?):
         memory_clock_delay_1, ..., memory_clock_root
    fail recovery/shift/slow_1p08V_125C: -3.3512 ns (at least 0), rst_core_n to
         u_config_registers.gain[18]$_DFFE_PP0P_/RESET_B

The ports are buffered before placement, when the scan ports are not yet joined to the
chains, so the stitch now puts a buffer of its own beside each scan port.

The clock buffers that the flow adds by hand had the names of the nets that they drive, and
the parasitics of such a net are read back onto the instance. The buffers now carry the
suffix ``_buffer``.

In shift mode ``test_mode`` bypasses the reset synchronizers, so ``rst_core_n`` drives all
20,000 core registers. With its input delay of 2.2 ns from the mean register clock, the path
started 4.2 ns after the edge and took 5.2 ns more through the reset tree, against a bound of
one core period. The bound from the reset ports is now half a 40 ns shift cycle, which is as
long as the tester holds a reset still. In functional mode the ports reach only the
synchronizers, whose own reset trees stay timed against the clock.

.. list-table::
   :header-rows: 1

   * - check
     - r07
     - r08
   * - electrical
     - 18 of 19
     - 19 of 19
   * - parasitics
     - 0 of 3
     - 3 of 3
   * - slack
     - 37 of 39
     - 39 of 39

Power and IR drop were then run on the r08 database, with the workload run
``test=workload,seed=1`` of the bench, since the configuration's ``test=workload`` names no run
of it. Power came to 161.6 mW (32.9 mW of it in the clock network) and the static drop to
0.049% (0.585 mV) against the limit of 3%, with both supplies fed over their TopMetal1 pins.

DRC and LVS on the merged GDS passed (71 minutes on 8 threads), with the SRAMs as black
boxes and density not checked.

Not run here: the function and logic groups.

DRC and LVS were then run on the GDS of the same database (``--only
drc,lvs``). Both passed: the kit's deck ran 862 KLayout rules, with the extra
rules, and found no marker in 71 minutes; LVS found no open, short or port
fault, with the kit's SRAMs compared at their pins as black boxes. The
density rules were not run. Excerpt of the report::

    drc  pass  gds/wires: 0 shapes of the database are missing from the GDS
    drc  pass  deck: ran 862 KLayout rules
    lvs  pass  gds/macros, macro/RM_IHPSG13_1P_256x48_c2_bm_bist, macro/RM_IHPSG13_2P_256x32_c2_bm_bist, opens
