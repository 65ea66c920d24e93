Saltpeter-MPS integration notes
===============================

Saltpeter-MPS is handed to chip integration as one flat hard block in IHP
SG13G2, and the receiver ASIC places six copies of it, one per sector and
carrier. A copy takes samples on its west edge, sends reports and carries the
configuration ring on its east edge, and has its own clock tree below one
clock pin at the southwest corner. These notes give what the chip must provide
to each copy and what it can rely on. Ports, registers and the ring frame are
specified in *Saltpeter-MPS interface*, and the design with its budgets in
*Saltpeter-MPS specification*.

Views
-----

The views of release 1.6 come from run 36, one ``make signoff`` in a clean
clone of commit ``372d6f1`` (``SIGNOFF PASS``), and are in
``build/flow/views``. Every table in these notes is written from them, the
final clock report and the scan chain listing by
``flow/integration_tables.py`` (``make integration-tables``). Release 1.5's
views are rebuilt from the tag ``v1.5`` with ``make signoff`` and then lie in
``build/eco/flow/views``.
The script fails when it cannot read a figure, and also when a figure breaks
its budget (see `Findings`_). Release 1.3's views are rebuilt from the tag
``v1.3``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``mps.gds``
     - Layout of the block with the seven SRAM macros
   * - ``mps.lef``
     - Abstract with the outline, the signal pins, the supply straps as the
       ``VDD`` and ``VSS`` pins, and the routing obstructions
   * - ``mps.v``
     - Verilog netlist with the scan chains stitched and the SRAMs as
       instances of the kit's macros
   * - ``mps_slow.lib``
     - Timing model at 1.08 V and 125 C, cells and SRAMs both from the
       kit's slow views
   * - ``mps_fast.lib``
     - Timing model at 1.32 V, with the cells at -40 C and the SRAMs at
       -55 C, the temperature of the kit's fast SRAM view
   * - ``mps_slow.spef``, ``mps_fast.spef``
     - Extracted parasitics at each corner
   * - ``mps_func.sdc``, ``mps_shift.sdc``
     - Constraints in functional mode and in scan shift

The GDS and the netlist are copies of the signed-off layout and netlist. The
SDC files are written with the clock tree built and propagated. Their port
delays count from the clock pin of one register inside the block, the one
nearest the mean clock arrival (``-reference_pin``), so they apply to the
netlist with its SPEF and not to the timing models.

The timing models are written by OpenSTA from the routed netlist and the
corner's SPEF, with propagated clocks and no source latency. The input driving
cells are left out while they are written, so every constraint is taken with
an ideal edge at the pin. The models carry no OCV derate and no clock
uncertainty. Setup and hold are single values, and each clock-to-output delay
is a table over the load on the pin. The clock pins carry the tree's insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Release 1.6
-----------

Release 1.6 is a new all-layer layout. Its function is release 1.5's, with
``STATUS.CLIPPED`` now in the RTL, and each reset is taken at a clock edge
(see `Resets`_). What changes for integration:

* Every cell was placed and routed again, so the masks, the netlist, the
  SPEF and the timing models are new, and no spare cell is used. The
  outline, the 161 pins, their shapes and their order are 1.5's:
  ``flow/compare_lef.py`` finds no difference between 1.6's abstract and
  the abstract of a ``v1.5`` build's power grid stage, after which no stage
  moves a pin. The supply straps are the same in number and layer.
* The port figures moved within their budgets: ``rpt_ready`` setup at the
  slow corner is 0.191 ns against at most 2.246 ns (0.607 ns in 1.5), the
  smallest margin of any port, and the mean clock arrival at the registers
  of ``clk`` at the slow corner is 2.274 ns (2.239 ns in 1.5).
* A reset pin that changes near an edge no longer gives a register at a port
  or on a memory's pins a value taken partly before and partly after the
  reset. A ``TAIL`` write answered ``DROPPED`` holds its old or new value.
* The scan chains were stitched again by location: chain 7 holds 533 flops,
  chains 0 to 6 532 and chain 8 156. Scan patterns for 1.6 must come from
  1.6's netlist and chain listing (``build/flow/scan_chains.txt``).

