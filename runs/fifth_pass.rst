Fifth pass through layout, with the second first beat
======================================================

Six first replayed beats waiting on one egress sent the sixth at F0+8, one
cycle past the specification's bound of 7. The fifth pass carries the fix.
Where that case arises, the target grants a second first beat in F0 from
another spare bus, and that beat goes from the bus straight into the
``adp_tx`` register in F1, so the six leave at F0+2 to F0+7
(specification, "Six first beats on one egress", and the design review).
The bound holds where the survivor's adapter has returned three credits by
F0-2 and one in each cycle after, a system rule of the integration notes.
Of the two other fixes weighed, a re-armed module taking its home channel
back was tried in the message model, which then loses an acknowledged
request (record "Home channel back on re-arm, in the message model").

The pass ran in a clone of main at ``5b15f31`` with an empty build folder.
Its flow changes (``5ab414a`` to ``edd6dc7``) were made there as it went,
with ``make -o`` on the unchanged stages before the global route.

New RTL and synthesis (ci-fn3, synth-6)
---------------------------------------

The function checks on the RTL of ``6f8712c`` (ci-fn3, 888 s) pass the
bench 16 of 16 with ``bench_six_replay_latency_cycles`` at 7 (8 before),
and the mutants catch 27 of 30 and 16 of 20 in control.

================== ============ ============ ===================================
Figure             synth-5      synth-6      Note
================== ============ ============ ===================================
logic cells        123,518      126,688
flops and latches  20,528       20,558       a CRC-state flag and selects per egress
standard cells     17,647 um2   18,113 um2   +466 um2
synthesis WNS      +26.2 ps     -31.0 ps     rx queue ``check_difference``
starting           56.46%       57.36%       against 56% (own checks allow 1
utilization                                  point)
================== ============ ============ ===================================

Placement repair takes the synthesis miss, which lies in logic that the
change does not touch. The utilization miss was listed in
``signoff/pending``, and the own floorplan checks now read that row as the
sign-off command reads its own, so a listed miss prints OPEN and a listed
item that passes fails as stale.

Global route repairs inside the router (grt-9)
----------------------------------------------

The first global route had no overflow and read -43.8 ps at SS (-56.4 ps
with the capacitance scaled). The repairs after it then stopped inside
the global router:

======== ============================================ ==========================================
Run      Setting                                      Outcome
======== ============================================ ==========================================
grt-9a   one session, scale on every repair           GRT-0183 at ``repair_design``'s first
                                                      incremental route
grt-9c   electrical repair from the saved route, in   449 buffers in 243 nets, -42.3 ps,
         a session of its own                         no fault
grt-9d   setup repair from that result, scale 1.085   GRT-0228 at iteration 1,133
grt-9h   no incremental routing, then one full route  -10.4 ps, then -51.9 ps after the route
grt-9i   grt-9d with ``-skip_buffer_removal``         -3.0 ps, 193 buffers, 8.8 min
======== ============================================ ==========================================

The fault reads::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (79, 10) usage=65533 limit=3300

A usage of 65533 is a count that went below zero. Every failing run
stopped on gcell row 10, beside the ``adp_tx`` registers, while the repair
worked on the new bus-to-``adp_tx`` path. Runs with
``-skip_gate_cloning``, ``-skip_pin_swap``, ``-skip_buffering`` or the
platform's capacitance failed the same way. Only leaving out buffer
removal ran through, because undoing a removed buffer in the incremental
route gives back usage that the edge no longer holds. A full route after
repair (grt-9h) gave back most of what the repair had won, so that route
stays incremental.

