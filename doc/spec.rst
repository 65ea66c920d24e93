Saltpeter-MPS specification
===========================

Saltpeter-MPS is the multipath searcher of a WCDMA base-station uplink
receiver. Once a slot it takes a 384-chip segment of two-antenna samples,
correlates it against the long scrambling code of up to four users at 256
half-chip delays, and adds the power of each delay into a profile per user.
The correlation is coherent over 256 chips, and the profile adds the powers
of a window of ``NC_SLOTS`` slots (four by default). At the end of the window
we look for up to eight
paths per user by cancel-and-search: take the strongest delay, subtract its
expected spread from the profile, and look again. The paths leave on a
valid/ready report port, and firmware reaches the registers over a
configuration ring.

The block is hardened flat in IHP SG13G2 at 115.2 MHz, thirty clock cycles
per chip, and the receiver ASIC carries six copies, one per sector and
carrier. Ports, registers, report records and the ring frame are specified in
*Saltpeter-MPS interface*. This document explains how the design meets that
contract and refers to the interface document by section where a rule is
stated there.

Data flow
---------

The data runs west to east through the block, in the same order as the
floorplan::

   smp_ -> capture -> u_sb0, u_sb1 -> lane array -> power -> u_prof0..3 -> cancel -> report -> rpt_
                                          ^                                    ^
   code generators -> capture sets -> replay, code delay line                u_tail

   ring_ <-> ring node <-> register file

A chip arrives on ``smp_data`` about once every 30 cycles. The capture unit
writes the chips of the slot's segment into one of two sample buffers, while
the correlator reads the other one. Each user has a live code generator that
runs at chip rate, and at the first chip of a segment we copy its state into
a capture set, so that the code of that segment can be replayed later at
clock rate. The lane array correlates L hypotheses at a time (``LANES`` in
``mps_pkg``, 8 in this build as the first synthesis set it, 16 and 32 are also
supported). The power unit rounds and squares the lane sums and adds them into
the profile memories. At the end of a window the cancel pipeline runs the
search passes on the profile, and the report queue sends the results.

One engine (``mps_seq``) does one job at a time: correlate a segment for the
active users, or dump and search a window. Jobs come from a short event queue
that the capture unit fills.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contains
   * - ``mps``
     - Top level, instances and wiring only
   * - ``mps_capture``
     - Slot and chip counters, clamp, buffer select, overrun count
   * - ``mps_codegen``
     - One user's long code generator and its two capture sets (four
       instances)
   * - ``mps_replay``
     - Replay generator and code delay line
   * - ``mps_lane``, ``mps_lane_array``
     - One correlator lane, and the L lanes with the sample word copies
   * - ``mps_power``
     - Round, square, sum, accumulate and profile write
   * - ``mps_cancel``
     - Cancel-and-search pipeline and peak search
   * - ``mps_seq``
     - Engine: event queue, segments, users, rounds, windows, passes, dump
   * - ``mps_report``
     - Record queue and the ``rpt_`` port
   * - ``mps_regs``
     - Register file in the ``clk`` domain, with the per-user settings
   * - ``mps_ring_node``
     - Ring node in the ``ring_clk`` domain and the crossing to
       ``mps_regs``
   * - ``mps_sram_*``, ``mps_clock_gate``, ``mps_sync``,
       ``mps_reset_sync``
     - Wrappers for the SRAM macros, the clock gate ``sg13g2_slgcp_1`` and
       the synchronizers

Clocks and resets
-----------------

The core clock ``clk`` runs at 115.2 MHz (8.680 ns), thirty times the chip
rate of 3.84 Mcps. It comes from the chip's clock spine at the southwest
corner. The ring clock ``ring_clk`` runs at 25 MHz (40 ns) and is
asynchronous to ``clk``. It enters on the east edge and clocks only the ring
node and its side of the crossing. In scan shift mode (``shift``) both clocks
run at 25 MHz.

Clock gates are instantiated in the RTL through ``mps_clock_gate``, with
``scan_en`` on the gate's test enable, so scan shift opens every gate. A
register group gets a gate when it loads in few cycles of the sustained
workload and has about 16 flops or more. The table gives each gate's enable
and the fraction of ``clk`` cycles in which it passes an edge in the
workload run (``make activity``, RTL simulation). About 370 flops stay on
the free-running clock: counters, flags and strobes that change in most
cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 36 12 18

   * - Registers
     - Enable
     - Flops
     - Edges passed
   * - Lane array, one gate per group of four lanes
     - the valid bits of the code chips on the group's taps
     - 2 x about 500
     - 31.3%
   * - Replay generator
     - ``start``, a running replay or a valid code chip
     - 113
     - 31.1%
   * - Power unit
     - ``busy``
     - 420
     - 1.6%
   * - Cancel pipeline
     - ``busy`` or ``start``
     - 247
     - 1.1%
   * - Register file
     - a write, or reset
     - 208
     - 0.07%
   * - Code generator state and capture sets, one gate per user
     - ``chip_valid``
     - 4 x 249
     - 3.0%
   * - Sample port register
     - ``smp_valid``
     - 64
     - 3.0%
   * - Sample buffer write data, one gate per buffer
     - the buffer's write strobe
     - 2 x 64
     - 0.45% and 0%
   * - Event queue entries
     - a push
     - 132
     - below 0.01%
   * - Window dump setting and threshold
     - ``window_start``
     - 25
     - below 0.01%
   * - Record queue
     - a push
     - 192
     - 0.01%
   * - Report port data
     - a pop, or reset
     - 48
     - 0.01%
   * - SRAM read registers, one gate per macro
     - a read in the previous cycle
     - 64, 64, 4 x 24, 16
     - 31.4% (``u_sb0``), 0.6% or less for the rest
   * - Ring crossing request fields and answer
     - ``take`` and ``answered``
     - 49 and 40
     - 0.06%

A gated register has no load condition of its own where the enable already
is that condition, so no hold multiplexer is built for it. A group with a
synchronous reset keeps its gate open in reset (the register file and the
report port data). The gate's latch closes at the rising edge of the gate's
own clock, which runs one leaf tree ahead of the registers, so an enable
has that much less of the cycle than a register's data. Every enable comes
from a register or shallow logic, apart from ``smp_valid``, which arrives at
the port 3.9 ns into the cycle. An SRAM's read register is enabled by the
read strobe of the previous cycle, registered in the wrapper, because the
macro's output changes only on a read.

Each reset input goes through ``mps_reset_sync``. The pin clears its first
stage at once, so a reset of any length is caught. The second stage, which
drives the domain's reset, has no clear and changes only at a rising edge of
its clock. The reset asserts at the first rising edge after the pin falls and
releases at the second rising edge after the pin rises, each one edge later
when the pin changes within the bound of its path (half a period) and the
first stage's delays before an edge. In ``shift`` the synchronizer is
bypassed by ``test_mode`` so that the tester controls the resets. Registers
at the ports and on the macros' strobes take the synchronized reset
synchronously. Their neighbour (the chip logic or the macro) is not in reset
and must not see an edge in mid-cycle, nor a value taken partly before the
reset and partly after it. Other control registers may use it
asynchronously, and datapath registers have no reset.

Since the reset changes only just after an edge, the registers that it clears
at once change after that edge too, and the edge completes as it would
without a reset. At the next edge the ports' and strobes' registers take
their reset values, because the reset reaches their inputs through a timed
path from the second stage. A register with several bits therefore never
takes some bits from before the clears and some from after.

