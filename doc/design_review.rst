Saltpeter-MPS design review
===========================

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case and has been fixed
in the plan. Rows R1 to R13 come from that review, and rows R14 to R17 from a
later reading of the plan. The last column names the testbench run or the
flow result that shows the fixed behaviour. Every named bench run passes on
the RTL at 8 lanes. For R1, R3, R5 to R9, R11, R13, R15 and R16 the run was
also seen to fail on a copy of the RTL with the fix taken out; for R2, R4,
R14 and R17 the test plan argues why the run would fail, without such a copy.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - serious
     - With one capture register per user, a segment can be accepted while
       the previous one is still being correlated (``SEG_OFFSET`` moved from
       2,000 to 0 at a window start). Its first chip overwrites the saved code
       state, and the remaining users of the older segment are correlated
       against a code 560 chips late, with no error flagged.
     - Two capture sets per user, one per sample buffer, written only for an
       accepted segment. The set includes the code number so that the replay
       wraps at 38,400 chips.
     - bench run +test=r1_seg_offset
   * - R2
     - serious
     - The search of window N and the first-slot accumulation of window N+1
       run at the same time on the profile macros (late ``SEG_OFFSET``, or
       ``rpt_ready`` low for a long time). Slot 1 of N+1 overwrites copy A
       before N is searched, or both write ``u_prof0`` in one cycle.
     - One engine does one job at a time, and the next window is correlated
       only after the search. Dropped segments set a sticky flag and are
       reported when the queue has room. The sum copy follows the number of
       slots accumulated, which the records carry.
     - bench run +test=r2_stall
   * - R3
     - serious
     - Settings switched at a slot start reach a window that is still being
       correlated or searched. ``NC_SLOTS`` changed from 4 to 3 makes the
       search read a partial sum, and a new ``THRESHOLD`` or user enable
       leaks into the old window.
     - Each window latches its settings at its first ``smp_sos`` and keeps
       them through its correlation, dump and search.
     - bench run +test=r3_settings
   * - R4
     - serious
     - Pair k of the lanes finishes in cycle 255 + k and restarts in
       256 + L/2 + k. Reading one lane a cycle from cycle 256 reaches lane 15
       in the cycle it restarts, so one extra register in the select loses
       hypotheses r x 16 + 15.
     - The power unit takes both lanes of a pair in the cycle after the pair
       finishes, timed by the end of the code stream at the pair's tap,
       rounds them and queues them (L/4 + 1 pairs). An assertion fires if a
       lane is read after it has restarted.
     - bench run +test=r4_dump (every hypothesis of the profile
       checked), and an assertion that no lane is read after it restarts
   * - R5
     - serious
     - A ring reset cuts a frame after its first bytes. The next node takes
       the idle zeros as the rest of the frame and writes zero into a live
       register, possibly in another searcher.
     - A check byte (CRC-8 with a nonzero start value) ends each frame, and a
       write acts only after it matches. An early frame bit aborts the frame,
       and a node sends idle after its reset until a new frame bit.
     - bench run +test=resets (ring reset in mid-frame), bench run
       +test=ring (bad check byte)
   * - R6
     - moderate
     - A tail write from the ring during a pass train holds the request up
       for the whole train, which has no bound while ``rpt_ready`` is low.
       Later frames find the crossing busy, and the write lands although its
       frame reported busy.
     - The core answers each request within six cycles. A tail access during
       a search is answered ``BUSY`` at once and not done.
     - bench run +test=r6_tail_busy
   * - R7
     - moderate
     - Port registers with an asynchronous reset change in mid-cycle. A core
       reset clears ``rpt_valid`` and ``rpt_data`` inside the receiver's
       3.5 ns window, and a ring reset does the same to ``ring_out_frame``.
     - Port registers and macro strobes take the reset synchronously. The
       other domain's reset enters as a synchronized level used as a
       synchronous clear. Both clocks run during reset.
     - bench run +test=resets
   * - R8
     - moderate
     - With ``rpt_ready`` registered at its pin, a record taken in cycle t is
       still offered in t + 1. A consumer that stays ready takes it twice,
       or the port runs at half rate.
     - ``rpt_ready`` drives the queue's pop and the output registers' load
       enable directly. It is the one input not registered at its pin.
     - bench run +test=random_ready, and the slow-corner timing of
       ``rpt_ready`` in the placement record (runs, run 02)
   * - R9
     - moderate
     - The 24-bit profile saturation can't be reached with ``NC_SLOTS`` up to
       32 (at most 16,561,792), and the slot power needs 19 bits, not 20.
     - ``NC_SLOTS`` runs from 1 to 64, and the power is 19 bits with its
       bound derived. The round's saturation is unreachable from the ports,
       and the specification gives that as the reason for its coverage
       exclusion.
     - bench run +test=saturation
   * - R10
     - moderate
     - At 53% and 1.6:1 the core is only about 1,780 to 1,820 um wide,
       against a macro row of 1,758 um with 40 um gaps, and scan flops were
       not counted in the area.
     - Area counted with scan flops and clock gates, 20 um between macros in
       a row, and the rows checked against the width before the outline is
       frozen. One profile macro moves into the band if they don't fit. At
       L = 32 the lane array is two tiers.
     - floorplan check (make check-floorplan), first placement run
       record in runs/
   * - R11
     - moderate
     - A ``USER_OFFSET`` change takes effect at a window start, but the
       generator realigns only at the user's next frame start. Windows up to
       then are searched at the old phase, and one of them mixes both.
     - ``USER_OFFSET`` is handled like the code number. The user is searched
       again from the first window that starts after the generator's
       restart.
     - bench run +test=r11_code_change
   * - R12
     - minor
     - ``u_tail`` placed below ``u_prof3`` covers part of its pin edge,
       including ``A_CLK`` and the address pins.
     - ``u_tail`` sits at mid-height at the band's east end, clear of the
       profile macros' pin rows.
     - floorplan check (make check-floorplan)
   * - R13
     - minor
     - With all users disabled no buffer is released. Each segment from the
       third on reports an overrun, and a later enable correlates a stale
       segment.
     - A buffer is released at the end of its correlation turn even when no
       user is active, with no overrun.
     - bench run +test=r13_no_users
   * - R14
     - serious
     - The status byte of a ring frame left before the outcome of the access
       was known. A refused tail write, or a write with a bad check byte,
       reported good status.
     - The status and read data follow the request check and the gap, so
       they carry the actual outcome.
     - bench run +test=ring, bench run +test=r6_tail_busy
   * - R15
     - serious
     - A window whose last slot is dropped never started its search, and a
       window with every slot dropped would read an old profile.
     - A window-end marker in the event queue starts the search of a window
       whose last slot was dropped. A window with no accepted segment gives a
       search end record with zero paths and reads no profile.
     - bench run +test=r2_stall
   * - R16
     - moderate
     - A core reset shorter than a ``ring_clk`` period can fall between two
       edges and be missed by the ring side, so an old request runs in the
       freshly reset core.
     - Each reset is latched for the crossing until the other domain
       confirms. Until then the core takes no request and the node answers
       ``NOT_READY``.
     - bench run +test=resets
   * - R17
     - serious
     - Forwarding nodes change the hop count, so a CRC over the whole frame
       fails at every node after the first.
     - Both checks start at the command byte and leave out the hop count.
     - bench run +test=ring

