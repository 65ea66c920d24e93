Saltpeter-MPS test plan
=======================

The block is verified at its ports by one self-checking testbench,
``tb/mps_tb.sv``, against a bit-exact reference model,
``model/mps_model.py``. Both are written from *Saltpeter-MPS interface* and
the specification, not from the RTL. Each run of the testbench plays one
scenario: a timeline of slots and chips, the ring frames that firmware would
send, the ``rpt_ready`` behaviour and any resets. The model takes the same
timeline and gives the records that must appear at the report port.

Testbench
---------

The generator ``model/gen_cases.py`` builds every scenario, runs the model on
it and writes the run's files into ``tests/cases/<run>/``. They hold the slot
table, the chips of the segments that some user correlates, the expected
records, the ring script and the tail values. Every other chip is a pattern
that the testbench makes from the slot and chip index. The files are
regenerated with ``python3 -m model.gen_cases``, and the model checks itself
with ``python3 -m model.selftest``. The self-test compares the code generator
with the first chips of code number 0 worked out by hand and with the
standard's recursion written as sequences, and
``python3 -m model.selftest --wrong-input`` shows it failing.

All inputs change at the falling edge of their clock. The chip driver sends
the slots of the table, one chip in every cycle or at a fixed or random
spacing. ``rpt_ready`` is high, low or random per cycle, as the script says.
The ring master sends 25-byte frames and waits for each to come back on
``ring_out``. Both resets are asserted at 1 ns, before the first clock edge,
and no output is judged until the reset has acted.

The testbench checks the following.

* Records other than overrun records arrive in exactly the model's order and
  are equal to the model's in all 48 bits. No record comes after the last
  one expected.
* Overrun records add up to the number of dropped segments, and
  ``STATUS.OVERRUN`` is read over the ring.
* An offered record holds still until it is taken.
* Every byte on ``ring_out`` equals the byte sampled one edge earlier, with
  the hop count rewritten. The response bytes of a served frame are left to
  the frame check, which compares the status, the read data and the response
  check byte. A refused request returns read data 0. After a ring reset the
  output is idle until a frame bit.
* ``rpt_valid`` is low within two cycles of a core reset, and neither port
  changes in mid-cycle when its reset is asserted.

