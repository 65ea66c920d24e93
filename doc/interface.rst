Saltpeter-MPS interface
=======================

Saltpeter-MPS is seen from outside through four groups of ports: the sample
input (``smp_``), the report output (``rpt_``), the configuration ring
(``ring_``) and the test controls. This document gives every port, register,
report record and ring frame field, and the outcome wherever two requests can
meet on one address or resource. The design itself is described in the
specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 5 5 10 62

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115.2 MHz (8.680 ns), thirty cycles per chip
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``smp_data``
     - in
     - 64
     - ``clk``
     - One chip of two-antenna samples (see below)
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - ``smp_data`` holds a chip. Never acknowledged.
   * - ``smp_sos``
     - in
     - 1
     - ``clk``
     - With ``smp_valid``: the chip is the first of a slot
   * - ``smp_sof``
     - in
     - 1
     - ``clk``
     - With ``smp_valid``: the chip is the first of a frame
   * - ``rpt_data``
     - out
     - 48
     - ``clk``
     - Report record
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - A record is offered
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - The record is taken at a rising edge where both are high
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - Set on the first byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - Set on the first byte of a frame
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode. 1 bypasses the reset synchronizers for scan.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, bits 0 to 7 on ``clk``, bit 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs. Tied low in the RTL and stitched by the flow.

Every input but ``rpt_ready`` and the test inputs (``test_mode``,
``scan_en``, ``scan_in``), and every output, is registered at its pin. All
transfers are sampled at the rising edge of their clock.

Sample word
~~~~~~~~~~~

A chip carries two antennas, each with an even sample (on the chip) and an odd
sample (half a chip later). Each value is 8-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Antenna
     - Sample
     - Part
   * - 7:0
     - 0
     - even
     - I
   * - 15:8
     - 0
     - even
     - Q
   * - 23:16
     - 0
     - odd
     - I
   * - 31:24
     - 0
     - odd
     - Q
   * - 39:32
     - 1
     - even
     - I
   * - 47:40
     - 1
     - even
     - Q
   * - 55:48
     - 1
     - odd
     - I
   * - 63:56
     - 1
     - odd
     - Q

A value of -128 is taken as -127 when it is written to the sample buffer.

Samples and slots
-----------------

A chip is any cycle with ``smp_valid`` high. Chips may come in any cycle,
back to back included. The nominal rate is one chip every 30 cycles.

``smp_sos`` with a chip starts a slot, and that chip is chip 0 of the slot.
The chips of a slot are counted until the next ``smp_sos``. A standard slot
has 2,560 chips, but the design does not check the length. A slot must be at
least ``SEG_OFFSET`` + 384 chips long. A ``smp_sos`` that comes during a
segment cuts the segment short, and the rest of its words are undefined. A
slot shorter than ``SEG_OFFSET`` chips gives no segment and no drop, and if it
was the last slot of its window the window does not end with it. Chips before the first ``smp_sos`` after a core
reset are not captured.

The segment of a slot is chips ``SEG_OFFSET`` to ``SEG_OFFSET`` + 383. It is
accepted if, at its first chip, one of the two sample buffers is free and the
event queue (below) has room. Otherwise it is dropped, ``STATUS.OVERRUN`` is
set and the overrun count is raised by one.

``smp_sof`` with a chip marks chip 0 of a frame. It should come with
``smp_sos`` and every 38,400 chips (15 slots).

Code generators
~~~~~~~~~~~~~~~

Each user *u* has a long scrambling code generator (3GPP TS 25.213, section
4.3.2.2) that advances one chip with every chip of the port. The generator
restarts from ``CODE_NUM[u]`` (chip index 0) in two cases:

* at the chip that comes ``USER_OFFSET[u]`` chips after the latest
  ``smp_sof`` chip (the ``smp_sof`` chip itself when the offset is 0), and
* when its chip index would reach 38,400.

Only a restart of the first kind marks the user as aligned
(``USER_STATUS[u].ALIGNED``). A core reset or a write to ``CODE_NUM[u]`` or
``USER_OFFSET[u]`` clears the flag. With ``smp_sof`` every 38,400 chips both
kinds fall on the same chip.

Chip *i* of the code (from the restart) is formed from the two registers of
the standard, x (initial state ``CODE_NUM`` in bits 0 to 23 and 1 in bit 24)
and y (all ones):

* c1(i) = x(i) xor y(i)
* c2(i) = x4 xor x7 xor x18 xor y4 xor y6 xor y17, taken at chip i
* code I bit = c1(i)
* code Q bit = c1(i) xor c2(2 floor(i/2)) xor (i mod 2)

A code bit of 0 stands for +1 and 1 for -1.

Windows
~~~~~~~

