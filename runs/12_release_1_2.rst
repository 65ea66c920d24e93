Run 12: release 1.2, scan chains by clock gate
==============================================

Release 1.1 placed 38,283 cells, of which 1,439 were hold repair delay
cells. Release 1.2 changes one thing in the flow: within each scan chain,
the flops behind one clock gate follow each other. The RTL, the bench, the
constraints, the outline and the clock tree script are the same as 1.1's.
This record gives the cause that was found, the scratch run that judged the
change, and run 12, one ``make signoff`` in a clean clone of the release
commit ``c8b35a8``.

The cause
---------

``flow/scripts/hold_cells.tcl`` (``make hold-cells``) lists the hold
repair cells of a database by the pin that each chain of them ends on. On
run 09's ``6_final.odb`` (``runs/09/hold_cells.rst``), 912 of the 1,439
cells lay on 898 scan-in paths from one flop's ``Q`` to the next flop's
``SCD``, and each of those 898 pairs had its two flops on different leaf
clock nets. A second query on the same database, by the clock gate above
each flop, found that 876 of the 898 pairs crossed from one gate's branch
to another's or to the free-running tree, and 22 stayed under one gate. In
all, 1,339 of the 4,394 scan-in paths crossed gates, and only 22 of the
3,055 that stayed under one gate needed a delay cell. 1.1's stitching
(``flow/scripts/scan_stitch.tcl``) ordered each band's flops by position
alone, so a chain ran through the interleaved code generators and the other
gated groups, whose branches differ in arrival by up to the skew.

The change
----------

``scan_stitch.tcl`` still cuts the flops of ``clk`` into eight bands from
south to north and keeps ``ring_clk`` in a chain of its own. Within a band
it now groups the flops by the clock gate above them (or the clock port
for free-running flops), orders the groups from west to east by their mean
position, and runs the 40 um column serpentine within each group, every
other group from east to west so that one group ends near where the next
begins. The chain lengths (530 or 531 on ``clk``, 156 on ``ring_clk``) and
the rule that no chain ends on a synchronizer's first stage are unchanged.

Judging it on a scratch build
-----------------------------

We copied run 09's build into a scratch folder, applied the change and ran
``make global_route THREADS=4`` from the scan stitching stage on, then
``make detail_route THREADS=8`` and
``signoff run signoff/mps.toml --only timing,power`` and
``--only crossings,structure,placement,routing,antenna`` on its own
folders, and the scan shift simulation on its database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 09 (1.1)
     - Scratch build
   * - Hold cells added at the tree stage (margin 0.10 ns)
     - 871 for 788 endpoints
     - 533 for 413 endpoints
   * - Hold cells added at global route (margin 0.15 ns)
     - 568 for 573 endpoints
     - 107 for 109 endpoints, stopped (RSZ-0064)
   * - Global route: setup slow, hold fast (ns)
     - +0.058, +0.129
     - +0.056, +0.091
   * - Global route: Metal2, Metal3 usage, overflow
     - 48.95%, 47.86%, 0
     - 49.32%, 48.82%, 0

At global route the repair found 109 endpoints under its 0.15 ns margin.
Its log's table shows no buffers added, but the databases count 533 hold
cells after the tree stage and 640 after global route, so it added 107. Its
worst endpoint, ``u_prof1.u_macro/A_WEN`` at +0.084 ns, could not be
mended within the setup margin, and the repair ended with RSZ-0064 (unable
to repair all hold checks within margin). We routed anyway, since every
other endpoint stood at +0.14 ns or more in the stage's report. The routed scratch build gave ``PASS`` in every item that was run:
setup +0.333 ns and hold +0.080 ns, 11.54 mW, crossings 8 of 8, routing 6 of
6, and ``SCAN PASS`` through all nine chains. Its routed DEF turned out byte
for byte the same as run 12's, although its placement and global route ran
at four threads.

Run 12
------

We cloned commit ``c8b35a8`` into an empty folder and ran one
``make signoff THREADS=8`` in it. The command took 3,587 s (59.8 minutes)
and peaked at 5.1 GB. The verdict::

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: 0 failed

``lock`` is not applicable in the clone, which has no locked copy beside it;
``record`` wrote run 12's figures to ``runs/signoff.csv``, which is committed
in place of run 09's. Run 13 (``runs/13_release_run.rst``) judges both on
this database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - Synthesis
     - 36
     - 368
   * - Floorplan, scan flops, power grid
     - 9
     - 229
   * - Global placement
     - 39
     - 611
   * - Slices and shared tie cells
     - 48
     - 645
   * - Scan stitching
     - 17
     - 352
   * - Detailed placement
     - 49
     - 597
   * - Clock tree
     - 110
     - 549
   * - Global route and repair
     - 341
     - 1,130
   * - Detailed route, antenna repair and reroute
     - 1,329
     - 3,101
   * - GDS
     - 14
     - 695
   * - Views (LEF, two SPEF and Liberty, two SDC)
     - 135
     - 767
   * - Sign-off run (its longest item, ``drc``)
     - 1,109
     -

Figures beside run 09
~~~~~~~~~~~~~~~~~~~~~