The scenarios leave the engine enough time per slot at L = 8, so the same
cases hold at 8, 16 and 32 lanes. The generator's ``--lanes`` option sets
that lane count, and the testbench reads L from ``ID`` and fails if the build
has fewer lanes than the cases allow for. Every run has a
watchdog of one and a half times the scenario's length plus 100,000 cycles.
A run passes when its last line is ``BENCH PASS``. Each mismatch prints a
``BENCH FAIL`` line with the cycle, and the run ends with ``BENCH FAIL`` and
the error count.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Stimulus
     - Checks
   * - ``workload``
     - Standard slots of 2,560 chips at one chip every 30 cycles, four users
       with their own code numbers and offsets, one window of four slots,
       ``rpt_ready`` high. Each user has one to ten paths and noise, and one
       user is cut at eight paths.
     - Every record. Prints ``FIGURE lanes``, ``user_cycles``,
       ``window_cycles`` and ``pass_cycles``. Gives the activity for power.
   * - ``r4_dump``
     - Four users, two windows of two slots, ``DUMP_EN`` set, ``rpt_ready``
       high in 60% of the cycles, random chip spacing.
     - All 256 profile values of each user and window, then the paths.
   * - ``random_ready``
     - Four users with nine paths each, ``rpt_ready`` high in 30% of the
       cycles, then a window of zero samples with ``rpt_ready`` low until all
       four users are searched.
     - Each record exactly once and in order. The zero window ends every
       search on a peak of 0, and its second search end record waits for
       room in the full report queue.
   * - ``ring``
     - Reset values, every register written and read back with unused bits
       set and values beyond the limits, read-only registers written, unknown
       addresses and commands, bad check bytes, hop counts 2, 1 and 0xFF,
       a bad check byte together with an unknown command or address,
       bytes outside frames, frames cut upstream and padded with idle bytes,
       frames aborted by a new frame bit after bytes 7, 15 and 21, and one
       aborted by a frame whose hop count of 0 comes in place of a check byte
       that would have matched. All 256 tail entries are loaded and read
       back.
     - Status, read data and response check of every frame, forwarding with
       unchanged check bytes, no write from a bad check or a cut frame.
   * - ``resets``
     - A core reset while a dump is being reported and a read is pending.
       Chips with ``smp_sos`` and ``smp_sof`` during the reset and at the
       first two edges after it, and a slot from the third edge. Two ring
       resets in mid-frame (before the request check and after the status
       byte) while records flow, each followed by a frame bit at the third
       edge, and once by a frame bit at the first edge too. Nine core resets of four ``clk`` cycles between two ``ring_clk``
       edges, placed after edges 0 to 8 from the request check of a pending
       write.
     - ``NOT_READY`` during the core reset, but ``CHECK_ERROR`` and
       ``BAD_REQUEST`` for a bad check byte and an unknown command, reset
       values and alignment after
       it, window grouping from the third edge, no write from a frame cut by
       a ring reset, idle output until the frame bit at the third edge,
       records unaffected by the ring resets. After each short
       reset the written register reads 0, and at least one write reports
       ``DROPPED``.
   * - ``saturation``
     - One user, ``NC_SLOTS`` = 33, 33 full-scale slots with -1 sent as -128.
     - The profile saturates at 2^24 - 1 and the clamp gives exactly 508. In
       release 1.3 the search end record counts 2 clipped hypotheses, and a
       second section tests the count (see `Release 1.3: the clipped count`_).
       From release 1.5, ``STATUS.CLIPPED`` (see `Release 1.5:
       STATUS.CLIPPED`_).
   * - ``r13_no_users``
     - Sixteen slots with no user enabled, then one user, then two. The
       users' 38,400-chip frames wrap inside the segments that are searched.
       Then fifteen more slots past 65,536 chips since the only ``smp_sof``,
       and user 0 again across its second wrap.
     - No overrun, the fresh segment is correlated, the replay wraps, and a
       user restarts only at its frame wraps between two ``smp_sof``.
   * - ``r1_seg_offset``
     - ``SEG_OFFSET`` moves from 2,000 to 0 at a window start, four users.
     - The next window's first segment arrives during the previous segment's
       correlation, and both windows match the model.
   * - ``r2_stall``
     - ``rpt_ready`` low from the first window until after the second, four
       users, slots far enough apart that nothing would be dropped with
       ``rpt_ready`` high. Then one user, ``rpt_ready`` low again, and
       back-to-back slots that fill the event queue at a window's end.
     - The engine stops behind a full report queue, the last slot of the
       first window and both slots of the second are dropped. The first
       window is searched with 3 slots, the second gives search end records
       with 0 paths and 0 slots, the third is whole. In the second part the
       overrun records and three records fill the report queue, and the end
       of a window whose last slot finds the event queue full is taken by its
       newest segment. Overrun total 7, ``STATUS.OVERRUN`` set and cleared.
       A frame for the next node, sent after a clearing write to ``STATUS``,
       must not repeat that write here, so ``STATUS.OVERRUN`` stays set.
   * - ``r3_settings``
     - ``NC_SLOTS`` 4 to 3, a new ``THRESHOLD``, ``DUMP_EN`` and a third user
       written in mid-window, with ``SEG_OFFSET`` at 2,000.
     - The old window keeps its settings through its search, which runs while
       the next window has started.
   * - ``r11_code_change``
     - A user's ``CODE_NUM`` and ``USER_OFFSET`` written in mid-window, a new
       ``smp_sof`` two windows later.
     - The user leaves the window at once and returns with the new code in
       the first window after its restart. ``USER_STATUS`` follows.
   * - ``r6_tail_busy``
     - A search held by ``rpt_ready`` low, tail written and read during it,
       then written again after it.
     - ``STATUS.SEARCHING``, ``BUSY`` for both accesses, tail unchanged, the
       retry succeeds and the next window uses the new tail.

The run names are the ``+test`` plusarg. Runs that vary the ring clock's
phase add ``+ring_phase=`` in ns, and ``random_ready`` adds ``+seed=7``.
``+verbose`` prints each record as it is taken.