A window is ``NC_SLOTS`` consecutive slots. The first ``smp_sos`` after a core
reset starts a window, and a window ends after its ``NC_SLOTS``-th slot. At the
``smp_sos`` chip that starts a window the design latches the window's settings:

* ``SEG_OFFSET`` and ``NC_SLOTS``, used for every slot of the window,
* ``DUMP_EN`` and ``THRESHOLD``, used for its dump and search,
* the active users: ``USER_EN[u]`` and ``USER_STATUS[u].ALIGNED``.

Writes to these registers during a window reach the next window only. A write
to ``CODE_NUM[u]`` or ``USER_OFFSET[u]`` also removes user *u* from the
active users of the window being captured, so that no window mixes two code
phases. A segment whose last chip comes after such a write is not correlated
for the user, segments queued before it are, and the window's search leaves
the user out. A write after the last chip of a window's last segment, or
after the first chip of its dropped last segment, leaves that window as it
is. If an aligning restart falls on the chip that starts a window,
whether the user takes part in that window is not specified. The user is searched again from the first window that starts after its
next aligned restart.

Each accepted segment is correlated for every active user against the code
replayed from the generator's state at the segment's first chip. For every
hypothesis *h* (0 to 255, a delay of *h* half-chips from the segment's first
chip) the correlator forms for each antenna

* I = sum over c of (sI(c) cI(c) + sQ(c) cQ(c))
* Q = sum over c of (sQ(c) cI(c) - sI(c) cQ(c))

over code chips c = 0 to 255, where s is the sample of chip c + floor(h/2) of
the segment, even for even *h* and odd for odd *h*. Each sum is then rounded
to r = (x + 64) >> 7 (arithmetic shift), saturated to [-512, 511]. The slot's
power is I0^2 + Q0^2 + I1^2 + Q1^2 (19 bits), and the window's profile is the
sum over its accepted segments, saturated at 2^24 - 1.

Search
~~~~~~

After the window's last slot (accepted or dropped) each active user is handled
in user order. A user whose window holds no accepted segment gets only a search
end record with a path count of 0. For the others:

1. With ``DUMP_EN`` set, one profile record for each hypothesis, 0 to 255.
2. Pass 0 finds the peak of the profile: the largest value, the lowest
   hypothesis on a tie.
3. If the peak is below ``THRESHOLD`` or equal to 0, the search ends.
   Otherwise a path record with the peak is sent, and, unless eight paths have
   been sent, the next pass subtracts the peak's power times the tail from
   every hypothesis *h*:
   v' = max(0, v - ((P T(h - p)) >> 16)), where P and p are the peak's power
   and hypothesis, and T(d) is tail entry d + 128 for d from -128 to +127. A
   hypothesis with *h* - *p* outside that range keeps its value. The pass then
   finds the next peak on the new values, and step 3 repeats.
4. A search end record gives the number of paths sent (0 to 8) and the
   number of the user's hypotheses whose profile value was 2^24 - 1 when
   pass 0 read it (0 to 256).

The search of a window ends before any segment of the next window is
correlated. Segments that arrive meanwhile wait in the sample buffers, and a
segment that finds no free buffer is dropped.

A window whose last segment was dropped is still searched, with the count of
the segments that it accumulated. The event queue holds four entries
(accepted segments and window ends), and an entry stays in it until its job
has ended, so the job in progress counts as one of the four. When a window ends with the queue full, the
end is taken by the newest queued segment if that segment belongs to the same
window. Otherwise the window had no accepted segment, and it gives no records.

Report records
--------------

A record is 48 bits. Fields that a type does not use are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:45
     - type
   * - 44:43
     - user
   * - 42:36
     - slots
   * - 35:32
     - index
   * - 31:24
     - delay
   * - 23:0
     - power

.. list-table::
   :header-rows: 1

   * - Type
     - Record
     - Fields
   * - 0
     - path
     - user; slots = segments accumulated (1 to 64); index = path number (0 to
       7); delay = peak hypothesis; power = peak value
   * - 1
     - search end
     - user; slots = segments accumulated (0 to 64); index = number of paths
       (0 to 8); power = clipped hypotheses (0 to 256), 0 for a user with no
       accepted segment
   * - 2
     - profile
     - user; slots = segments accumulated; delay = hypothesis; power = profile
       value
   * - 3
     - correlation done
     - user; slots = position of the slot in its window (0 to 63)
   * - 4
     - overrun
     - power = segments dropped since the previous overrun record (saturates
       at 2^24 - 1)

A clipped profile hides the true power of its strongest path, and the
cancellation then subtracts too little next to it, so the search can report
the hypotheses beside a clipped run as extra paths. Firmware reads the
clipped count in the search end record to tell this case apart: with a count
above 0, the path records next to the clipped run may belong to one path, and
``NC_SLOTS`` can be lowered for the next windows. Release 1.2 and earlier
leave this field 0.

