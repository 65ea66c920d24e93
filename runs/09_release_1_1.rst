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