Clock gating review
-------------------

The clock gates added for power were reviewed against the requirements, the
specification and the change itself by a reviewer who had not written them.
The reviewer worked each case below through the RTL and ran the testbench,
the four-state simulation, the unit proofs and an RTL shift simulation. An
own co-simulation ran each changed module beside its previous version for
200,000 random cycles with 125 core resets at random times and found no
difference at any output, and it did find the two broken versions that were
tried on it. That co-simulation was not kept, because it needs the previous
RTL beside the current. Rows G1 to G13 list the findings. The last column
names the check that shows the behaviour in the signed-off design.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - ID
     - Severity
     - Case and finding
     - Fix or reason
     - Covered by
   * - G1
     - none
     - Each gated group must load in every cycle in which it loaded a new
       value before. For the SRAM read registers, the macro's output changes
       only on a read, so the registered read strobe covers every change.
     - No fault found.
     - all bench runs on the RTL and both netlists (bench, gatesim),
       ``equiv``
   * - G2
     - none
     - The capture sets of a code generator sit behind the gate opened by
       ``chip_valid``, which holds only because a capture comes only with a
       chip.
     - True by construction in ``mps_capture``. An assertion in
       ``mps_codegen`` now states it.
     - all bench runs (the assertion fails a run)
   * - G3
     - none
     - Scan shift must open every gate.
     - Every gate has ``scan_en`` on its test enable.
     - ``tests/scan/run.sh`` on the routed netlist
   * - G4
     - minor
     - Resets: the report port data has a synchronous reset behind a gate,
       and the window settings an asynchronous one. A simulation that starts
       with the reset already low applies an asynchronous reset only at a
       clock edge, which a closed gate never gives.
     - The port data's gate is open in reset. The window settings' gate is
       now open in reset too, as the register file's is.
     - bench run +test=resets, ``tests/fourstate/run.sh``
   * - G5
     - none
     - The ring crossing's request fields and held answer move behind gates
       opened by ``take`` and ``answered``, their load conditions.
     - The ring side sees the same values in the same cycles.
     - bench runs +test=ring and +test=resets, ``crossings``
   * - G6
     - risk
     - A gate's latch closes at the rising edge of its own clock, which runs
       a leaf tree ahead of its registers. The thinnest enable is the report
       port data's, whose reset term comes through the core reset's tree.
     - Timed by the flow and sign-off like any setup path.
     - ``slack`` in both modes at every corner
   * - G7
     - risk
     - The sample and report port registers now sit behind gates, and must
       stay within 0.3 ns of the registers' mean clock arrival.
     - The tree balances every gated branch to the stripes.
     - ``clocks``
   * - G8
     - risk
     - Scan paths into newly gated registers had the least hold margin in
       release 1.0.
     - Hold is repaired in both modes by the flow.
     - ``slack`` (hold, both modes), ``tests/scan/run.sh``
   * - G9
     - minor
     - Load conditions equal to the gate's enable stayed inside the gated
       blocks, so synthesis built a hold multiplexer for every bit.
     - Dropped where the condition equals the enable. The capture sets'
       condition and the queues' address decode stay.
     - all bench runs, ``equiv``
   * - G10
     - minor
     - The specification still listed six gates.
     - The specification's sections Clocks and resets and Clock tree give
       every gate and the tree's levels.
     - this document set
   * - G11
     - risk
     - The RTL changes after the outline was frozen for release 1.0.
     - The change is a new release, 1.1, built and signed off from a clean
       checkout at one commit, with the outline unchanged.
     - ``make signoff``, run 09
   * - G12
     - none
     - Gated registers and moved gates must not disturb the sliced lane and
       cancel registers.
     - No sliced register is gated, and the sliced flops are locked while
       the gates move.
     - slice check after placement and after routing
   * - G13
     - minor
     - A comment in ``mps_seq`` stayed above the new gate instead of the
       block it describes.
     - Moved.
     - none needed

