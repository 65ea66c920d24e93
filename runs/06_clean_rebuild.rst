Run 06: clean rebuild and whole sign-off from one commit
========================================================

We cloned commit ``3f048d6`` into an empty folder and ran one
``make signoff THREADS=8`` in it, with an empty build folder. It ran
synthesis, every layout stage to GDS, the hand-off views, the reports
(``make reports``), ``signoff run signoff/mps.toml --record`` and the
project's own checks, with no step by hand. The command took 4,300 s
(71.7 minutes) and peaked at 5.4 GB.

The commit brings two flow changes since run 05. The floorplan takes the
outline frozen at the RTL freeze instead of deriving it from the netlist, and
the tie cells are shared. ``repair_tie_fanout`` had given each tied pin a tie
cell of its own, 4,827 in all, nearly all of them on the reset pins of flops
without a reset. The slice stage now groups their loads in 40 um squares,
eight at most a tie cell, which leaves 905::

   tie cells 4818, shared to 905
   core 1905.60 x 1190.70 um (2268998 um2), utilization 52.8%
   die 1915.20 x 1205.82 um (2309386 um2)

The verdict::

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: 0 failed

``lock`` is not applicable in the clone, which has no locked copy beside it.
In the working tree ``signoff lock`` passes. ``record`` wrote its 18 figures
to ``runs/signoff.csv`` instead of comparing them.

Stages
------

Run time and peak memory of each stage, from the ``time`` line that the
Makefile prints:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - Synthesis
     - 45
     - 371
   * - Floorplan, scan flops, power grid
     - 10
     - 226
   * - Global placement
     - 46
     - 603
   * - Slices and shared tie cells
     - 51
     - 638
   * - Scan stitching
     - 23
     - 349
   * - Detailed placement
     - 71
     - 591
   * - Clock tree
     - 85
     - 533
   * - Global route and repair
     - 328
     - 1,106
   * - Detailed route, antenna repair and reroute
     - 1,741
     - 3,154
   * - GDS
     - 11
     - 676
   * - Views (LEF, two SPEF and Liberty, two SDC)
     - 141
     - 747
   * - Sign-off run
     - about 1,400
     -
   * - Own checks
     - about 170
     -

Detailed routing ended with 0 violations after 856 s. Repair then put 7
antenna diodes and 5 jumpers on the 7 nets that broke the rule, and the
reroute took the rest of the stage.

Figures beside run 05
---------------------

Slack is from ``report.json`` (5% OCV, propagated clocks, extracted
parasitics). Insertion delay and skew are over every sink of ``clk``, the
SRAMs included, from the project's clock report. TNS is 0.00 ns in every mode
and corner, because no endpoint has negative slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Setup, func, slow / typical / fast (ns)
     - +0.345 / +2.414 / +3.212
     - +0.253 / +2.432 / +3.220
   * - Setup, shift, slow / typical / fast (ns)
     - +13.498 / +16.112 / +17.575
     - +13.412 / +16.056 / +17.540
   * - Hold, func, slow / typical / fast (ns)
     - +0.226 / +0.136 / +0.087
     - +0.207 / +0.128 / +0.083
   * - Hold, shift, slow / typical / fast (ns)
     - +0.226 / +0.136 / +0.087
     - +0.207 / +0.128 / +0.083
   * - Global route overflow
     - 0
     - 0
   * - DRC markers (kit deck, main rules), router violations
     - 0, 0
     - 0, 0
   * - LVS, antenna nets
     - 12 of 12, 0
     - 12 of 12, 0
   * - Insertion delay, skew of ``clk`` (ns, slow)
     - 1.973, 0.438
     - 2.032, 0.419
   * - SRAM clock lead (ns, slow)
     - 0.238 to 0.345
     - 0.217 to 0.327
   * - Static IR drop, VDD / VSS
     - 0.107% / 0.062%
     - 0.080% / 0.073%
   * - Power in the workload (clock network)
     - 30.99 mW (15.37)
     - 31.27 mW (15.65)
   * - Placed cells
     - 41,692
     - 37,816
   * - Utilization (cells and macros in the core)
     - 57.1%
     - 55.9%
   * - Die area, goal at most 2,310,000 um2
     - 2,309,386 um2
     - 2,309,386 um2
   * - Mutants, all / control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The cells fall by 3,876, nearly all of them tie cells (4,818 before sharing,
905 after). The placement around the shared tie cells differs, so routing
and the tree differ too. The worst setup path moved from the lane array to
the power unit's pair queue (``u_power.take_pair[0]`` to
``u_power.queue[1][27]``, +0.253 ns), which is 0.09 ns less than run 05's
worst. The tree has 23 more buffers, which accounts for the 0.28 mW more in
the clock network. The worst drop on ``VDD`` is now at a trunk buffer near the
tail memory, and we did not look into why it fell.

Reports
-------

The cell table by class and stage (``cell_table.rst``), the ten worst func
endpoints of each path group, setup at the slow corner and hold at the fast
one (``endpoints_func_slow_setup.txt``, ``endpoints_func_fast_hold.txt``),
and the global-route congestion summary (``congestion.txt``) are in
``runs/06``. The layout picture is ``doc/images/layout.png``. All of them were
written by ``make reports`` from this run's databases.

The endpoint lists agree with sign-off on the worst paths: setup +0.253 ns at
``u_power.queue[1][27]`` and hold +0.083 ns at ``u_sb1.u_macro/A_DIN[57]``.
Global route used 49.7% of Metal2 and 47.9% of Metal3 with no overflow on any
layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          144034         71566           49.69%             0 /  0 /  0
   Metal3          257049        123233           47.94%             0 /  0 /  0
   Metal4          357928         48832           13.64%             0 /  0 /  0
   Metal5          433087         46872           10.82%             0 /  0 /  0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation (``tests/scan/run.sh``)
     - SCAN PASS, 8 chains of 530 flops on ``clk`` and 1 of 156 on
       ``ring_clk``
   * - Four-state simulation (``tests/fourstate/run.sh``)
     - FOURSTATE PASS, 266 records in 47,535 cycles
   * - Floorplan and scan targets (``check_floorplan.tcl``)
     - passed on ``6_final.odb``, utilization 55.9%
   * - Insertion delay and skew (``clock_report.tcl``)
     - PASS after the tree (2.344 ns, estimated wires) and after routing
       (2.032 ns, skew 0.419 ns)
   * - Bit slices (``slice_check.tcl``)
     - PASS after detailed placement and after routing, 1,048 registers,
       largest displacement 0.00 um

Not run in this run: the four mutant survivors' unit proofs, which came
later, and the kit's extra DRC rules.

Extra DRC rules
---------------

The whole run leaves the kit's extra rules out. We ran them apart on this
run's GDS while the sign-off went on, on one core, with
``signoff run signoff/mps_drc_extra.toml --only drc -j 1`` (the command that
``make drc-extra`` gives). The deck for the extra rules ran flat on one
thread from 07:13 and was stopped at its time-out, and the other two items
passed::

   ERROR drc          2 of 3 items passed, 13103 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL mps-drc-extra (not signed off): 0 passed; failed: drc

So the extra rules have no result on run 06. The configuration now doubles
the time-out (``patience = 6``), which has not been tried.