One exposure is left. The second stage samples a signal that falls at any
moment, so it can go metastable, and it drives the reset tree itself. A flop
that settles within its clock-to-output time does no harm, but one that stays
between levels for some nanoseconds could clear some registers and not
others before it settles high, and the report port could then offer a stale
record for a cycle. The reset race check shows this with the flop left
unknown for 2 ns. A third stage would close it, but the reset would then be
released one edge later than the interface gives and the locked testbench
requires, so it is not done. How often it could happen depends on the
flop's metastability constants, which the kit does not give.

Both clocks keep running during either reset. What each reset does on its own
is described under `Resets of one domain`_.

Capture and code generation
---------------------------

The capture unit counts chips from ``smp_sos`` and writes chips
``SEG_OFFSET`` to ``SEG_OFFSET`` + 383 of the slot into a free sample buffer,
at the word given by the chip's index in the segment (0 to 383). It replaces
a sample value of -128 with -127. With the range symmetric, a chip's term in
the correlation is at most 254 in magnitude, and the lane sums stay exact in
17 bits (see `Arithmetic`_). The acceptance rule for a segment is in the
interface document, section Samples and slots.

Each user's generator implements the uplink long scrambling code of 3GPP TS
25.213, section 4.3.2.2. It is the same sequence as the entity
``ULPS_ScLongCodeGen`` of *The Design of Multipath Searcher by Using VHDL
Code*, Appendix G, with the restart rules of the interface document, section
Code generators. At the first chip of an accepted segment, the state of each
generator is copied into the capture set that belongs to the segment's
buffer. A set holds both 25-bit registers, the held second-code bit for odd
chips, the chip index within the user's frame and the code number. The last
two let the replay wrap at 38,400 chips the way the live generator does, so a
segment that spans a user's frame boundary is replayed correctly.

We keep two capture sets per user, one per buffer, because the next segment
can be accepted while the previous one is still being correlated. With one
set, the later segment would overwrite the state that the earlier one still
needs.

Correlation
-----------

The correlator takes the active users one after another. A user's 256
hypotheses are covered in 256/L rounds of L hypotheses. In round r the
sample buffer is read from chip r L/2 for 256 + L/2 cycles, one word a
cycle, and the word is broadcast to all lanes. At the same time the replay
generator is loaded from the user's capture set and sends 256 code chips, each
with a valid bit, into a delay line of L/2 taps.

Lane j takes the code from tap j/2 (integer division) and the even or odd
sample according to the parity of j. It therefore correlates hypothesis
r L + j, a delay of that many half-chips after the segment's first chip. A
lane accumulates while the valid bit at its tap is set, and its sums are final
in the cycle after the bit falls.

For example, take hypothesis 37 at L = 16:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Value
   * - Round
     - r = 37 div 16 = 2, reads start at chip 2 x 8 = 16
   * - Lane
     - j = 37 - 32 = 5
   * - Tap
     - 5 div 2 = 2, so code chip c meets the word read in cycle c + 2, chip
       c + 18
   * - Sample
     - odd (j is odd), half a chip after chip c + 18
   * - Delay
     - 2 x 18 + 1 = 37 half-chips

The correlator arithmetic follows the functions ``Correlate_I`` and
``Correlate_Q`` of *The Design of Multipath Searcher by Using VHDL Code*,
Appendix G, with two changes. The reference multiplies the sample by the code
chip itself and doubles each term. We multiply by the conjugate of the code
chip, which is what removes the code from a matched signal, and drop the
doubling, which only adds a zero bit. With code bit 0 as +1 and 1 as -1, a
chip adds sI cI + sQ cQ to I and sQ cI - sI cQ to Q, for each antenna. Only
additions and sign changes are needed. The peak picker, the clocking and the
pipelines are our own and do not follow the reference.

Each lane keeps four sums (antennas 0 and 1, I and Q). The per-chip term is
registered first, so the accumulate loop holds only the 17-bit adder and its
hold select, and a lane takes one chip a cycle.

Round timing
~~~~~~~~~~~~

Lane pair k (lanes 2k and 2k + 1) takes its last chip in cycle 255 + k of its
round and its first chip of the next round in cycle 256 + L/2 + k. The power
unit takes both lanes of a pair in the cycle after the pair's sums are final.
The take is timed by the end of the code stream reaching the pair's tap, which
gives the same cycle as the round counter and also holds at L = 8, where the
round ends before pair 0 is taken. At L = 16 a pair's sums are final in cycle
261 + k (the sample path adds six cycles of latency), the take is at 262 + k,
and the pair's next round first changes its sums at 270 + k, eight cycles
later. An assertion in ``mps_power`` fires if a lane is read after it has
restarted. Rounds and
users follow each other with no idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (cycles)
     - L = 8
     - L = 16
     - L = 32
   * - Round, 256 + L/2
     - 260
     - 264
     - 272
   * - User, (256/L)(256 + L/2)
     - 8,320
     - 4,224
     - 2,176
   * - Four users
     - 33,280
     - 16,896
     - 8,704

Four users fit in half a slot (1,280 chips, 38,400 cycles) at each lane count.
A slot is 2,560 chips or 76,800 cycles.

Power and accumulation
----------------------

The power unit rounds the four sums of each lane to 10 bits, squares them and
adds them into one 19-bit power per hypothesis. The rounded pairs wait in a
short queue of L/4 + 1 pairs (five at L = 16, nine at L = 32), which is the
most that the schedule can fill, and squaring and accumulation take one
lane a cycle, so each profile macro sees one access a cycle. The rules are in
the interface document, section Windows.

The profiles are kept in two copies, A and B, because a single-port macro
serves one access a cycle and accumulation needs a read and a write each
cycle. The first accumulated segment of a window writes copy A without
reading it. Segment k of the window (k from 2) reads the other copy, adds,
saturates and writes copy A if k is odd and copy B if k is even. The window's
sum therefore ends in the copy that the number of accumulated segments
selects, and the search starts from that copy. Since the first segment writes
without reading, no profile is read before it has been written in the
current window, even after a reset.

Arithmetic
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Quantity
     - Bound
     - Width
   * - Clamped sample
     - -127 to 127
     - 8 bits
   * - Chip term, per I or Q
     - 127 + 127 = 254
     - 9 bits signed
   * - Lane sum over 256 chips
     - 256 x 254 = 65,024
     - 17 bits signed, exact
   * - Rounded sum, (x + 64) >> 7
     - (65,024 + 64) >> 7 = 508, and -508 at the negative end
     - 10 bits signed
   * - Power of one hypothesis in one slot
     - 517,556
     - 19 bits unsigned
   * - Profile
     - saturates at 2^24 - 1 = 16,777,215
     - 24 bits in a 32-bit word
   * - Cancellation term
     - (P T) >> 16, less than P
     - 24 x 16 product, bits 39:16

The rounding saturates to [-512, 511] as the requirements ask, but no value
from the ports can reach that range, because clamped samples give at most 508
in magnitude. We keep the saturation logic and exclude it from coverage for
that reason.

The power bound needs a short argument. Each chip term is the sample times the
conjugate code chip, and its magnitude as a complex number is at most
127 x sqrt(2) x sqrt(2) = 254. Each antenna's I + jQ is therefore at most
65,024 in magnitude, or 508 after scaling by 1/128. Rounding can move a point
at most half a step outward in each component, and the largest I^2 + Q^2 that
remains is 258,778 (I = 323, Q = 393, from a point just inside the circle at
322.5 and 392.5). Two antennas give 517,556, which is below 2^19 = 524,288.
The four rounded values can't all be 508 at once, so 20 bits are not needed.

