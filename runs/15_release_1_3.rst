Runs 15 to 17: release 1.3, the clipped count by an ECO
=======================================================

Release 1.3 adds the clipped-hypothesis count to the search end record
(*Saltpeter-MPS interface*, section Report records). It is built as a
functional ECO on release 1.2's routed database: the RTL, the bench, the
cases, the model and the flow stages of 1.2 are unchanged, the changes to
them are patches in ``eco/``, and ``flow/eco.mk`` applies them to a copy,
synthesizes the patched RTL with 1.2's settings and runs two scripted stages
on 1.2's ``6_final.odb``. This record gives how the changed logic was found,
the development builds and what each one's sign-off showed, run 15 (CI on a
clean clone of the first ECO commit), and run 16, one ``make signoff`` in a
clean clone of commit ``51190e3``, which rebuilt release 1.2 and built and
signed off the ECO on it.

The change in the RTL
---------------------

``eco/rtl.patch`` adds a 9-bit register ``clip_count`` to ``mps_cancel``. It
is cleared in the idle state and by the core reset, and counts in pass 0
every compare whose value is 2^24 - 1. The search end record takes it as its
power. Synthesis of the patched RTL with 1.2's settings gives 30,309 cells
(the sign-off's ``logic_cells``) against 1.2's 30,235, but ABC maps the whole flat
design again, so the two netlists differ in structure far from the change.

Finding the changed logic
-------------------------

``flow/scripts/eco_diff.py`` reads both netlists and the names of the cells
that 1.2's database holds. A first version keyed every net by its structure
(cell function and input keys). It marked 2,989 register pins as changed and
wanted 15,102 new gates, because ABC had restructured the control logic
everywhere. The version in use simulates both netlists together on 6,144
samples, with the same random values at every register, clock gate, macro
output and port, and with each bus drawn at densities from 1/64 to 63/64 so
that wide compares take both values. A register pin whose value differs is
changed. That found exactly the 36 inputs of the report queue's power bits 0
to 8 (four entries of nine bits) and the nine new registers.

The gates behind a changed pin are copied from the patched netlist until they
reach a net whose simulated value a net of 1.2 already has. The first
development build took such matches on simulation alone, and its sign-off
failed (below): the pass 0 term of the counter's enable, which is 1 only when
the 24-bit result is all ones, matched a net of 1.2 that differs from it
only in that rare case. Every match is now taken only once z3 proves the two
nets' logic equal over the shared registers and ports (a miter in DIMACS,
one proof per candidate). In run 16 the script proved 182 matches and
refuted 73, and copied 110 gates. With the nine registers the change is
119 cells, the count that the sign-off configuration's ``cells_added`` goal
doubles.

The ECO stages
--------------

``flow/scripts/eco_edit.tcl`` reads 1.2's ``6_final.odb`` and, with global
routing in incremental mode:

* creates the 110 gates and the nine registers, the registers as scan flops,
  and reconnects the 36 changed pins;
* removes the 72 cells of 1.2 that the reconnection left without a load
  (the queue's old input gates for power bits 0 to 8 and the buffers
  between them);
* takes each new register's clock, reset and scan enable from the tree net
  whose driver lies nearest and that has room under the fanout limit of 8;
* places each new cell at the mean position of the cells it connects to and
  legalizes it with every other cell locked;
* puts the nine registers in a row into chain 6, right after
  ``u_cancel.dump_hypothesis[6]``, the nearest released flop behind the same
  clock gate, and writes the new chain listing;
* gives the new loads of any net over the fanout limit to buffers of at most
  eight loads (19 buffers on 10 nets);
* removes the wires of every released net whose pins changed (152 of the 290
  touched nets) and routes the touched nets globally;
* repairs hold on the touched nets only, with every other net held
  (``setDoNotTouch``), at the release flow's margins (two delay cells);
* gives ``u_prof1.u_macro/A_WEN``, the release's worst hold endpoint, a
  delay cell (see development build 3 below);