Review findings
---------------

Each finding of the plan review that a simulation can show has a run that
fails without its fix. We checked this for the rows marked "shown" by
simulating a copy of the RTL with the fix taken out.

.. list-table::
   :header-rows: 1
   :widths: 7 18 60 15

   * - ID
     - Run
     - Why the run fails without the fix
     - Shown
   * - R1
     - ``r1_seg_offset``
     - The next segment's first chip arrives while user 0 of the previous
       segment is correlated. With one capture set the later users replay
       the newer code state, and the window's paths differ.
     - shown
   * - R2
     - ``r2_stall``, ``r1_seg_offset``
     - The stopped engine holds a buffer across the window end, and in
       ``r1_seg_offset`` the next window's segment waits while the old window
       is searched. A search that overlapped the next window's accumulation
       would change the profiles, and a window would lose its real slot
       count.
     -
   * - R3
     - ``r3_settings``
     - The old window is still correlated and searched after the new one has
       started, so settings switched at a slot start would cut its sum to
       three slots and change its threshold and users.
     - shown
   * - R4
     - ``r4_dump``
     - Every hypothesis is compared, so a lost lane read (hypotheses
       r L + 15) changes a profile record.
     -
   * - R5
     - ``ring``, ``resets``
     - A frame cut upstream and padded with zeros, and a bad check byte,
       would write a register. A node that forwarded after its reset would
       put the rest of the frame on ``ring_out``.
     - shown
   * - R6
     - ``r6_tail_busy``
     - The tail accesses during the search must answer ``BUSY`` and leave the
       tail as it was.
     - shown
   * - R7
     - ``resets``
     - ``rpt_valid``, ``rpt_data`` and ``ring_out`` are sampled half a
       nanosecond after each reset is asserted in mid-cycle and must not have
       moved.
     - shown
   * - R8
     - ``r4_dump``, ``random_ready``
     - A registered ready offers a taken record again, so a record is taken
       twice or an offered record changes.
     - shown
   * - R9
     - ``saturation``
     - 33 full-scale slots exceed 2^24 - 1, so a sum that wraps or a shorter
       ``NC_SLOTS`` range gives another peak power.
     - shown
   * - R11
     - ``r11_code_change``
     - A user kept in its window after a code change, or brought back before
       its restart, adds records that the model does not have.
     - shown
   * - R13
     - ``r13_no_users``
     - Without the release, sixteen slots with no user fill both buffers,
       segments are dropped and the enabled user's records never come.
     - shown
   * - R14
     - ``ring``, ``r6_tail_busy``
     - A status byte sent before the outcome would report ``OK`` for a bad
       check byte or a refused tail access.
     -
   * - R15
     - ``r2_stall``
     - Without the window-end marker the first window is never searched, and
       the all-dropped window gives no search end records.
     - shown
   * - R16
     - ``resets``
     - A four-cycle reset between two ``ring_clk`` edges would let the
       pending write land in the reset core, and the register would read
       back the written value.
     - shown
   * - R17
     - ``ring``
     - Frames pass two nodes before they are served, so a check over the hop
       count would fail.
     -

R10 and R12 concern the floorplan and are checked by the flow, not by
simulation.

Readings of the interface
-------------------------

Where *Saltpeter-MPS interface* leaves a choice open, the testbench avoids
it or takes the reading given here.

* A user that is not yet aligned and whose frame starts on the chip that
  starts a window makes the window's active set ambiguous. No scenario does
  this, and the model refuses one.
* A write whose unused bits are set is not combined with a value beyond a
  register's limit, because the limit could apply to the field or to the
  whole word.
* A write to ``CODE_NUM`` or ``USER_OFFSET`` is only made when no segment of
  the window is waiting, and a new ``USER_OFFSET`` is always smaller than the
  chips already counted since ``smp_sof``, so the restart comes with the
  next ``smp_sof``.
* A reset that the ring side sees while a request is pending may report
  ``OK``, ``DROPPED`` or ``NOT_READY``, depending on where the request was.
  The written register must read its reset value in every case.