A profile saturates only after more than 32 slots near full scale, since 32 x
517,556 = 16,561,792 is still below 2^24 - 1. A full-scale test signal (each
chip at 127 and matched to the code) gives 2 x 508^2 = 516,128 per slot, and
33 such slots saturate. ``NC_SLOTS`` goes up to 64 so that the testbench can
reach the saturation.

Cancel-and-search
-----------------

After the window's last slot, each active user is searched in user order. The
dump, when ``DUMP_EN`` is set, is a separate sweep over the window's sum
that sends a profile record for each hypothesis. Pass 0 then reads the sum
copy and finds the peak, the largest value with the lowest hypothesis on a
tie. Each later pass subtracts the last peak's power times its tail from
all hypotheses, floors the result at zero, and finds the next peak. The
search ends after eight paths, or at the first peak below ``THRESHOLD`` or
equal to zero. The interface document, section Search, gives the exact rule.

Pass 1 reads the sum copy and writes the other copy, and later passes
alternate between the two. The dump and pass 0 only read, so the sum is first
overwritten by pass 2.

Pass 0 also counts the hypotheses whose value is 2^24 - 1, and the search end
record carries that count in its power field. In pass 0 the tail term is zero,
so the value compared in cycle 6 is the profile value itself. The counter
(``clip_count``, 9 bits, since all 256 hypotheses can be counted) is cleared
in the idle state, so a user with no accepted segment, which goes from idle
straight to its search end record, reports 0. A core reset clears it with the
rest of the unit. Release 1.3 adds the counter by an ECO on release 1.2's
routed database (see the integration notes), and release 1.2 sends 0 in this
field. From release 1.5 the same compare also sets ``STATUS.CLIPPED``, a
sticky bit that firmware can poll instead of parsing each search end record
(interface document, section Registers).

The tail memory ``u_tail`` holds the code-and-pulse power tail for offsets
-128 to +127 half-chips as unsigned 0.16 values, loaded by firmware. The tail
at offset d is at address d + 128. A hypothesis whose offset from the peak is
outside that range has no tail and keeps its value.

Note that a tail entry can't reach 1.0. Even with the largest entry (65,535)
at offset 0, the peak's own hypothesis keeps a residue of ceil(P / 65,536),
up to 256. If that residue is the largest value left, the next pass finds the
same delay again. A ``THRESHOLD`` above 256 ends the search there instead.

Pass pipeline
~~~~~~~~~~~~~

A pass reads one hypothesis a cycle. The stages, counted from the cycle that
issues the read of hypothesis h, are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 0
     - Hypothesis counter; profile and tail addresses formed
   * - 1
     - Addresses in the registers at the macros' pins (profile at h, tail at
       h - p + 128)
   * - 2
     - Macro access
   * - 3
     - Read data registered at the macro's pins
   * - 4, 5
     - 24 x 16 multiply in two stages, bits 39:16 kept
   * - 6
     - Subtract, floor at zero, compare against the running peak
   * - 7
     - Write to the other copy from the registers at its pins, peak updated

The multiply can take two stages because the peak P is the same for the whole
pass. The budget allows at most seven cycles from the read of hypothesis 255
to the final peak, and the next pass issues its first read in the cycle
after. A pass then takes at most 256 + 7 + 1 = 264 cycles from its first read
to the first read of the next one, which is the figure the requirements set.
The RTL takes 263: the final peak is known at the edge ending cycle 262 of the
pass counter, the path record is queued in cycle 262, and the next pass's
counter starts in cycle 263. The bench's workload run measures 263 between
path records.
The next pass reads the copy that this pass writes, and its read of
hypothesis h comes 263 cycles after the read of h in this pass, well after
that value has been written.

The path record is written to the report queue as the next pass starts. If
the queue is full, the next pass waits, so the 264 cycles hold with
``rpt_ready`` high.

Engine and sequencing
---------------------

The capture unit puts an entry into the event queue for each accepted
segment. An entry names the segment's buffer, the slot's position in its
window, whether it is the window's last slot, and the settings that the
window latched. The queue holds at most four entries. Only two of them can be
segments, because a segment keeps its buffer until its correlation turn ends.
The others are window-end markers (see `Dropped slots`_).

The engine takes the entries in order, and it starts a segment once its last
chip has been written. For a segment it runs the rounds of each active user,
and queues a correlation done record in the last cycle of the user's last
round. The next user's first round starts in the following cycle, so there
is no idle cycle between users while the report queue has room. The last round's lanes are still in the power unit at that point, and
they are written long before the next user's first lanes finish 256 cycles
later. When the last active user is done, the segment's buffer is released.
The buffer is released in the same way when no user is active.

When an entry is the last of its window, the engine waits until the power
unit is empty and then runs, for each active user, the dump, the passes and
the search end record. ``STATUS.SEARCHING`` is set for the whole job. The
next window's first segment is correlated only after that.

Window settings
~~~~~~~~~~~~~~~

Settings are written to the register file at any time. At the ``smp_sos``
chip that starts a window, the engine latches ``SEG_OFFSET``, ``NC_SLOTS``,
``DUMP_EN``, ``THRESHOLD`` and the active users into a set that belongs to
that window, and it uses that set for the window's correlation, dump and
search. A change therefore does not reach a window that has already started.
The interface document, section Windows, lists the latched settings and the
effect of a ``CODE_NUM`` or ``USER_OFFSET`` write.

Window timing
~~~~~~~~~~~~~

With ``rpt_ready`` high and the dump off, the worst case after the last
segment of a window is, at L = 8 (L = 16 in parentheses):

* correlation of four users, 4 x 8,320 = 33,280 cycles (4 x 4,224 = 16,896),
* eight passes for each of four users, 4 x 8 x 264 = 8,448 cycles,
* a few tens of cycles to drain the power unit and start each search.

That is 41,728 cycles (25,344) plus the pipeline fill. The dump issues a
profile read only while the records queued and the reads in flight are fewer
than four (``dump_issue`` in ``mps_cancel``), so it sends four records every
five cycles: 320 cycles per user and 1,280 for four users, at any L. The
worst window with the dump takes 41,728 + 1,280 = 43,008 cycles (26,624)
plus the fill. The figures below were worked at L = 16;
at L = 8 the same reasoning holds with the longer correlation, and the
window still ends well inside the 76,800-cycle slot. The next
segment can already be in the other buffer by then, and the one after it
comes a slot (76,800 cycles) later. Even after ``SEG_OFFSET`` moves from its
highest to its lowest value (2,176 to 0) at a window start, the correlation
and search (43,008 cycles at L = 8 with the dump) and then the waiting
segment (33,280) are done in about 76,300 cycles, inside one slot. The buffer of the window's
last segment is free again once that segment has been correlated, long before
the segment after the waiting one arrives, so standard slots with
``rpt_ready`` high cause no overrun.

Report queue
------------

The report queue holds four records besides the one offered on the port. The
engine's records have priority, and the overrun record is sent in a cycle in
which the engine sends nothing. The record types, fields and their order are
in the interface document, section Report records.

A registered ready would offer a taken record again in the next cycle. We
therefore let ``rpt_ready`` drive the queue's pop, the load enable of
``rpt_valid`` and the clock gate of ``rpt_data`` directly. It is the one input that is
not registered at its pin. Its budget is

   8.68 - 3.9 (input delay) - 0.26 (uncertainty) = 4.52 ns,

