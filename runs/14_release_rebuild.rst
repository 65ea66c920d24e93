Run 14: release 1.2 rebuilt from its tag
========================================

We cloned the repository into two empty folders, checked out ``v1.2``
(commit ``9223104``) in each and followed the README.

In the first, ``.ci/run`` with an empty home folder ran
``make ci THREADS=8`` and printed ``CI PASS`` after 609 s.

In the second, ``make signoff THREADS=8`` rebuilt every stage and gave::

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: 0 failed

in 3,609 s, peaking at 5.5 GB. Of the 97 figures in ``report.json``, 96
equal run 12's; the RTL simulation's wall time differs (15.3 s against
15.1 s). The routed DEF, the LEF, both Liberty models, both SDC views and
the netlist are byte for byte the same as run 12's, and the SPEF files
differ only in their ``*DATE`` line. The GDS files have the same size.
