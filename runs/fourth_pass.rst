Fourth pass through layout
==========================

The fourth pass takes the RTL with the failover protocol changes (the
bench, mutant and coverage figures of ci-local-4 at ``60f33cf``) through
layout from synthesis, in an empty build folder, with ``make`` on the
committed files. Synthesis, floorplan and global placement ran from
``a2bcf08``. The pass closed timing by its ECO, and its design is release
1.0 (``d7653c7``), which is not signed off because of the six-replay
latency.

Resistance-aware global route (grt-7a, grt-7b)
----------------------------------------------

The third pass's trial tree (cts-3b) read -2.8 ps on placement parasitics
and -294.2 ps on its first global route (grt-6t). In scratch sessions on
that database we compared the two estimates:

* Over the nets of the 200 worst paths, the router's wires carry 9% more
  capacitance than the placement estimate (2,321 against 2,131 fF), and
  their guides lie almost wholly on M2 to M4.
* The clock arrives 78 ps later on average (mean register arrival 550
  against 472 ps), and its spread rises from 34 to 62 ps, because the
  tree's wires, sized for M5, were routed partly lower.
* Placement estimates match the global route only at about 53 ohm/um,
  where the platform's estimate is 32 and M2 has 46.

The router's resistance-aware mode lifts the most critical nets, and
every clock net, to the layers of lower resistance:

========= ======================== ========= ========= ================
Run       Global route             Setup WNS TNS (ns)  Clock mean (ps)
========= ======================== ========= ========= ================
grt-6t    plain                    -294.2    -117.1    550
grt-7a    resistance-aware, 10%    -24.0     -5.0      464
grt-7b    resistance-aware, 30%    -26.4     -3.4      464
========= ======================== ========= ========= ================

TNS here is OpenSTA's total in the scratch session. Both runs needed eight
or nine extra iterations to clear overflow and ended with none. The flow
now routes with 30% (``PNR_GLOBAL_ROUTE_ARGS``) in every global route,
and the detailed router follows those guides.

Synthesis to global route (synth-5 to grt-8)
--------------------------------------------

synth-5 gave 136,335 cells (123,518 logic, 17,647 um2). Global placement
read -363.9 ps and detailed placement (place-5) -269.6 ps at 58.6% with
148,141 instances, against -23.0 ps on the third pass. Of the 300 worst
placed paths, 176 start at ``g_module[5].u_egress.credit_in_q`` and end in
the other egresses' staged beats, and 89 start at the core reset
synchronizer and pass through a slew buffer tree. The repair after the
clock tree (cts-5, 16.6 min) went from -307.2 ps to -18.3 ps (3,077 cells
resized, 95 buffers), with +8.3 ps hold and 152,689 instances.

The first global route took 18.6 minutes without overflow. The hold
repair after it needed two tries:

======================================== ========= ========= =========
Step (global route parasitics)           Setup WNS TNS (ns)  Hold WNS
======================================== ========= ========= =========
first route                              -35.5     -5.04     -6.2
repair_design, setup repair              -0.6      -0.0006   -13.4
hold to 20 ps on placement parasitics    -51.6     -5.07     +0.3
(discarded)
hold to 10 ps on route parasitics, slew  -7.5      -0.046    +0.4
repair (grt-8)
======================================== ========= ========= =========

Repairing hold to 20 ps on the router's parasitics in the same session
made the router route again after every hold buffer, with 9,585
endpoints under 20 ps against 700 under 10 ps, and we stopped it after 50
minutes. Repair on placement parasitics reached 20 ps on its own estimate
but +0.3 ps on the router's, took setup to -51.6 ps and left 22 pins
over the slew limit (FLW-0053). The stage now repairs hold to the tree's 10 ps
on the router's parasitics in a session of its own, then slew (20 hold
and 18 slew buffers in grt-8), and the ECO takes hold to 20 ps by swaps.

Detailed route and ECO (route-5, eco-5)
---------------------------------------

route-5 ended with 0 markers after 101.5 minutes on twelve threads, at a
peak of 29.9 GB. On the flow's extraction:

============================= ========= ========= ========= ======================
Step                          Setup WNS TNS (ns)  Hold WNS  Note
============================= ========= ========= ========= ======================
routed (route-5)              -100.1    -7.77     +0.2      global route -7.5 ps
setup swaps, 8 rounds         -11.8     -0.029    +0.2      3,890 cells to SLVT
hold swaps, 4 rounds          -11.8     -0.029    +0.2      246 cells to RVT
============================= ========= ========= ========= ======================

Port registers lay within 20.9 ps of their clock's mean arrival, no pin
was over a limit, and the ECO route left the database unchanged.

Why routing cost 93 ps
----------------------

A scratch session timed ``route.odb`` at SS at -100.1 ps on the flow's
extraction and -13.7 ps on the global route's estimate. The 2,114 nets on
the paths to the 300 worst endpoints carry 14,240 fF routed against
13,128 fF estimated (8.5% more), and the long ones 30 to 40% more
(net18599 46.0 against 33.6 fF). The estimate takes each layer's
capacitance from the platform's correlation table, while the extraction
counts the coupling of densely packed neighbours. The worst routed path
spends 127 ps in a ``BUFx2`` driving 32 fF and 114 ps in the wire after
it. The ECO's swaps recovered 88 of the 100 ps but cannot resize or
buffer, so the fifth pass scales the capacitance that the global route's
setup repair sees by this ratio.

Sign-off run signoff-6 and the skew ECO (eco-6a, eco-6b)
--------------------------------------------------------

``signoff run signoff/lfu.toml -j 12 --record`` on final-5 failed
``slack`` at setup/func/SS by -11.8 ps on 5 of 42,305 endpoints (28.6 ps
in all), the worst from ``g_module[5].u_egress.credit_in_q`` to
``g_module[1].u_egress.inflight_q[7]``. ``rtl``, ``drc`` (the deck on 113
of 561 windows) and ``electrical`` failed only on their pending rows, which
were removed. ``rtl`` leaves 1,008 of 65,152 compare points to 20,000
random cycles. Six checks had not reported when the run was stopped at
about 100 minutes, so it gave no verdict.

All five endpoints start at one register, whose leaf clock buffer arrives
23 ps after the mean, and every cell on their paths was already SLVT. In
a scratch session, swapping the launch leaf ``clkbuf_leaf_707`` and its
parent ``clkbuf_7_92__f`` to SLVT together took the design to -0.3 ps.
``flow/pnr/eco.tcl`` now ends with a clock skew step. The three clock
buffers nearest a failing path's launching register may move one step
faster and the three nearest its capturing register one step slower. Each
candidate is tried alone on the whole design and kept only if setup
improves, hold at FF holds, and no port register leaves the port budgets'
aim.

The first version (eco-6a, ``3426ec5``) read +1.5 ps, but sign-off's
``slack`` on its final database (check-6a) found -4.9 ps at SS on
``adp_rx_data[730]`` and ``[688]`` to
``u_rx_path.g_queue[5].u_queue.crc_state[5][1]``. Port delays count from
the register nearest the mean clock arrival, which the SDC picks as it is
read. Two of the swaps moved the clock of the register that the ECO had
picked before the parasitics, and so every port budget in the flow's
session, while sign-off picks afresh. The second version (eco-6b,
``dfa54dd``, 10.0 min) reads the SDC on the extracted parasitics and keeps
the skew swaps off the reference register's clock path:

============================= ========= ========= ========= ======================
Step (flow's extraction)      Setup WNS TNS (ns)  Hold WNS  Note
============================= ========= ========= ========= ======================
routed (route-5)              -100.1    -7.83     +0.4      SDC on the extraction
setup and hold swaps          -11.8     -0.029    +0.4      4,129 to SLVT, 136 to
                                                            RVT
skew, 4 rounds                +5.4      0         +0.4      2 launch buffers to
                                                            SLVT, 2 capture
                                                            buffers to RVT
============================= ========= ========= ========= ======================

Port registers stay within 20.9 ps of their mean arrival (limit 47 ps).
``slack`` on its final database (check-6b) passed 36 of 36.

The checks that signoff-6 left (signoff-6b)
-------------------------------------------

``signoff run signoff/lfu.toml --only
ir,clocks,sdc,constrained,exceptions,routing -j 8`` on final-5 took 127
minutes::

    FAIL  clocks       16 of 17 items passed, 6712 s
            fail pending/*: nothing fails under the pending row lfu:clocks: remove the row
    FAIL  ir           2 of 3 items passed, 7275 s
            fail pending/*: nothing fails under the pending row lfu:ir: remove the row

``sdc``, ``constrained``, ``exceptions`` and ``routing`` passed, and both
pending rows were removed (``a08fa05``, ``15db9bc``). At 216 mW the worst
cell drops 1.60% on ``VDD`` and 2.09% on ``VSS``, both filler cells, and
the RAMs' supply pins at most 0.98% (``VDD``) and 0.89% (``VSS``). The
first pass had dropped 13.4% at the tracker RAM pins (signoff-4).

Views and sign-off on final-6b (views-3, own-7, signoff-7)
----------------------------------------------------------

The own checks pass on final-6b (``vt_share`` 9.73% SLVT, ``outline``
56.46%, 16 chains of 20,528 scan flops). ``views`` passes at SS, TT and FF
with setup +6.8 ps and the replay read +121.1 ps at SS (estimate). The
views' own session times inputs without a driving cell and reads -7.4 ps
hold at SS on ``fab_in_data[512]``, where sign-off reads +12.4 ps. Hold
is +5.5 ps at TT and +0.4 ps at FF.

signoff-7 (``15db9bc``, 2 h 5 min) ended::

    SIGNOFF FAIL lfu (not signed off): 25 passed; failed: rtl; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    ERROR rtl          0 of 1 items passed, 280 s
            error run: read_slang: yosys exited with -9: no output; ...
    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_max_replay_latency_cycles: 8 (at most 7) [open: ...]

A dry run (``make -n``) of the new ``release`` target had executed its
recipe, because the recipe calls ``$(MAKE)``, and started two more
sign-off runs. With three runs in their first checks the kernel stopped
the Yosys session of ``rtl`` for want of memory. The release target now
starts its second sign-off run 15 minutes after the first, with six cores
each. ``rtl`` alone on the same database (signoff-7r) passed 7 of 7 in 882
s. Every other check passed, with setup +5.4 ps at SS, 216.0 mW and the
mutants at 27 of 30 and 15 of 20 in control.

Release run release-1
---------------------

``make release`` in a clean clone of ``f18d32c`` with an empty build
folder repeated every stage of the pass to the figure, from placement
(-269.6 ps, 148,141 instances) to the routed design (-100.1 ps). The ECO
ended at +5.4 ps and +0.4 ps with a swap list identical to eco-6b's.
Detailed routing took 79 minutes.

The run was interrupted while it wrote the views and resumed from the
views after ``git pull`` to ``d7653c7``, whose commits changed no input
of a stage:

================ =============================================== ========================================
Part             Command                                         Result
================ =============================================== ========================================
views            ``make views``                                  equal to views-3
own checks       ``make own-checks``                             all six pass
rel-record-1     ``signoff run signoff/lfu.toml -j 6 --record``  stopped by the kernel after 23 minutes
rel-release      ``signoff run signoff/lfu.toml -j 6 --release`` SIGNOFF FAIL: 27 pass, ``goals`` fails
rel-record-2     ``make signoff``, alone, 130 minutes            SIGNOFF OPEN: 26 pass, ``goals`` open
================ =============================================== ========================================

rel-record-1 was killed when a synthesis was started beside the two
sign-off runs::

    Out of memory: Killed process 5788 (python3) total-vm:24054672kB, anon-rss:19150424kB

The two verdicts name the same miss::

    fail bench_max_replay_latency_cycles: 8 (at most 7) [open: six replays onto one survivor ...]
    SIGNOFF FAIL lfu (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lfu (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Their figures equal signoff-7's (setup +5.382 ps, hold +0.352 ps, 216.04
mW, 21,074 um2, wire length 1.512e6 um), and the recorded run left
``runs/signoff.csv`` unchanged. ``lock`` is not applicable in a clone
outside the project's folder, and ``signoff lock`` passes in the working
copy.

What failed or went unchecked
-----------------------------

signoff-6 gave no verdict, eco-6a failed at sign-off (check-6a), and
signoff-7 and rel-record-1 lost sessions to memory. The one miss left on
this design is the six-replay latency (8 cycles against 7), so release
1.0 is not signed off. The fifth pass closes it.