* After a ring reset the first frame is served but may answer
  ``NOT_READY`` until the reset is confirmed, so it is repeated until it
  answers ``OK``.
* The port registers clear at the second edge that sees the reset pin low,
  because the first only sets the synchronizer's second stage. The ring
  monitor leaves the first unjudged and requires idle output from the
  second, and the report port's
  monitor allows ``rpt_valid`` for two cycles after ``rst_n`` falls, so the
  locked testbench holds either.

Four-state and scan shift simulations
-------------------------------------

Two short scripts cover what the testbench cannot see. Verilator has no
unknown values, so ``tests/fourstate/run.sh`` simulates the RTL in Icarus
Verilog with the kit's SRAM models (``-DFUNCTIONAL``) and its clock gate
model. Inputs that the interface leaves free are driven unknown:
``smp_data``, ``smp_sos`` and ``smp_sof`` between chips, ``rpt_ready`` while
no record is offered, ``scan_in``, the ring bytes before the first frame and
the response bytes of each served frame. The run resets both domains, loads
the tail, sends three slots and has one user searched with a dump. From the
second edge of each clock after its reset pin falls, ``rpt_valid``,
``rpt_data``, ``ring_out_frame``, ``ring_out_data`` and ``scan_out`` must
never be unknown, and every kind of record must have been taken. It takes
about 7 s. ``+fault=valid_x`` (``smp_valid`` unknown between chips) and
``+fault=no_reset`` (the core reset never asserted) make it fail.

``tests/resetrace/run.sh`` checks what a reset pin that falls at an unknown
moment does to the memories and the ports, which a zero-delay simulation
cannot show. It takes a gate-level netlist and simulates it in Icarus with
the kit's cell and SRAM models: the synthesized netlist in CI, and in the own
checks the placed one (``3_4_place_detail.odb``, with scan, spare cells and
repair buffers). The routed netlist is not used, because in a zero-delay
simulation its clock tree buffers make races between registers on different
leaves (the sample buffers then read the next address). The pin is driven
unknown from just after one edge of its clock to just after the next, so
every net that can change within that cycle reads unknown until it settles,
and a register whose input is unknown at an edge takes an unknown value bit
by bit. A synchronizer flop that samples an unknown input with its own reset
inactive would go metastable in silicon. It keeps its old value until
0.05 ns after the edge and then settles to 0, or in a second run to 1, until
the next edge. A register that turns unknown through its clear stays
unknown.

Three scenarios give the edges to race at. In the first the firmware writes
``TAIL[5]``, and the unknown cycle is put before the edge that loads the
write into the memory's pins and before the two edges ahead of it. In the
second, one user is searched with a dump while ``rpt_ready`` is low one cycle
in three, and the unknown cycle is put before, and one cycle ahead of, an edge
that holds a record and one that takes a record with the next behind it. In
the third a frame for another copy passes the node, and ``ring_rst_n`` is
raced before the edge at which its twelfth byte leaves and the one ahead of
it. Whenever the tail memory may write at the next edge, its address and data
must be known and be the firmware's. Whenever ``rpt_valid`` may be high
``rpt_data`` must be known, a held record must not change, and the ring
outputs must be known. The 21 simulations take about two minutes at four at
a time.

On a netlist synthesized with release 1.5's synchronizer, whose second stage
the pin also cleared, every scenario fails, and CI requires that (``make
resetrace-fault``, 14 of 21 simulations fail): the tail write is taken at
address ``x0000x0x`` (bits 7, 2 and 0 between the firmware's 0x05 and the
idle 0x80), the held record and ``rpt_valid`` turn unknown, and a passing
byte leaves as ``x0x0x0x0``. ``make resetrace-metastable`` leaves the
metastable flop unknown for 2 ns before it settles. The synthesized netlist
fails it in every scenario (6 of 21 simulations, each settling to 1), which
is the exposure described in the specification, section Clocks and resets.
It is a listed miss and is not run in CI.

