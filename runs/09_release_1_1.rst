Run 09: release 1.1, clock power
================================

Release 1.0 drew 31.27 mW in the sustained workload at the typical corner,
and half of it went into the clock network. For release 1.1 we gated the
register groups that load in few cycles and sized the clock tree to its
loads, with the outline, the clock and every 1.0 target unchanged. This
record gives the measurements that decided the change, the scratch runs that
judged it, and run 09, one ``make signoff`` in a clean clone of the release
commit.

Release 1.0 measured
--------------------

We cloned the release commit ``e5eeb73`` into an empty folder, ran
``make route THREADS=6`` and then ``signoff run signoff/mps.toml --only
power`` on the routed database. The power figures equal run 06's
(``power_mw`` 31.269, ``clock_power_mw`` 15.650). ``flow/power_table.py``
summed the report's ``power/instances.tsv`` by register group, and the tree's
buffers by level and cell (``runs/09/power_release_1_0.rst``):

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
   * - Flip-flops of the four code generators
     - 1,004
     - 4.49
   * - Flip-flops of the lane array (gated)
     - 995
     - 2.49
   * - Flip-flops of ``u_report``, ``u_capture``, ``u_seq``
     - 796
     - 3.67
   * - Flip-flops of the SRAM read registers
     - 240
     - 1.18
   * - Flip-flops of ``u_ring``
     - 235
     - 0.56
   * - Flip-flops of ``u_power``, ``u_cancel``, ``u_regs``, ``u_replay``
       (gated)
     - 1,122
     - 0.89
   * - Clock tree, ``clk`` (buffers and the tree builder's dummy loads)
     - 1,080
     - 15.42
   * - Clock tree, ``ring_clk``
     - 45
     - 0.21
   * - Clock gates
     - 6
     - 0.02
   * - SRAM macros
     - 7
     - 0.83
   * - All other logic and buffers
     - 293,475
     - 1.51
   * - Total
     -
     - 31.27

Of the tree's 15.42 mW, 12.28 mW is in its last three levels (levels 12 to
14), which hold 763 ``sg13g2_buf_16``.

``make activity`` ran the workload on the 1.0 RTL in Verilator with a VCD of
the whole design and counted, for each register group, the ``clk`` cycles in
which any of its flops takes a new value (``runs/09/activity_release_1_0.rst``,
424,134 cycles). A group whose value does not change still loads when it is
clocked, so these are lower bounds of the load enables:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Cycles with a new value
   * - Code generators (state 4 x 67, capture sets 4 x 182)
     - 1,004
     - 3.02% (capture sets 0.00%)
   * - Lane array
     - 995
     - 31.39%
   * - ``u_report``, ``u_capture``, ``u_seq``
     - 794
     - 35.80%, of which the record queue (192) 0.01%, the event queue
       entries (132) 0.00%, the sample buffer write data (128) 0.45%, the
       sample port register (64) 3.02%, the report port data (48) 0.01%
   * - SRAM read registers
     - 272 in the RTL, 240 after synthesis
     - ``u_sb0`` 31.39%, ``u_sb1`` 0.00%, the profiles 0.30% to 0.60%,
       the tail 0.57%
   * - Ring node and crossing
     - 283
     - 2.12%, the crossing's request and answer registers (89) 0.06% or
       less
   * - ``u_power``, ``u_cancel``, ``u_regs``, ``u_replay``
     - 1,218
     - 32.76%

The code generators, the port, queue and write-data registers, the SRAM read
registers and the crossing's registers were clocked in every cycle but load
in at most 3% of them, and each group has 16 flops or more. Those are the
groups that we gated. The lane array, the replay generator and ``u_sb0``'s
read register load in about a third of the cycles, and the first two were
already gated. The remaining ungated registers of ``u_capture`` and
``u_seq`` (counters, flags, strobes, about 370 flops) change in most cycles.

What changed
------------

The RTL gets 20 more gates through ``mps_clock_gate``, listed with their
enables in the specification, section Clocks and resets. The tree keeps its
hand-placed trunk but takes two spine levels instead of three, feeds every
gate from the hub through feeder buffers, and sizes every leaf buffer, and
every buffer of the free-running stripe and ring trees, to the smallest that
holds 0.12 ns of slew at the slow corner (specification, section Clock tree).
The review of the gating is rows G1 to G13 of the design review.

Judging the tree on a scratch build
-----------------------------------