Release 1.5
-----------

Release 1.5 is a metal-only change on release 1.4's layout. It adds one
register bit, ``STATUS.CLIPPED`` (bit 2 of ``STATUS`` at 0x0005): sticky, set
when pass 0 of a search reads a profile value of 2^24 - 1, cleared by
writing 1 to bit 2, and cleared by a core reset. A set and a clear in one
cycle leave it set, as for ``OVERRUN`` (interface document, section
Registers). Release 1.4 and earlier read bit 2 as 0. Every other register,
record and port behaves as in 1.4.

Six spare cells of group g13 carry the change: two NAND2, an OAI21, an AOI21,
an inverter and the group's second scan flop (``spare_cells.rst`` marks them
"used by" and lists what is left). No cell is added, removed, moved or
resized, and the transistors, wells and contacts are 1.4's. What changes for
integration:

* Masks. ``make eco-masks`` (``flow/compare_gds.py``) compares 1.5's GDS with
  1.4's layer by layer. Metal1, Via1, Metal2, Via2 and Metal3 differ, and
  these are the masks to remake. Every layer below Metal1, the contacts,
  Via3 to TopVia2 and Metal4 to TopMetal2 are identical, and every cell
  instance stands where it stood (run 30):

  =====  ==========  ==================  ==================  ========
  Layer  Name        Shapes in 1.4       Shapes in 1.5       XOR um2
  =====  ==========  ==================  ==================  ========
  8/0    Metal1      11,604,798          11,604,805          0.004
  19/0   Via1        4,366,785           4,366,792           0.583
  10/0   Metal2      5,172,184           5,172,303           143.548
  29/0   Via2        2,061,986           2,062,039           4.946
  30/0   Metal3      2,035,720           2,035,817           209.231
  =====  ==========  ==================  ==================  ========

* The abstract. ``make eco-compare-lef`` finds the same outline, 161 pins
  with the same shapes and the same pin order as 1.4's LEF. The obstructions
  are unchanged, so the chip route need not change.
* The netlist, the SPEF, the timing models and the SDC files are new, but
  no port figure moved: ``integration_tables.rst``, written from 1.5's
  views, gives every port budget, skew and clock arrival of 1.4 to the
  picosecond (the mean arrival at the registers of ``clk`` is 2.239 ns at
  the slow corner), and differs only in the chain lengths and the register
  count.
* Scan. The new flop sits in chain 4 between ``u_capture.window_last[5]``
  and ``u_capture.window_offset[2]``, so chain 4 holds 533 flops and the
  other chains on ``clk`` 532. Scan patterns for 1.5 must come from 1.5's
  netlist and chain listing (``build/eco/flow/scan_chains.txt``).

Release 1.4
-----------

Release 1.4 is a new all-layer base of the block. Its function is release
1.3's: the clipped count is now part of the sources, and every record,
register and port behaves as in 1.3. What changes for integration:

* The block carries spare cells for a later metal-only change (see `Spare
  cells and metal-only changes`_). They add 668 placed cells.
* The ports, the pin shapes, the pin order and the outline are 1.3's:
  ``flow/compare_lef.py`` (``make compare-lef OLD_LEF=...``) finds no
  difference between 1.4's abstract and the abstract of a ``v1.3`` build's
  power grid stage, after which no stage of 1.3 moves a pin (run 26 in
  ``runs/19_release_1_4.rst``). The supply straps are the same in number and layer.
* Every cell was placed and routed again, so the netlist, the GDS, the SPEF
  and the timing models are new. The port figures move by up to 0.28 ns on
  ``clk`` (``rpt_ready`` setup at the slow corner, 0.331 to 0.607 ns against
  at most 2.281 ns) and 0.48 ns on ``ring_clk`` (the ring output's latest
  clock to output, 3.104 to 2.622 ns against at most 24.469 ns), each within
  its budget (`Port timing`_). The mean clock arrival at the registers of
  ``clk`` at the slow corner is 2.239 ns against 2.220 ns in 1.3.
