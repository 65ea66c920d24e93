Runs 19 to 29: release 1.4, a new base with spare cells
========================================================

Release 1.4 is the next all-layer base of the block. Release 1.3's change
moves from patches into the sources, and spare cells are designed into the
floorplan and the flow (*Saltpeter-MPS specification*, section Spare cells),
so that the next fix can be made in the metal layers alone. This record
gives the fold, the development build and what its sign-off showed, run 21
(the first candidate, one ``make signoff`` in a clean clone of one commit,
whose own clock report failed at the tree stage), the fix of the tree's
balance, run 26 (the release, one ``make signoff`` in a clean clone of
``c5475a1``), the release run, the rebuild from the tag, the kit's extra DRC
rules on the layouts of 1.3 and 1.4, and the figures against release 1.3
(run 16).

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

Run 21: the first candidate from a clean clone
----------------------------------------------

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

The tree's balance
------------------

Run 21's tree stage failed the project's clock report by 4 ps, and a
release needs every own check to pass, so the tree was fixed before the
release.

*Cause, read from run 21's tree stage log.* The balance step brings the
middle of every branch of registers (midway between its earliest and latest
sink) to the latest branch before any pad, and the SRAMs to a fixed lead on
the registers' mean. Before the pads the latest branch was the report
queue's gate (``u_report.u_queue_gate``, 192 registers, behind
``clk_trunk_36``) at 2.559 ns, against 2.485 ns for 1.3's latest branch; its
chain is as long as in 1.3 (1,271 to 1,724 um in x), but the tree builder
gave it another leaf tree (four branches at the first level against eight).
The wide stripes of free-running registers spread over up to 0.25 ns (the
widest, ``clk_trunk_27``, 492 registers, 2.471 to 2.704 ns after the pads),
and the pads, which round to the nearest step, took their middles to about
2.59 ns, so that their latest sinks passed 2.7 ns. To see whether the spare
flops set the target, the tree stage was run on run 20's placed database
with the 56 spare flops' clocks disconnected: the latest branch was the
report queue's gate again at 2.559 ns, and the estimate 2.703 ns. The spare
flops are therefore not the cause, and they stay on the tree.