``tests/scan/run.sh`` takes the stitched database (``build/flow/6_final.odb``
unless one is named) or a netlist. It traces each chain from its
``scan_out`` back to its ``scan_in``, requires every scan flop on exactly
one chain, chains 0 to 7 on ``clk`` and chain 8 on ``ring_clk``, and
compares the lengths with the flow's ``scan_chains.txt`` where one lies
beside the database. Verilator then simulates scan shift on the netlist,
with cell models that yosys writes from the typical Liberty file and our own
model of the clock gate, which that leaves out. ``test_mode`` and
``scan_en`` are high, the resets are released and both clocks run at 40 ns.
A random pattern is shifted into every chain, and each ``scan_out`` must
return it after as many cycles as its chain has flops. The build takes
about a minute at this size and the shift itself well under a second.

Clock gating
------------

The clock gates change no value that a port can see, so the testbench and
its cases stand as they were released and must pass unchanged on the RTL and
on both netlists. What the gates do change is checked in other ways.
``make activity`` runs the workload in Verilator with a VCD of the whole
design. ``flow/activity/activity.py`` counts, for each register and register
group, the ``clk`` cycles in which it takes a new value, and for each gate
the cycles in which it passes an edge. The scan shift simulation above
clocks every gated register through its gate's test enable. The proof
``correlation_end`` below reads the gated event queue of ``mps_seq`` through
the latch model of the gate. The design review of the change (rows G1 to
G13 of the design review) names the run that covers each of its cases.
``flow/power_table.py`` sums the sign-off's power report by register group
and by the tree's levels and cells. ``make ci`` runs it on two short inputs
in ``tests/cases/power``, and it must refuse the one that names a tree stage
which the power report lacks.

Mutants
-------

The sign-off draws mutants of the RTL (one bit of an operator, condition,
constant or register, inverted or stuck, or a lost reset) and runs every
testbench run against each. A mutant is caught when a run fails. In a
sign-off run of bench, coverage and mutants (``--only``) after the unit proofs
below were written, the testbench caught 29 of 30 mutants over all modules (96.7%, one more proven
equivalent by the sign-off) and 17 of 20 in control logic (85%), against bars
of 85% and 70%. The survivors are the four of the whole runs of runs 05 and 06, and none of
them can be caught by a test written from the interface. Two change no output and are
proven so on their own unit. The other two end a ``NOT_READY`` window one
ring cycle early, which the interface leaves open.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 10
     - ``mps_ring_node``: ``!core_reset_seen`` stuck at 1 in
       ``crossing_ready``
     - Listed weakness. After a core reset the node serves a request in the
       ring cycle where it has seen the core's flag fall but still holds its
       confirmation up. A frame whose check byte is compared in that cycle
       gets ``OK`` and its write, where the design answers ``NOT_READY``.
   * - 102
     - ``mps_ring_node``: ``releasing && !acknowledge_sync`` stuck at 1 as
       the condition that clears ``releasing``
     - Listed weakness. ``releasing`` lasts one cycle, so a core reset that
       meets the acknowledge phase of a request is confirmed one ring cycle
       sooner, and the next frame can get ``OK`` one ring cycle sooner.
   * - 90
     - ``mps_cancel``: the condition that loads ``path_stop`` stuck at 1
     - Proven, ``path_stop``.
   * - 93
     - ``mps_lane``: ``term_code.valid`` of lane 4 stuck at 1 for ``sum_q1``
     - Proven, ``lane_sum``.

Mutants 10 and 102 were reproduced on patched copies of the RTL in
Verilator, which behaved as the sign-off's own mutated netlist does. A sweep
of a one-cycle core reset against a write frame, and against a frame that
cuts a pending request, found one ring cycle of each ``NOT_READY`` window in
which the mutant answers ``OK`` and does the write. The interface asks for
``NOT_READY`` until the core's reset flag has fallen, and does not fix the
ring cycle in which the node stops, so both answers are correct and a test
that told them apart would copy the RTL. Two survivors of an earlier draw
fall in the same classes. ``!acknowledge_sync``
stuck at 1 in the clear of ``releasing`` (``mps_ring_node``) behaves as
mutant 102. A ``first_stage`` that is never reset in
``u_crossing.u_sync_core_reset_seen`` clears the core's flag one ``clk``
cycle early after a reset of more than about three ring cycles, and moves
the end of ``NOT_READY`` the same way. The third, ``state == CORRELATE``
stuck at 1 in ``correlation_end`` (``mps_seq``), is proven.

