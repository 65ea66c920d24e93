Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% derates and 0.26 ns setup uncertainty; before the clock tree the
clocks are ideal and the parasitics are placement estimates. "not run" means
the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2, cells and macros)
   * - 01 first synthesis, L = 16 and 8
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,336,192 (L = 16), 1,190,000 (L = 8)
   * - 02 placement, L = 16
     - detailed placement
     - -4.90
     - -2,366.34
     - not read
     - not run
     - not run
     - 1,396,735
   * - 02 placement, L = 8
     - detailed placement
     - 0.00
     - 0.00
     - -0.64 (ideal clocks)
     - not run
     - not run
     - 1,233,493
   * - 03 first route and whole sign-off
     - GDS, sign-off
     - +0.445 (extracted, propagated clocks)
     - 0.00
     - +0.041 (fast)
     - 0
     - 0 router markers; kit deck unfinished (run 03)
     - 1,288,433
   * - 04 second route and whole sign-off
     - GDS, sign-off (FAIL on electrical only)
     - +0.385 (extracted, propagated clocks)
     - 0.00
     - +0.084 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,269,000 core; 647,390 cells
   * - 05 rebuild with SRAM output buffers, whole sign-off
     - GDS, SIGNOFF PASS
     - +0.345 (extracted, propagated clocks)
     - 0.00
     - +0.087 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 648,044 cells
   * - 06 clean rebuild from one commit, shared tie cells, whole sign-off
     - GDS, views, SIGNOFF PASS
     - +0.253 (extracted, propagated clocks)
     - 0.00
     - +0.083 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 620,490 cells
   * - 07 release run on run 06's database
     - SIGNOFF PASS (release)
     - +0.253 (extracted, propagated clocks)
     - 0.00
     - +0.083 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 620,490 cells
   * - 08 release commit rebuilt from a clean clone
     - GDS, views, SIGNOFF PASS
     - +0.253 (extracted, propagated clocks)
     - 0.00
     - +0.083 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 620,490 cells
   * - 09 scratch build of the gated RTL and sized tree, whole sign-off
     - GDS, sign-off (FAIL on ``record`` only, against 1.0's figures)
     - +0.276 (extracted, propagated clocks)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 609,870 cells
   * - 09 release 1.1 from a clean clone of one commit, whole sign-off
     - GDS, views, SIGNOFF PASS
     - +0.276 (extracted, propagated clocks)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 609,874 cells
   * - 10 release run on run 09's database
     - SIGNOFF PASS (release)
     - +0.276 (extracted, propagated clocks)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 609,874 cells
   * - 11 release 1.1 rebuilt from its tag
     - GDS, views, SIGNOFF PASS
     - +0.276 (extracted, propagated clocks)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 609,874 cells
   * - 12 scratch build: run 09's placement with scan chains grouped by clock gate
     - detailed route; timing, power, crossings, routing items (PASS)
     - +0.333 (extracted, propagated clocks)
     - 0.00
     - +0.080 (fast)
     - 0
     - router 0; kit deck not run
     - 2,268,998 core; 597,016 cells
   * - 12 release 1.2 from a clean clone of one commit, whole sign-off
     - GDS, views, SIGNOFF PASS
     - +0.333 (extracted, propagated clocks)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 597,016 cells
   * - 13 release run on run 12's database
     - SIGNOFF PASS (release)
     - +0.333 (extracted, propagated clocks)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 597,016 cells
   * - 14 release 1.2 rebuilt from its tag
     - GDS, views, SIGNOFF PASS
     - +0.333 (extracted, propagated clocks)
     - 0.00
     - +0.080 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 597,016 cells
   * - 15 CI on a clean clone of the first ECO commit (``db7d8bc``)
     - CI PASS (934 s); ``make signoff`` stopped by hand in release 1.2's
       detailed route, when the delay cell at ``A_WEN`` was added
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - ECO development builds 1 to 4 on run 12's database
     - ECO route, GDS, views, whole sign-off of the ECO (build 4: all items
       but ``record``)
     - +0.333 (extracted, propagated clocks)
     - 0.00
     - +0.084 (fast; build 3 +0.080)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 598,104 cells
   * - 16 releases 1.2 and 1.3 from a clean clone of one commit, both
       sign-offs
     - GDS, views, SIGNOFF PASS for 1.2 and for the ECO
     - +0.333 (extracted, propagated clocks)
     - 0.00
     - +0.084 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 598,104 cells
   * - 17 release run of the ECO on run 16's database
     - SIGNOFF PASS (release), 31 passed
     - +0.333 (extracted, propagated clocks)
     - 0.00
     - +0.084 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 598,104 cells
   * - 18 CI on a clean clone of the tag ``v1.3``
     - CI PASS (966 s); make signoff not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 19 CI on a clean clone of the fold commit (``64a3ad9``)
     - CI PASS (704 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 20 development build of release 1.4 (spare cells) on run 19's clone
     - GDS, views; SIGNOFF FAIL (``structure``: an allowance that matched
       nothing), own checks 1 failed (tree-stage clock estimate)
     - +0.283 (extracted, propagated clocks)
     - 0.00
     - +0.082 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 606,569 cells
   * - 21 release 1.4 from a clean clone of ``4610f0a``
     - GDS, views, SIGNOFF PASS (28 passed); own checks 1 failed
       (tree-stage clock estimate 2.704 ns)
     - +0.283 (extracted, propagated clocks)
     - 0.00
     - +0.082 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 606,568 cells
   * - 22 release run on run 21's database
     - SIGNOFF PASS (release), 30 passed; lock 3 of 3,
       record 20 of 20 (1,292 s)
     - as run 21
     - as run 21
     - as run 21
     - as run 21
     - as run 21
     - as run 21
   * - 23 kit's extra DRC rules on release 1.3's GDS (run 16's clone)
     - drc: PASS, 3 of 3 items, 0 markers (11,031 s at
       4 threads)
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules)
     - not run
   * - 24 kit's extra DRC rules on release 1.4's GDS (run 20's layout)
     - drc: PASS, 3 of 3 items, 0 markers (10,124 s at
       3 threads)
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules)
     - not run
   * - 25 clean clone of ``91bba58`` (first candidate of release 1.4),
       ``.ci/run`` and ``make signoff THREADS=8``
     - GDS, views, SIGNOFF PASS (28 passed); own checks 1 failed
       (tree-stage clock estimate 2.704 ns), as run 21
     - +0.283 (extracted, propagated clocks)
     - 0.00
     - +0.082 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 606,568 cells
   * - 26 release 1.4 from a clean clone of ``c5475a1`` (tree balance
       held to 2.65 ns)
     - GDS, views, SIGNOFF PASS (28 passed); own checks 0 failed
       (tree-stage clock estimate 2.639 ns)
     - +0.372 (extracted, propagated clocks)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (kit deck, main rules; router 0)
     - 2,268,998 core; 606,360 cells
   * - 27 release run on run 26's database
     - SIGNOFF PASS (release), 30 passed; lock 3 of 3,
       record 20 of 20 (1,549 s)
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
   * - 28 clone of the tag ``v1.4`` into an empty folder, ``.ci/run`` and
       ``make signoff THREADS=8`` as the README says
     - GDS, views, SIGNOFF PASS (28 passed); own checks 0 failed; DEF and
       views byte for byte run 26's
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
     - as run 26
   * - 29 kit's extra DRC rules on release 1.4's GDS (run 26's layout)
     - drc: PASS, 3 of 3 items, 0 markers (11,011 s at
       4 threads)
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules)
     - not run
   * - 30 release 1.5 from a clean clone of ``72f64a7``: 1.4 rebuilt, then
       the metal-only ECO on its database
     - 1.4: SIGNOFF PASS (28 passed), own checks 0 failed; ECO: SIGNOFF
       PASS (29 passed), own checks 0 failed, masks Metal1 to Metal3
     - +0.372 (extracted, propagated clocks)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (kit deck, main rules)
     - 2,268,998 core; 606,360 cells (no cell added, removed, moved or
       resized; 18 nets rerouted)
   * - 31 release run on run 30's ECO database
     - SIGNOFF PASS (31 passed, lock 2 of 2, record 20 of 20)
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - as run 30
   * - 32 kit's extra DRC rules on release 1.5's GDS (the development
       build's, whose DEF equals run 30's)
     - drc: PASS, 3 of 3 items, 862 rules, 0 markers (11,498 s at 4
       threads)
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules)
     - not run
   * - 33 a clone of the tag ``v1.5`` followed through the README
     - CI PASS (806 s); 1.4 SIGNOFF PASS (28 passed), own checks 0 failed;
       the ECO's layout built, its sign-off still running when recorded
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - as run 30
     - routed DEFs of 1.4 and the ECO byte for byte run 30's
   * - 34 the reset change and ``STATUS.CLIPPED`` in the RTL, a clean clone
       of ``b31918b``
     - CI PASS (315 s); SIGNOFF PASS (28 passed), own checks 0 failed; its
       synchronizer later fails the reset race check with a flop unknown for
       2 ns
     - +0.075 (extracted, propagated clocks)
     - 0.00
     - +0.066 (fast)
     - 0
     - 0 (kit deck, main rules)
     - 2,268,998 core; 608,292 cells
   * - 35 a third synchronizer stage (``033e086``), development build in the
       main checkout
     - 28 checks passed; ``lock`` and ``record`` failed (the locked bench
       had to change, and fails two runs on that RTL); third stage taken out
     - +0.124
     - 0.00
     - +0.065 (fast)
     - 0
     - 0 (kit deck, main rules)
     - 608,690 cells
   * - 36 release 1.6 from a clean clone of ``372d6f1``
     - CI PASS (785 s); SIGNOFF PASS (28 passed), own checks 0 failed;
       routed DEF byte for byte run 34's
     - +0.075
     - 0.00
     - +0.066 (fast)
     - 0
     - 0 (kit deck, main rules)
     - 2,268,998 core; 608,292 cells
   * - 37 release run on run 36's build
     - SIGNOFF PASS (30 passed, lock 3 of 3, record 20 of 20)
     - as run 36
     - as run 36
     - as run 36
     - as run 36
     - as run 36
     - as run 36
   * - 38 kit's extra DRC rules on run 34's GDS (DEF equal to run 36's)
     - drc: PASS, 3 of 3 items, 862 rules, 0 markers (5,710 s at 4
       threads)
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules)
     - not run
   * - 39 CI on a clean clone of the tag ``v1.6`` (``002262d``)
     - CI PASS (806 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 40 CI on a clean clone of ``804ad4d`` (documents corrected after
       the tag)
     - CI PASS (672 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 42 CI on a clean clone of ``91c088a`` (history of the reset change
       taken out of the documents)
     - CI PASS (585 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 44 CI on a clean clone of ``252eef9`` (specification's release 1.5
       section corrected)
     - CI PASS (551 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
