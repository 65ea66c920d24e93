Runs 30 to 33: release 1.5, a metal-only change with spare cells
================================================================

Release 1.5 adds ``STATUS.CLIPPED`` on release 1.4's routed layout with
spare cells alone (*Saltpeter-MPS specification*, section Spare cells, first
metal-only change). Main's sources stay release 1.4's; the RTL and the cases
are patches in ``eco/``, and the ECO stages of ``flow/eco.mk`` map the
patched logic onto spare cells, route only the nets that change and write
them back into 1.4's layout. This record gives the development build and its
review, run 30 (one ``make signoff`` in a clean clone of ``72f64a7``, which
builds and signs off 1.4 and then the ECO), the release run, the extra DRC
rules, and the figures against release 1.4 (run 26).

Development build
-----------------

The development build worked in a copy of run 26's build folder, so 1.4's
stages were not run again (their stamps hold the content of their inputs,
which are the same).

* The first netlist difference found the new register but no changed pin:
  ``u_regs.host_rdata[2]``'s ``D`` differs only when ``STATUS`` is read, and
  the random samples never read it. A register pin that a new register
  reaches is now also proved equal with z3, and that found the change.
* The first route held every other net as special wiring but left out the
  ``RECT`` patches of the released wires (the path iterator skips them).
  Sign-off's routing check then found a short on Metal3 between the rerouted
  reset net and a patch of ``_31667_`` and a Metal2 spacing error at a patch
  of ``_00470_``; the patches now come from the DEF, and both went.
* The scratch router reports two or three Metal2 spacing violations between
  new wires and held wires that sign-off's routing check and the kit's deck
  do not see on the final layout. The stage reports their count and does not
  stop on it (review row C7).

The review of the change and the plan (``doc/design_review.rst``, rows C1 to
C15) found two high-severity faults in that build. The scan shift test
counted no spare flop as a scan flop, so chain 4 broke at the new flop (C1).
The edit removed the whole wiring of each touched net, and three of them had
wires on Metal4 and Metal5, so those masks changed (C2). The stage now taps,
moves and reroutes no net routed above Metal3 in 1.4 (4,964 nets): the read
patch moved from ``_65408_``'s net (Metal5) one gate down to ``_65409_``'s
(Metal2), and the reset and scan enable nets are chosen among the low nets.
With those fixes the development build gave ``SIGNOFF PASS mps_eco2: 30
passed``, every own check, the mask list of Metal1 to Metal3 and an
unchanged LEF.

Run 30: one make signoff from a clean clone
-------------------------------------------

A clone of the repository into an empty folder, checked out at ``72f64a7``.
``.ci/run`` with an empty home folder gave ``CI PASS`` in 1,000 s. Then
``make signoff THREADS=8`` built release 1.4 from nothing and signed it off,
then built the ECO on its database and signed that off.

``make signoff`` ran 6,308 s (105 minutes; the ECO's part, from its
synthesis to the last report, took 38 minutes) and ended with status 0:

* Release 1.4: ``SIGNOFF PASS mps: 28 passed`` and ``own checks: 0
  failed``. Every recorded figure equals run 26's (only the RTL simulation
  time differs), and the routed DEF, the LEF, the netlist, both timing
  models and both SDC files are byte for byte run 26's; the SPEF files
  differ only in their date line.
* The ECO: ``SIGNOFF PASS mps_eco2: 29 passed; not applicable: lock,
  rebuilt, levels, faults, record`` (the clone has no lock folder beside it;
  run 31 checks the lock), with ``frozen`` 15 of 15 and ``goals`` 10 of 10,
  and ``ECO own checks: 0 failed``: scan shift through every chain (chain 4
  with 533 flops), four-state simulation of the patched RTL, the floorplan,
  scan and spare-cell checks (``6 used by a change``), the clock report
  (2.352 ns, 0.452 ns), the slice check and the cancel unit's bench.
* ``make eco-masks``: ``compare_gds: PASS, masks to remake: Metal1, Via1,
  Metal2, Via2, Metal3`` (``runs/30/eco_masks.txt``); every cell instance
  of the top stands where it stood.