Clipped count review
--------------------

Release 1.3 adds the clipped-hypothesis count to the search end record. The
change was reviewed against the requirements, the specification and the
change itself by a reviewer who had not written it. The reviewer worked these
cases through the patched RTL and the patched model, cycle by cycle where it
mattered, and ran them in simulation with extra cases, hand-made wrong
counters and a unit bench of the cancel unit: a dump window, ``rpt_ready`` low
while the search end record waits, a core reset in pass 0 and in pass 3, a
user with no accepted segment after a clipped search, all 256 hypotheses
clipped, the first window after reset, several users in one window, a clipped
value that pass 1 writes back, and the model against the RTL. The RTL and the
model gave the interface's result in every case. Rows E1 to E3 list the
findings, which are about the tests and the documents. The netlist edit, its
routing and its sign-off were not part of this review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - E1
     - medium
     - The only nonzero count in the patched cases is the one search end
       record of ``saturation`` (one user, no dump, ``rpt_ready`` high).
       Three wrong counters pass all twelve runs: one with no clear in the
       idle state, one cleared only on the way to the dump or pass 0 (a user
       with no segment then keeps the last count), and one that counts in
       every pass. The bench also runs on the ECO's netlist, so it would pass
       an edit that lost the clear or the pass 0 condition.
     - The patched ``saturation`` case gets a second section with the dump,
       a clipped value that pass 1 writes back, the search end record held
       in the finish state by ``rpt_ready``, and a search with no segment
       right after the clipped one. Each wrong counter fails it.
     - bench run +test=saturation of the ECO's bench
   * - E2
     - low
     - No input at the ports reaches a count near 256: one matched path
       clips two hypotheses, and a bound from sampled code windows allows at
       most 42. Bit 8 of ``clip_count`` never toggles in the bench, and an
       8-bit counter, which gives 0 for 256, passes every run.
     - A unit bench of the cancel unit clips 256, 255, 1 and no
       hypotheses, with and without the dump. It fails on an 8-bit counter.
     - ``make unit-cancel`` (in CI; ``make eco-unit`` in release 1.3)
   * - E3
     - low
     - The specification pointed to integration notes that did not yet
       mention release 1.3, and the test plan's ``saturation`` row did not
       give the count. ``ID`` is the same in 1.2 and 1.3, so a count of 0
       does not tell firmware which release it runs on.
     - The integration notes and the test plan now give the field and the
       count. ``ID`` stays as it is, because the change must not alter any
       register, so firmware learns the release from the chip's revision,
       and a release 1.2 block always sends 0 in this field.
     - this document set