Order. Records of one window come in this order: for each accepted segment a
correlation done record for each active user, in user order, then for each
active user its profile records, path records and search end record. The
overrun record is queued once the record queue is empty and the engine has no
record on its way, so its place among the other records is free. The record queue
holds four records besides the one offered on the port.

When a record is offered with ``rpt_valid`` high, ``rpt_data`` holds still
until it is taken. With ``rpt_ready`` low the engine stops once the queue is
full: a pass waits before its path record, and a dump before its next profile
record. Correlation done records wait likewise, and the next user's
correlation starts after its record has been queued.

Registers
---------

Registers are 32 bits wide and reached from the ring. Unused bits read as 0,
and writes to them are ignored. Reset values apply after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D50_LL01
     - Identification; LL is ``LANES`` in binary (0x08 in this build)
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - bits 3:0 ``USER_EN``, bit 4 ``DUMP_EN``
   * - 0x0002
     - ``SEG_OFFSET``
     - RW
     - 0
     - bits 11:0, first chip of the segment in its slot. A write above 2,176
       stores 2,176.
   * - 0x0003
     - ``NC_SLOTS``
     - RW
     - 4
     - bits 6:0, slots in a window. A write of 0 stores 1, above 64 stores 64.
   * - 0x0004
     - ``THRESHOLD``
     - RW
     - 0
     - bits 23:0, the smallest peak reported as a path
   * - 0x0005
     - ``STATUS``
     - R/W1C
     - 0
     - bit 0 ``OVERRUN``, sticky, cleared by writing 1; bit 1 ``SEARCHING``
       (read only), set while the engine runs a window's dump and search;
       bit 2 ``CLIPPED`` (release 1.5), sticky, set when pass 0 of a search
       reads a profile value of 2^24 - 1, cleared by writing 1
   * - 0x0010 + 4u
     - ``CODE_NUM[u]``
     - RW
     - 0
     - bits 23:0, the user's scrambling code number
   * - 0x0011 + 4u
     - ``USER_OFFSET[u]``
     - RW
     - 0
     - bits 15:0, the user's frame start in chips after ``smp_sof``. A write
       above 38,399 stores 38,399.
   * - 0x0012 + 4u
     - ``USER_STATUS[u]``
     - RO
     - 0
     - bit 0 ``ALIGNED``
   * - 0x0100 to 0x01FF
     - ``TAIL[d + 128]``
     - RW
     - not reset
     - bits 15:0, the unsigned 0.16 tail at offset d

A write that sets bits outside a field ignores them, and the limits above
apply to the field's value.

``STATUS.OVERRUN`` and ``STATUS.CLIPPED`` follow one rule. Each is set in the
``clk`` cycle after its event and stays set until a write of 1 to its bit, and
a write of 0 to the bit leaves it as it is. When the event and the clearing
write fall in the same cycle, the bit stays set, so an event is never lost.
A core reset clears both. ``CLIPPED`` tells firmware that some profile value
clipped at 2^24 - 1 since the bit was last cleared, without parsing every
search end record (whose power field gives the count of one search). Release
1.4 and earlier read bit 2 as 0. A write to ``USER_OFFSET[u]`` applies to restarts
from the second ``clk`` cycle after the core takes the write.

Any other address, and a write to a read-only register, is answered with
status ``BAD_REQUEST`` and has no effect.

A tail access while ``STATUS.SEARCHING`` is set is answered ``BUSY`` at once
and not done. A tail access that the core has taken before a search starts is
completed first, and the search's first tail read follows it.

Configuration ring
------------------

Bytes move on every rising edge of ``ring_clk``. A byte sampled from
``ring_in_data`` at edge *k* leaves on ``ring_out_data`` from edge *k* + 1,
with its frame bit. Bytes outside a frame are forwarded unchanged.

Frame
~~~~~

A frame is 25 bytes. The request part comes first, then ten gap bytes that
cover the crossing to the core and back, then the response.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Written by
   * - 0
     - hop count (frame bit set)
     - master; each node (see below)
   * - 1
     - command: 0x01 read, 0x02 write
     - master
   * - 2, 3
     - address, high byte first
     - master
   * - 4 to 7
     - write data, bits 31:24 first
     - master
   * - 8
     - request check: CRC-8 of bytes 1 to 7
     - master
   * - 9 to 18
     - gap (forwarded unchanged)
     - master
   * - 19
     - status
     - serving node
   * - 20 to 23
     - read data, bits 31:24 first
     - serving node
   * - 24
     - response check: CRC-8 of bytes 1 to 23 as sent
     - serving node

The CRC-8 has polynomial x^8 + x^2 + x + 1, start value 0xFF, no reflection
and no final inversion. Neither check covers the hop count, so forwarding
nodes can change it.