* ``make eco-compare-lef``: ``same outline 1915.2 x 1205.82 um, 161 pins
  (159 signal) with the same shapes, and the same signal pin order on every
  edge``.

The ECO's routed DEF is byte for byte the development build's, whose GDS
run 32 checked with the extra DRC rules.

Report excerpts are in ``runs/30/``: the edit and route reports, the
router's list, the paths and wires of the change, the mask list, the clock
report and the summary lines of both sign-off runs.

The ECO's stages
~~~~~~~~~~~~~~~~

``eco_patch.py`` found one new register and one changed register pin with 10
proofs, and 21 candidate matches were refuted. The edit report:

.. code-block:: text

   gate eco2__69986_ on spare_g13_nand2_1_1 (sg13g2_nand2_1)
   gate eco2__69989_ on spare_g13_o21ai_1_0 (sg13g2_o21ai_1)
   gate eco2__69990_ on spare_g13_nand2_1_0 (sg13g2_nand2_1)
   gate eco2_map_0 on spare_g13_a21oi_1_0 (sg13g2_a21oi_1)
   gate eco2_patch_0 on spare_g13_inv_1_1 (sg13g2_inv_1)
   flop u_regs.clipped_flag$_DFF_PN0_ on spare_g13_sdfrbpq_1_1 (sg13g2_sdfrbpq_1)
   _65410_/B moves from _29209_ to eco2_patch_0
   reset: spare_g13_sdfrbpq_1_1/RESET_B on net9561, 7 pins now, nearest pin 22.7 um away
   scan: spare_g13_sdfrbpq_1_1 goes into chain 4 between u_capture.window_last[5]$_DFFE_PN0P_
     and u_capture.window_offset[2]$_DFF_PN0_, 1 tree levels apart, 180.5 um of link
   scan enable: spare_g13_sdfrbpq_1_1/SCE on net12125, driver 49.3 um away
   touched nets: 18

The group's buffer was reserved for the reset but not used, since ``net9561``
had a free load within 60 um. The route stage routed the 18 nets on Metal2
and Metal3 in about two minutes at 8 threads; sign-off's ``[frozen]`` check
counts them as ``nets_rerouted`` = 18. The wire report
(``eco_wires.txt``) gives 1,714 um of routing on those nets against 775 um
that they had in 1.4. The longest new wires are the set tap ``_21270_``
(281 um, from the cancel unit's compare to the group), the read term's two
nets ``_29209_`` and ``eco2_patch_0`` (193 and 180 um, out to the group and
back to ``_65410_``), and the write qualifier ``_11675_`` (187 um, 139 in
1.4).

The pitch, tried
~~~~~~~~~~~~~~~~

The specification derives the pitch from a spare gate put into a path at a
distance d from its group: about 0.15 ns + 4.9 ps/um x d with x1 gates
alone, and 0.31 ns + 1.6 ps/um x d with the group's buffer on the far wire.
The change has one such gate pair, the read term, and two new loads on
released drivers. Latest arrivals and worst setup slack at the slow corner
(``flow/scripts/eco_paths.tcl`` on each layout with its views' extracted
parasitics):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Pin
     - Arrival 1.4 (ns)
     - Arrival 1.5 (ns)
     - Slack 1.4 (ns)
     - Slack 1.5 (ns)
   * - ``_65410_/B``, the read term after the patch
     - 6.517
     - 7.380
     - 2.999
     - 2.105
   * - ``u_regs.host_rdata[2]`` ``D``
     - 7.582
     - 8.066
     - 2.589
     - 2.105
   * - ``_56788_/Y``, the clip compare (set tap)
     - 5.378
     - 5.781
     - 3.291
     - 2.751
   * - ``_45287_/Y``, the write qualifier
     - 7.017
     - 7.118
     - 0.742
     - 0.620
   * - the new flop's ``D``
     -
     - 7.651
     -
     - 2.589

The read term's detour runs from ``_65409_`` about 177 um out to g13 and
back. It adds 0.863 ns at ``_65410_/B``: 0.418 ns of that is ``_65409_``
(an x1 OAI21) driving its longer net, the rest the AOI21, the inverter and
the wire back. The model with x1 gates predicts 0.15 + 4.9 x 177 = 1.02 ns,
so it held, with 0.16 ns to spare; the buffer case (0.59 ns) was not tried.
The path still has 2.105 ns of slack.

The model does not cover a new load on a released driver, and the change
hangs two. The clip compare (``_56788_``, a NAND2B x1) drives 281 um more
and gets 0.403 ns later, about 1.5 ps/um. The write qualifier (``_45287_``,
a NOR3) drives 48 um more of routing and loses 0.122 ns; its slack of
0.620 ns lies under the 0.71 ns fifth percentile on which the pitch rests
(review row C14), but every path meets timing and the worst slack of the
block does not move. A fix that taps a tighter net should take it through
the group's buffer.

Run 31: the release run
-----------------------

``signoff run signoff/mps_eco2.toml --release --out ... -j 8`` in the main
checkout, with ``build/`` pointing at run 30's build folder and run 30's
recorded figures in ``runs/signoff.csv``: ``SIGNOFF PASS mps_eco2: 31
passed; not applicable: rebuilt, levels, faults``, with ``lock`` 2 of 2,
``frozen`` 15 of 15, ``goals`` 10 of 10 and ``record`` 20 of 20, in
1,434 s.

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, typical corner for power)
     - Release 1.4, run 26
     - Release 1.5, run 30
   * - Setup slack, slow / typical / fast (ns)
     - +0.372405 / +2.620964 / +3.314412
     - +0.372406 / +2.620899 / +3.314413
   * - Hold slack, slow / typical / fast (ns)
     - +0.251529 / +0.163157 / +0.054598
     - +0.251529 / +0.163156 / +0.054598
   * - Shift setup at slow (ns)
     - +13.049
     - +13.049
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 18
   * - Wire length (um), vias
     - 2,186,187, 262,791
     - 2,187,125 (+939), 262,851 (+60)
   * - Power, clock network (mW)
     - 12.0645, 4.5127
     - 12.0643, 4.5125
   * - Mean clock arrival at the registers, slow (ns); skew (ns)
     - 2.23949; 0.45158
     - 2.23952; 0.45154
   * - Registers, logic cells (synthesis)
     - 4,412, 30,309
     - 4,413, 30,360
   * - Timed endpoints
     - 19,561
     - 19,567