Release 1.4: spare cells
------------------------

Release 1.4 adds spare cells for metal-only changes. The spare-cell stage,
its checks, the specification's section Spare cells and the integration
notes were reviewed by a reviewer who had not written them, on the routed
database of the development build (run 20) and on copies of it altered by
hand. The reviewer counted the groups and cells, their ties, outputs, rows
and keep-outs stage by stage, traced the spare flops' clocks and the reset
tree, redid the pitch derivation from the Liberty and the wire RC, measured
the distance from every cell to the nearest group, and ran the floorplan
check on altered databases. Rows S1 to S8 list the findings. Clock latency
at the spare flops, the power figures and antennas of long metal-only wires
were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - S1
     - high
     - The integration notes had a fix connect a spare flop's ``RESET_B`` to
       the nearest net of the core reset tree. Near 20 of the 36 groups that
       net already drives eight loads, so the change would break the
       Liberty's fanout limit, and the nearest net with a free load lies up
       to 528 um away.
     - The notes and the specification now give a metal-only way that keeps
       every net within eight loads: the group's buffer takes the place of
       one load of the nearest reset net and drives it and the flop. The
       spare flops' reset stays tied high in the layout.
     - ``doc/integration.rst``, section Spare cells and metal-only changes
   * - S2
     - medium
     - The floorplan check passed three altered layouts: a spare flop's clock
       on the ``clk`` port net, one on a ``ring_clk`` leaf, and a whole group
       removed.
     - Once the tree is built, a spare flop's clock must be on a leaf that
       buffers alone lead back to ``clk``, every spare cell must be kept from
       repair, and the layout must hold exactly the cells, masters and places
       of the stage's list. Each altered layout now fails.
     - ``make check-floorplan`` (group ``spares``), run by hand on the
       three layouts and on run 21's database
   * - S3
     - medium
     - Lattice points that fall on a keep-out are left out, not moved, so
       some control-unit cells are farther from a group than the pitch
       suggests: ``u_cancel.write_data[6]`` to ``[10]`` (191 to 200 um,
       points on the cancel slice array) and ``u_report.queue[2][39]``
       (301 um, points on the tail memory's halo).
     - None in 1.4: the distances are measured and published in
       ``doc/spare_cells.rst``, and a fix there uses the group's buffer for
       the far wire. Moving such points to the nearest free place is open.
     - ``make spare-list`` on run 21
   * - S4
     - medium
     - The pitch derivation used the NOR gate's slope for the slowest cell,
       while ``sg13g2_o21ai_1`` rises at 10.8 ps/fF, and left the register
       file out of the slack table (5th percentile 0.71 ns).
     - The derivation now uses the OAI and the register file and bounds two
       cases: x1 gates alone allow about 115 um, the group's buffer on the
       far wire about 250 um. The grid holds the second case.
     - specification, section Spare cells
   * - S5
     - low
     - The window search reaches 40 um in x and in y, so a group can sit up
       to about 80 um from its point, while the specification said 40 um.
     - The specification now says 40 um in x and in y; the pitch derivation
       counts the 80 um.
     - ``flow/scripts/spares.tcl`` notes each group's distance
   * - S6
     - low
     - The ECO edit stage released every untouched net after its hold
       repair, the spare tie nets' ``dont_touch`` too.
     - Nets kept before the edit stay kept.
     - ``flow/scripts/eco_edit.tcl``
   * - S7
     - low
     - The stage counts lattice points within half a pitch outside the
       control region's box as dense, which the specification did not say.
     - The specification now says so.
     - specification, section Spare cells
   * - S8
     - low
     - The integration notes named TopMetal2 as a supply layer (it is not
       used) and left out the Metal1 rails and the Metal5 straps.
     - Corrected.
     - ``doc/integration.rst``

Release 1.5: STATUS.CLIPPED on spare cells
------------------------------------------

The register's description, the RTL patch, the specification's plan (section
Spare cells, first metal-only change), the ECO scripts and the results of a
development build were reviewed by a reviewer who had not written them. The
reviewer simulated the patched register file in Icarus (25 checks, among them
a set and a clear in one cycle and a core reset), traced ``clip_take`` in the
cancel unit's bench, proved the layout netlist's new cones against the
patched synthesis with an own z3 extraction, traced the reset, the scan
enable and chain 4, read the timing with an own extraction, compared the
development GDS with 1.4's in the changed window, and ran the ECO scripts on
small netlists of its own. Sign-off itself, full DRC and LVS, the top-level
bench, mutants and power were not part of the review. Rows C1 to C15 list the
findings; the fixes were made before the release build.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - C1
     - high
     - The scan shift test counted no ``spare_*`` flop as a scan flop, so on
       the ECO's netlist chain 4 broke at ``spare_g13_sdfrbpq_1_1``.
     - A spare flop marked "used by" in the spare list beside the layout
       counts as a scan flop, as in the floorplan check.
     - ``tests/scan/run.sh`` on the ECO's layout (make eco-own-checks)
   * - C2
     - high
     - The edit removed the whole wiring of every touched net, and three of
       them (the read term ``_29208_``, a reset net and a scan enable net)
       had wires on Metal4 and Metal5, so those masks and Via3 and Via4
       changed though the plan said they stay.
     - The stage neither taps nor moves a net routed above Metal3 in 1.4:
       the patch moves down the read mux to ``_65409_``'s net, and the reset
       and scan enable nets are chosen among low nets. ``[frozen]`` holds
       Via3 to TopMetal2, and the mask list gives Metal1 to Metal3 with Via1
       and Via2.
     - ``signoff/mps_eco2.toml`` (frozen layers), make eco-masks
   * - C3
     - medium
     - The rewire moves every load of the patched net, but only the changed
       register pins were proved, so a net that also feeds an unchanged
       register (shown on two small netlists) would have changed it
       silently.
     - Every register pin that a patched net reaches is proved against the
       patched netlist, and a patch moves only through gates with one load.
     - ``tests/cases/eco/shared_load`` in CI (maps when both registers take
       the change, stops when one must not)
   * - C4
     - medium
     - No case read bit 2, so a flag stuck at 0, a missing clear or a wrong
       read bit passed the bench.
     - The patched cases read bit 2 in every run and time two clearing
       writes against the clips (test plan, section Release 1.5).
     - bench, gatesim and mutants of ``signoff/mps_eco2.toml``
   * - C5
     - medium
     - Held clock wires stood as special wires without their non-default
       spacing, and the rerouted reset net ran 22.8 um at 0.22 um from
       ``clknet_0_u_regs.gclk`` (rule 0.42 um).
     - Held wires of a net with a non-default rule grow by the rule's extra
       spacing in the scratch database.
     - ``flow/scripts/eco_metal_route.py``; the reset net now chosen is
       another one
   * - C6
     - low
     - Tapered patches (``NEW Metal3 TAPER ( x y ) RECT``), 167 of them on
       clock nets, were left out of the scratch database.
     - The pattern takes ``TAPER`` and ``TAPERRULE``.
     - the route stage's count of held patches
   * - C7
     - low
     - The route stage writes the wiring back although the scratch router
       reports violations (three in the development build).
     - They were checked on the final GDS (no spacing under 0.25 um, the
       kit's metal and via tables give the same markers as 1.4 in the
       window) and come from how the scratch database holds the released
       wiring. The stage reports the count; sign-off's routing and DRC checks
       judge the layout. A window DRC in the stage is open.
     - signoff routing and drc on the ECO's layout
   * - C8
     - low
     - With two new flops in one chain the listing keeps only the last, and
       the chain allowance is fixed at one flop.
     - Open: this change adds one flop. A change with more registers must
       record every insertion and spread them over the chains.
     - none yet
   * - C9
     - low
     - The stage maps only sticky bits: a register without reset, a register
       that enters logic other than as ``s ? (N op T) : N``, or a change
       with no new register stops it.
     - Open: the specification's other expected fixes (a changed compare, an
       extra qualifier) need a path for changed pins without a new register.
     - none yet
   * - C10
     - low
     - A copied gate outside the spare mix fed by a copied gate in the mix
       left an ABC input undeclared; the mapping check then stopped with a
       misleading message.
     - Open: this change maps without it. The ABC module must take copied
       nets as inputs, and the mapped result needs its own proof.
     - none yet
   * - C11
     - low
     - Names of inverters for complemented taps kept brackets and ``$``.
     - Cleaned like the register nets.
     - ``flow/scripts/eco_patch.py``
   * - C12
     - low
     - Looking up a net marked it touched, so the reset tree's root lost its
       wiring though its pins did not change.
     - A net is touched only where its connections change.
     - the edit report's net count (18)
   * - C13
     - low
     - The plan overstated the distances and the layers, and gave the reset
       net's loads wrongly.
     - Corrected from the release build.
     - specification, section Spare cells
   * - C14
     - low
     - The change hangs long branches on released x1 drivers: 257 um on the
       clip compare (its slack 3.291 to 2.746 ns, about 2.1 ps/um) and
       171 um on the write qualifier ``_45287_`` (0.742 to 0.627 ns, under
       the 0.71 ns fifth percentile that the pitch rests on). The model
       covers a gate put into a path, not a load added to a released driver.
     - Every path meets timing; the run record compares the figures with
       the model. Taps that drive long new branches through the group's
       buffer are open.
     - make eco-paths
   * - C15
     - low
     - Chain 4 was written to the listing as a Tcl list.
     - Written with spaces, as the stitching stage does.
     - ``flow/scripts/eco_spare.tcl``

