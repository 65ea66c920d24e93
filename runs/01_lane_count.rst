Run 01: first synthesis and the lane count
==========================================

We synthesized the full RTL at ``LANES`` = 16 and, from a copy with only
``mps_pkg`` changed, at ``LANES`` = 8, both with the project's ORFS settings
(``flow/config.mk``: slang front end, slow-corner Liberty, ``ABC_AREA`` = 1,
``SYNTH_ARGS`` = ``-noabc``). The count below leaves out the buffers that ABC
inserts (``sg13g2_buf_*``), since repair and the clock tree replace them after
placement. Scan replacement swaps each flop one for one, so the count already
holds the scan flops.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - ABC buffers
     - Cells without buffers
     - Flops
     - Area with macros (um2)
   * - 16
     - 51,396
     - 11,818
     - 39,578
     - 5,553
     - 1,336,192
   * - 8
     - 40,003
     - 9,229
     - 30,774
     - not read
     - 1,190,000 (stat rounds to 1.19E+06)

The lines from ``synth_stat.txt``::

   L = 16:  51396 1.34E+06 cells   8124 buf_1  1524 buf_2  1501 buf_4  609 buf_8  60 buf_16
   L = 8:   40003 1.19E+06 cells   5969 buf_1  1281 buf_2  1340 buf_4  565 buf_8  74 buf_16

The requirements ask for about 31,000 placed cells. At 16 lanes the synthesized
logic alone is 39,578 cells, before any repair or clock buffer, so the placed
block would be well over 40,000. At 8 lanes it is 30,774, and placement adds
only repair, hold and clock buffers to that. ``LANES`` is therefore 8.

At 8 lanes a user takes (256/8)(256 + 4) = 8,320 cycles and four users 33,280,
inside the half slot of 38,400. The bench's workload run at 8 lanes printed
``FIGURE user_cycles 8320``, ``FIGURE window_cycles 33284`` and
``FIGURE pass_cycles 263``, and every run passed (``signoff run --only
design,bench``). The bench cases were already timed for 8 lanes, so none was
regenerated.

Not checked here: the L = 8 netlist's flop count, and any placement at 8 lanes.
Those come with the first placement run.