The new nets add 0.24 pF of wire at the slow corner (377.36 to 377.60 pF).
Power moved by -0.16 uW and the clock network's by -0.17 uW; the workload's
cycle counts are the same, and the cause of so small a move was not read.
The added wire lies on Metal2 and Metal3 only; the Metal4 and Metal5 lengths
are 1.4's.

Margins lost by more than 0.05 ns: none of the block's figures. The paths
through the change lost up to 0.89 ns (above), all with more than 0.6 ns
left.

The kit's extra DRC rules
-------------------------

Run 32: the kit's extra DRC rules (``signoff run
signoff/mps_drc_extra.toml --only drc -D build=... -j 4``) on the
development build's GDS and database, whose routed DEF is byte for byte run
30's (the build started at the same content and the route ran at 8 threads
in both): ``PASS drc 3 of 3 items passed`` (862 KLayout rules, 0 markers;
the GDS against the database: 0 shapes missing, 0 cells differ), in
11,498 s. It ended after the tag, as run 29 did for 1.4.

Run 33: the tag followed through the README
-------------------------------------------

A clone of the repository into an empty folder, ``git checkout v1.5``
(``6c04865``), then the README's steps. ``.ci/run`` with an empty home
folder gave ``CI PASS`` in 806 s. ``make signoff THREADS=8`` then rebuilt
release 1.4 (``SIGNOFF PASS mps: 28 passed``, ``own checks: 0 failed``; the
routed DEF, the LEF, the netlist, both timing models and both SDC files byte
for byte run 30's) and the ECO's layout, whose routed DEF is byte for byte
run 30's too. The ECO's sign-off, own checks and reports were still running
when this record was written, 69 minutes into ``make signoff``; their result
is not recorded here.

``.ci/run`` on a clean clone of ``9562834`` (run 32's record, documents only
after the tag) gave ``CI PASS`` in 936 s.