*Fix, in* ``c5475a1``. No pad may take a branch's latest sink past a
ceiling of 2.65 ns, the specification's 2.7 ns less 0.05 ns for the timing
repair and legalization that follow the balance
(``flow/scripts/cts.tcl``, section Balance). A branch wider than the rest
then ends with its middle a little earlier than the target, and the stage
notes each branch that the ceiling held. The tree stage alone, run at 4
threads on the placed database of run 25 (the same as run 21's), gave the
estimate ``PASS insertion delay of clk: 2.639 ns`` and ``PASS skew of clk:
0.353 ns``; the whole flow then ran in run 26. In run 26 the ceiling held
eight branches one pad short in the last round (``clk_trunk_11``, 27, 29,
30, 32, 33, 34, 35), the balance placed 152 pads against 161, and the
registers' mean in the tree stage's estimate came out at 2.545 ns against
2.595 ns.

This is the first attempt at the item, and it met the limit; no other fix
was tried.

Run 25: the first candidate rebuilt
-----------------------------------

A clean rebuild of the first candidate's documented commit ``91bba58``
(run 21's ``4610f0a`` with documents, report scripts, the ECO edit stage and the tighter
floorplan check of review row S2) had been started before and was cut off
with its machine. Run 25 repeated it on a new machine: a clean clone of
``91bba58`` into an empty folder, ``.ci/run`` with an empty home
folder (``CI PASS`` in 629 s), then ``make signoff THREADS=8`` (4,131 s).
It gave ``SIGNOFF PASS mps: 28 passed``, every recorded figure of run 21 in
``runs/signoff.csv`` (18 of 18, to the file's six digits), and the same own
checks as run 21, with the same miss (``FAIL insertion delay of clk: 2.704
ns``). Run 21's database is gone with the old machine, so its DEF was not
compared. Run 25's database was kept to read the paths against run 26's.

Run 26: release 1.4 from a clean clone
--------------------------------------

A clean clone of ``c5475a1`` into an empty folder, ``.ci/run`` with an
empty home folder (``CI PASS`` in 582 s), then ``make signoff THREADS=8``
in the same clone: 4,148 s (69 minutes). A first start of this run was
stopped by hand and the folder cleared, because the stopped script's CI was
still running in it and broke the second start's CI.

.. code-block:: text

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   OWN PASS tests/scan/run.sh .../build/flow/6_final.odb        (SCAN PASS, nine chains)
   OWN PASS tests/fourstate/run.sh
   OWN PASS make check-floorplan CHECK_INPUT=.../6_final.odb     (spares group included)
   PASS insertion delay of clk: 2.639 ns, at most 2.700 ns       (tree stage, estimate)
   PASS skew of clk: 0.353 ns, at most 0.600 ns
   PASS insertion delay of clk: 2.352 ns, at most 2.700 ns       (routed, extracted)
   PASS skew of clk: 0.452 ns, at most 0.600 ns
   OWN PASS make clock-report
   OWN PASS make slice-check
   OWN PASS make unit-cancel
   own checks: 0 failed

The run's ``--record`` rewrote ``runs/signoff.csv`` in the clone; that file
is the committed one. The cell table (``runs/26/cell_table.rst``), the worst
endpoints, the congestion summary, the power table
(``runs/26/power_release_1_4.rst``), the final clock report
(``runs/26/clock_report_final.txt``), the layout picture, the spare-cell
list (``doc/spare_cells.rst``, ``make spare-list RUN="run 26"``) and the
integration tables (``make integration-tables RUN="run 26"``) come from run
26's build; the last two ran in its clone after the run.

Pins and outline against release 1.3: release 1.3's abstract was not
rebuilt here (its database is gone with the old machine), so a clone of the
tag ``v1.3`` was built up to its power grid (``make pdn``, the stage after
which no stage of 1.2 or of 1.3's ECO moves a pin; the ECO's sign-off held
ports, pins and outline frozen), and ``write_abstract_lef`` wrote its
abstract. ``flow/compare_lef.py`` on that abstract and run 26's
``views/mps.lef``: ``compare_lef: same outline 1915.2 x 1205.82 um, 161
pins (159 signal) with the same shapes, and the same signal pin order on
every edge``. Run 26's ``mps.lef`` is byte for byte run 25's, and run 21's
``make compare-lef`` against run 16's released ``mps.lef`` had printed the
same line.

Against release 1.3
-------------------

Release 1.3's figures are those of its ECO sign-off in run 16; run 21, the
first candidate, is beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, run 16
     - First candidate, run 21
     - Release 1.4, run 26
   * - Setup, func, slow / typical / fast (ns)
     - +0.333 / +2.760 / +3.391
     - +0.283 / +2.603 / +3.300
     - +0.372 / +2.621 / +3.314
   * - Setup, shift, slow / typical / fast (ns)
     - +13.720 / +16.311 / +17.747
     - +13.343 / +16.081 / +17.584
     - +13.049 / +15.916 / +17.494
   * - Hold, func, slow / typical / fast (ns)
     - +0.304 / +0.166 / +0.084
     - +0.239 / +0.155 / +0.082
     - +0.252 / +0.163 / +0.055
   * - Hold, shift, slow / typical / fast (ns)
     - +0.304 / +0.166 / +0.084
     - +0.239 / +0.155 / +0.082
     - +0.252 / +0.163 / +0.055
   * - Placed cells
     - 37,568
     - 38,257 (37,589 without the 668 spare cells)
     - 38,242 (37,574 without the 668 spare cells)
   * - Logic cells (synthesis)
     - 30,309
     - 30,309
     - 30,309
   * - Utilization (cells and SRAMs over the core)
     - 54.9%
     - 55.3% (54.9% without the spare cells)
     - 55.2% (54.9% without the spare cells)
   * - Wire length
     - 2.183 m
     - 2.187 m
     - 2.186 m
   * - Power, workload, typical corner
     - 11.55 mW (clock 4.30)
     - 12.09 mW (clock 4.54)
     - 12.06 mW (clock 4.51; spare flops 0.28)
   * - Insertion delay, skew, clk, slow (routed)
     - 2.357 ns, 0.437 ns
     - 2.440 ns, 0.449 ns
     - 2.352 ns, 0.452 ns
   * - Tree-stage estimate, clk, slow
     - not read here
     - 2.704 ns (miss), 0.356 ns
     - 2.639 ns, 0.353 ns
   * - Register mean of clk, slow / fast
     - 2.220 / 0.932 ns (sign-off's clock arrival)
     - 2.283 / 0.960 ns (clock report, all sinks)
     - 2.239 / 0.940 ns (clock report, all sinks)
   * - SRAM clock lead, slow
     - 0.111 to 0.300 ns
     - 0.148 to 0.262 ns
     - 0.138 to 0.214 ns
   * - Static drop, VDD / VSS
     - 0.105% / 0.091%
     - 0.102% / 0.087%
     - 0.102% / 0.087%
   * - Chains on clk
     - 530 or 531, chain 6 540
     - 532 each
     - 532 each
   * - DRC, LVS, antennas
     - 0, 12 of 12, 0
     - 0, 12 of 12, 0
     - 0, 12 of 12, 0

Placed cells by class at route in run 26 (``runs/26/cell_table.rst``):
registers 4,412, clock gates 26, logic 21,897, inverters 3,974, tie cells
890, antenna cells 53, electrical repair 3,903, timing repair 63, hold
repair 636, port buffers 149, SRAM output buffers 36, clock tree 1,535 and
spare cells 668. Against run 21: 13 fewer hold repair cells, 9 fewer clock
tree cells (the pads that the ceiling left out), 9 more timing repair
cells, and one antenna cell and one electrical repair buffer fewer.

Margins lost by more than 0.05 ns against 1.3, read from the paths. The
release 1.3 side of each was read on run 16's database in the previous
analysis of run 21; run 26's and run 25's (the same layout as run 21's)
paths were read here from the sign-off run's own libraries, SPEF and SDC,
one corner at a time.

* Setup in shift, +13.720 to +13.049 ns at the slow corner (0.671 ns), and
  less at the others. The path is ``rst_n`` through the test bypass to
  ``u_power.prof_men[3]``, under its 20 ns maximum delay. Against 1.3 its
  buffer tree, built again by electrical repair on the new placement, has
  three more stages (run 21: 6.334 against 5.955 ns of arrival). Against
  run 21 the last NOR (``_69170_``) is ``sg13g2_nor2_1`` where run 21 had
  ``sg13g2_nor2_2``, and it drives 71.9 fF in 0.775 against 0.440 ns: the
  repair after the tree sized it differently, since nothing repairs this
  path, which has 13 ns to spare.
* Setup at the typical and fast corners, +2.760 to +2.621 and +3.391 to
  +3.314 ns. Both are ``rpt_ready`` into ``u_report.record_count[2]``. The
  input's logic is one level deeper in the new synthesis (1.3's netlist was
  1.2's with the ECO's gates; 1.4's is the folded RTL synthesized whole) and
  its first NAND drives 44.8 fF against 28.3 fF (run 21's reading: 1.446 ns
  of data path against 1.304 ns at the typical corner). Run 26's arrival is
  6.840 ns against run 25's 6.857 ns, with the same capture clock.
* Hold at the slow corner, +0.304 to +0.252 ns. The worst endpoint is
  ``u_sb0.u_macro/A_DIN[60]`` from ``u_capture.sb_din[60]``, which had
  +0.547 ns in 1.3. The tree balances every SRAM to a fixed lead on the
  registers' mean, so that the sample buffer's clock is later against its
  data register than in 1.3. In run 26 the memory's clock arrives at 2.207
  ns and the register's at 2.029 ns (early arrival at the slow corner), in
  run 25 at 2.204 and 2.013 ns.

Setup at the slow corner gained 0.039 ns against 1.3 and 0.089 ns against
run 21, on the same path (``u_power.take_pair[1]`` to ``u_power.queue``).
Hold at the fast corner fell by 0.029 ns against 1.3 and 0.027 ns against
run 21, less than 0.05 ns, but it is the smallest margin of the release:
the worst endpoint is now ``u_tail.u_macro/A_ADDR[3]`` from
``u_cancel.tail_addr[3]``. In run 26 the tail memory's clock has one pad
fewer (nine against ten, 0.917 against 0.957 ns at its pin) because the
registers' mean to which the SRAMs are led came out earlier, and hold repair
put one delay cell on the address where run 25 has two (1.266 against 1.502
ns of arrival); run 25's slack there is +0.256 ns. The flow repairs hold to
0.10 ns in its own estimate after the tree, and sign-off reads +0.055 ns on
the extracted layout.

Runs 22 to 24 and 27 to 29
--------------------------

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


Run 27: ``signoff run signoff/mps.toml --release -D
build=/var/cache/run26/mps/build/flow --out ... -j 8`` in the main checkout,
with run 26's recorded figures in ``runs/signoff.csv``: ``SIGNOFF PASS mps:
30 passed; not applicable: frozen, rebuilt, levels, faults``, with ``lock``
3 of 3 and ``record`` 20 of 20, in 1,549 s.

Run 28: a clone of the repository into an empty folder, ``git checkout
v1.4`` (``4b97200``), then the README's steps: ``.ci/run`` with an empty
home folder (``CI PASS`` in 707 s) and ``make signoff THREADS=8`` (3,949 s):
``SIGNOFF PASS mps: 28 passed``, own checks 0 failed, with the same clock
figures as run 26 (2.639 and 0.353 ns at the tree stage, 2.352 and 0.452 ns
routed). The run's ``--record`` left ``runs/signoff.csv`` unchanged, so every
recorded figure equals run 26's to the file's six digits. The routed DEF,
``mps.lef``, ``mps_slow.lib``, ``mps_fast.lib``, ``mps_func.sdc``,
``mps_shift.sdc`` and ``mps.v`` are byte for byte run 26's (sha256). The
GDS files have the same 6,009,509 records, and the 277 that differ are the
library's and the structures' header records, which hold the dates of
writing.

Run 29: the kit's extra DRC rules (``signoff run signoff/mps_drc_extra.toml
--only drc -j 4 -D build=...``, the command of ``make drc-extra``) on
release 1.4's GDS, run 26's ``6_final.gds`` copied with its database and
netlist to a folder of its own (the copy's sha256 is run 26's): ``PASS drc
3 of 3 items passed`` (862 rules; 0 items in each of the nine marker
databases; the GDS against the database: 0 shapes missing, 0 cells differ)
in 11,011 s. The SRAMs are black boxes to the deck, and density was not
checked. This replaces run 24, which had run the same rules on the first
candidate's layout.
