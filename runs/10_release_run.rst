Run 10: release run on the run-09 database
==========================================

With the working tree at commit ``f93ce53`` we ran

.. code-block:: text

   signoff run signoff/mps.toml --release -D build=<run 09 build>/flow --out <folder of its own> -j 8

on the databases, GDS and netlists that run 09 built from ``472397d``.
Between the two commits only documents, run records, the committed
``runs/signoff.csv`` and the integration table generator changed. The RTL,
the bench, the constraints, the flow scripts and the sign-off configuration
are the same. The run took 1,334 s and peaked at 5.3 GB. Its verdict::

   SIGNOFF PASS mps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Two checks that run 09 could not judge in its clone passed here: ``lock``
(the locked limits, the locked bench and its cases equal to their copies)
and ``record`` (20 of 20 figures within 2% of ``runs/signoff.csv``, which
run 09 wrote). ``goals`` passed 6 of 6, the two power goals of release 1.1
among them. Every figure equals run 09's: setup +0.276 ns, hold +0.055 ns,
38,283 placed cells, die 2,309,386 um2, 11.58 mW (clock network 4.31 mW),
static drop 0.098%, DRC 0 markers, LVS 12 of 12, mutants 29 of 30 and 17 of
20 with the same four survivors.

As at every release above 10,000 cells, the kit's extra DRC rules were left
out. ``make drc-extra`` runs them apart on the same GDS.