and the output register's setup and the 5% derate take about 0.3 ns of that,
which leaves about 4.2 ns. The logic is an AND with ``rpt_valid``, a
two-level buffer tree to keep each net within eight loads, and the gate of
the 48 data registers, the load enable of ``rpt_valid`` and the queue
pointer, about 1.1 ns at the slow corner.
The
rest covers the wire from the east pin, which is placed next to the queue.

Configuration ring
------------------

The ring node forwards each byte one ``ring_clk`` cycle later and rewrites
the hop count. The frame that reaches a node with a hop count of 0 is served
there. The node checks the request check byte, passes a good request over the
crossing to the register file, and puts the status, the read data and a new
response check into the frame's response bytes. The frame format and the
status codes are in the interface document, section Configuration ring.

Three details of the frame matter for the design. The status and read data
come after the gap, so the status reports the actual outcome of the access,
including a refused tail access or a bad check byte. Both checks start at the
command byte and leave out the hop count, which forwarding nodes change. A
write acts only after its check byte has matched.

Crossing
~~~~~~~~

The node talks to ``mps_regs`` over one four-phase request and acknowledge
handshake, with two-flop synchronizers (``mps_sync``) in each direction. The
request's command, address and data are held while the request is up, and the
answer's status and read data are held while the acknowledge is up, so they
cross as qualified data. On the core side a synchronized request becomes a
one-cycle request to ``mps_regs``, which answers within one to six cycles and
never waits for a search or for ``rpt_ready``. A tail access during a search
is answered at once with ``BUSY``.

The ten gap bytes must cover the whole handshake. We count the worst case in
cycles of each clock, with three receiving cycles for each synchronizer (one
for the phase, with a miss at the first edge, and two flops). Edge E0 is the
``ring_clk`` edge at which the request check byte (byte 8) is sampled.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Step
     - Worst case
     - Reached by
   * - Check compared, request raised
     - 1 ring cycle
     - E1
   * - Request synchronized into ``clk``
     - 3 clk cycles
     -
   * - Request issued to ``mps_regs``
     - 1 clk cycle
     -
   * - Answer from ``mps_regs``
     - 6 clk cycles
     -
   * - Acknowledge raised
     - 1 clk cycle
     - E1 + 95.5 ns (11 clk cycles)
   * - Acknowledge synchronized into ``ring_clk``
     - E4 missed, then two flops
     - E6
   * - Answer taken, request dropped
     - 1 ring cycle
     - E7
   * - Request low synchronized, acknowledge dropped
     - 4 clk cycles (34.7 ns)
     -
   * - Acknowledge low synchronized into ``ring_clk``
     - E8 missed, then two flops
     - E10

The ring side sees the acknowledge low at E10, the edge that samples the last
gap byte (byte 18), and can take a new request from E11. The status byte is
sampled at E11 and leaves at E12, so ten gap bytes (400 ns) are enough, and
the answer has been in the node since E7. When the synchronizers catch the
first edge the handshake ends at E8. The next frame's request check byte
comes at least 25 cycles after E0.

Resets and the crossing
~~~~~~~~~~~~~~~~~~~~~~~

Each side's handshake registers are cleared by either reset, and the other
domain's reset comes in as a synchronized level that acts as a synchronous
clear. A short core reset could fall between two ``ring_clk`` edges and be
missed by the ring side, which would then let an old request run in the
freshly reset core. We latch each reset for the crossing until the other
domain has seen it, dropped its request and confirmed. While a latch is set
the core takes no request and the node answers ``NOT_READY``. The resulting
statuses are in the interface document, section Resets.

The latches bound how long ``NOT_READY`` lasts. We count as for the
handshake, with three receiving cycles for a synchronizer that samples a
changing level and two for a level that is already steady when the
synchronizer leaves reset. Times run from the pin's edge. R is the first
``ring_clk`` edge after the core latch changes, and R_r and R_a are the
``ring_clk`` edges at which the node leaves and takes its reset. A reset that
lasts past its confirmation ends ``NOT_READY`` from its release, a shorter one
from its fall.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Reset
     - Steps
     - First check answered
   * - ``rst_n``, long
     - Core leaves reset by the third ``clk`` edge (26.0 ns). The steady
       confirmation passes two flops, and the latch is cleared by 52.1 ns.
       The latch's fall misses R (by 92.1 ns) and passes two flops (R + 2),
       and the node drops its confirmation (R + 3).
     - R + 4, by 252.1 ns: 7 cycles
   * - ``rst_n``, short
     - Core takes the reset by the second ``clk`` edge (17.4 ns). The latch
       misses R (by 57.4 ns) and passes two flops (R + 2). The node drops a
       request that is up and confirms (R + 4). The confirmation is
       synchronized and the latch cleared in 4 ``clk`` cycles (34.7 ns), so
       the latch's fall misses R + 5 and passes two flops (R + 7), and the
       node drops its confirmation (R + 8).
     - R + 9, by 417.4 ns from the fall: 11 cycles
   * - ``ring_rst_n``, long
     - Node leaves reset at R_r, the third edge at most, when the first comes
       within 21 ns. The steady confirmation passes two flops and the latch
       is cleared (R_r + 3). The core side synchronizes its fall and drops
       its confirmation in 4 ``clk`` cycles (34.7 ns), which misses R_r + 4
       and passes two flops (R_r + 6).
     - R_r + 7, by 381 ns: 10 cycles
   * - ``ring_rst_n``, short
     - Node takes the reset at R_a, by 61 ns. The core side synchronizes the
       latch, finishes an access in progress and confirms within 11 ``clk``
       cycles (95.5 ns). The confirmation misses R_a + 3 and passes two
       flops (R_a + 5), the latch is cleared (R_a + 6), and its fall comes
       back as for a long reset (R_a + 9).
     - R_a + 10, by 461 ns from the fall: 12 cycles

Special cases
-------------

Overruns
~~~~~~~~

A segment is dropped when, at its first chip, no sample buffer is free or the
event queue is full. The capture unit then sets ``STATUS.OVERRUN`` and counts
the drop, and the report queue sends an overrun record once it has room. This
happens when ``rpt_ready`` stays low long enough to stop a search, because
the next window's segments keep arriving while the engine waits.

Dropped slots
~~~~~~~~~~~~~

A window keeps its slots even when some are dropped, and its records give the
number of segments that it accumulated. When the window's last slot is
dropped, the capture unit puts a window-end marker into the event queue, so
the search still starts. A window in which all slots were dropped gives a
search end record with zero paths for each active user and reads no profile,
because none was written in that window. When the event queue is full at the
window's end, the end mark goes onto the newest queued segment if it belongs
to the same window. Otherwise the window has no accepted segment and gives no
records.

Setting changes
~~~~~~~~~~~~~~~

Writes during a window reach the next window only (see `Window settings`_).
A new code number or user offset reaches the generator at the user's next
frame start. The user is taken out of the window being captured and comes
back in the first window that starts after that restart, so that no window
mixes two code phases.

Tail access during a search
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tail memory is shared between the cancel pipeline and the ring. A ring
access to it while ``STATUS.SEARCHING`` is set is answered with ``BUSY`` and
not done, and firmware retries. A tail access that the core took before the
search started completes first. We refuse rather than wait, because a pass
train can last as long as ``rpt_ready`` is low, and a waiting request would
block the crossing for all later frames.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

