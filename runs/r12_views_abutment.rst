Run r12: hand-off views against the routed block, and two abutted copies
========================================================================

The specification asks for Liberty models at slow, typical and fast whose port
arcs and clock latency lie within 5% of the routed block's timing, and for two
abutted copies, timed from the models, that meet setup and hold at slow and
fast. ``make check-views`` and ``make check-abutment`` were written for this
and run on the r08 layout (database ``00bb4441d0e1``).

First models
------------

The models that ``make views`` wrote before this run missed the block by far::

    FAIL  output_late ring_out_frame at slow: model 5.1613 ns, block 4.1583 ns, 24.1% apart
    FAIL  setup scan_in[0] at slow: model -0.1898 ns, block -0.5239 ns, 63.8% apart
    views: slow: 518 figures compared, 450 outside

Three causes were found, one at a time.

1. The constraints give every input the driver ``sg13g2_buf_4``, and the
   model writer counted its delay into every arc of the clock port. A
   ``set_drive 0`` after the constraints did not remove it. The views now
   read the constraints with that command left out. Setup and hold at the
   inputs then matched within 1 ps.
2. The model was timed from the extractor's values in the session, while
   the block's timer reads the SPEF. The clock tree came out 0.11 ns longer
   in the model. The model is now timed from the SPEF.
3. The flow's own extraction differs from the sign-off's, which scales the
   capacitance by 1.12 at slow and 0.88 at fast. Against the sign-off's
   parasitics, models from the flow's extraction were up to 7.6% off at
   some scan ports (``setup scan_in[6]``, 0.49 against 0.53 ns). The views
   are now timed from the sign-off's SPEF of each corner (``make
   parasitics``), which goes out with them.

The model's clock latency was also read from the wrong table at first: its
falling table put ``clk_ring`` 3.9% above the registers' rising arrival. The
check now reads the rising table, as every register is clocked on the rise.

Results
-------

.. list-table::
   :header-rows: 1

   * - corner
     - figures within 5%
     - largest difference
   * - slow
     - 518 of 518
     - 0.36%
   * - typical
     - 518 of 518
     - 0.13%
   * - fast
     - 518 of 518
     - 0.13%

Two copies abutted in a column, timed from the models with the
specification's uncertainty and 5% on-chip variation, meet setup and hold on
all 128 links at slow and fast. The smallest margins are 1.427 ns of setup at
slow (``s_rec_tready`` into ``m_rec_tready``) and 0.423 ns of hold at fast
(the scan chains). doc/checks.rst gives the table of every link.

Both checks failed on their broken inputs as they must: a slow model with
10% longer clock-to-output arcs at ``m_chip_tvalid`` failed on that port's two
figures alone, and a fast model with 1 ns more hold at ``s_chip_tvalid``
failed the abutment on that link alone (-0.232 ns).

Not checked
-----------

The models are written in the functional mode only. Shift is not modelled,
so the scan links are timed at the functional period, which is harder for
setup and the same for hold. The LEF abstract is not compared with the
layout by this run.