* The scan chains were stitched again: the nine flops that 1.3 had added to
  chain 6 now sit in the chains by location, and the eight chains on ``clk``
  are within one flop of each other again (532 flops each). Scan patterns for 1.4
  must come from 1.4's netlist and chain listing
  (``build/flow/scan_chains.txt``).

Spare cells and metal-only changes
----------------------------------

Thirty-six groups of spare cells stand on a regular grid over the
standard-cell area, about 139 x 149 um apart in the region of the sequencer,
the cancel pipeline, the report queue, the register file and the ring node,
and twice that elsewhere (*Saltpeter-MPS specification*, section Spare
cells). Each group holds two 2-input NAND gates, two 2-input NOR gates, two
inverters, an AND-OR-invert (``sg13g2_a21oi_1``), an OR-AND-invert
(``sg13g2_o21ai_1``), an XOR, an XNOR, a 2:1 mux, a buffer
(``sg13g2_buf_2``) and one scan flop (``sg13g2_sdfrbpq_1``), two in the
control region, with four tie-low cells and one tie-high cell.
``doc/spare_cells.rst`` lists every spare cell with its group and location;
the instance names start with ``spare_``.

A later change in the metal layers alone may:

* connect the inputs and outputs of spare gates and flops, after cutting
  their tie connections, in Metal1 to Metal5 and Via1 to Via4;
* use a spare flop on the clock leaf that it is already on (each spare
  flop sits on a leaf of the ``clk`` tree and is counted in the tree's
  insertion delay, skew and power);
* give a spare flop the core reset (its ``RESET_B`` is tied high until
  then) from a reset net within 60 um that drives fewer than eight loads,
  or else through the group's buffer, which goes onto the nearest reset net
  in place of one of that net's loads and then drives that load too, because
  many reset nets near the groups already drive the eight loads that the
  Liberty allows;
* reroute the nets that the change touches.

It may not add, move or resize a cell, give any net more than eight loads,
or touch the supply shapes: the Metal1 rails, the Metal5 straps over the
SRAMs and the TopMetal1 straps (TopMetal2 is not used). The abstract's pins and obstructions stay as they are, so the chip
route need not change; the netlist, the SPEF, the timing models and the GDS
of Metal1 to Metal5 change. The spare cells are in no scan chain, and their
outputs are open until a change uses them, so they do not show in any
timing path or scan pattern of release 1.4.

The change's GDS is compared with 1.4's by ``flow/compare_gds.py`` (``make
compare-gds OLD=... NEW=... OUT=...``). Its table lists the layers that
differ, which are the masks to remake, and it fails when a layer outside the
metal stack or a cell's place differs.

Release 1.3
-----------

Release 1.3 changes one field at the ports. The search end record now
carries in its power field (bits 23:0) the number of the user's hypotheses
whose profile value was 2^24 - 1 when pass 0 read it, from 0 to 256, and 0
for a user with no accepted segment (*Saltpeter-MPS interface*, section
Report records). Release 1.2 always sends 0 there. A count above 0 tells
firmware that the strongest path clipped, so the path records next to the
clipped run may belong to that one path, and that ``NC_SLOTS`` can be
lowered for the next windows. Every other record keeps its content and its
order, and no register changes. ``ID`` reads the same in both releases, so
firmware must learn the release from the chip's revision.

The change was made as an ECO on release 1.2's routed database. Every cell
of 1.2 keeps its place and the clock tree is unchanged, so the outline, the
pins, the supply straps and the routing rules below stay as they were. The
ECO adds 141 cells, all next to the cancel unit and the report queue but one
delay cell at the write enable of ``u_prof1``, and removes 72 of 1.2's,
which the change left without a load.

The nine new registers are scan flops on the cancel unit's gated clock. They
sit in chain 6, right after ``u_cancel.dump_hypothesis[6]``, so chain 6 is
540 flops long against 531 in 1.2, and the chain listing of 1.3
(``build/eco/flow/scan_chains.txt``) replaces 1.2's. Scan patterns for 1.3
must come from 1.3's netlist and listing.

