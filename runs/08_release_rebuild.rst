Run 08: the release commit rebuilt as a new user would
======================================================

We cloned commit ``e5eeb73`` into an empty folder and followed the README,
with an empty ``HOME`` and only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` set:
``make ci`` in one clone and ``make signoff THREADS=8`` in another. Both
passed, and the README needed no change. The commit is tagged ``v1.0``.

.. code-block:: text

   CI PASS                      (.ci/run, which runs make ci, 597 s)
   SIGNOFF PASS mps: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: 0 failed
   make signoff: 4120.65 s, 5075320 kB

The rebuild equals run 06. The synthesized netlists differ only in the
source paths of their attributes, and the routed DEF and the LEF, Liberty
and SDC views are byte for byte the same as run 06's. Of the 97 figures in
``report.json`` only the RTL simulation's wall time differs, and
``--record`` left ``runs/signoff.csv`` unchanged. The whole run took 4,121 s
against run 06's 4,300 s, with the kit's extra DRC rules running on one
core beside it for most of that time.