Release 1.6: resets taken at a clock edge
-----------------------------------------

A failing case was filed against release 1.5: a core reset asserted near a
``clk`` edge while a ``TAIL`` write was being loaded into the tail memory's
pins wrote the firmware's data at an address made partly of the firmware's
bits and partly of the cancel unit's idle address. The fix and its first
development build (run 34) were then read by a reviewer who had not written
them: the RTL of every module with a port or memory register, the flow
scripts and constraints, the reset race check on run 34's synthesized
netlist and on variants of it, and the bench with core resets shortened to
1 ns. Sign-off, the final netlist, four-state and scan shift simulations were
not part of that reading. Rows T1 to T3 come from the filed case and the
check written for it, T4 to T8 from the reading. T4 stays open. The fixes of
T5 to T8 were made before the release build.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - T1
     - high
     - ``rst_n`` falls late in the cycle in which a ``TAIL[5]`` write is
       loaded into the tail memory's pins. The synchronizer cleared both its
       stages from the pin, so ``host_valid`` and the other registers cleared
       at once changed in mid-cycle, and the pin registers took the write
       with address ``x0000x0x``, between the firmware's 0x05 and the idle
       0x80. The wrong entry survives every later core reset.
     - The synchronizer's second stage has no clear, so the reset changes
       only just after an edge. The edge that takes it completes as
       without it, and at the next edge the strobes take their reset values.
     - ``tests/resetrace`` (tail scenario), in CI and the own checks, and
       its failure on release 1.5's synchronizer (``make resetrace-fault``)
   * - T2
     - high
     - The same reset while a record is held on the report port: the port's
       registers took ``rpt_valid`` and ``rpt_data`` partly from before the
       clears, so a held record changed and could be taken unknown.
     - As T1.
     - ``tests/resetrace`` (report scenario) and ``make resetrace-fault``
   * - T3
     - medium
     - A ring reset while a frame for another copy passes the node: a
       forwarded byte left as ``x0x0x0x0``. The next copy would see a byte
       made of two values.
     - As T1, in the ring domain's synchronizer, which is the same module.
     - ``tests/resetrace`` (ring scenario) and ``make resetrace-fault``
   * - T4
     - medium
     - The second stage samples the first and drives the reset itself. When
       ``rst_n`` falls within its aperture it can go metastable, and if it
       stays between levels long enough a runt on the reset tree can clear
       some of the record queue's pointers and not others before it settles
       high. The port can then offer a stale record for a cycle.
     - Open. A third stage without clear would close it, and a copy with one
       passed the reset race check with the flop unknown for 2 ns. It moves
       the release to the third edge after the pin rises, which the
       interface does not give and the locked testbench fails (its
       ``resets`` and ``saturation`` runs), so it is not in the release. The
       rate depends on the flop's metastability constants, which the kit
       does not give.
     - ``make resetrace-metastable`` (fails in every scenario, a listed
       miss); specification, section Clocks and resets
   * - T5
     - medium
     - The check's first model settled such a flop 0.05 ns after the edge
       from its old value, so no unknown ever left it and a long metastable
       interval could not show.
     - The model is kept as the check's default, as a flop that settles
       within its clock-to-output time, and ``+meta_ns`` leaves the flop
       unknown for a stated time before it settles, each way in a run of its
       own.
     - ``make resetrace-metastable``
   * - T6
     - low
     - ``ring_rst_n`` was never raced, and the failing run on the old
       synchronizer covered only the tail write, so a check that could no
       longer fail in the other scenarios would go unnoticed.
     - A ring scenario, and the old synchronizer runs in every scenario,
       each of which must fail.
     - ``make resetrace-fault``
   * - T7
     - low
     - A ``TAIL`` write answered ``DROPPED`` is written or not depending on
       the edge that takes the reset (both seen), and the documents did not
       say so.
     - The interface (section Resets) and the integration notes (the
       ``DROPPED`` row) say that the entry holds its old or its new value
       and that firmware writes it again.
     - documents
   * - T8
     - low
     - The documents gave the window in which a reset is taken one edge
       later as a setup time, said that every register holds its reset
       value (only those with a reset do), and had no review rows for the
       change.
     - Corrected.
     - documents