The port figures of the timing models move by at most 0.02 ns against 1.2,
each within its budget. The latest clock to output of the report port at the
slow corner goes from 4.759 to 4.776 ns (at most 7.140 ns), and the
setup of ``rpt_ready`` from 0.321 to 0.331 ns (at most 2.300 ns). The
register mean of ``clk`` moves by 0.003 ns at the slow corner, because the
new flops join the tree.

Outline and pins
----------------

The core is 1905.60 x 1190.70 um, fixed at the RTL freeze from a starting
utilization of 53% and an aspect of 1.6:1. The die adds 4.80 um on the west
and east and 7.56 um on the south and north for the pins.

.. include:: integration_tables.rst
   :start-after: .. part outline
   :end-before: .. end outline

Every figure and side in these notes is for the block placed in R0. Every
signal pin is a Metal3 rectangle on the die edge. The table lists the pins
along each edge in order, with positions measured from the south edge to the
pin centre. The clock and the core reset sit near the southwest corner, and
the samples and test inputs near the middle of the west edge, in line with the
band of logic that takes them. On the east edge the ring, ``ring_clk`` and the
scan outputs are south of the tail memory, and the reports north of it.

.. include:: integration_tables.rst
   :start-after: .. part pins
   :end-before: .. end pins

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block uses Metal1 to Metal5 for its signals, and the abstract blocks these
layers over the block, all but a narrow strip along the south and north edges.
The chip must not route on them across the block. The signal pins lie inside
the Metal3 obstruction, so the chip reaches each one on Metal3 from outside
the outline. On TopMetal1 the abstract holds only the supply straps, and it
has no shape on TopMetal2.

.. include:: integration_tables.rst
   :start-after: .. part obstructions
   :end-before: .. end obstructions

Supply straps
~~~~~~~~~~~~~

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. They run
north to south across the block, alternating between the nets. Over the tail
memory, which is turned, they are five times as dense, because there the
memory's Metal4 supply pins lie across and only TopMetal1 runs upright above
them. The SRAMs' own supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are
joined to ``VDD`` and ``VSS`` inside the block, so each copy has one supply
and one ground.

.. include:: integration_tables.rst
   :start-after: .. part supply
   :end-before: .. end supply

The chip grid must connect to every strap of both nets, along the length
given in the table, for instance with TopMetal2 straps running east to west
over the block and a via at each crossing with a strap of their own net. A
strap that covers only part of the height needs its own connection. The
block's static drop was computed with every strap held at the ideal supply
(see `Power`_), so a strap that the chip leaves unfed, or feeds only at one
end, makes that figure optimistic.

Clocks
------

``clk`` enters at the southwest corner, where the chip's clock spine ends.
Inside the block the tree runs north in the west channel to the middle of the
band and then east along it as a buffered trunk (*Saltpeter-MPS
specification*, section Clock tree). ``ring_clk`` enters on the east edge next
to the ring pins and clocks only the ring node and its side of the crossing.
The two clocks are asynchronous to each other. Both must keep running while
either reset is asserted, and in scan shift both run at 25 MHz.

The insertion delay from each clock pin to the sinks of its tree, midway
between the early and late arrival with 5% OCV, is at both corners:

.. include:: integration_tables.rst
   :start-after: .. part clock
   :end-before: .. end clock

The register mean leaves out the SRAM clock pins. It is the arrival from
which every port budget is counted, so the chip balances the end of its spine
against it. A register of the neighbouring finger processors and a register
of this block see the same edge when the spine delivers ``clk`` to the block's
pin earlier by the register mean. The table gives both corners, because the
tree's delay differs between them and the chip's spine will not follow it
exactly. A chip timing run with the models sees the tree through the clock
tree path arcs, and the port limits below already count from the register
mean at each corner.

The seven SRAMs are tapped higher in the tree and clocked ahead of the
registers, on purpose, because their read data needs the time (*Saltpeter-MPS
specification*, section SRAM read). The lead shows at no port, but the SRAM
clock pins count among the sinks of ``clk`` above, so they take part in its
minimum and its skew.

.. include:: integration_tables.rst
   :start-after: .. part sram-clock
   :end-before: .. end sram-clock

All six copies need the same ``ring_clk``, and no phase relation to ``clk``.

Port timing
-----------

