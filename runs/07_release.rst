Run 07: release run on the run-06 database
==========================================

With the working tree at commit ``c9201ac`` we ran

.. code-block:: text

   signoff run signoff/mps.toml --release -D build=<run 06 build>/flow --out build/signoff/release -j 6

on the databases, GDS and netlists that run 06 built from ``3f048d6``.
Between the two commits only documents, run records, the integration table
generator, the unit proofs and CI changed. The RTL, the bench, the
constraints, the flow scripts and the sign-off configuration are the same.
The run took 1,481 s. Its verdict::

   SIGNOFF PASS mps: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` marks the run as a release. Two checks that run 06 could not
judge passed here: ``lock`` (the locked limits, with the die-area goal, equal
to their copy) and ``record`` (20 of 20 figures within 2% of
``runs/signoff.csv``, which run 06 wrote). Every figure equals run 06's:
setup +0.253 ns, hold +0.083 ns, 37,816 placed cells, die 2,309,386 um2,
31.27 mW, static drop 0.080%, DRC 0 markers, LVS 12 of 12, mutants 29 of 30
and 17 of 20 with the same four survivors.

As at every release above 10,000 cells, the kit's extra DRC rules were left
out (``note: the kit's extra rules were not run: this is a release of over
10,000 cells``). They are run apart by ``make drc-extra``.