Each attempt ran ``make cts`` on a scratch build of the gated RTL, and we
read the clock power from OpenROAD's ``report_power`` at the typical corner
with the tree's nets at the gates' measured activity. On 1.0's tree the
same estimate read 15.9 mW, against sign-off's 15.65. Latencies are the
flow's own at the slow corner with placement parasitics, which read about
0.3 ns above the extracted routed design (1.0: 2.344 ns at the tree stage,
2.032 ns routed).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Tree
     - Clock (mW)
     - Latest branch before pads (ns)
     - Outcome
   * - Tree builder with ``sg13g2_buf_4`` levels and ``sg13g2_buf_2``
       clusters, gates from the first spine level with room
     - 4.84
     - register mean 2.96, maximum 3.18
     - insertion above 2.7 ns, and the tree builder left nets of up to 32
       sinks
   * - The same with ``sg13g2_buf_8`` levels
     - not read
     - maximum 2.88
     - insertion; the stage also stopped in a report
   * - Largest gates at the hub, ``sg13g2_buf_4`` leaves, nets above the
       fanout limit split by position
     - not read
     - 2.59 (the stripes)
     - insertion
   * - Tree builder's own buffers, every tree buffer then sized to 0.16 ns
       of slew
     - not read
     - 2.92
     - the sized inner levels are too slow
   * - Own fanout-8 clustering in place of the tree builder
     - not read
     - 3.29
     - clusters too long
   * - Tree builder's buffers, only the leaves sized to 0.16 ns
     - not read
     - 2.64 (the stripes)
     - insertion
   * - The same at 0.12 ns, two spine levels, gates through hub feeders
     - 5.63
     - 2.39, maximum 2.60
     - power goal met by 6%, too close
   * - The same, with ``sg13g2_buf_8`` chains, ``sg13g2_buf_2`` pads and
       the stripe and ring trees sized too
     - 4.36 (buffers)
     - 2.48, maximum 2.71
     - kept

The kept tree was then routed on the scratch build, and a whole sign-off run
on it (without ``--record``) passed every check but ``record``, which compared
the new power with 1.0's recorded 31.27 mW: power 11.58 mW, setup +0.276 ns,
hold +0.055 ns, insertion 2.341 ns and skew 0.414 ns, DRC and LVS clean. Run 09
then rebuilt that commit from a clean clone.

Run 09
------

We cloned commit ``472397d`` into an empty folder and ran one
``make signoff THREADS=8`` in it with an empty ``HOME``. It ran synthesis,
every layout stage to GDS, the hand-off views, the reports, the whole
sign-off run with ``--record``, the power table and the project's own
checks, with no step by hand. The command took 4,154 s (69.2 minutes) and
peaked at 5.3 GB. An earlier clean run of ``1fcf673`` stopped at the cell
table, whose classifier did not know the tree stage's ``clk_leaf_*`` buffers,
and ``472397d`` adds them. The verdict::

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: 0 failed

``lock`` is not applicable in the clone, which has no locked copy beside it;
in the working tree ``signoff lock`` passes. ``record`` wrote run 09's figures
to ``runs/signoff.csv``, which is committed, in place of run 06's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (MB)
   * - Synthesis
     - 50
     - 368
   * - Floorplan, scan flops, power grid
     - 14
     - 229
   * - Global placement
     - 56
     - 611
   * - Slices and shared tie cells
     - 59
     - 640
   * - Scan stitching
     - 16
     - 352
   * - Detailed placement
     - 57
     - 597
   * - Clock tree
     - 127
     - 548
   * - Global route and repair
     - 426
     - 1,134
   * - Detailed route, antenna repair and reroute
     - 1,387
     - 3,060
   * - GDS
     - 14
     - 695
   * - Views (LEF, two SPEF and Liberty, two SDC)
     - 160
     - 768
   * - Sign-off run
     - about 1,500
     -

Figures beside run 06
~~~~~~~~~~~~~~~~~~~~~

