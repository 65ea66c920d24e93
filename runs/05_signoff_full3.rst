Run 05: rebuild with the SRAM output buffers and whole sign-off run
===================================================================

``make gds THREADS=8`` in the main build folder reran global route, detailed
route and GDS with the committed ``global_route.tcl`` (54 SRAM data outputs
buffered at the pin) on run 04's tree. Then
``signoff run signoff/mps.toml --record`` ran whole (out folder ``full3``),
with the pending row of run 04 taken out of the working tree, and the hand-off
views were written from the same database (``views.tcl``, one session a
corner, then the abstract).

Flow figures::

   SRAM outputs buffered at the pin: 54
   at global route: setup -0.673 ns slow, 3.155 ns fast; hold 0.246 ns slow, 0.069 ns fast
   after repair: setup 0.050 ns slow, 3.155 ns fast; hold 0.397 ns slow, 0.147 ns fast
   router violations 0, nets with antenna violations 0

The project's own checks on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - insertion delay and skew (``clock_report.tcl``)
     - PASS, insertion 1.973 ns, skew 0.438 ns over every sink with the SRAMs,
       which lead the register mean by 0.238 to 0.345 ns
   * - bit slices after routing (``slice_check.tcl``)
     - PASS, 1,048 registers, largest displacement 0.00 um
   * - scan shift simulation (``tests/scan/run.sh``)
     - SCAN PASS, 4,396 scan flops on 9 chains
   * - floorplan and scan targets (``check_floorplan.tcl``)
     - passed, after its chain trace was taught to pass through the hold
       delay cells (``sg13g2_dlygate*``) that hold repair puts on the scan
       inputs; before that it reported every clk chain as holding no flop,
       while the scan simulation shifted through all of them
   * - four-state simulation (``tests/fourstate/run.sh``)
     - FOURSTATE PASS (RTL, unchanged since run 04)

Sign-off verdict: ``SIGNOFF PASS mps: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. ``--record`` wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - slow
     - typical
     - fast
   * - func setup
     - +0.345
     - +2.414
     - +3.212
   * - func hold
     - +0.226
     - +0.136
     - +0.087
   * - shift setup
     - +13.498
     - +16.112
     - +17.575
   * - shift hold
     - +0.226
     - +0.136
     - +0.087

Other figures from ``report.json``: ``electrical`` 19 of 19 (the seven SRAM
outputs of run 04 now pass), DRC 0 markers (kit deck without the extra
rules), LVS 12 of 12, antenna 0, router violations 0, 41,692 placed cells,
utilization 57.1%, core 2.269 mm2, power 30.99 mW (15.37 mW in the clock
network), static IR drop 0.107% (1.29 mV), clock latency 1.880 ns and skew
0.240 ns over the registers, clock slew 79.7 ps at the typical corner.

The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as
at a release above 10,000 cells).