The sign-off's own proof takes the whole design and stops undecided on
these mutants, so it counts them as survivors. ``tests/formal/run.sh`` proves
each on its unit alone with SymbiYosys. The RTL is read as the sign-off reads
it (``read_slang``), the clock gate cell is the latch model of
``tests/scan``, and every state starts from zeros, as in the sign-off's
proofs. Inputs are free apart from the assumptions in the table, which
state what the neighbouring units guarantee. Next to the design stands the
mutated register or term, formed the mutant's way from the design's own
signals, and the proof shows that it equals the design's wherever the design
reads it. Since that is the only difference, the mutant then gives the same
outputs in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 34 36 16

   * - Proof
     - Unit and assumptions
     - Claim
     - Engine, time
   * - ``path_stop``
     - ``mps_cancel``. The job inputs (user, copy, slots, dump, threshold)
       are held from ``start`` until the unit is idle, as ``mps_seq`` holds
       the window's settings for its search. ``scan_en`` is 0.
     - The mutant's ``path_stop`` equals the design's in every ``DECIDE``
       cycle, the only state that reads it.
     - k-induction, 4 steps with the clock as an input (``multiclock on``),
       because the event queue sits behind a clock gate, 1 s
   * - ``lane_sum``
     - ``mps_lane_array``. The code stream comes from the replay generator,
       which shares the reset, and each run of valid chips starts with a chip
       marked first. ``scan_en`` is 0.
     - A second ``mps_lane`` on lane 4's inputs with its valid bit held high
       has the same ``sum_q1`` as lane 4 in the cycle in which ``mps_power``
       takes pair 2 (third cycle after ``code_end``), its only read. The extra
       accumulation lands on the take edge.
     - PDR, 13 to 18 s
   * - ``correlation_end``
     - ``mps_seq``, no assumption
     - The last round of a user ends only in ``CORRELATE``, so the dropped
       term changes nothing.
     - k-induction, 4 steps with the clock as an input (``multiclock on``),
       because the event queue sits behind a clock gate, 1 s

``tests/formal/run.sh`` prints ``FORMAL PASS`` or ``FORMAL FAIL`` for each
proof and takes about 20 s. With ``--fault`` it checks a change that does
show instead (``path_stop`` compared in every cycle, lane 4 read one cycle
after its take, the ``IDLE`` term of ``correlation_end`` with its state and
queue tests held at 1), and each of the three fails with a counterexample.

Release 1.3: the clipped count
------------------------------

Release 1.3 was an ECO on release 1.2's database, with its changes to the
RTL, the model, the bench and the cases kept as patches beside 1.2's sources
(tag ``v1.3``). From release 1.4 on they are part of ``rtl/``, ``model/``,
``tb/`` and ``tests/cases/``: the bench's segment table holds 72 segments, and
``saturation`` is the case that the patched model wrote. ``make ci-model``
checks that the model writes every case exactly.

Only ``saturation`` changes among the twelve runs. Its first section is as
before, and its search end record now carries a clipped count of 2
(hypotheses 120 and 121). A second section follows a core reset. User 1 runs
with the dump, and tail entry 129 is set to 0, so that hypothesis 121 stays
at 2^24 - 1 through pass 1 and is written back. ``rpt_ready`` goes low after
26 records, so the engine stalls with both sample buffers full and the next
window's only slot is dropped. The clipped search's end record (count 2)
then waits in the finish state while ``rpt_ready`` is low, and the search of
the empty window right after it must send 0. The bench's segment table holds
72 segments, against 48 in release 1.2. The run takes 667,657 cycles, against
380,510 in release 1.2.

Each of three wrong counters passes the other eleven runs and fails this one:
one with no clear in the idle state and one cleared only on the way to the
dump or pass 0 give 2 for the empty window, and one that counts in every
pass gives 3 for the clipped window. They were run as hand-made copies of
release 1.3's patched RTL in Verilator, and they are not kept.