A core reset clears the ``clk`` domain, empties the event and record queues
and holds ``rpt_valid`` low. Chips are ignored until the core leaves reset.
The edge at which the reset is taken completes as without it: a tail access
loaded into the memory's pins at that edge or before is done as requested,
and a record on the port is held, or taken and replaced by the next one, as
usual. From the next edge ``rpt_valid`` is low and every register with a
reset holds its reset value. A ``TAIL`` write answered ``DROPPED`` may
therefore have been written or not, but never in part.

A ring reset clears the node and its side of the crossing and sets the ring
outputs to idle. The node sends idle until a new frame bit arrives, so the
rest of a frame that was cut by the reset is never taken as a frame of zeros.
A request that had already reached the core completes there. The core carries
on with its current work. The cycle-level outcome of both resets is in the
interface document, section Resets.

Memories
--------

All seven memories are single-port IHP macros behind wrappers that tie the
BIST pins off, hold ``A_DLY`` high and set all bit masks. The read data is
registered by a flop at the macro's pins inside the wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Instance
     - Macro
     - Content
   * - ``u_sb0``, ``u_sb1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - Sample segments, word = chip index 0 to 383
   * - ``u_prof0``, ``u_prof1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Copies A and B of users 0 and 1, word = {user bit, hypothesis}
   * - ``u_prof2``, ``u_prof3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Copies A and B of users 2 and 3
   * - ``u_tail``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - Power tail, word = offset + 128

Capture writes one sample buffer while the correlator reads the other. The
power unit and the cancel pipeline read one profile copy and write the other
in the same cycle, and since the copies of a user are in different macros,
each macro sees one access a cycle.

Pipelines and timing
--------------------

The sample word goes from the buffer through the flop at the macro's pins and
then through one or two register stages that copy it for each group of
lanes, so that no net drives more than eight loads (the Liberty limit). The
code delay line and its valid bit travel with the same latency, so the lane
timing above is unchanged by the copies.

SRAM read
~~~~~~~~~

At the slow corner the macros' read data arrives 6.4 to 6.6 ns after their
clock. The flop at the pins has no logic before it, and its slack is about

   8.68 - 6.6 - 0.26 (uncertainty) - 0.1 (setup) - 0.33 (5% derate) = 1.4 ns

The macros are clocked up to about 0.3 ns ahead of the registers, which adds
that much to this path. The early clock costs the same amount on the paths
into the macros, which come straight from registers and have room to spare.

SRAM hold
~~~~~~~~~

The macros' inputs need up to about 1 ns of hold at the slow corner. The early
macro clock takes 0.3 ns off that. Against the launching flop's clock-to-output
of about 0.4 ns and the 50 ps hold uncertainty, about 0.3 ns of delay is left
to add at the slow corner and about 0.1 ns at the fast corner. The flow repairs
hold at both corners.

Port budgets
~~~~~~~~~~~~

Budgets are counted from the mean clock arrival at the registers. All ports
but ``rpt_ready`` are registered at their pins. ``smp_valid`` also opens the
clock gate of the sample port register, whose latch closes at the gate's own
clock, one leaf tree ahead of the registers' mean, so that path has about
0.5 ns less than the pin registers' 4.78 ns.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Ports
     - Budget
     - Left inside the block
   * - ``smp_*``
     - 3.9 ns input delay
     - 4.78 ns to the pin register
   * - ``rpt_ready``
     - 3.9 ns input delay
     - about 4.2 ns for about 1.1 ns of logic (see `Report queue`_)
   * - ``rpt_valid``, ``rpt_data``
     - 3.5 ns output delay
     - 5.18 ns from the pin register
   * - ``ring_*``
     - 16 ns each way on ``ring_clk``
     - 24 ns
   * - Other ports
     - half the period of their clock
     -

Inputs are driven by ``sg13g2_buf_4`` and clocks by ``sg13g2_buf_8``, and
outputs drive 20 fF. Signals pass between the two clocks only through the
synchronizers of the ring crossing.

Floorplan
---------

The outline comes from a starting utilization of 53% and an aspect ratio of
1.6:1 (wide). We count the cells with every flop as a scan flop
(``sg13g2_sdfrbpq_1``, 63.5 um2 rather than the 49 um2 of the plain flop) and
with the clock gates, add the seven macros from the kit's LEF sizes, and
divide by 0.53.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Area
   * - Sample buffers, 2 x 784.48 x 191.34 um
     - 300,205 um2
   * - Profile macros, 4 x 416.64 x 191.34 um
     - 318,880 um2
   * - Tail memory, 236.8 x 118.78 um
     - 28,127 um2
   * - Macros in total
     - 0.647 mm2
   * - Cells at L = 16, estimate
     - about 0.45 mm2

With the estimate, the core is (0.45 + 0.65) / 0.53 = 2.07 mm2, or about
1,820 x 1,140 um. The first synthesis at L = 8 fixed the figure: 0.551 mm2 of
cells counted with scan flops and clock gates, so the core is
(0.551 + 0.647) / 0.53 = 2.27 mm2, 1,905.60 x 1,190.70 um (runs, runs 01 and
02). With the pin margin of ten sites on the west and east and two rows on the
south and north, the die is 1,915.20 x 1,205.82 um (2.309 mm2). From the RTL
freeze on, the floorplan stage takes this core and die as fixed figures and
only reports the utilization it gets, so a later netlist can't move the
outline.

Size
~~~~

The block was planned at about 31,000 placed cells. That figure is what
synthesis gives at L = 8, the smallest lane count that the plan allows,
before the layout stages add their cells. The layout adds about
7,000 more, so the planned size at L = 8 is about 38,000 placed cells
(37,816 in run 06, release 1.0; 38,283 in run 09, release 1.1; 37,499 in
run 12, release 1.2). The classes below are from the clean rebuilds of run 06
and run 12 (runs, runs 06 and 12, with the table for every stage). Release
1.1 added 20 clock gates and sized the tree's leaves; release 1.2 orders the
scan chains by clock gate, which took the hold cells from 1,439 (run 09) to
640.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Class
     - Run 06
     - Run 12
     - Added by
   * - Logic gates, inverters, flip-flops, clock gates
     - 30,751
     - 30,235
     - Synthesis
   * - Tie cells
     - 905
     - 871
     - Floorplan, shared after slicing
   * - Buffers for fanout, slew and long wires
     - 3,899
     - 3,899
     - Placement (``repair_design``)
   * - Clock tree buffers and loads
     - 1,125
     - 1,586
     - Clock tree stage
   * - Hold delay cells and buffers
     - 850
     - 640
     - Hold repair after the tree and at global route
   * - Port buffers
     - 148
     - 149
     - Detailed placement
   * - SRAM output buffers
     - 54
     - 31
     - Global route
   * - Setup repair buffers
     - 40
     - 41
     - Detailed placement to global route
   * - Antenna diodes
     - 44
     - 47
     - Global and detailed route
   * - Placed cells
     - 37,816
     - 37,499
     -

Release 1.4 adds 668 spare cells (see `Spare cells`_), which the cell table
counts as a class of their own: 38,242 placed cells with them and 37,574
without them in run 26.

Synthesis itself leaves 9,243 buffers in the netlist, and the floorplan stage
removes every one of them before any other cell is added. Most of the
electrical repair buffers serve the Liberty limit of eight loads a net:
``scan_en`` alone reaches all 4,403 scan flops and the 26 clock gates and
takes 832 buffers in run 12 (``runs/12/repair_buffers.rst``). The
code bits broadcast to the lanes (about 260 loads each), the reset trees and
some 350 other nets of more than eight loads take the rest. Every flop of the kit has a reset pin, so a register
without a reset gets its pin tied high. ``repair_tie_fanout`` first gives each
such pin a tie cell of its own (4,827), and the slice stage then groups the
loads in 40 um squares to share one tie cell for up to eight pins, which
leaves 905 in run 06 and 871 in run 12.

