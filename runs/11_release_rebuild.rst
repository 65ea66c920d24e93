Run 11: release 1.1 rebuilt from its tag
========================================

We cloned the repository into two empty folders, checked out ``v1.1``
(commit ``5cdfbe8``) in each and followed the README.

In the first, ``.ci/run`` with an empty ``HOME`` ran ``make ci THREADS=8``
and printed ``CI PASS`` after 503 s.

In the second, ``make signoff THREADS=8`` rebuilt every stage and gave::

   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: 0 failed

in 3,778 s, peaking at 5.1 GB. Of the 97 figures in ``report.json``, 96
equal run 09's. The one that differs is the RTL simulation's wall time
(11.4 s against 17.2 s). The routed DEF, the LEF, both Liberty models, both
SDC views and the netlist are byte for byte the same as run 09's. The SPEF
files differ only in their ``*DATE`` line. The GDS files are the same size
and differ only in the time stamps of the library record and of 274 cell
records.
