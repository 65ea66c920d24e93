Run 15: release 1.3, the clipped count by an ECO
================================================

Release 1.3 adds the clipped-hypothesis count to the search end record
(*Saltpeter-MPS interface*, section Report records). It is built as a
functional ECO on release 1.2's routed database: the RTL, the bench, the
cases, the model and the flow stages of 1.2 are unchanged, the changes to
them are patches in ``eco/``, and ``flow/eco.mk`` applies them to a copy,
synthesizes the patched RTL with 1.2's settings and runs two scripted stages
on 1.2's ``6_final.odb``. This record gives how the changed logic was found,
the development builds and what each one's sign-off showed, and run 15, one
``make signoff`` in a clean clone of commit ``db7d8bc``.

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
one proof per candidate). In run 15 the script proved 182 matches and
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
  (``setDoNotTouch``), at the release flow's margins, and legalizes the
  repair cells the same way.

``flow/scripts/eco_route.tcl`` is the release flow's detailed route stage on
that database: detailed routing, antenna checks and repair, fill, the final
database, DEF and netlist. The views, the GDS and the own checks then run on
the ECO's database as they do on 1.2's.

Development builds
------------------

The stages were developed on a copy of run 12's database (which run 14 had
rebuilt byte for byte from the tag of 1.2), with the sign-off run of
``signoff/mps_eco1.toml`` on each result.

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
     - every item passed (see Run 15 for the same figures)
     -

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