Each port budget of *Saltpeter-MPS specification*, section Port budgets,
counts from the register mean of its clock. The budgets assume inputs driven
by ``sg13g2_buf_4``, clocks by ``sg13g2_buf_8`` and 20 fF on each output. The
minimum input and output delays are 0. ``rpt_ready`` is the one input that is
not registered at its pin, because it drives the report queue's pop directly,
so its setup is longer than that of the samples. The resets, the test inputs
and the scan ports have half the period of their clock.

The table sets each budget beside the worst figure of the two timing models.
A model counts from the clock pin and holds no uncertainty, so each limit
moves the budget onto the pin and takes the uncertainty off (0.26 ns for
setup, 0.05 ns for hold). With T the functional period of the clock (8.68 ns
for ``clk``, 40 ns for ``ring_clk``) and M the register mean at that corner:

* setup at an input is at most T - input delay - 0.26 - M,
* hold at an input is at most M - 0.05,
* the latest clock to output is at most M + T - output delay - 0.26,
* the earliest clock to output is at least M + 0.05.

For example, the samples at the slow corner must have their setup within
8.68 - 3.9 - 0.26 ns less the register mean of ``clk``. Each figure is the
worst entry over its whole table and over every bit of the ports in its row:
the largest of the rise and fall constraints for setup and hold, and the
largest or the smallest of the rise and fall delays for clock to output. The
delay tables run to loads far above 20 fF, so the latest clock to output is
pessimistic. A figure outside its limit is printed in bold with the number of
its finding.

.. include:: integration_tables.rst
   :start-after: .. part port-timing
   :end-before: .. end port-timing

Findings
~~~~~~~~

The script also holds the views' SDC files to the specification's budgets,
periods, uncertainties and test levels, the clock report to the insertion
delay and skew limits (2.7 ns and 0.6 ns at the slow corner), and the scan
chain listing to its nine chains.

.. include:: integration_tables.rst
   :start-after: .. part findings
   :end-before: .. end findings

Configuration ring
------------------

The six copies form one ring. The master drives ``ring_in_data`` and
``ring_in_frame`` of the first copy, the ``ring_out_data`` and
``ring_out_frame`` of each copy drive the inputs of the next, and the last
copy returns to the master. A byte sampled at one ``ring_clk`` edge leaves at
the next, so each copy adds one cycle (40 ns) to the ring, six cycles for the
six copies on top of the chip's wiring and the master. Bytes outside a frame
pass unchanged.

The master addresses the copy at position n with a hop count of n, where
position 0 is the copy that it drives. A copy serves a frame that reaches it
with a count of 0 and sends 0xFF in its place, passes 0xFF on unchanged, and
passes any other count on less one. A frame that comes back with a count other
than 0xFF was served by no copy, and with six copies a count of n from 6 up
comes back as n - 6. The request check (byte 8) covers bytes 1 to 7, and the
response check (byte 24) covers bytes 1 to 23 as sent. Neither covers the hop
count, because the copies change it on the way, so a corrupted hop count sends
a frame to another copy without any check failing.

Bytes 9 to 18 are a gap of ten bytes (400 ns) that the master fills with any
value and that the copies pass on unchanged. The gap covers the serving copy's
crossing into its core and back, so the status in byte 19 is the outcome of
the access itself. A copy is ready for the next frame's request once the gap
has passed, and frames may follow each other without idle bytes. The frame
and the status codes are in *Saltpeter-MPS interface*, section Configuration
ring. The master handles the answers as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Status
     - Master
   * - ``OK``
     - Takes the read data after checking byte 24
   * - ``BUSY``
     - Retries the tail access once ``STATUS.SEARCHING`` has cleared
   * - ``NOT_READY``
     - Retries. The copy is in core reset or has not yet confirmed a reset
       across its crossing.
   * - ``CHECK_ERROR``
     - Resends. The request was corrupted on its way to the copy.
   * - ``BAD_REQUEST``
     - Does not retry. The command or address is wrong, or the register is
       read only.
   * - ``DROPPED``
     - Reloads the copy's registers, which a core reset has returned to
       their reset values, and sends a ``TAIL`` write answered ``DROPPED``
       again
   * - byte 24 wrong
     - Resends. The response was corrupted after the serving copy.

