Runs 19 to 25: release 1.4, a new base with spare cells
========================================================

Release 1.4 is the next all-layer base of the block. Release 1.3's change
moves from patches into the sources, and spare cells are designed into the
floorplan and the flow (*Saltpeter-MPS specification*, section Spare cells),
so that the next fix can be made in the metal layers alone. This record
gives the fold, the development build and what its sign-off showed, run 21
(one ``make signoff`` in a clean clone of one commit), the release run, the
kit's extra DRC rules on the layouts of 1.3 and 1.4, and the figures against
release 1.3 (run 16).

The fold
--------

``eco/rtl.patch``, ``eco/model.patch`` and ``eco/cases.patch`` were applied
to ``rtl/``, ``model/`` and ``tests/cases/`` with ``patch -p1 --fuzz=0``, and
the bench and the cases of the locked set were copied from the lock
(``tb/mps_tb.sv`` with ``MaxSegments`` = 72 and the bench's own case folder
``tests/cases/``); ``signoff lock`` then gave ``LOCK PASS`` (0 of 99 locked
files missing or changed). Against the patched copy that 1.3's flow
synthesized, in run 16's clone of ``51190e3`` (whose sources are those of
the tag ``v1.3``: ``git diff --stat 51190e3 v1.3 -- rtl eco tb model tests
flow signoff Makefile design.json`` prints nothing):

.. code-block:: text

   $ diff -r rtl /var/cache/run16/mps/build/eco/src/rtl && echo RTL EQUAL
   RTL EQUAL
   $ diff -r model .../build/eco/src/model -x __pycache__ && echo MODEL EQUAL
   MODEL EQUAL
   $ diff -r tests/cases .../build/eco/src/tests/cases && echo CASES EQUAL
   CASES EQUAL
   $ diff tb/mps_tb.sv .../build/eco/src/tb/mps_tb.sv
   709c709
   <     directory = {"tests/cases/", test_name, "/"};
   ---
   >     directory = {"build/eco/src/tests/cases/", test_name, "/"};

The one line that differs in the bench is the copy's case folder, the hunk of
``eco/tb.patch`` that is not part of the sources. The cancel unit's bench
moved to ``tests/unit/`` (``make unit-cancel``); it printed ``CANCEL CLIP
PASS`` on ``rtl/`` and ``CANCEL CLIP FAIL`` (three errors) on the 8-bit
counter of ``tests/cases/unit/clip_count_8bit.patch``. ``eco-src`` now
rewrites the copy's case folder itself and stops if that line has changed.

Run 19: ``.ci/run`` on a clean clone of the fold commit ``64a3ad9`` with an
empty home folder: ``CI PASS`` in 704 s.

Spare cells: development build
------------------------------

Run 20 continued run 19's clone from placement with the spare stage
(``make signoff THREADS=8``, 4,382 s). What it showed:

* The first try of the stage left the spare flops' clock pins open: the
  stage tied only pins of the type SIGNAL, and a flop's ``CLK`` has the type
  CLOCK. The floorplan check skipped the same pins and passed; the tree
  stage's own guard (every spare flop on a leaf) stopped the build. Both the
  stage and the check now take CLOCK pins, and the check fails on that
  database (``FAIL spares: 112 problems in 668 spare cells:
  spare_g35_sdfrbpq_1_0/CLK is not connected; ...``).
* ``global_connect`` skips a cell that is marked ``dont_touch`` (ODB-0383),
  so the stage connects the supplies first and marks the cells after.
* Sign-off: 27 checks passed, ``structure`` failed on an ``[[allow]]``
  entry for the spare cells' constant outputs that matched nothing (the tool
  finds no constant output on an open pin). The entry was removed.
* Own checks: scan shift, four-state, floorplan, slice check and the cancel
  unit's bench passed. The floorplan check ran without its group ``spares``,
  because the Makefile's default list of groups, which overrides the
  script's, did not name it. Run on the final database by hand, the group
  failed: ``FAIL spares: 1 problems in 668 spare cells:
  spare_g31_sdfrbpq_1_0 is PLACED, not fixed``. The flop was FIRM in the
  tree stage's database and PLACED, at the same place and with the same
  connections, in the global route stage's, so a repair step there had
  changed its status. The flow now sets every spare cell FIRM again after
  each legalization, after the antenna repair and before the final
  database, with a note of how many it had to fix, and the Makefile's list
  names ``spares``. The clock report failed at the
  tree stage: ``FAIL insertion delay of clk: 2.704 ns, above 2.700 ns`` in
  the flow's estimate on the unrouted tree; the routed, extracted report
  gave 2.440 ns and 0.449 ns of skew (see below, Tree-stage estimate).