Hold repair keeps 0.15 ns of margin at global route, because detailed
routing takes about 0.1 ns off the fast corner. In release 1.1 it took 1,439
delay cells, 912 of them on scan-in paths between flops behind different
clock gates. Release 1.2 stitches the flops behind one gate in a row, and
the hold cells fall to 640 (10,451 um2 in run 12), most of them at SRAM
inputs. Some might go with a smaller margin, which was not tried. The
fanout buffers, above all the tree of ``scan_en``, are now the largest area
that the layout adds.

Data flows west to east along a middle band, and the macros line the south
and north edges with their pins (all on one long edge) facing the band. On
the south edge from the west are ``u_sb0``, ``u_prof0`` and ``u_prof1``,
mirrored so that their pins face north. On the north edge are ``u_sb1``,
``u_prof2`` and ``u_prof3``, with their pins facing south. Both sample
buffers are about 60 um from the west edge, which leaves a channel for the
clock trunk and the west pins. Macros in a row face no pins to each other, so
20 um between them is enough. A row is then

   60 + 784.48 + 2 x 416.64 + 2 x 20 = 1,718 um

long, which leaves about 100 um for the east channel at the estimated width.
The row alone would fill the width if the cells came out below about
0.33 mm2. The flow checks the rows against the width before the outline is
frozen, and if they don't fit, one profile macro moves into the band and the
outline stays. The tail memory sits at mid-height at the band's east end,
clear of the profile macros' pin rows, with its pins facing the cancel
pipeline.

In the band, from west to east, are the capture unit and the sample
registers, the code generators and the replay, the lane array, the power
unit, the cancel pipeline, the report queue, and the register file and ring
node by the east pins. The samples, ``rst_n`` and the test inputs enter on
the west edge, and ``clk`` at the southwest corner. The reports, the ring and
``scan_out`` are on the east edge.

From release 1.4, groups of spare cells stand on a grid over the band and
the standard-cell area east of the macro rows, twice as dense over the
control logic in the east half as elsewhere, clear of the slices, the
macros' halos and the pin channels (see `Spare cells`_).

A Tcl stage places the lane array in bit slices, a column per lane in lane
order, with bit b of every sliced register in the same row. The broadcast
sample and code bits then run along the rows. The cancel pipeline's registers
are sliced the same way. The stage finds the registers by netlist name and
fails on any name that it can't match. After detailed placement and after
routing, each sliced register must lie within one row of its slot. At L = 32
the lane array is two tiers of 16 columns.

Spare cells
-----------

From release 1.4 the block carries spare cells, so that a late fix can be
made in the metal layers alone once chip integration has frozen the block's
base layers. A fix then connects spare gates and flops that are already
placed, and changes no transistor, well or contact.

Likely fixes and the mix
~~~~~~~~~~~~~~~~~~~~~~~~

The fixes that this block is likely to need late are small and sit in its
control logic: the sequencer (``u_seq``), the cancel pipeline
(``u_cancel``), the report queue (``u_report``) and the ring node
(``u_ring``, with the register file ``u_regs``). Three kinds are expected:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Fix
     - Example
     - Cells it needs
   * - A changed compare
     - a limit one count higher, a state tested one cycle later
     - one to three XOR or XNOR gates, two or three NAND and NOR gates or an
       AND-OR-invert, an inverter
   * - An extra qualifier
     - an enable or a ready that must also hold another condition
     - one NAND or NOR gate or an AND-OR-invert or OR-AND-invert, an
       inverter, or a 2:1 mux on a data bit
   * - A sticky status bit
     - a flag that stays set until a register read clears it
     - one to three flops, an OR-AND-invert or a mux per flop, a buffer for
       a long wire

A group holds what one such fix needs close at hand: two 2-input NAND gates
(``sg13g2_nand2_1``), two 2-input NOR gates (``sg13g2_nor2_1``), two
inverters (``sg13g2_inv_1``), one AND-OR-invert (``sg13g2_a21oi_1``), one
OR-AND-invert (``sg13g2_o21ai_1``), one XOR and one XNOR
(``sg13g2_xor2_1``, ``sg13g2_xnor2_1``), one 2:1 mux (``sg13g2_mux2_1``),
one buffer (``sg13g2_buf_2``, which drives twice the wire of a x1 gate) and
the design's scan flop (``sg13g2_sdfrbpq_1``): two flops in a group of the
control region, one elsewhere. Every one of these cells is among those the
synthesized design already uses. A fix that needs more takes cells from the
neighbouring group. The group's tie cells come on top: four tie-low cells and
one tie-high cell.

Number and place
~~~~~~~~~~~~~~~~

The groups stand on a regular grid over the standard-cell area. A lattice of
13 columns and 8 rows covers the core between the pin channels, about
139 x 149 um. Inside the control region every lattice point holds a group;
outside it only every other point in x and in y, so the pitch there is about
278 x 298 um. The control region is the box around the middle 80% (in x and
in y) of the cells of ``u_seq``, ``u_cancel``, ``u_report``, ``u_ring`` and
``u_regs``, which the stage reads from the placed design, grown by half a
pitch on every side, so that the lattice points just outside the box count
as dense too. A lattice point
that falls on a macro, its 10 um halo, a slice array or a pin channel (60 um
on the west, 40 um on the east) is not in the standard-cell area and holds
no group.

A group is laid in two placement rows, within 40 um of its point in x and in
y, in the window that the globally placed cells cover least; legal placement
then moves the logic out of its way. The stage (``flow/scripts/spares.tcl``,
after scan stitching and before legal placement) fails if a group finds no
free window. The spare cells are fixed in place from then on.

.. figure:: images/layout.png
   :width: 100%

   Release 1.4 routed (run 26): SRAMs in grey, slices in orange, clock
   trunks in green, spare groups in purple and drawn larger than they are.

The grid gives 36 groups, 20 of them in the control region: 432 spare
gates and 56 spare flops, or 1.6% of the 30,309 logic cells that synthesis
gives, and 180 tie cells (144 tie-low, 36 tie-high), 668 placed cells in all
(run 26, release 1.4).

Pitch
~~~~~

The pitch follows from the wire that a fix adds. A spare gate put into a
path adds its own delay and a detour: from the driver out to the group and
back to the load, up to twice the distance d from the logic to the group.
From the kit's slow-corner Liberty, the rising output of a x1 OR-AND-invert
(``sg13g2_o21ai_1``, the slowest cell of the mix) takes about 10.8 ps more
per fF of load (0.097 to 0.339 ns for 1 to 23.4 fF), a x1 NOR gate or
AND-OR-invert about 9.2 ps, a x1 NAND gate or inverter about 4.5 ps, and
``sg13g2_buf_2`` about 2.4 ps. The platform's signal wire has 0.173 fF and
2.07 ohm per um, so the wire's own RC adds less than 0.03 ns up to 400 um,
and the drive sets the delay. With the slower edge at the next input taken
as 1.3 times that, a wire costs about 2.4 ps per um driven by the OAI,
1.0 ps per um by a x1 NAND gate and 0.55 ps per um by the spare buffer.

Two cases bound a fix with one spare gate at distance d, at the slow corner:

* every wire driven by x1 gates, the detour's far end by the OAI:
  0.15 ns + 2 d x 2.4 ps/um, about 0.15 ns + 4.9 ps/um x d;
