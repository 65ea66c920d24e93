Run 13: release run on the run-12 database
==========================================

With the working tree at commit ``a5f554e`` we ran

.. code-block:: text

   signoff run signoff/mps.toml --release -D build=<run 12 build>/flow --out <folder of its own> -j 8

on the databases, GDS and netlists that run 12 built from ``c8b35a8``.
Between the two commits only documents, run records, report excerpts, the
layout picture and the committed ``runs/signoff.csv`` changed. The RTL, the
bench, the constraints, the flow scripts and the sign-off configuration are
the same. The run took 1,449 s and peaked at 5.4 GB. Its verdict::

   SIGNOFF PASS mps: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed (the locked limits, the locked bench and its cases equal to
their copies) and ``record`` passed (20 of 20 figures within 2% of
``runs/signoff.csv``, which run 12 wrote). ``goals`` passed 6 of 6, the two
power goals among them. Of the 97 figures in ``report.json``, 96 equal run
12's; the RTL simulation's wall time differs (17.9 s against 15.1 s).
Mutants are 29 of 30 and 17 of 20 with the same four survivors (10, 90, 93,
102) as in every release.

As at every release above 10,000 cells, the kit's extra DRC rules were left
out. ``make drc-extra`` runs them apart on the same GDS.