Run 21: release 1.4 from a clean clone
--------------------------------------

A clean clone of ``4610f0a`` into an empty folder, ``.ci/run`` with an empty
home folder (``CI PASS`` in 560 s), then ``make signoff THREADS=8`` in the
same clone: 4,132 s (69 minutes, peak 5.1 GB). Two earlier starts of this
run were stopped by hand: one on ``ab91228``, whose CI failed because the
case comparison did not leave out the new ``tests/cases/lef`` (fixed in
``ec82182``), and one on ``ec82182``, stopped in its placement once run 20's
database had shown the spare flop left PLACED.

.. code-block:: text

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   OWN PASS tests/scan/run.sh .../build/flow/6_final.odb        (SCAN PASS, nine chains)
   OWN PASS tests/fourstate/run.sh                               (FOURSTATE PASS)
   OWN PASS make check-floorplan CHECK_INPUT=.../6_final.odb     (spares group included)
   FAIL insertion delay of clk: 2.704 ns, above 2.700 ns         (tree stage, estimate)
   PASS insertion delay of clk: 2.440 ns, at most 2.700 ns       (routed, extracted)
   PASS skew of clk: 0.449 ns, at most 0.600 ns
   OWN FAIL make clock-report
   OWN PASS make slice-check                                     (1,048 registers, 0.00 um)
   OWN PASS make unit-cancel                                     (CANCEL CLIP PASS)
   own checks: 1 failed

The global route stage noted ``spare cells fixed in place again: 1``, the
same flop as in run 20, and the final stage 0. The routed DEF differs from
run 20's in that flop's status alone (``+ FIXED`` against ``+ PLACED``, same
place), and a KLayout ``LayoutDiff`` of the two GDS files found the geometry
identical. The floorplan check of commit ``524ae31`` (with the review's
tighter spare checks, row S2) passed on run 21's database, run by hand.
``make compare-lef OLD_LEF=`` run 16's ``build/eco/flow/views/mps.lef``
printed ``compare_lef: same outline 1915.2 x 1205.82 um, 161 pins (159
signal) with the same shapes, and the same signal pin order on every edge``.

The cell table (``runs/21/cell_table.rst``), the worst endpoints, the
congestion summary, the power table (``runs/21/power_release_1_4.rst``),
the final clock report (``runs/21/clock_report_final.txt``), the spare-cell
list (``doc/spare_cells.rst``) and the integration tables were written from
run 21's databases with the report scripts of ``524ae31``, which add the
utilization rows and the spare groups of the power table; the layout stages
did not run again.

Against release 1.3
-------------------

