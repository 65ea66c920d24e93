Run 02: first placements
========================

Two placements decided the flow's timing setup and the lane count's
consequences. Both used ``make place`` at 4 threads, slow corner
(``slow_1p08V_125C``), 5% derates, 0.26 ns setup uncertainty, ideal clocks
and placement parasitics.

Placement at 16 lanes
---------------------

The first placement of the full RTL, still at ``LANES`` = 16, reported::

   Design area 1396735 um^2 55% utilization.
   wns max -4.90
   tns max -2366.34

The worst path ran from ``rst_n`` through the reset synchronizer's
``test_mode`` bypass into the reset tree (``u_power.prof_men[0]``, group
"path delay", -4.90 ns). The flow had left ``test_mode`` free, so the
bypass put the raw pin on every reset pin under the half-period bound. In
``func`` the SDC holds ``test_mode`` at 0 and the path does not exist. The
flow now keeps ``test_mode`` at 0 and frees only ``scan_en`` (so the scan
enable gets a buffer tree and shift hold repair), in ``flow/scripts/timing.tcl``.

The worst ``clk`` path (-4.09 ns) was the capture strobe into the code
generators' capture sets, about 880 flops behind 13 levels of ``sg13g2_buf_1``
left by ``repair_design``. The placement stage now runs ``repair_timing``
after detailed placement, which rebuilt that tree.

Placement at 8 lanes
--------------------

After ``LANES`` moved to 8 (run 01), the clean build gave::

   sliced registers 1048, largest move from a slot 0.00 um
   Design area 1233493 um^2 54% utilization.
   wns max 0.00
   tns max 0.00
   worst slack min -0.64

Core 1905.60 x 1190.70 um (52.8% at the floorplan with scan flops counted,
1.6:1), 39,483 placed cells of which 3,914 are buffers, 4,396 flops. The
worst setup paths by group, read from this database with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Cause
   * - Profile write strobe and data (``u_power.prof_din``, ``prof_men``)
     - +0.03
     - power pipeline into the macro's pin registers
   * - Lane accumulators (``g_lane[1].sum_q1[16]``)
     - +0.07
     - code tap bit behind a fanout tree of ``buf_1``, then the 17-bit add
   * - Cancel multiply (``multiply_high[27]``)
     - +0.24
     - tail bits through ``buf_1`` chains
   * - SRAM read to pin flop (``u_sb1``)
     - +0.90
     - 6.87 ns access after derating
   * - ``rpt_ready`` to the output registers
     - +1.08
     - 3.9 ns budget plus 3.06 ns inside

Hold reads -0.64 ns before the clock tree, on the SRAM data inputs, as the
plan expects before the early macro clock and hold repair. The early sign-off
run (``signoff run signoff/mps.toml --early build/flow/3_4_place_detail.odb``)
gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.

Not run here: the clock tree, routing, extraction and any hold repair.