* the detour's far end driven by the group's buffer, which follows the gate:
  0.15 ns + 0.16 ns + d x (1.0 + 0.55) ps/um, about 0.31 ns + 1.6 ps/um x d.

The endpoints of the control units had these slacks at the slow corner in
release 1.3 (run 16's database, signed-off parasitics, every register and
SRAM input counted):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Worst
     - 5th percentile
     - Median
   * - Register file (``u_regs``)
     - 0.38 ns
     - 0.71 ns
     - 1.55 ns
   * - Cancel pipeline
     - 0.66 ns
     - 0.92 ns
     - 3.76 ns
   * - Sequencer
     - 0.88 ns
     - 1.03 ns
     - 4.17 ns
   * - Report queue
     - 1.15 ns
     - 1.61 ns
     - 2.89 ns
   * - Ring node (``ring_clk``, 40 ns)
     - 5.59 ns
     - 6.04 ns
     - 22.5 ns

Against the smallest 5th percentile, 0.71 ns, the first case allows d up to
about 115 um and the second up to about 250 um. We take a dense pitch of
about 150 um. On a grid of pitch p_x x p_y the farthest point lies
(p_x + p_y) / 2 from its group's point, and a group may sit up to 40 um
further away in x and in y, so d stays within about 150 + 80 um at worst and
within (p_x + p_y) / 2 for most cells. A fix that meets the 5% tightest paths
of these units then drives the far end of its detour with the group's
buffer, and other fixes need no care. Outside the control region, where late
fixes are less likely, twice that pitch gives a detour of up to about 330 um,
0.84 ns with the buffer; there the paths of the lane array (5th percentile
1.02 ns) take such a fix, and those of the power unit (0.54 ns) do so except
for their tightest 5%.

``doc/spare_cells.rst`` gives the distances on the routed layout. In run 26
the cells of the control units lie a median of 83 um, 95% of them within
194 um and all within 301 um of a group's centre; the farthest lie outside
the box of the dense region, which holds the middle 80% of those cells in
each direction. All other cells lie a median of 113 um and at most 450 um
from a group.

Connection
~~~~~~~~~~