* legalizes the repair cells with every other cell locked, and routes their
  nets globally.

``flow/scripts/eco_route.tcl`` is the release flow's detailed route stage on
that database: detailed routing, antenna checks and repair, fill, the final
database, DEF and netlist. The views, the GDS and the own checks then run on
the ECO's database as they do on 1.2's.

Development builds
------------------

The stages were developed on a copy of run 12's database (which run 14 had
rebuilt byte for byte from the tag of 1.2), with the whole sign-off run of
``signoff/mps_eco1.toml`` on each result (``-D build=`` pointing its
``[frozen]`` start at run 12's database).

.. list-table::
   :header-rows: 1

   * - Build
     - What the sign-off showed
     - Cause and fix
   * - 1
     - ``gatesim`` failed ``saturation`` on the ECO netlist (search end
       power 1 where 2 was expected); ``equiv`` found 45 registers whose next
       state differs from the patched netlist, ``rtl`` 38;
       ``parasitics`` found 31 nets without parasitics, and ``power`` and
       ``ir`` stopped on a net not found; ``electrical`` found 10 pins over
       the fanout limit (up to 15)
     - Matches on simulation alone (above): every match is now proved. The
       new registers were named without the database's escaped brackets:
       they now are. New loads on full nets: the fanout buffers.
   * - 2
     - ``electrical``: 9 pins over the fanout limit, each a new fanout
       buffer with 9 loads; every other item that ran passed, ``equiv`` and
       ``parasitics`` among them
     - The buffers take at most eight loads each.
   * - 3
     - every item passed but ``record``, which has no row for the ECO before
       a run with ``--record``; hold at the fast corner +0.080230 ns, against
       +0.080287 ns in run 12, at ``u_prof1.u_macro/A_WEN``
     - The new clock sinks and rerouted wires move the clock arrivals at
       that pin's launching register and at the SRAM by 0.1 and 0.2 ps, so
       the release's worst endpoint lost 0.06 ps. The edit stage now gives
       that pin the delay cell that the release flow's repair could not
       place (RSZ-0064); the path has 6.7 ns of setup slack at the slow
       corner.
   * - 4
     - every item passed but ``record``; ``A_WEN`` at +0.288 ns, the worst
       hold endpoint a scan input at +0.084 ns
     - This is the commit that run 16 built.

The first build's failures also show that the ECO's bench, equivalence and
register checks see a wrong netlist edit: its edit passed the scan shift
simulation, the frozen table and timing.

Checks of the ECO that were seen to fail once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The bench of 1.2's cases on the patched RTL failed ``saturation`` (search
  end power 2 where 1.2's case expects 0), before the bench and case patches
  were in place.
* ``make eco-src`` stops on ``tests/cases/eco/stale_context.patch``, a copy
  of the RTL patch with one context line changed (CI runs it).
* The cancel unit's bench fails on ``tests/cases/eco/clip_count_8bit.patch``
  (CI runs it).
* The floorplan check of the ECO's database without ``CHECK_CHAIN_ADDED``
  fails on the chain lengths (``clk chains differ by 10 flops``).

Run 15
------

We cloned commit ``db7d8bc`` into an empty folder and ran ``.ci/run`` with an
empty ``HOME``: ``CI PASS`` in 934 s, with the ECO's patches, the patched
bench's sign-off groups and the cancel unit's bench in it. Its
``make signoff`` was stopped by hand in release 1.2's detailed route, when
development build 3 showed the erosion at ``A_WEN``.

Run 16
------

We cloned commit ``51190e3`` into an empty folder, ran ``.ci/run`` with an
empty ``HOME`` (``CI PASS``, 965 s) and then one
``make signoff THREADS=8`` in it. The command took 7,111 s (118.5 minutes)
and peaked at 6.6 GB, with the extra DRC rules of development build 4's GDS
running beside it on four cores. The verdicts::

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mps_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   own checks: 0 failed
   ECO own checks: 0 failed

Release 1.2's routed DEF in run 16 is byte for byte run 12's, and 96 of its
97 sign-off figures are equal (the RTL simulation time differs). The ECO's
routed DEF is byte for byte development build 4's, and every figure of its
sign-off equals build 4's but the RTL simulation time. ``lock`` is not
applicable in the clone, which has no locked copy beside it, and ``record``
wrote both sign-offs' figures to ``runs/signoff.csv``, which is committed.
Run 17 (below) judges the ECO's release bars on its database. The ECO's own
checks were the scan shift simulation through all nine chains
(``SCAN PASS``), the four-state simulation of the patched RTL, the floorplan
and scan targets with ``CHECK_CHAIN_ADDED=9`` (chain 6 of 540 flops), the
clock report (insertion delay 2.357 ns, skew 0.437 ns over every sink), the
slice check after the ECO route (0.00 um) and the cancel unit's bench. The
ECO's stages took, in the same run:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Time (s)
     - Peak memory (MB)
   * - Patched synthesis
     - 53
     - 368
   * - Edit, global route and repair (``eco_edit.tcl``)
     - 63
     - 1,105
   * - Detailed route, antennas and fill (``eco_route.tcl``)
     - 565
     - 2,850
   * - GDS
     - 14
     - 696
   * - Slow corner parasitics and timing model
     - 41
     - 631
   * - Fast corner parasitics and timing model
     - 42
     - 633
   * - Abstract and netlist
     - 7
     - 430

Figures beside run 12
~~~~~~~~~~~~~~~~~~~~~

Slack, power, cells, wire length and drop are from ``report.json`` of the
ECO's sign-off in run 16 and of run 12's; insertion delay, skew and the SRAMs'
lead from the project's clock report over every sink of ``clk``; the hold
at ``A_WEN`` from the views' fast SPEF with one corner loaded. TNS is
0.00 ns in every mode and corner. The bench, cycle, die and core area,
mutant and coverage figures are equal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (1.2)
     - Run 16 (1.3)
   * - Setup, func, slow / typical / fast (ns)
     - +0.333 / +2.768 / +3.395
     - +0.333 / +2.760 / +3.391
   * - Setup, shift, slow / typical / fast (ns)
     - +13.720 / +16.310 / +17.747
     - +13.720 / +16.311 / +17.747
   * - Hold, func, slow / typical / fast (ns)
     - +0.304 / +0.166 / +0.080
     - +0.304 / +0.166 / +0.084
   * - Hold, shift, slow / typical / fast (ns)
     - +0.304 / +0.166 / +0.080
     - +0.304 / +0.166 / +0.084
   * - Hold at ``u_prof1.u_macro/A_WEN``, fast (ns)
     - +0.0803
     - +0.288 (with the ECO's delay cell)
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 141, 72, 0, 0; 563
   * - Placed cells, logic cells, registers
     - 37,499, 30,235, 4,403
     - 37,568, 30,309, 4,412
   * - Cell area (um2), utilization
     - 597,016, 54.8%
     - 598,104, 54.9%
   * - Wire length (m), vias
     - 2.168, 259,637
     - 2.183, 260,926
   * - Insertion delay, skew of ``clk`` (ns, slow, clock report)
     - 2.357, 0.439
     - 2.357, 0.437
   * - SRAM clock lead (ns, slow)
     - 0.110 to 0.299
     - 0.111 to 0.300
   * - Power in the workload, typical corner (mW)
     - 11.54
     - 11.55
   * - Clock / sequential / combinational / macro power (mW)
     - 4.29 / 4.98 / 1.44 / 0.83
     - 4.30 / 4.98 / 1.44 / 0.83
   * - Static IR drop, VDD
     - 0.105% (1.26 mV)
     - 0.105% (1.26 mV)
   * - DRC markers (kit deck, main rules), LVS, antenna nets
     - 0, 12 of 12, 0
     - 0, 12 of 12, 0
   * - Cycle figures (user, window, pass); mutants
     - 8,320, 33,284, 263; 29 of 30, 17 of 20
     - 8,320, 33,284, 263; 29 of 30, 17 of 20

The new logic's own paths are not among the worst. Over the pins of the
new and changed registers and the scan input after them, the worst hold at
the fast corner is +0.207 ns (``clip_count[3]``'s scan input) and the worst
setup at the slow corner +1.555 ns (the report queue's power bit 8). The
ten worst hold endpoints at the fast corner
(``runs/16/endpoints_func_fast_hold.txt``) hold nine of run 12's ten, all
but ``A_WEN``. Each is within 2 ps of its run 12 figure but
``u_prof1.u_macro/A_ADDR[4]``, which rose from +0.082 to +0.096 ns, and the
least is the scan input of ``g_user[1].u_codegen.captures[75]`` at
+0.084 ns, as in run 12. The
ten worst setup endpoints at the slow corner
(``runs/16/endpoints_func_slow_setup.txt``) are run 12's, each within 1 ps.

Run 17
------

On run 16's ECO database, in the main checkout at the commit that adds run
16's ``runs/signoff.csv``, with ``build/eco/src`` and ``build/eco/synth``
pointing at run 16's copies::

   signoff run signoff/mps_eco1.toml --release -j 8 \
     -D build=<run 16>/build/flow -D eco=<run 16>/build/eco/flow
   SIGNOFF PASS mps_eco1: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passed (2 of 2) and ``record`` passed (20 of 20 figures within 2%
of run 16's), in 1,701 s.

Run 18
------

We cloned the tag ``v1.3`` into an empty folder and ran ``.ci/run`` with an
empty ``HOME``, as the README says: ``CI PASS`` in 966 s. The whole
``make signoff`` was not repeated from the tag, because the session's time
ran out; the tag's code is run 16's commit ``51190e3``, and the commits up to
the tag change only documents, run records and ``runs/signoff.csv``.

Views and port timing
~~~~~~~~~~~~~~~~~~~~~

``make eco-integration-tables RUN="run 16"`` wrote the tables of
``doc/integration.rst`` from the ECO's views. Against run 12's tables, the
timing models' port figures move by at most 0.02 ns (report port clock to
output at the slow corner, 4.759 to 4.776 ns against at most 7.140 ns), the
register mean of ``clk`` by 2 ps, and chain 6 grows from 531 to 540 flops;
every figure stays within its budget.

The kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-drc-extra``'s command (``signoff run signoff/mps_drc_extra.toml
--only drc -j 4``, its build pointed at a copy of development build 4's
database and GDS, whose DEF is byte for byte run 16's) was started at 02:19
beside run 16. Eight of its nine parts had written their reports (front,
back, wells and extra 0, 1, 2, 3 and 5), and part extra 4 was still running
when this record was written, so there is no verdict yet. The reports were
not read as a result, since only the command's verdict counts.

What was not run or not checked
-------------------------------

* The ECO's edit stage estimates timing from global-route parasitics that
  only the touched nets carry; its whole-design figures there are not a
  guide (it reported hold at -0.419 ns at the slow corner on released SRAM
  paths that sign off at +0.304 ns), and its hold repair on the touched nets
  rested on that estimate. The sign-off's extracted timing judged the
  result.
* The matches that ``eco_diff.py`` proves cover the nets it reuses; the
  netlist as a whole is proved by the sign-off's ``equiv`` against the
  patched netlist and by ``rtl`` against the patched RTL, both passed.
* The chain balance within one flop holds for 1.2's chains only; chain 6 is
  nine flops longer (``CHECK_CHAIN_ADDED=9`` in the ECO's floorplan check).
* A clone of the tag that follows the README once more ran the test command
  only (run 18); its ``make signoff`` was not repeated, since run 16 built
  the same code from commit ``51190e3``.
