Runs
====

One row per run that reached a stage, newest last. Timing is at the slow
corner (setup) and fast corner (hold) as the stage's own report gives it,
in ps. Records of the runs that decided something are in the ``.rst`` files
beside this table.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

``signoff.csv`` is generated: ``signoff run signoff/lfu.toml --record``
writes it (run signoff-4), and the ``record`` check of later runs compares
their main figures with it. It is not edited by hand.
