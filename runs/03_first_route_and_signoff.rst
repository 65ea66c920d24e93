Run 03: first clock tree, routing and whole sign-off run
========================================================

The first pass to GDS started from the 8-lane placement of run 02
(``3_4_place_detail.odb``) and ran the back-end stages at 8 threads: the
clock tree below a hand-placed trunk (``cts.tcl``), global route with repair
(``global_route.tcl``), detailed route, antenna repair and fill
(``detail_route.tcl``), and GDS. Then ``signoff run signoff/mps.toml`` ran
whole on that database (``-D build=`` pointing at a copy of it, out folder
``full1``).

Clock tree
----------

The trunk runs north in the west channel and east along the band, with eight
taps 236 um apart; 34 pad buffers then balance the leaves. From the project's
clock report (``clock_report.tcl``) at the slow corner::

   clock        sinks       min      mean       max      skew
   clk           4247     1.842     2.135     2.237     0.396
   ring_clk       156     0.541     0.604     0.643     0.103
   PASS insertion delay of clk: 2.237 ns, at most 2.700 ns
   PASS skew of clk: 0.396 ns, at most 0.600 ns

The SRAM clock pins lead the register mean by 0.207 to 0.294 ns, against the
plan's 0.3 ns. The report was seen to fail on the database before the tree
and with a lowered limit.

After the tree and repair, slow-corner setup was +0.046 ns and hold +0.175 ns
(slow) and +0.099 ns (fast).

Routing
-------

Global route had no overflow (Metal2 49.8%, Metal3 46.5%, Metal4 13.6%,
Metal5 10.4% of resources used). Setup read -0.715 ns at the slow corner on
global-route parasitics and -0.010 ns after repair. Detailed routing ended
with ``Number of violations = 0``, antenna repair found and fixed two nets,
and the router's final check reported no violation. The whole detailed-route
stage took 1,645 s at 8 threads.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, crossings, equiv, rtl, gatesim
     - pass (gatesim 24 of 24 runs on the synthesized and final netlists)
   * - placement, antenna, grid, parasitics, macros, routing
     - pass
   * - slack (39 items), corners, clocks, constrained, exceptions, sdc
     - pass; worst setup +0.445 ns (slow, ``u_tail.dout`` into the first
       multiply stage), worst hold +0.041 ns (fast, SRAM data input)
   * - coverage, mutants
     - pass (100% lines and branches; 29 of 30 and 17 of 20)
   * - power, ir
     - pass; 30.8 mW in the workload at the typical corner (sum of
       ``power/instances.tsv``); static drop 0.08% on VDD and 0.07% on VSS,
       fed at every TopMetal1 pin shape
   * - lvs
     - pass (12 of 12; the SRAMs as the kit's black boxes)
   * - electrical
     - **fail**: 7 SRAM data outputs over their 64 fF limit (worst
       ``u_tail.u_macro/A_DOUT[8]`` 79.06 fF, ``u_prof3.u_macro/A_DOUT[14]``
       76.75 fF), and 58 ports that met logic with no buffer
   * - drc
     - not finished: the main, back-end and well decks had written no marker
       (``front.lyrdb``, ``back.lyrdb``, ``wells.lyrdb`` empty), and so had
       four of the six extra-rule parts; the other two parts were still
       running on one core each after 38 minutes and were stopped
   * - goals, record
     - not reached

Diagnosis and fixes
-------------------

The SRAM data output nets run from the macro pins to their pin registers,
which the placer had put up to a few hundred microns away. Repair at global
route had used the estimate, which came out 15 fF below the extracted load.
``global_route.tcl`` now repairs slew and capacitance with a 20% margin, and
hold with a 0.15 ns margin, because detailed routing took about 0.05 ns off
the fast corner.

The flow had never buffered its ports. ``place_detail.tcl`` now runs
``buffer_ports -inputs -outputs`` after the chains are stitched (81 input and
67 output buffers on the next build).

The kit's extra DRC rules run on one core each and would take over an hour on
this die. A release leaves them out above 10,000 cells, and the sign-off
configuration now does too (``[decks] extra_rules = false``).

Not checked in this run: the goals and the record, the project's own scripts
on this database, and the extra DRC rules named above.