Release 1.3's figures are those of its ECO sign-off in run 16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run 16
     - Release 1.4, run 21
   * - Setup, func, slow / typical / fast (ns)
     - +0.333 / +2.760 / +3.391
     - +0.283 / +2.603 / +3.300
   * - Setup, shift, slow / typical / fast (ns)
     - +13.720 / +16.311 / +17.747
     - +13.343 / +16.081 / +17.584
   * - Hold, func, slow / typical / fast (ns)
     - +0.304 / +0.166 / +0.084
     - +0.239 / +0.155 / +0.082
   * - Hold, shift, slow / typical / fast (ns)
     - +0.304 / +0.166 / +0.084
     - +0.239 / +0.155 / +0.082
   * - Placed cells
     - 37,568
     - 38,257 (37,589 without the 668 spare cells)
   * - Logic cells (synthesis)
     - 30,309
     - 30,309
   * - Utilization (cells and SRAMs over the core)
     - 54.9%
     - 55.3% (54.9% without the spare cells)
   * - Wire length
     - 2.183 m
     - 2.187 m
   * - Power, workload, typical corner
     - 11.55 mW (clock 4.30, registers 4.98, logic 1.44, SRAMs 0.83)
     - 12.09 mW (clock 4.54, registers 5.25, logic 1.46, SRAMs 0.83)
   * - Spare flops' power
     - none
     - 0.28 mW (56 flops)
   * - Insertion delay, skew, clk, slow (routed)
     - 2.357 ns, 0.437 ns
     - 2.440 ns, 0.449 ns
   * - Register mean of clk, slow / fast
     - 2.220 / 0.932 ns (sign-off's clock arrival)
     - 2.284 / 0.960 ns
   * - SRAM clock lead, slow
     - 0.111 to 0.300 ns
     - 0.148 to 0.262 ns
   * - Static drop, VDD / VSS
     - 0.105% / 0.091%
     - 0.102% / 0.087%
   * - Chains on clk
     - 530 or 531, chain 6 540
     - 532 each
   * - DRC, LVS, antennas
     - 0, 12 of 12, 0
     - 0, 12 of 12, 0

Margins lost by more than 0.05 ns, read from the paths:

* Hold at the slow corner, +0.304 to +0.239 ns. The worst endpoint is now
  ``u_sb0.u_macro/A_DIN[60]`` from ``u_capture.sb_din[60]``, which had
  +0.547 ns in 1.3. The sample buffer's clock arrives 0.164 ns later
  (2.204 against 2.041 ns, late arrival at its pin), while its data
  register's clock arrives 0.034 ns earlier (2.225 against 2.259 ns). The
  tree balances every SRAM to a fixed lead on the registers' mean, and that
  mean came out later (below). The fast corner, where hold binds, moved by
  0.002 ns.
* Setup at the typical and fast corners, +2.760 to +2.603 and +3.391 to
  +3.300 ns. Both are ``rpt_ready`` into ``u_report.record_count[2]``. The
  input's logic is one level deeper in the new synthesis (1.3's netlist was
  1.2's with the ECO's gates; 1.4's is the folded RTL synthesized whole) and
  its first NAND drives 44.8 fF against 28.3 fF: the data path takes
  1.446 ns against 1.304 ns at the typical corner. The input delay counts
  from a reference register whose clock is 0.044 ns later, and the capture
  clock is 0.029 ns later.
* Setup at the slow corner, +0.333 to +0.283 ns (0.050 ns). The worst path
  stays in ``u_power.take_pair[1]`` to ``u_power.queue``, now to bit 47 of
  entry 2; both clocks arrive about 0.15 ns later than in 1.3.
* Setup in shift, +13.720 to +13.343 ns at the slow corner, and less at the
  others. The path is ``rst_n`` through the test bypass to
  ``u_power.prof_men``; its buffer tree, built again by electrical repair
  on the new placement, has three more stages (6.334 against 5.955 ns).

Tree-stage estimate
-------------------

The later register mean comes from the balance step of the tree stage. Before
the pads, the latest branch was the report queue's gate
(``u_report.u_queue_gate``, 192 registers, behind ``clk_trunk_36``) at
2.559 ns, against 2.485 ns for 1.3's latest branch; its chain is as long as
in 1.3 (1,271 to 1,724 um in x), but the tree builder gave it another leaf
tree (four branches at the first level against eight). The balance brings
every branch's midpoint to that branch, so the register mean rose from
2.526 to 2.595 ns in the tree stage's estimate, and the widest branch
(``clk_trunk_27``, 492 registers, 2.471 to 2.704 ns) ends 4 ps above the
limit. The stripes of free-running registers carry the spare flops (190 and
183 sinks against 163 and 160) and came out about 0.05 ns later before the
pads. To see whether they set the target, the tree stage was run on run
20's placed database with the 56 spare flops' clocks disconnected: the
latest branch was the report queue's gate again at 2.559 ns, and the
estimate 2.703 ns. The spare flops are therefore not the cause, and they
stay on the tree. No fix of the balance was tried in this release; the
routed, extracted figures are 2.440 ns and 0.449 ns.

Runs 22 to 25
-------------

Run 22: ``signoff run signoff/mps.toml --release -D
build=/var/cache/run21/mps/build/flow`` in the main checkout, with run 21's
recorded figures in ``runs/signoff.csv`` (the rows of 1.3's ECO sign-off
removed, since its configuration has left main): ``SIGNOFF PASS mps: 30
passed; not applicable: frozen, rebuilt, levels, faults``, with ``lock`` 3
of 3 and ``record`` 20 of 20, in 1,292 s.

Run 23: the kit's extra DRC rules (``signoff/mps_drc_extra.toml --only
drc``, the command of ``make eco-drc-extra`` at ``v1.3``) on release 1.3's
GDS, built by run 16's clone of ``51190e3``, at 4 threads: ``PASS drc 3 of
3 items passed`` (862 rules, 0 markers; the GDS against the database: 0
shapes missing, 0 cells differ) in 11,031 s. The previous session's run of
the same command on development build 4's GDS, whose DEF is run 16's byte
for byte, had also ended with ``PASS drc`` (11,747 s).

Run 24: the same command on release 1.4's GDS, at 3 threads, on run 20's
GDS (copied with its database, DEF and netlists to a folder of its own),
whose geometry a KLayout ``LayoutDiff`` found identical to run 21's: ``PASS
drc 3 of 3 items passed`` (862 rules, 0 markers; 0 shapes missing, 0 cells
differ) in 10,124 s. The SRAMs are black boxes to the deck, and density was
not checked.