Every data input of a spare gate is tied low, and a spare flop's ``D``,
``SCD`` and ``SCE`` too, from the group's own tie-low cells, at most eight
pins a tie cell (the Liberty's fanout limit). A spare flop's ``RESET_B`` is
tied high from the group's tie-high cell, so the flop never resets. The
core reset tree's nets already drive eight loads near 20 of the 36 groups
(run 20), so a fix that needs the reset must not simply add a ninth. Where
a reset net with a free load lies within 60 um, the flop joins it. Otherwise
the fix puts the group's buffer on the nearest reset net in place of one of
that net's loads, and lets the buffer drive that load and the spare flop's
``RESET_B``: no net then exceeds eight loads, and the moved load's reset
arrives one buffer later, well within the recovery slack (1.69 ns at the
slow corner in run 26 for the core reset's worst path).
Outputs are open. The gates, the tie cells and their nets are kept from
repair (``dont_touch``), so that no repair step removes, resizes or buffers
them; each flop is kept the same way once the clock tree has reached it.

The spare flops' clock pins are on ``clk`` before the tree is built, so the
tree builder puts them on leaves like every other register. A metal-only fix
can neither add a buffer nor hang a ninth load on a leaf that already drives
eight, and a flop moved onto an arbitrary leaf would move skew by a leaf's
delay; a flop on its own leaf is clocked like its neighbours from the start.
The cost is in the tree: 56 more sinks, counted in insertion delay, skew and
clock power like any other. In run 26 the spare flops drew 0.28 mW in the
workload (the power table's group of spare cells), and the clock network
0.21 mW more than in release 1.3. A spare flop's ``SCE`` is tied low and its
output is open, so it is in no scan chain, and the chains stay balanced.

Record
~~~~~~

``make spare-list RUN=...`` writes the list of spare cells (name, master,
group, location) from the routed database into ``doc/spare_cells.rst``;
after a metal-only change, ``make eco-spare-list RUN=...`` writes it from the
change's layout, with each used cell marked and the used and free cells
counted by master. The
cell table counts spare cells as a class of their own and gives the placed
cells with and without them. The layout picture marks each group in purple.
The floorplan check (``make check-floorplan``, group ``spares``) checks that
every spare cell is fixed, kept, tied within its group, its outputs open, a
spare flop's clock on a leaf of the ``clk`` tree once the tree is built, and
clear of the halos, the slice arrays and the pin channels, and that the
layout holds exactly the cells, masters and places that the spare stage
listed.

First metal-only change (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 adds ``STATUS.CLIPPED`` on release 1.4's routed layout with
spare cells alone. In the RTL the cancel unit's compare ``clip_take``, which
already counts the clipped hypotheses, goes out to the register file, and a
flop there follows the overrun flag's form::

  clipped_flag <= clip_take | (clipped_flag & ~(write_enable & select_status & host_wdata[2]));

and drives bit 2 of the ``STATUS`` read data. At the tag ``v1.5`` the change
was a patch in ``eco/`` on release 1.4's sources. Release 1.6 has it in the
sources.

The ECO stage (``flow/scripts/eco_spare.tcl``, with the netlist difference in
``flow/scripts/eco_patch.py``) compares the patched synthesis with 1.4's
netlist and proves each match with z3. It finds one new register and one
changed register pin, the ``D`` of ``u_regs.host_rdata[2]``:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Logic
     - Taps in the 1.4 netlist
     - Spare cells
   * - The flop's next state
     - the cancel unit's clip compare (``_56788_``, a NAND2B that is low
       when pass 0 compares 2^24 - 1), the ``STATUS`` access term
       (``_45253_``), a write qualifier (``_45287_``) and write data bit 2
       (``_53361_``)
     - two NAND2, one OAI21
   * - Read data bit 2
     - the output of ``_65409_`` (an OAI21 of the bit-2 read mux), whose
       one load (``_65410_/B``) moves to the new net
     - one AOI21 and one inverter: the load now sees
       ``_65409_ | (clipped_flag & STATUS access)``
   * - The flop
     - ``clk`` leaf as released
     - ``sg13g2_sdfrbpq_1``

The read mux is rewired around, not replaced: ``_65409_`` stays in place and
drives only the new AOI21. The new flop first enters the patched netlist at
the AOI221 that follows ``_65408_``, but ``_65408_``'s net is routed on
Metal5 in 1.4, so the stage moves the patch one gate down, to ``_65409_``'s
net on Metal2, where the same term joins as an OR. A patch may move only
through gates with one load, and z3 then proves every register pin that the
patched net reaches, so a load that must keep its logic can't be moved with
the others. The stage maps gates of the spare mix one for one and sends the
rest through ABC with every other cell barred. It stops when a function does
not map, when no group within 400 um of the best one has a free cell of the
master, or when the change would touch a net routed above Metal3.

All six cells come from group g13 (centre about 1369, 527 um), the group
whose summed distance to the change's released pins is smallest. The
register file's taps lie 25 to 160 um from it and the moved load about
170 um, while the cancel unit's compare lies about 240 um north, so the set
has the longest wire.

* Clock: the spare flop ``spare_g13_sdfrbpq_1_1`` is on its own ``clk`` leaf
  from 1.4, so the tree stays as released.
* Reset: the flop's ``RESET_B`` goes to the nearest net of the core reset
  tree that has a free load and is routed no higher than Metal3, if one lies
  within 60 um. Here that is ``net9561``, which had five loads and has six,
  with its nearest pin 23 um away. No released load moves, and the group's
  buffer stays free. Only where every such net near the flop is full does
  the stage use the method of review row S1 (the group's buffer in place of
  one load of the nearest net).
* Scan: the flop goes into the chain link whose two flops join its clock
  path fewest tree levels above its leaf, and of those the shortest. Here that
  is chain 4 between ``u_capture.window_last[5]`` (on the flop's own leaf)
  and ``u_capture.window_offset[2]`` (one level up), 180 um of link. Chain 4
  grows to 533 flops and the others stay at 532. The flop's ``SCE`` comes
  from the nearest scan enable net with a free load, ``net12125``.
* Routing: only the 18 nets whose pins change are routed, on Metal2 and
  Metal3. Nets routed above Metal3 in 1.4 (4,964 of them) are neither tapped
  nor moved. The route stage (``flow/scripts/eco_metal_route.py``) reads the
  edit's DEF into a scratch database in which every other signal net stands
  as fixed special wiring, with its patches and, for the clock nets, its
  non-default spacing. The last stage writes the routed nets back into the
  edit's database. Every other net keeps 1.4's wiring, so Metal4, Metal5,
  the top metals and Via3 upward stay as released.

The pitch model above predicts about 0.31 ns + 1.6 ps/um x d for a fix that
drives its far wire with the group's buffer, and 0.15 ns + 4.9 ps/um x d with
x1 gates alone. This change hangs new branches on released x1 drivers and
drives every new wire with x1 gates. The run record of release 1.5 compares
the model with the routed layout.

Clock tree
----------

The clock enters at the southwest corner, runs north in the west channel to
the middle of the band (about 570 um), and then east along the band as a
buffered trunk to the hub in the middle of the sinks (about 900 um). From the
hub a spine splits in two and then in two again, with equal lengths on both
sides, and each of its four taps drives one stripe of the free-running
registers. The trunk, the spine and the stripe buffers are placed by the
flow before the tree below them is built.

Each clock gate moves to the middle of its registers and is fed from the
hub through a feeder buffer (eight gates to a feeder) and a chain of buffers
every 600 um at most. Each SRAM's clock pin gets a chain from the spine's
second level. Below every stripe buffer, gate and ring group the tree
builder makes the leaf tree, at most eight sinks to a leaf. Pads (small
buffers in front of a branch) then bring every branch of registers to the
latest one, and every SRAM to 0.25 ns ahead of the registers' mean (see
`SRAM read`_).

Every buffer toggles in every cycle that its branch runs, so each level
takes the smallest buffer that serves its load:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Cell
     - Load
   * - Trunk and spine
     - ``sg13g2_buf_16``
     - up to 600 um and several branches
   * - Hub feeders, chains to gates and SRAMs, stripe buffers
     - ``sg13g2_buf_8``
     - up to eight chains, up to 600 um and one buffer, or one stripe's tree
   * - Pads
     - ``sg13g2_buf_2``
     - the first buffer of a branch
   * - Leaf trees of the gates, above the leaves
     - the tree builder's, ``sg13g2_buf_8`` or ``sg13g2_buf_16``
     - long wires across the gate's registers
   * - Leaves, and every level of the stripe and ring trees
     - smallest buffer with an output slew within 0.12 ns at the slow
       corner (``sg13g2_buf_2`` to ``sg13g2_buf_8``)
     - at most eight sinks within about 60 um
   * - Ring clock root and groups
     - ``sg13g2_buf_8`` and ``sg13g2_buf_4``
     - 156 registers in four groups, at 25 MHz

All sinks must see the clock within 2.7 ns at the slow corner, with at most
0.6 ns of skew, the SRAMs included. The trunk reaches the hub in about
0.85 ns. A feeder, a chain, a gate and a leaf tree bring the latest gated
registers to about 2.4 ns in the flow's estimate at the tree stage, which
reads about 0.3 ns high against the extracted routed design. The clock
report (``make clock-report``) lists the latency and skew of each clock at
both corners, the SRAMs' lead, and the tree's stages by level and cell.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps over the macros that
reach their Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and
TopMetal1 straps across the whole block that are the block's supply pins
(``VDD`` and ``VSS``). Signals route on Metal1 to Metal5. The static drop
must stay within 3% on each rail, about 32 mV at 1.08 V. It is measured at
sign-off on the routed design with the activity of the testbench's workload
run.

Scan and test
-------------

The flow replaces the flops with scan flops and stitches nine chains, eight on
``clk`` (``scan_in`` and ``scan_out`` bits 0 to 7) and one on ``ring_clk``
(bit 8). The chains are ordered by location and balanced, each stays within
one clock domain, and none ends on a synchronizer's first stage. Within a
chain the flops behind one clock gate follow each other, so that few scan-in
paths cross between branches of the clock tree, where each crossing would
need hold delay cells. The RTL
declares ``scan_out`` and ties it low, and the stitching replaces the ties.
In ``shift`` both clocks run at 25 MHz, ``scan_en`` opens the clock gates
through its test enable, and ``test_mode`` lets the resets through the
synchronizers. The macros are outside the chains, and their BIST pins are
tied off.

An ECO keeps every chain of the release it starts from and puts its new
flops, in a row, into the chain of their region, right after the released
flop of the same clock gate that lies nearest to them. That chain grows by
their number. Release 1.3's nine ``clip_count`` flops made chain 6 540 flops
long, against 530 or 531 for the other chains on ``clk``. Release 1.4 is a
new base, stitched again from its own placement, so its eight chains on
``clk`` are within one flop of each other again. Spare flops
(`Spare cells`_) are in no chain.

Verification
------------

The reference model (``model/mps_model.py``) follows this specification and
the interface document and is bit-exact for the records at the port. A
generator (``model/gen_cases.py``) writes the test inputs and the expected
records into ``tests/cases/``. The self-checking testbench (``tb/mps_tb.sv``)
drives the ports, compares each record with the model's and ends with
``BENCH PASS``. It is written from the specification, not from the RTL. The
test plan lists its runs.

The sustained workload run (``+test=workload``) uses standard slots, four
users and full windows with ``rpt_ready`` high. It gives the activity for the
power analysis and prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Line
     - Meaning
     - Bound
   * - ``FIGURE lanes N``
     - L of the build, read from the ``ID`` register
     -
   * - ``FIGURE user_cycles N``
     - Longest time between two correlation done records of one slot
     - (256/L)(256 + L/2)
   * - ``FIGURE window_cycles N``
     - From the segment's last chip to the fourth user's correlation done
       record
     - 38,400
   * - ``FIGURE pass_cycles N``
     - Longest time between two path records of one user
     - 264

Sign-off is the ``signoff`` command, configured in ``signoff/mps.toml`` with
the locked limits in ``signoff/mps.limits.toml``. It runs the testbench on the
RTL and the netlists, coverage and mutants, equivalence, the clock-domain
crossings, timing in both modes at the slow and fast corners with extracted
parasitics and 5% OCV, the port budgets, the physical checks, static IR drop,
DRC and LVS. Our own short scripts cover a scan shift simulation through
every chain, a four-state simulation in which no control output is unknown
after reset, the floorplan check (``make check-floorplan``) and the slice
displacement check. CI runs the lock, design and bench items, the flow
through global placement with the early sign-off check on its result, and the
floorplan check. ``make signoff`` rebuilds the block from a clean checkout to
GDS and runs the whole set.