The electrical and setup repairs now each start from the saved route in a
session of their own, and the setup repair runs with
``-skip_buffer_removal``. It aims at the signal layers' capacitance times
1.085 (``PNR_GRT_CAP_SCALE``), the routed-to-estimated ratio of the fourth
pass (record "Fourth pass through layout", section "Why routing cost 93
ps"). One ratio does not follow the long nets, which carried 30 to 40%
more. grt-10 then read (setup repair 7.7 min)::

    setup repair           setup WNS    -3.0 TNS       -7.4 (slow)   hold WNS   -10.5 TNS     -62.3 (fast)
    global route repair    setup WNS     3.6 TNS        0.0 (slow)   hold WNS     7.9 TNS       0.0 (fast)
    global route repair    slew 0, capacitance 0, fanout 0 pins over a limit

A clean clone of ``4532abd`` rebuilt the global route from a copy of
``cts.odb`` (grt-10r). Every step's figures, the congestion map and the
DEF of ``grt.odb`` equal grt-10's, so main's scripts give this database.

Detailed route and ECO (route-6, eco-7, eco_route-6)
----------------------------------------------------

route-6 ended with 0 markers after 83.9 minutes at a peak of 33.7 GB. The
scaled capacitance cut the loss from global to detailed route from 93 ps
in the fourth pass to 55 ps. The first ECO run was stopped at its sixth
clock skew round, and it was run again from ``route.odb`` at ``0c1565d``,
which changes no stage input (eco-7, 27.6 min)::

    routed                 setup WNS   -51.9 TNS    -3559.6 (slow)   hold WNS     3.3 TNS       0.0 (fast)
    clock skew round 10    setup WNS     5.2 TNS        0.0 (slow)   hold WNS     5.1 TNS       0.0 (fast)
    2305 cells swapped toward SLVT for setup, 206 toward RVT for hold
    10 clock buffers swapped for skew; port registers at most 21.3 ps from their mean arrival

Ten pins stayed over the slew limit, and the ECO route (eco_route-6, 24.1
min, +1.6 ps hold before rerouting) added or resized 2 cells and routed 4
nets again to 0 markers. The
final database (final-7) has 812,767 instances with fill.

=================== ================ ================
Figure              fourth pass      fifth pass
=================== ================ ================
detailed placement  -269.6 ps        -182.4 ps
placement TNS       -143.07 ns       -72.29 ns
utilization, placed 58.6%            59.7%
instances, placed   148,141          152,183
instances, tree     152,689          156,916
clock tree repair   -18.3 / +8.3 ps  -0.8 / +10.0 ps
global route repair -7.5 / +0.4 ps   +3.6 / +7.9 ps
routed              -100.1 ps        -51.9 ps
ECO                 +5.4 / +0.4 ps   +5.2 / +5.1 ps
=================== ================ ================

Setup is at SS and hold at FF, on the stage's own parasitics.

Views, own checks and sign-off (views-4, own-8, signoff-8)
----------------------------------------------------------

``views`` passes at SS, TT and FF. The replay read has +31.8 ps at SS
(estimate), now on the bus-to-``adp_tx`` path (+121.1 ps in views-3). The
views' own session, without input drivers, reads -6.7 ps hold at SS on
``fab_in_data[524]``. The own checks pass (SLVT 8.48%), and ``outline``
prints the listed 57.36% as OPEN.

``signoff run signoff/lfu.toml -j 12 --record`` on final-7 took 2 h 22
min and wrote ``runs/signoff.csv`` afresh::

    SIGNOFF PASS lfu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========================== ======================= ==================
Figure                      signoff-7 (release 1.0) signoff-8
=========================== ======================= ==================
setup at SS (func)          +5.4 ps                 +5.2 ps
hold at FF                  +0.4 ps                 +5.0 ps
hold at TT                  +5.5 ps                 +12.2 ps
hold at SS                  +12.4 ps                +20.0 ps
port registers, core_clk    20.9 ps                 21.2 ps (limit 47.15)
six-replay latency          8 (listed)              7
IR drop, VDD / VSS          1.60% / 2.09%           1.76% / 2.02%
RAM supply pins, VDD / VSS  0.98% / 0.89%           0.98% / 0.89%
power on test=workload      216.0 mW                216.9 mW
standard cell area          21,074 um2              21,637 um2
mutants, all / control      27 of 30, 15 of 20      27 of 30, 16 of 20
=========================== ======================= ==================

The worst setup path is the new grant path, from
``g_module[4].u_egress.go_valid_q`` to ``adp_tx_data[17]``. The worst
slew is 311.8 ps against 320 ps. The 1,008 compare points that ``rtl``
leaves to 20,000 random cycles are the egresses' ``adp_tx_data`` bits.

What failed or was not run
--------------------------

The repairs of grt-9 failed as in the table, and the first ECO run was
stopped before it ended. The starting utilization of 57.36% stayed
listed until the sixth pass (record "Starting utilization and the sixth
pass through sign-off"). No whole ``make signoff`` from a clean checkout was
run on this pass.
