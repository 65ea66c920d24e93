Saltpeter-MPS integration notes
===============================

Saltpeter-MPS is delivered as one flat hard block in IHP SG13G2, and the
receiver ASIC places six copies, one per sector and carrier. These notes give
what the chip must provide to each copy and what the block hands over. The
ports, registers and the ring frame are specified in *Saltpeter-MPS
interface*, and the design in *Saltpeter-MPS specification*.

Clocks
------

``clk`` is the 115.2 MHz core clock. Its pin is at the southwest corner of the
block, where the chip's clock spine ends. The block's clock tree is built for
an insertion delay of at most 2.7 ns to all sinks and a skew of at most
0.6 ns, to match the finger processors' spine.

``ring_clk`` is the 25 MHz ring clock, asynchronous to ``clk``, with its pin
on the east edge. In scan shift both clocks run at 25 MHz. Both clocks must
keep running while either reset is asserted.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may be asserted
at any time and independently of each other. Each is synchronized inside the
block and takes effect at once. After it rises, the block leaves reset at the
second rising edge of the clock of that domain. During a reset of one domain
the other domain and the neighbouring copies on the ring keep running. The
interface document, section Resets, gives what is seen at the ports.

Configuration ring
------------------

The six copies are chained, with ``ring_out_data`` and ``ring_out_frame`` of
one copy driving ``ring_in_data`` and ``ring_in_frame`` of the next, and the
last copy returning to the ring master. A node forwards each byte one
``ring_clk`` cycle later. The master addresses the copy at position n in the
chain (0 for the first) with a hop count of n, so the six copies take hop
counts 0 to 5. A served frame leaves its node with a hop count of 0xFF and
passes the remaining nodes unchanged. The frame comes back to the master
after six ``ring_clk`` cycles of node latency, with the answer in its
response bytes.

The ring ports have 16 ns of budget each way against ``ring_clk``. Between
two copies, the block's clock-to-output from the Liberty model, the chip wire
and the ``ring_clk`` skew between the two copies must fit within the 16 ns
input budget of the receiving copy. The ring needs the same ``ring_clk`` at
all copies, but no phase relation to ``clk``.

Port timing
-----------

All budgets are counted from the mean clock arrival at the block's registers.
All ports except ``rpt_ready`` are registered at their pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget
   * - ``smp_data``, ``smp_valid``, ``smp_sos``, ``smp_sof``
     - 3.9 ns input delay on ``clk``
   * - ``rpt_ready``
     - 3.9 ns input delay on ``clk``, drives logic inside the block
   * - ``rpt_data``, ``rpt_valid``
     - 3.5 ns output delay on ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 16 ns input and output delay on ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - half the period of their clock

The budgets assume inputs driven by ``sg13g2_buf_4``, clocks by
``sg13g2_buf_8``, and a load of 20 fF on each output. The samples, ``rst_n``
and the test inputs are on the west edge, and the reports, the ring and
``scan_out`` on the east edge.

Supply
------

The supply pins are the TopMetal1 straps ``VDD`` and ``VSS`` that run across
the whole block. Signals inside the block use Metal1 to Metal5 only. The
block holds its static IR drop within 3% on each rail, measured from these
pins. The chip's own drop down to the pins adds to that, so the chip grid
must keep its share of the chip's limit at each copy.

Scan
----

The block has nine scan chains, stitched by the flow. Chains 0 to 7
(``scan_in`` and ``scan_out`` bits 0 to 7) are on ``clk``, and chain 8 is on
``ring_clk``. In functional mode ``test_mode`` and ``scan_en`` are held at 0.
In scan shift both are 1, both clocks run at 25 MHz, and ``rst_n`` and
``ring_rst_n`` reach the registers directly. The chain lengths are in the
flow's scan report. The SRAM macros are outside the chains, their BIST pins
are tied off, and the block has no memory self-test of its own.

Hand-off views
--------------

``make views`` builds the views for chip integration from the routed
database. They are produced by the flow.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Layout of the block, macros included
   * - LEF
     - Abstract with the outline, pins and blockages
   * - Liberty
     - Timing model, one for the slow corner (1.08 V, 125 C) and one for
       the fast corner (1.32 V, -40 C)
   * - Netlist
     - Verilog netlist with the scan chains stitched
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints for the functional and scan shift modes

The outline is set by the first synthesis, and runs/ records it. The README
gives the sign-off status and the measured figures against the targets.
