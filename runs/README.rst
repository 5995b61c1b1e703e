Runs
====

The block has been laid out in nine passes, the ninth not yet through
the detailed route. Each record beside this table covers the runs that
decided something, failed ones included, in the order they were made:

========================= ===================================================================
Record                    What it holds
========================= ===================================================================
``trial_synthesis.rst``   first synthesis over the cell bar, the area rework and
                          ``TRACK_DEPTH`` 64 (synth-1, synth-2)
``placement.rst``         first placement of the frozen netlist, timing-driven against
                          routability-driven (place-2, place-notd)
``route.rst``             first pass routing, with the detailed router out of memory,
                          coarser gcells and the ECO by Vt swaps (route-1 to route-3,
                          eco-1, eco-2)
``signoff.rst``           first pass sign-off, SIGNOFF OPEN in signoff-4 with five checks
                          on the pending list (signoff-1 to signoff-4)
``views.rst``             first pass hand-off views and their check (views-1)
``second_pass.rst``       second pass on a branch that did not land, SIGNOFF FAIL in
                          signoff-5
``third_pass.rst``        third pass, stopped in the global route's repair
``fourth_pass.rst``       fourth pass on the changed protocol, with the resistance-aware
                          global route, the clock skew ECO, signoff-7 and release 1.0 (not
                          signed off)
``home_channel_back.rst`` re-armed module taking its home channel back, tried in the message
                          model and rejected
``fifth_pass.rst``        fifth pass with the second first beat, its global route repairs
                          and signoff-8 (SIGNOFF PASS, starting utilization 57.36% listed)
``sixth_pass.rst``        sixth pass at 56.64% starting utilization, with the ECO route and
                          hold ECO fixes, signoff-10 and the clean ``make signoff``
                          (signoff-11), both SIGNOFF PASS
``seventh_pass.rst``      nine repairs at the ports after the sixth pass, their bench cases
                          and the seventh pass's layout of the repaired RTL
``eighth_pass.rst``       the order of first beats after a dropped F0 grant, the poison rate
                          measured per burst, and the eighth pass's layout, SIGNOFF PASS
                          in signoff-15
``ninth_pass.rst``        the poison walk's early candidates and the spare bus held for a
                          first beat without credit, their bench cases, the starting
                          utilization and the ninth pass's two layouts up to the global route
========================= ===================================================================

Run table
---------

One row per run that reached a stage, newest last. Timing is at the slow
corner (setup) and fast corner (hold) as the stage's own report gives it,
in ps.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

``signoff.csv`` is generated: ``signoff run signoff/lfu.toml --record``
writes it (run signoff-4), and the ``record`` check of later runs compares
their main figures with it. It is not edited by hand.