No input at the ports clips more than a few hypotheses, so the unit bench
``tests/unit/cancel_clip_tb.sv`` (``make unit-cancel``, Icarus, in CI and in
the own checks of ``make signoff``) drives the cancel unit alone with 256, 255, 1 and no clipped hypotheses, each
with and without the dump, and then a search with no segment after 256
clipped ones. It prints ``CANCEL CLIP PASS``. On the copy with an 8-bit
counter in ``tests/cases/unit/clip_count_8bit.patch`` it must print
``CANCEL CLIP FAIL`` (256 clipped give 0), and CI checks that it does.

Release 1.4: spare cells and the abstract
-----------------------------------------

The spare cells add no function, so the bench and its cases are those of
release 1.3. Three own checks cover what 1.4 adds:

* The floorplan check's group ``spares`` (``make check-floorplan``, in the
  own checks of ``make signoff``) reads the routed database: every spare
  cell fixed in place and kept from repair, every input tied within its
  group by a tie cell of at most eight loads (a flop's ``RESET_B`` by the
  tie-high cell, its clock on a leaf of the tree), every output open, and no
  spare cell in a macro halo, a slice array or a pin channel. CI runs it on
  ``tests/cases/floorplan/wrong_sides.def``, which has no spare cell, and it
  must fail there. It also failed on the first development build's
  database, whose spare flops had open clock pins.
* The chain checks (``tests/scan/chains.py`` and the floorplan check's group
  ``chains``) leave the spare flops out, and the scan shift simulation then
  shows that no chain runs through them.
* ``flow/compare_lef.py`` (``make compare-lef OLD_LEF=...``) compares the
  abstract's outline, pins, pin shapes and the order of the signal pins on
  each edge with an earlier release's. CI runs it on the two small abstracts
  in ``tests/cases/lef/``: it passes on the same file and must fail on
  ``moved_pin.lef``.

Release 1.5: STATUS.CLIPPED
---------------------------

Release 1.5's bench is release 1.4's, with the cases that the patched model
writes (``eco/model.patch`` and the generated ``eco/cases.patch``; the bench
itself is unchanged). Every run's last ``STATUS`` read now takes bit 2 into
its mask, so the eleven runs without a clip check that ``CLIPPED`` stays 0.
``saturation`` carries the rest:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - How
   * - 0 before any clip
     - a ``STATUS`` read (mask 0x7) after setup, at about 309 us
   * - set after a search with a clipped value
     - the first section's last read gives 0x4
   * - not cleared by a write of 1 to bit 0 alone, of 0xFFFF_FFFB, by a
       read frame with bit 2 in its data, or by a write of 4 to another
       register
     - a read of 0x4 after each
   * - a set and a clear in one cycle leave it set
     - the first section's clearing write is taken in the cycle of the last
       clip (hypothesis 121), and the last read still gives 0x4
   * - a write of 1 to bit 2 clears it
     - the second section's clearing write is taken one cycle after its last
       clip and the last read gives 0x1; pass 1 finds 2^24 - 1 at hypothesis
       121 again and must not set it
   * - a core reset clears it
     - a read of 0 after the core reset between the sections

A write reaches the register file at the fourth ``clk`` edge after the ring
node raises its request, and the request moves with the ring clock, which
comes every 4.6 ``clk`` cycles. The two timed writes are therefore placed by
shifting the search in whole ``clk`` cycles (``wait_cycles`` in the script)
against the ring. The landing was shown once with a temporary probe that is
not kept: in the first section the clip of hypothesis 121 and the write are
taken at the same edge (3,217,480.70 ns), and in the second the write comes
one cycle after the last clip. At the ports a shift of both writes by one
cycle fails one of the pair. The timing holds for L = 8, the run's ring phase
of 29.1 ns and the ring frames before the writes; at another lane count these
two checks may fail or pass without meeting the cycle, so the claim that the
cases serve 8, 16 and 32 lanes does not cover them.