Slack, power, cells and drop are from ``report.json``; insertion delay, skew
and the SRAMs' lead from the project's clock report over every sink of
``clk``. TNS is 0.00 ns in every mode and corner. Of the 97 figures in
``report.json``, the bench, cycle, die and core area, mutant and coverage
figures are equal; the ones that moved are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (1.1)
     - Run 12 (1.2)
   * - Setup, func, slow / typical / fast (ns)
     - +0.276 / +2.784 / +3.403
     - +0.333 / +2.768 / +3.395
   * - Setup, shift, slow / typical / fast (ns)
     - +14.158 / +16.558 / +17.885
     - +13.720 / +16.310 / +17.747
   * - Hold, func, slow / typical / fast (ns)
     - +0.252 / +0.151 / +0.055
     - +0.304 / +0.166 / +0.080
   * - Hold, shift, slow / typical / fast (ns)
     - +0.252 / +0.151 / +0.055
     - +0.304 / +0.166 / +0.080
   * - Placed cells (hold repair, clock tree)
     - 38,283 (1,439, 1,609)
     - 37,499 (640, 1,586)
   * - Cell area (um2), utilization
     - 609,874, 55.4%
     - 597,016, 54.8%
   * - Wire length (m), vias
     - 2.123, 261,309
     - 2.168, 259,637
   * - Global route usage, Metal2 / Metal3
     - 48.95% / 47.86%
     - 49.32% / 48.82%
   * - Insertion delay, skew of ``clk`` (ns, slow, clock report)
     - 2.341, 0.414
     - 2.357, 0.439
   * - SRAM clock lead (ns, slow)
     - 0.127 to 0.286
     - 0.110 to 0.299
   * - Power in the workload, typical corner (mW)
     - 11.58
     - 11.54
   * - Clock / sequential / combinational / macro power (mW)
     - 4.31 / 4.97 / 1.46 / 0.83
     - 4.29 / 4.98 / 1.44 / 0.83
   * - Static IR drop, VDD
     - 0.098% (1.18 mV)
     - 0.105% (1.26 mV)
   * - DRC markers (kit deck, main rules), LVS, antenna nets
     - 0, 12 of 12, 0
     - 0, 12 of 12, 0
   * - Cycle figures (user, window, pass); mutants
     - 8,320, 33,284, 263; 29 of 30, 17 of 20
     - 8,320, 33,284, 263; 29 of 30, 17 of 20

The hold repair cells fall from 1,439 to 640 (``runs/12/hold_cells.rst``):
the scan-in paths between leaf nets take 76 cells instead of 912, and the
SRAM inputs, ports and data inputs keep about what they had. The worst
setup endpoint is now ``u_power.queue[2][13]`` (+0.333 ns), and the worst
hold is ``u_prof1.u_macro/A_WEN`` at the fast corner (+0.080 ns), the
endpoint that the global-route repair could not mend; the next are
``u_prof1`` address bit 4 (+0.082 ns) and a code generator's scan input
(+0.084 ns). The scan wires are longer: wire length rises by 2.1% and shift
setup slack falls by 0.44 ns at the slow corner, with 13.7 ns to spare. The
tree's skew over all sinks rises from 0.414 to 0.439 ns (limit 0.6 ns); the
tree script is unchanged, and the tree was built over a different
placement. We did not look into why the static drop rose by 0.08 mV.

The other reports of run 12 are in ``runs/12``: the cell table, the ten
worst endpoints of each func path group, the congestion summary and the
power table (``power_release_1_2.rst``). The layout picture
``doc/images/layout.png`` is run 12's.

Electrical repair buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

After the release run, ``flow/scripts/repair_buffers.tcl``
(``make repair-buffers``) was run on run 12's ``6_final.odb``; its table is
``runs/12/repair_buffers.rst``. Of the 3,899 electrical repair buffers,
3,030 were added for fanout (2,933 ``sg13g2_buf_1``), 687 carry the
resizer's ``wire`` prefix, 133 were added for maximum wire length and 49
for load slew. Traced back through other repair buffers, 843 serve
an input port, 832 of them ``scan_en``, which drives the scan enable of all
4,403 scan flops and the test enable of the 26 clock gates under the kit's
fanout limit of 8; 1,047 serve flops and the rest logic cells. These are
now the largest part of the cells that the layout adds. The script stops
with an error on a database without such buffers (tried on run 12's
``2_3_pdn.odb``).

Own checks
~~~~~~~~~~

On run 12's database, in the same command: scan shift simulation
``SCAN PASS`` through all nine chains (4,403 flops), four-state simulation
``FOURSTATE PASS``, floorplan and scan targets passed (utilization 54.8% of
the core, every macro and keep-out as frozen), insertion delay 2.357 ns and
skew 0.439 ns (``PASS``), slice check ``PASS`` after placement and after
routing (1,048 registers, 0.00 um).

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

In run 12's clone we ran the command of ``make drc-extra THREADS=4``,
``signoff run signoff/mps_drc_extra.toml --only drc -j 4``, on run 12's
GDS (SHA-256 ``892002b2...20709``) from 20:23, beside the other runs of
the day. It finished after 10,626 s (peak 3.2 GB)::

   PASS  drc          3 of 3 items passed, 10622 s

Every part's report holds no marker. Parts ran four at a time, each on one
thread; the times are from each part's first log line to its report.

.. list-table::
   :header-rows: 1

   * - Part
     - Markers
     - Time
   * - Front-end, back-end and well checks
     - 0, 0, 0
     - 449 s, 436 s, 410 s
   * - Extra rules, parts 1, 2, 3 and 5
     - 0
     - 992 s, 1,104 s, 956 s, 573 s
   * - Extra rules, part 0
     - 0
     - 6,148 s
   * - Extra rules, part 4: the latch-up rules LU.c and LU.c1
     - 0 (0 errors each)
     - 10,043 s

The command notes that the SRAM macros are black boxes whose inside it does
not check (the kit's own layouts), and that density was not checked. Run 14
rebuilt the same routed DEF from the tag, so its GDS has the same layout.