Hop count. A node that receives a hop count of 0 serves the frame and sends
0xFF in its place. A node that receives 0xFF forwards it unchanged (the frame
has been served). Any other count is sent on less one.

Serving. The serving node forwards bytes 1 to 18 unchanged and replaces bytes
19 to 24 with its response. It checks byte 8 against bytes 1 to 7. Only a
request whose check matches reaches the core, and the core's answer is back
in the node before byte 19 leaves. For a write, and for any status but
``OK``, the read data is 0. When more than one fault applies, the status is
the first of ``CHECK_ERROR``, ``BAD_REQUEST`` (unknown command) and
``NOT_READY``.

Status codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0x00
     - ``OK``
     - done
   * - 0x01
     - ``BUSY``
     - tail access during a search, not done
   * - 0x02
     - ``NOT_READY``
     - the core is in reset, a reset of either domain has not yet been
       confirmed across the crossing, or the request of an aborted earlier
       frame is still in the crossing; not done
   * - 0x03
     - ``CHECK_ERROR``
     - the request check did not match, not done
   * - 0x04
     - ``BAD_REQUEST``
     - unknown command or address, or a write to a read-only register, not
       done
   * - 0x05
     - ``DROPPED``
     - a core reset came while the request to the core was up and before its
       answer was back; the registers are at their reset values. A tail
       write answered ``DROPPED`` may or may not have been done, but never
       in part or at another entry.

Aborted frames. A frame bit that arrives before byte 24 of a frame ends that
frame and starts a new one, and the node forwards the new frame. A request
whose check matched and that the node passed to the core is done even when a
frame bit cuts its frame afterwards, and only its answer is lost. After a
ring reset a node sends idle bytes (data 0, frame bit 0) until a frame bit
arrives, so the tail of a frame cut by a reset is never taken as a frame.

Crossing and gap. A request goes to the core over a four-phase handshake. The
gap of ten bytes (400 ns) covers the whole handshake, request up, answer, and
both edges down, so the crossing is idle again before the status byte leaves
and before the next frame's request. The specification derives the count.

Resets
------

Both clocks run during either reset.

Core reset (``rst_n`` low). The core takes the reset at the first rising
edge of ``clk`` after ``rst_n`` falls. When ``rst_n`` falls within 5 ns of
that edge it may take it at the second instead, because the pin's path to
the synchronizer is bounded at half a period (4.34 ns) and the first stage's
clear and the second stage's setup come on top. That edge completes as
without a reset: a ``TAIL`` access loaded into the memory's pins at that edge
or before is done as requested, and a record offered on the port is held, or
taken and replaced by the next one, as at any other edge. From the next edge
on every register of the ``clk`` domain that has a reset holds its reset
value, the event queue and record queue are empty, and ``rpt_valid`` is low.
Chips are ignored. The sample, profile and tail memories keep their contents,
and the profiles are written before they are read. The ring node keeps
forwarding frames and answers a frame for this node with ``NOT_READY``, or
with ``DROPPED`` if its request had reached the core before the reset. Once
``rst_n`` rises the core leaves reset at the second rising edge of ``clk``
after it, or at the third when ``rst_n`` rises within 5 ns of the first. A
chip at that edge is ignored, and chips from the next edge on are taken.

Every core reset, however short, sets a flag in the core domain that stays
up until the ring domain has seen it, dropped any request to the core and
confirmed. Until then the core takes no request and the node answers
``NOT_READY``. A short reset therefore never lets an old request run in the
reset core. A frame whose request check is sampled 7 or more ``ring_clk``
cycles after ``rst_n`` rises, and 11 or more after it fell, is not answered
``NOT_READY`` for that reset.

Ring reset (``ring_rst_n`` low). The ring domain takes the reset at the
first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, or at the
second when the pin falls within 21 ns of the first (its path is bounded at
half a period, 20 ns). From the next edge the node and its side of the
crossing are cleared, and ``ring_out_data`` and ``ring_out_frame`` are 0. A
request that had already reached the core completes there, and its answer is
dropped. The ring reset sets a flag in the ring domain that stays up until
the core side of the crossing has seen it and is idle, and the node answers
``NOT_READY`` until then. A frame whose request check is sampled 10 or more
``ring_clk`` cycles after ``ring_rst_n`` rises, and 12 or more after it fell,
is not answered ``NOT_READY`` for that reset. Once ``ring_rst_n`` rises the
node leaves reset at the second rising edge of ``ring_clk`` after it, or at
the third when the pin rises within 21 ns of the first, and a frame bit from
the next edge on starts a frame.

Test mode
~~~~~~~~~

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift mode
both are 1, both clocks run at 25 MHz, and ``rst_n`` and ``ring_rst_n`` reach
the registers directly.