From copy to copy the ring is timed by the two models, the sending copy's
clock to output against the receiving copy's setup and hold on ``ring_clk``.
For a connection without wire delay, the table gives how much later the
receiving copy's ``ring_clk`` may arrive at its pin than the sending copy's
(hold margin), and how much earlier (setup margin).

.. include:: integration_tables.rst
   :start-after: .. part ring-chain
   :end-before: .. end ring-chain

Setup has tens of nanoseconds to spare and hold less than a nanosecond at the
fast corner. We therefore suggest distributing ``ring_clk`` against the
direction of the ring data, so that each copy gets its clock no later than the
copy that drives it.

Resets
------

``rst_n`` resets the core (``clk`` domain) and ``ring_rst_n`` the ring node
and its side of the crossing (``ring_clk`` domain). Both are active low and
may be asserted at any time, in any order and on one copy alone. Each is
caught at once, however short, and asserted inside the block at the first
rising edge of its own clock after the pin falls. The domain's registers
hold their reset values from the edge after that, and the reset is released
inside the block at the second rising edge of its own clock after the pin
rises. Each edge may come one later when the pin changes within 5 ns of an
edge for ``rst_n``, or 21 ns for ``ring_rst_n``. The edge that takes a reset
completes as without it, so a ``TAIL`` access, a record on the report port
and a byte on the ring are whole on either side of it. The other domain,
and the other copies, carry on meanwhile. What is seen at the ports is given
in *Saltpeter-MPS interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - While low
     - Core registers at their reset values, event and record queues empty,
       ``rpt_valid`` low, chips ignored. The SRAMs keep their contents. The
       copy keeps passing frames and answers its own with ``NOT_READY``, or
       ``DROPPED`` if the request had already reached the core.
     - ``ring_out_data`` and ``ring_out_frame`` are 0, so the copies after
       it see idle bytes and a frame passing through is lost. The core
       carries on, and a request already in it completes with its answer
       dropped.
   * - First cycles after
     - A chip at the edge that ends the reset is ignored, and chips are taken
       from the next edge. Capture starts at the first ``smp_sos``.
     - The copy sends idle bytes until a frame bit arrives, and a frame bit
       from the edge after the release starts a frame.
   * - First access
     - ``NOT_READY`` until the reset has been confirmed across the crossing,
       at the latest 7 ``ring_clk`` cycles after ``rst_n`` rises or 11 after
       it fell, whichever is later, then ``OK`` with the registers at their
       reset values
     - ``NOT_READY`` until the core side has seen the reset and is idle,
       at the latest 10 ``ring_clk`` cycles after ``ring_rst_n`` rises or 12
       after it fell, whichever is later, then ``OK``

At power-up we assert both resets with both clocks running. The resets may
already be low when the clocks start. We hold each low
for at least three rising edges of its clock (its outputs are known from the
second), release them in any order, and then read ``ID`` from each copy until
it answers ``OK``. The
tail memory is not reset, so firmware loads ``TAIL`` after power-up, and it
survives a later core reset. A ring reset of one copy cuts the ring for all
the others while it lasts, so the master sends no frames while any
``ring_rst_n`` is low and resends the frames that were in flight.
``test_mode`` and ``scan_en`` are held at 0 in operation.

Scan
----

The flow stitches nine chains by location, each within one clock domain,
with the flops behind one clock gate in a row. Release 1.2 ordered the flops
so: chains 0 to 7 hold the same flops as 1.1's in a different order, chain 8
is unchanged, and ports and lengths are the same. Release 1.3 kept 1.2's
chains and added its nine new flops to chain 6 (see `Release 1.3`_). Release
1.4 stitches all of them again by location, so every chain holds other flops
than in 1.3, and the spare flops are in none. Patterns come from the
release's own netlist and chain listing. In
scan shift ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz.
``scan_en`` opens the clock gates, and ``test_mode`` takes ``rst_n`` and
``ring_rst_n`` straight to the registers, so the tester holds both resets high
while it shifts. The scan ports have half the shift period (20 ns) each way.