Slack is from ``report.json``. Insertion delay, skew and the SRAMs' lead are
from the project's clock report, over every sink of ``clk``. TNS is 0.00 ns
in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (1.0)
     - Run 09 (1.1)
   * - Setup, func, slow / typical / fast (ns)
     - +0.253 / +2.432 / +3.220
     - +0.276 / +2.784 / +3.403
   * - Setup, shift, slow / typical / fast (ns)
     - +13.412 / +16.056 / +17.540
     - +14.158 / +16.558 / +17.885
   * - Hold, func, slow / typical / fast (ns)
     - +0.207 / +0.128 / +0.083
     - +0.252 / +0.151 / +0.055
   * - Hold, shift, slow / typical / fast (ns)
     - +0.207 / +0.128 / +0.083
     - +0.252 / +0.151 / +0.055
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
     - 2.032, 0.419
     - 2.341, 0.414
   * - SRAM clock lead (ns, slow)
     - 0.217 to 0.327
     - 0.127 to 0.286
   * - Static IR drop, VDD / VSS
     - 0.080% / 0.073%
     - 0.098% / 0.087%
   * - Power in the workload, typical corner
     - 31.27 mW
     - 11.58 mW
   * - Clock / sequential / combinational / macro power (mW)
     - 15.65 / 13.28 / 1.51 / 0.83
     - 4.31 / 4.97 / 1.46 / 0.83
   * - Placed cells (clock tree, hold repair)
     - 37,816 (1,125, 850)
     - 38,283 (1,609, 1,439)
   * - Utilization (cells and macros in the core)
     - 55.9%
     - 55.4%
   * - Die area, goal at most 2,310,000 um2
     - 2,309,386 um2
     - 2,309,386 um2
   * - Mutants, all / control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Cycle figures (user, window, pass)
     - 8,320, 33,284, 263
     - 8,320, 33,284, 263

The worst setup path is again in the lane array
(``u_lane_array.g_lane[2].u_lane.sum_i0[16]``, +0.276 ns), and the worst
hold is the tail memory's data input ``u_tail.u_macro/A_DIN[12]`` at the
fast corner (+0.055 ns), against 1.0's +0.083 ns at ``u_sb1``. The
insertion delay rises by 0.31 ns, because the gated registers sit one gate
and one leaf tree below the hub feeders, and every branch is padded to the
latest. With the whole tree later, hold repair added 589 more delay cells.
The SRAMs are still balanced to 0.25 ns ahead of the registers' mean at the
tree stage, but after routing their lead spreads from 0.127 to 0.286 ns. The
read paths keep their margin (section SRAM read of the specification), but a
smaller lead helps the macros' input hold less, and the worst hold is at the
tail memory, whose lead is the smallest. The worst static drop on
``VDD`` sits at the tree's hub buffer (``clk_trunk_4``, 1.18 mV), which now
drives the two spine branches and four feeders. We did not look further into
why the drop rose by 0.2 mV at lower power.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

