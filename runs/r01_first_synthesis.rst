First synthesis and the choice of CELLS
=======================================

The first synthesis of the whole RTL ran with ``CELLS`` = 4, at the slow
corner with the 6.1035 ns clock, before scan and layout. Units were also
synthesized alone, built for area, to count them.

.. list-table:: Cells by unit, CELLS = 4
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - rls_engine, one copy with its SRAM wrapper
     - 30,612
     - 3,822
   * - four engines
     - 122,448
     - 15,288
   * - detector
     - 12,479
     - 4,382
   * - remodulator
     - 6,574
     - 1,948
   * - midamble_estimator
     - 6,213
     - 847
   * - record_merge
     - 20,781
     - 4,758
   * - config_registers
     - 8,441
     - 2,459
   * - slot_sequencer
     - 1,186
     - 272
   * - slot_buffer, chip_port, ring_port
     - 829
     - 393
   * - whole design, timed synthesis
     - 201,719 to 213,004
     - 33,176

Each tracked cell costs about 36,000 cells: its engine, and its share of the
detector's tap store, the remodulator's decisions, the estimator and the
configuration registers. The choices are then about 200,000 cells with four
cells, 164,000 with three and 128,000 with two. Two is nearest the
specification's size of about 110,000 cells, and it keeps the design within
the 150,000 cells that a whole sign-off run fits on this machine at 130 nm.

``CELLS`` is therefore 2. Engines 2 and 3 and their SRAMs are left out, so the
block has six SRAMs, and the east column goes to the center units.

The record merge is the largest center unit because its 64-beat FIFO is
built from flip-flops with a 64-way read multiplexer. The engines' 16 real
multipliers are about 60% of an engine, as the plan expected; the engine is
near the top of the plan's range of 18,000 to 24,000 cells plus registers.