.. include:: integration_tables.rst
   :start-after: .. part modes
   :end-before: .. end modes

.. include:: integration_tables.rst
   :start-after: .. part scan
   :end-before: .. end scan

The scan shift simulation (``tests/scan/run.sh``) on release 1.6's netlist of
run 36 gave ``SCAN PASS``, with a 200-bit pattern shifted through each of the
nine chains, as it did on the netlists of releases 1.2 to 1.5. The SRAMs are outside the chains, and their BIST pins are tied off in the wrappers. The block has no memory self-test, so the
SRAM arrays are tested only by functional access over the ring and the ports.

Power
-----

In the testbench's sustained workload (four users, standard slots, full
windows and ``rpt_ready`` high), release 1.6 in run 36 gives 12.15 mW for one
copy at the typical corner (1.20 V, 25 C), of which 4.61 mW is in the clock
network and 0.83 mW in the SRAMs (``runs/36/power_release_1_6.rst``).
Release 1.5 gave 12.06 mW in run 30. The six copies draw six times that,
72.9 mW. Release 1.3 drew
11.55 mW (run 16); the difference is mostly the spare flops, which sit on
leaves of the free-running stripes and are clocked in every cycle
(0.28 mW in the flops themselves, and more in the leaves that drive
them). Release 1.0 drew 31.27 mW for one copy (15.65 mW in the clock
network). Most registers sit behind clock gates that open only when the
register loads, so the power follows the traffic: with no chips arriving
the code generators, the sample and report data registers and the SRAM read
registers see no clock.

With an ideal supply at every TopMetal1 strap, the static drop of release
1.6 in the same workload is 1.26 mV (0.105%) on ``VDD``
and 1.18 mV (0.098%) on ``VSS`` (run 36), against
the block's limit of 3% per rail. The chip's own drop down to the straps adds
to these figures, so the chip grid must hold its drop at every strap of every
copy within what the chip's limit leaves after the block's share.

Not checked, and estimates
--------------------------

These points were not checked, or rest on an estimate:

* The static drop assumes an ideal supply at every TopMetal1 strap, and it
  leaves out the SRAMs' internal grids, which the analysis sees only through
  their abstracts. It is an estimate of the block's share.
* The SRAMs' timing and power come from the kit's models, and the layout
  stages see the SRAMs only through their LEF abstracts. The SRAMs' part of
  the power is an estimate. The fast model of the SRAMs is at -55 C, against
  -40 C for the cells.
* The timing models hold no derate, no uncertainty and no input slew, and
  they have not been compared with a timing run on the netlist and SPEF at
  the chip's own conditions. No model is handed over at the typical corner.
* The abstract has not been tried in a chip route. Its pins carry no antenna
  figures, so the chip's antenna check cannot see the gates behind them.
* Only shift is constrained in test mode. Capture (``test_mode`` 1,
  ``scan_en`` 0) has no SDC and was not timed.
* Six copies on one ring, and the reset sequence across them, were not
  simulated together. The testbench drives one copy.
* The kit's extra DRC rules are left out of the sign-off, as at every release
  above 10,000 cells. ``make drc-extra`` runs them alone, and the README
  gives their result on the GDS of run 09 (release 1.1), run 12 (release
  1.2), release 1.3, release 1.4 and release 1.5 (run 32, no marker).
* Release 1.5's metal-only stages serve a change that adds sticky bits:
  one that only changes a compare or a qualifier, or adds two flops to one
  chain, is not handled yet (review rows C8 to C10 of the design review).
  The scratch route reports two spacing violations against the held wiring
  that sign-off's routing check and DRC do not find on the final layout.
* Release 1.5 hangs new branches on released x1 drivers. The write
  qualifier ``_45287_`` has 0.620 ns of setup slack left, and the clip
  compare lost 0.54 ns; every path meets timing (``runs/20_release_1_5.rst``).
* The ECO's edit stage of release 1.3 estimated timing from global-route
  parasitics that only the nets it touched carried, so its hold repair on
  those nets rested on an estimate. The sign-off's extracted timing of the
  whole block judged the result.