From ``runs/09/power_release_1_0.rst`` and ``runs/09/power_release_1_1.rst``,
both written by ``flow/power_table.py`` from the sign-off's power report:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (mW)
     - 1.1 (mW)
   * - Flip-flops of the code generators
     - 4.49
     - 0.22
   * - Flip-flops of the lane array
     - 2.49
     - 2.47
   * - Flip-flops of ``u_report``, ``u_capture``, ``u_seq``
     - 3.67
     - 0.96
   * - Flip-flops of the SRAM read registers (with 1.1's read strobes)
     - 1.18
     - 0.20
   * - Flip-flops of ``u_ring``
     - 0.56
     - 0.23
   * - Flip-flops of ``u_power``, ``u_cancel``, ``u_regs``, ``u_replay``
     - 0.89
     - 0.87
   * - Clock tree, ``clk`` (buffers and dummy loads)
     - 15.42 (1,080 cells)
     - 4.20 (1,564 cells)
   * - Clock tree, ``ring_clk``
     - 0.21
     - 0.06
   * - Clock gates
     - 0.02 (6)
     - 0.05 (26)
   * - SRAM macros
     - 0.83
     - 0.83
   * - All other logic and buffers
     - 1.51
     - 1.46
   * - Total
     - 31.27
     - 11.58

The tree has more cells than before (1,564 against 1,080 on ``clk``) but
smaller ones: 362 ``sg13g2_buf_16``, 106 ``sg13g2_buf_8``, 404
``sg13g2_buf_4`` and 462 ``sg13g2_buf_2``, with 230 of the tree builder's
dummy-load inverters, against 940 ``sg13g2_buf_16`` before. Most of its
buffers sit behind a gate that is open in 3% of the cycles or less. The
levels and cells of both trees, with their power, are the second tables of
the two files. The gated lane array, replay generator and ``u_sb0`` read
register are unchanged at about a third of the cycles, and with the stripes'
370 free-running registers they now carry most of what is left.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation (``tests/scan/run.sh``)
     - SCAN PASS, 8 chains of 530 or 531 flops on ``clk`` and 1 of 156 on
       ``ring_clk``, every gated register shifted through its gate's test
       enable
   * - Four-state simulation (``tests/fourstate/run.sh``)
     - FOURSTATE PASS
   * - Floorplan and scan targets (``check_floorplan.tcl``)
     - passed on ``6_final.odb``
   * - Insertion delay and skew (``clock_report.tcl``)
     - PASS after the tree and after routing (2.341 ns, skew 0.414 ns)
   * - Bit slices (``slice_check.tcl``)
     - PASS after detailed placement and after routing, 1,048 registers,
       largest displacement 0.00 um

The reports of ``make reports`` from this run are in ``runs/09``: the cell
table by class and stage, the ten worst func endpoints of each path group
(setup at the slow corner, hold at the fast one) and the global-route
congestion summary (Metal2 48.95%, Metal3 47.86%, no overflow). The layout
picture is ``doc/images/layout.png``.

Hold repair cells by end pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release, ``flow/scripts/hold_cells.tcl`` (``make hold-cells``)
was run on run 09's ``6_final.odb`` in its clone, with the flow's port,
wire, length and slew buffers looked through. Its table is
``runs/09/hold_cells.rst``. Of the 1,439 hold repair cells (1,438
``sg13g2_dlygate4sd3_1``), 912 lie on 898 scan-in paths from one flop's
``Q`` to the next flop's ``SCD``, and every one of those 898 pairs has its
two flops on different leaf clock nets. The chains are stitched by position
before the tree is built (``flow/scripts/scan_stitch.tcl``), so a chain runs
through the interleaved code generators and other gated groups, whose leaves
differ in arrival by up to the skew (0.414 ns). The SRAM inputs take 323
ends (240 of them data inputs), the input ports 81 and the output ports 42.
A cell that serves several ends counts for each, so the column of cells sums
above 1,439.

This is the area named in the open points. Stitching each chain along the
leaves of the built tree, so that a scan-in path stays on one leaf net where
it can, would take most of the 912 cells away. That is not tried; it
changes the layout and needs a new release and sign-off run. The script
stops with an error on a database without hold cells (tried on run 09's
``3_4_place_detail.odb``).

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-extra THREADS=4`` in run 09's clone ran
``signoff run signoff/mps_drc_extra.toml --only drc -j 4`` on run 09's GDS,
from 15:48. The command splits the kit's extra-rule deck into six parts and
runs four side by side, each on one thread. By 17:50 these had finished,
each with 0 markers (``*.lyrdb`` with no item):

.. list-table::
   :header-rows: 1

   * - Part
     - Markers
   * - Front-end, back-end and well checks
     - 0, 0, 0
   * - Extra rules, parts 0, 1, 2, 3 and 5 (part 0 took 6,153 s, the others
       576 to 1,139 s)
     - 0
   * - Extra rules, part 4: the latch-up rules LU.c and LU.c1
     - not finished

Part 4 had not finished at 18:10, and the command's verdict on run 09's
GDS is not known. The same command on the scratch build's GDS, from the same
RTL and flow, finished with ``PASS drc 3 of 3 items passed, 10534 s`` and 0
markers in every part, part 4 (LU.c and LU.c1, 0 errors each) after
9,855 s. The configuration allows the deck six hours (``patience = 6``).
The extra rules on the release GDS itself were therefore left open at first.

A second run on the same file (run 09's ``6_final.gds``, SHA-256
``52c044d1...d06057``, written at 15:47 of run 09) ran the command of
``make drc-extra THREADS=4`` with an output folder of its own,
``signoff run signoff/mps_drc_extra.toml --only drc -j 4``, from 18:31 of
the following day, beside the other runs of that day. It
finished after 10,112 s (peak 3.1 GB)::

   PASS  drc          3 of 3 items passed, 10109 s

Every part's report holds no marker:

.. list-table::
   :header-rows: 1

   * - Part
     - Markers
     - Time
   * - Front-end, back-end and well checks
     - 0, 0, 0
     - 389 s, 362 s, 406 s
   * - Extra rules, parts 1, 2, 3 and 5
     - 0
     - 1,034 s, 1,072 s, 975 s, 592 s
   * - Extra rules, part 0
     - 0
     - 5,917 s
   * - Extra rules, part 4: the latch-up rules LU.c and LU.c1
     - 0 (0 errors each)
     - 9,493 s

Parts ran four at a time, each on one thread, from 18:41:44; the times are
from each part's first log line to its report.

The command notes that the SRAM macros are black boxes whose inside it does
not check (the kit's own layouts), and that density was not checked. Release
1.1's GDS passes the kit's extra DRC rules.
