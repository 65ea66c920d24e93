Runs 34 to 38: release 1.6, resets taken at a clock edge
========================================================

A failing case was filed against release 1.5. With ``rst_n`` falling late in
the cycle in which a firmware write to ``TAIL`` is loaded into the tail
memory's pins, the synchronizer cleared both its stages from the pin, so
``host_valid`` and the other registers that the core reset clears at once
changed in mid-cycle. The pin registers in ``mps_cancel`` take ``tail_men``
and ``tail_wen`` with a synchronous reset and ``tail_addr`` through a select
on ``host_tail_valid``, so an edge that fell between those arrivals could
load a write at an address made of the firmware's bits and the cancel unit's
idle 0x80. The same mechanism reaches the report port and the ring outputs.
Release 1.6 clears only the synchronizer's first stage from the pin, folds
1.5's ``STATUS.CLIPPED`` into the RTL, and is laid out again from nothing.

Showing the fault
-----------------

A zero-delay simulation clears everything at once and cannot show a race.
``tests/resetrace`` instead drives the pin unknown for one whole cycle of a
gate-level netlist in Icarus, so that every net that can change within the
cycle reads unknown, and a register whose input is unknown at the edge takes
an unknown value bit by bit. On a netlist synthesized with release 1.5's
synchronizer the tail scenario gives::

  RESETRACE FAIL the tail memory may write at address x0000x0x with data 1011111011101111 (MEN x, WEN x)

Bits 7, 2 and 0 are exactly those in which 0x05 and 0x80 differ. The report
scenario turns a held record unknown (``a held record changed from
401002000739 to X0X00X000XXX``), and a frame passing the node leaves a byte
as ``x0x0x0x0``. 14 of 21 simulations fail. With the second stage unclear,
all 21 pass.

Run 34: the first build
-----------------------

A clean clone of ``b31918b`` (the synchronizer change and ``STATUS.CLIPPED``
in the RTL). ``.ci/run`` passed in 315 s, and ``make signoff THREADS=8``
(1,706 s) gave ``SIGNOFF PASS mps: 28 passed`` and ``own checks: 0 failed``.
Setup at the slow corner came out at +0.075 ns (u_lane_array's
``sum_q0[16]``), against +0.372 ns in 1.4, and hold at the fast corner at
+0.066 ns.

A reading of the change by a reviewer who had not written it (review rows T1
to T8) found that the new second stage samples a falling signal and drives
the reset tree itself. The check's first model let such a flop keep its old
value until 0.05 ns after the edge and then settle, so no unknown ever left
it; left unknown for 2 ns, the same netlist fails 6 of 21 simulations, each
one that settles the flop to 1 (T4, T5). The reading also asked for a ring
scenario, for the old synchronizer to be run in every scenario, and for the
documents to say that a ``TAIL`` write answered ``DROPPED`` holds its old
or its new value.

Run 35: a third stage, taken out again
--------------------------------------

A development build of ``033e086``, in which a third stage without clear
drives the reset, in the main checkout. It passed the reset race check with
the flop unknown for 2 ns (21 of 21), and its layout gave setup +0.124 ns and
28 sign-off checks passed. But the reset is then released at the third edge
after the pin rises, and the bench had to move with it: ``lock`` failed,
because the bench and its cases are locked, and the locked bench itself
fails two runs on that RTL (``resets``, a read after a reset, and
``saturation``, the records). The third stage was taken out (``372d6f1``),
and the exposure stays open as row T4 and ``make resetrace-metastable``.

Run 36: the release build
-------------------------

A clone of the repository into an empty folder at ``372d6f1``, whose RTL and
flow equal run 34's. ``.ci/run`` with an empty home folder passed in 785 s,
and ``make signoff THREADS=8`` ran 2,036 s with status 0:
``SIGNOFF PASS mps: 28 passed`` and ``own checks: 0 failed``, the reset race
check on the placed netlist among them. The routed DEF is byte for byte run
34's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (run 30)
     - 1.6 (run 36)
   * - Setup, slow, func
     - +0.372 ns
     - +0.075 ns
   * - Hold, slow / typical / fast
     - +0.252 / +0.163 / +0.055 ns
     - +0.295 / +0.172 / +0.066 ns
   * - Power in the workload
     - 12.06 mW
     - 12.15 mW
   * - Clock network power
     - 4.51 mW
     - 4.61 mW
   * - Insertion delay, skew (``clk``, slow)
     - 2.352, 0.452 ns
     - 2.419, 0.402 ns
   * - Static drop, VDD and VSS
     - 0.102%, 0.087%
     - 0.105%, 0.098%
   * - Placed cells
     - 38,242
     - 38,310
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The worst setup path runs from a code tap's ``code_delayed`` register into
lane 5's accumulator. The flow's repair at global route stopped at +0.040 ns
in its own estimate against its 0.05 ns target, and nothing was done to win
back the 0.3 ns against 1.4.

The own reset race check runs on the placed netlist (``3_4_place_detail``).
On the routed netlist the report scenario fails even without a race: the
sample buffers read unknown data, because in a zero-delay simulation a clock
tree buffer between the read address register and the macro's clock lets
the macro sample the next address. That is a limit of the simulation, not
of the layout (sign-off's gate-level runs on the final netlist pass), and it
is listed in the README.

The ports of 1.6's abstract were compared with the abstract of a ``v1.5``
clone's power grid stage (``make pdn``, after which no stage moves a pin):
``compare_lef: same outline 1915.2 x 1205.82 um, 161 pins (159 signal) with
the same shapes, and the same signal pin order on every edge``.

Run 37: the release run
-----------------------

``signoff run signoff/mps.toml --release`` in the main checkout on run 36's
build, with run 36's recorded figures: ``SIGNOFF PASS mps: 30 passed``,
with ``lock`` (3 of 3, the bench and its cases equal to the locked copies)
and ``record`` (20 of 20) passing too.

Run 38: the kit's extra DRC rules
---------------------------------

``make drc-extra THREADS=4`` on run 34's GDS, whose routed DEF equals run
36's byte for byte: ``PASS drc 3 of 3 items passed``, 862 KLayout rules, no
marker, 5,710 s. The SRAM macros are black boxes to the deck, and density
was not checked, as in earlier releases.

Run 39: CI on the tag
---------------------

A clone of the repository into an empty folder at the tag ``v1.6``
(``002262d``): ``.ci/run`` with an empty home folder gave ``CI PASS`` in
806 s.

Not checked
-----------

The ``STATUS.CLIPPED`` cases ran on the RTL only (CI), not on the netlists.
The reset race check covers three chosen scenarios on the synthesized and
placed netlists. The rate of the metastable exposure of row T4 was not
estimated, because the kit gives no metastability constants.