The workload's figures are unchanged (8,320, 33,284 and 263 cycles), and
every run's records and cycle count equal release 1.4's except
``saturation`` (667,657 to 668,736 cycles). None of the 50 mutants that
sign-off draws falls in the new logic, so fourteen hand-made mutants of it
(a clear that wins, clears on bits 0, 1 or 3, on any data, any address or a
read, a bit never set, not sticky or never cleared, reset to 1, no reset, a
read stuck at 0, a set in every pass) were run over all twelve runs in
Verilator; each failed ``saturation``. They are not kept. The expected values
were written from the interface's description; finding the signal names for
the probe, the patched RTL's assignment line was seen.

Metal-only ECO: the mask change list
------------------------------------

A metal-only ECO wires up spare cells that are already placed, so no layer
below Metal1 and no cell place may change. ``flow/compare_gds.py`` (``make
compare-gds OLD=... NEW=... OUT=...``) compares two GDS files of the block
over the flattened top cell, layer by layer, with KLayout's hierarchical XOR
at 4 threads. It also compares the top's cell instances by name, cell and
transformation. The table lists each layer that differs with its shape
counts and XOR area, and each cell instance placed differently. Layer names
come from the kit's KLayout layer properties, and the metal stack from the
kit's connectivity, followed upward from Metal1 (Metal1 to TopMetal2 with
their vias). A layer of that stack may differ and is listed as a mask to
remake. The script fails when any other layer differs, when a layer is in
one file only, and when a cell with shapes outside the metal stack is moved,
added or removed. Vias placed at the top are only counted. Labels are
compared by their count, not by text or position. A missing file, top cell
or kit file stops the script with exit code 2.

CI writes three small GDS files with ``tests/cases/gds/make_cases.py`` into
``build/flow/gds_cases``: a base, a copy with one more Metal2 wire, and a
copy with one spare cell moved by one site. The wire must pass with Metal1,
Via1 and Metal2 to remake, and the moved cell must fail with its instance
named.

On release 1.4's GDS (run 26) against run 28's rebuild, whose GDS differs
only in header dates, the script passes with no layer different among 35 in
160 s (0.75 GB). On a copy of run 26's GDS with ``spare_g00_nand2_1_0``
moved east by one site, it fails in 192 s:

.. code-block:: text

   =====  ===============  ==========  ==========  =======  ======
   Layer  Name             Old shapes  New shapes  XOR um2  Mask
   =====  ===============  ==========  ==========  =======  ======
   1/0    Activ.drawing       7301361     7301361    1.786  fixed
   5/0    GatPoly.drawing     5503615     5503615    1.298  fixed
   6/0    Cont.drawing       12010384    12010384    0.518  fixed
   8/0    Metal1.drawing     11604798    11604798    2.416  remake
   8/2    Metal1.pin          1072617     1072617    1.019  remake
   14/0   pSD.drawing         1632931     1632931    0.626  fixed
   =====  ===============  ==========  ==========  =======  ======

   ===================  ==============  ==================  ==================  ======
   Instance             Cell            Old origin          New origin          Change
   ===================  ==============  ==================  ==================  ======
   spare_g00_nand2_1_0  sg13g2_nand2_1  1786.560,83.160 FS  1787.040,83.160 FS  moved
   ===================  ==============  ==================  ==================  ======

NWell does not differ there, because the row's well is one strip, which the
neighbouring cells and fillers cover at the cell's old and new place alike.

Runtimes
--------

Measured with Verilator 5.046 on the RTL at L = 16, one run at a time. The
twelve runs take about 14.5 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated cycles
     - Seconds
   * - ``workload``
     - 424,000
     - 2.2
   * - ``r4_dump``
     - 249,000
     - 1.4
   * - ``random_ready``
     - 213,000
     - 1.0
   * - ``ring``
     - 90,000
     - 0.5
   * - ``resets``
     - 110,000
     - 0.6
   * - ``saturation``
     - 381,000
     - 2.0
   * - ``r13_no_users``
     - 173,000
     - 0.9
   * - ``r1_seg_offset``
     - 251,000
     - 1.0
   * - ``r2_stall``
     - 520,000
     - 1.8
   * - ``r3_settings``
     - 259,000
     - 1.0
   * - ``r11_code_change``
     - 246,000
     - 1.5
   * - ``r6_tail_busy``
     - 112,000
     - 0.6
