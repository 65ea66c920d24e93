Run 04: second routed build and whole sign-off run
==================================================

A build in the main build folder (``make gds THREADS=8``) took the placement
with port buffers (``buffer_ports`` in ``place_detail.tcl``) through the clock
tree, global route with a 20% slew and capacitance margin and a 0.15 ns hold
margin, detailed route, antenna repair, fill and GDS. Then
``signoff run signoff/mps.toml --record`` ran whole on it (out folder
``full2``, 8 cores, about 28 minutes).

Note that ``global_route.tcl`` was edited after this build's global route
had run: the committed script also buffers each long SRAM data output at its
pin, which this build did not have. The figures below are from the build
without those buffers, and no routed build with them has been signed off yet.

Flow figures::

   after the tree: setup -0.603 ns slow, 3.099 ns fast; hold -0.466 ns slow, -0.238 ns fast
   after repair: setup 0.053 ns slow, 3.099 ns fast; hold 0.283 ns slow, 0.099 ns fast
   at global route: setup -0.673 ns slow, 3.147 ns fast; hold 0.249 ns slow, 0.072 ns fast
   after repair: setup 0.054 ns slow, 3.147 ns fast; hold 0.396 ns slow, 0.150 ns fast
   router violations 0, nets with antenna violations 0

Sign-off verdict: ``SIGNOFF FAIL mps (not signed off): 28 passed; failed:
electrical``. Every other check passed, the kit's DRC deck (main rules)
included.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, slow / typical / fast (ns)
     - +0.385 / +2.415 / +3.214
     - +13.552 / +16.140 / +17.591
   * - hold slack, slow / typical / fast (ns)
     - +0.224 / +0.138 / +0.084
     - +0.224 / +0.138 / +0.084

Other figures from ``report.json``: 41,645 placed cells, utilization 57.1%,
core 2.269 mm2, power 30.98 mW in the workload run (15.37 mW of it in the
clock network), static IR drop 0.077% (0.92 mV), clock latency 1.872 ns and
skew 0.241 ns over the registers (signoff's own figures), and the goals
``bench_pass_cycles`` 263, ``bench_window_cycles`` 33,284 and
``user_cycles_ratio`` 1.0. ``--record`` wrote ``runs/signoff.csv``.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - insertion delay and skew (``clock_report.tcl``)
     - PASS, insertion 1.965 ns, skew 0.442 ns over every sink with the
       SRAMs, which lead the register mean by 0.233 to 0.349 ns
   * - bit slices after routing (``slice_check.tcl``)
     - PASS, 1,048 registers, largest displacement 0.00 um (limit one row,
       3.78 um)
   * - scan shift simulation (``tests/scan/run.sh``)
     - SCAN PASS, 4,396 scan flops on 9 chains (8 x 530 on clk, 156 on
       ring_clk), a pattern shifted through each
   * - four-state simulation (``tests/fourstate/run.sh``)
     - FOURSTATE PASS on the RTL, 266 records, no unknown port after reset

The miss
--------

``electrical`` failed on capacitance only::

   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_tail.u_macro/A_DOUT[8] 82 fF (at most 64), u_prof3.u_macro/A_DOUT[10] 70.1 fF (at most 64)

The 20% margin of ``repair_design`` did not buffer these nets, because repair
does not drive from a macro's output pin in this version. The SRAM data
outputs of ``u_tail`` and ``u_prof3`` reach pin registers that the placer put
towards the cancel pipeline and the power unit. The next step, already in
``global_route.tcl``, puts a ``sg13g2_buf_4`` just outside the keep-out of
each SRAM output pin whose loads lie far away, before global routing. The
port buffers of run 03's miss are in and ``port_buffers`` passed.

Check of the next fix
---------------------

A second routed build, made in a scratch folder from the older placement
(without port buffers) but with the SRAM output buffers of the committed
``global_route.tcl`` (54 outputs buffered), was checked with
``signoff run signoff/mps.toml --only electrical`` (out folder
``elec_route2``)::

   fail port_buffers: 58 ports meet logic with no buffer or pad between: ring_rst_n, rpt_data[0], ...
   fail pending/capacitance/*: nothing fails under the pending row mps:electrical:capacitance/*: remove the row

So the pin buffers clear the capacitance miss, and that build lacked only the
port buffers that run 04's placement has. No build with both has been routed
and signed off yet; that is the next run.
