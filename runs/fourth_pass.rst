Fourth pass through layout
==========================

The fourth pass takes the RTL with the failover protocol changes (bench,
mutant and coverage figures of run ci-local-4 at ``60f33cf``) through
layout from synthesis, in an empty build folder, with ``make`` on the
committed files. Synthesis, floorplan and global placement ran from
``a2bcf08``; the global-route change below was committed before the
stages that read it had started.

Why the global route lost 290 ps (trials grt-7a to grt-7c)
-----------------------------------------------------------

The third pass's trial tree (cts-3b, hold margin 10 ps) read -2.8 ps
setup on placement parasitics and -294.2 ps on its first global route
(grt-6t). The scratch sessions of this record loaded that database, routed
it globally on three threads with the committed layer adjustment (0.25 on
M2 to M7) and compared the two estimates.

* The worst path (``g_module[3].u_egress.first_spec_q`` to
  ``g_module[5].u_egress.stage_beat_q[40]``) crosses two module columns.
  One stage reads 227.5 ps for a gate that drives 1.4 fF, almost all of
  it the wire delay of the 39.4 fF net ahead of it, and the launching scan
  flop (SDFHx1) drives 16.5 fF at a 216 ps slew. Over the nets of the 200 worst paths the router's
  wires carry 9% more capacitance than the placement estimate (2,321
  against 2,131 fF), and their guides lie almost wholly on M2 to M4 (M5
  and M6 hold under 4% of the guide length above M1).
* The clock came 78 ps later on average (mean register clock arrival 550
  against 472 ps) and its spread rose from 34 to 62 ps, with a correlation
  of 0.33 between the two estimates' arrivals: the tree's wires, sized for
  M5, were routed partly lower.
* Placement estimates with a higher wire resistance reach the global
  route's total only at about 53 ohm/um (the platform's estimate is 32;
  M2 has 46): 46 ohm/um read -149.7 ps and -27.5 ns TNS, 55 ohm/um -272.4
  ps and -136.9 ns.

The router's resistance-aware mode (``-resistance_aware`` with
``-critical_nets_percentage``) lifts the most critical nets, and every
clock net, to the layers of lower resistance:

========= ======================== ========= ========= ================ ========
Run       global route             setup WNS TNS (ns)  clock mean (ps)  overflow
========= ======================== ========= ========= ================ ========
grt-6t    plain                    -294.2    -117.1    550              0
grt-7a    resistance-aware, 10%    -24.0     -5.0      464              0
grt-7b    resistance-aware, 30%    -26.4     -3.4      464              0
========= ======================== ========= ========= ================ ========

(TNS here is OpenSTA's total over both clocks' groups as read in the
scratch session; grt-6t's row in runs.csv gives -127.2 ns from the
stage's own report, which counts the fast corner's scene too.)

Both runs needed eight or nine extra router iterations to clear overflow
that the plain route did not have, and ended with none; M2 and M3 stay
the busiest layers (46% and 43% of their derated capacity at 30%). The
flow now routes with 30% (``PNR_GLOBAL_ROUTE_ARGS`` in flow/backend.mk),
in the first global route, in every incremental route after repair, and
in the ECO's route. The detailed router follows the global router's
guides, so the layers chosen here are the layers that sign-off extracts.

Synthesis to clock tree (synth-5, place-5, cts-5)
-------------------------------------------------

========================= ============================== ===========================
Stage                     Figure                         Third pass, old RTL
========================= ============================== ===========================
synthesis (synth-5)       136,335 cells, 123,518 logic,  134,212 cells (synth-4)
                          17,647 um2 of cells
global placement          -363.9 ps, TNS -137.8 ns       -7.5 ps
placement (place-5)       -269.6 ps, 58.6%,              -23.0 ps, 57.4%, 142,648
                          148,141 instances
clock tree (cts-5)        setup -18.3 ps, TNS -1.5 ns;   -1.3 ps / +13.5 ps (cts-3)
                          hold +8.3 ps; 152,689
                          instances; 16.6 min
========================= ============================== ===========================

All figures are the stages' own reports: slow corner for setup, fast for
hold, placement parasitics. The protocol changes cost the placed design
about 250 ps before repair. Of the 300 worst placed paths, 176 start at an
egress's registered credit (``g_module[5].u_egress.credit_in_q``) and end
in the other egresses' staged beats, and 89 start at the core reset
synchronizer's second stage and end in ``g_module[0].u_egress.adp_tx_data``
through a buffer tree that placement repair built for slew (BUFx2 and
BUFx3 driving 19 and 32 loads). The repair after the tree took the design
from -307.2 ps to -16.0 ps (3,077 cells resized, 95 buffers added); 163
endpoints were left, the worst in the tracker's entry slots.

The clock tree's register groups lie within 431 to 500 ps at SS on
placement parasitics, with 31.4 ps the worst register clock-pin slew and
87.5 ps the worst at any tree pin.

Global route (grt-8)
--------------------

The first global route, resistance-aware at 30%, ended without overflow
in 18.6 minutes on eight threads (pin access included). Its mean usage by
region was 59 to 70% in the egress band, 77 to 90% in the replay band, 63
to 78% over the trackers and 64 to 72% in the fabric band. On its
parasitics the design read -35.5 ps setup (TNS -5.0 ns) and -6.2 ps hold.

======================================== ========= ========= ========= ======================
Step (global route parasitics)           setup WNS TNS (ns)  hold WNS  note
======================================== ========= ========= ========= ======================
first route                              -35.5     -5.04     -6.2      overflow 0
repair_design, setup repair              -0.6      -0.0006   -13.4     298 + 87 buffers,
                                                                       230 cells resized
hold repair on placement parasitics,     -51.6     -5.07     +0.3      446 hold buffers; 22
20 ps (trial, discarded)                                               pins over the slew
                                                                       limit, FLW-0053
hold repair on global route parasitics,  -7.5      -0.046    +0.4      20 hold buffers, 18
10 ps, then slew repair (grt.odb)                                      slew buffers; no pin
                                                                       over a limit
======================================== ========= ========= ========= ======================

The first attempt repaired hold on global route parasitics to 20 ps in the
same session as the setup repair. Every hold buffer made the router route
the design again incrementally (the process sat in FastRoute's overflow
count under ``RepairHold::makeHoldDelay`` at every sample), and 9,585
endpoints lay under 20 ps, against 700 under 10 ps: the repair had not
ended after 50 minutes and was stopped. The second attempt repaired hold
on placement parasitics, which disagree with the router's on the short
hold paths and on the clock: it reached 20 ps on its own estimate but
+0.3 ps on the router's, and its buffers took setup to -51.6 ps. The
stage now ends the global step after the setup repair (grt_setup.odb) and
repairs hold in a session of its own to the tree's 10 ps, on the router's
parasitics, followed by a slew repair; the ECO after detailed routing
aims at the full 20 ps by swaps. The hold step ran from the setup-repaired
database of the second attempt, whose global step is the committed one.

Detailed route, ECO and finishing (route-5, eco-5, final-5)
-----------------------------------------------------------

``make final`` ran from grt.odb at ``a6a2154``; the detailed router took
101.5 minutes on twelve threads and peaked at 29.9 GB, and ended with 0
markers (40,661 after the first iteration, 163-odd after the fourth, as on
the first pass).

============================= ========= ========= ========= ==============================
Step (flow's extraction)      setup WNS TNS (ns)  hold WNS  note
============================= ========= ========= ========= ==============================
routed (route-5)              -100.1    -7.77     +0.2      global route read -7.5 ps
port registers                -100.1    -7.77     +0.2      core_clk worst +20.9 ps and
                                                            reg_clk -2.7 ps from the mean
                                                            arrival: no leaf buffer swapped
setup swaps, 8 rounds         -11.8     -0.029    +0.2      3,890 cells toward SLVT
hold swaps, 4 rounds          -11.8     -0.029    +0.2      246 cells toward RVT; the
                                                            worst hold endpoint did not move
slew                          -11.8     -0.029    +0.2      0 pins over a limit
ECO route (eco_route-5)       -11.8               +0.2      nothing to repair, database
                                                            unchanged
============================= ========= ========= ========= ==============================

Setup fell by 93 ps from the global route's estimate to the routed
extraction, where the first pass had gained. The cause is examined in the
next section. The Vt swaps, which need no routing, recovered all but
11.8 ps.

Why routing cost 93 ps
----------------------

A scratch session loaded route.odb, whose guides are the global route
that the router followed, and timed it both ways at SS: -100.1 ps on the
flow's extraction (eco.spef, from ``extract_parasitics`` with the kit's
rules) and -13.7 ps on the global route's estimate. Over the 300 worst
routed endpoints the estimate is 38.8 ps more optimistic on average. The
2,114 nets on those paths carry 14,240 fF routed against 13,128 fF
estimated (8.5% more), and the long ones 30 to 40% more (net18599: 46.0
against 33.6 fF): the estimate takes each layer's capacitance from the
platform's correlation table, while the extraction counts the coupling of
densely packed neighbours. The worst routed path (``u_rx_path.g_queue[1]
.u_queue.pop_slot[0]`` to ``u_rx_path.g_stage[0].u_stage.check_message[93]``)
spends 127 ps in a BUFx2 driving 32 fF and 114 ps in the wire after it.

What this asks of the next pass: the global route's repair must see the
routed delays, so the layer capacitances that the estimate uses are to be
scaled from this database's extraction (the routed to estimated ratio by
layer), and the repair at global route then aims at the routed figure;
the ECO's swaps recovered 88 of the 100 ps here but cannot resize or
buffer. Not done in this pass.

Sign-off run signoff-6
----------------------

``signoff run signoff/lfu.toml -j 12 --record`` on the fourth pass's
final database (build from commit ``a6a2154``; own checks and views ran
beside it). Checks as they reported, with their times from the start:

=========== ======================== ======= ==========================================
Check       Result                   Time    Note
=========== ======================== ======= ==========================================
lock, size, pass                     <= 76 s bench 16 of 16
structure,
bench,
design
coverage,   pass                     <=155 s compared with scan_en = scan_mode = 0
equiv
placement,  pass                     <=612 s
gatesim,
lvs
drc         only the pending row     977 s   deck on 113 of 561 windows; row removed
            fails
mutants     pass                     1084 s
rtl         only the pending row     1117 s  1,008 of 65,152 compare points rest on
            fails                            20,000 random cycles; row removed
grid,       pass                     1795 s
crossings
parasitics  pass                     2298 s
electrical  only the pending row     2298 s  row removed
            fails
slack       fail                     2303 s  setup/func/SS -11.8 ps, 5 of 42,305
                                             endpoints, 28.6 ps in all; worst
                                             g_module[5].u_egress.credit_in_q to
                                             g_module[1].u_egress.inflight_q[7]
corners,    pass                     <=2456 s
power,
macros
=========== ======================== ======= ==========================================

``ir``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
``routing`` had not reported when the run was stopped, at about 100
minutes: signoff-6 gave no verdict, and its partial ``--record`` file was
not kept. Those checks were run again on the
same final database in run signoff-6b (below).

ECO with clock skew (eco-6a, eco-6b)
------------------------------------

All five failing endpoints of signoff-6 start at one register,
``g_module[5].u_egress.credit_in_q``, whose leaf clock buffer arrives
23 ps after the mean, and every cell on their data paths was already
SLVT. A scratch session on eco.odb with eco.spef swapped single clock
buffers and timed the whole design at SS and FF:

===================================== ========= ========= =========
Swap, alone (flow's extraction)       setup WNS TNS (ps)  hold WNS
===================================== ========= ========= =========
none                                  -11.8     -28.6     +0.2
launch leaf clkbuf_leaf_707, LVT      -6.1      -10.4     +0.2
to SLVT
its parent clkbuf_7_92__f, LVT to     -5.9      -9.9      +0.2
SLVT
capture leaf clkbuf_leaf_89, LVT to   -10.1     -21.5     +0.2
RVT
both launch-side swaps                -0.3      -0.3      +0.2
===================================== ========= ========= =========

``flow/pnr/eco.tcl`` now ends its setup and hold swaps with a clock skew
step: for the worst path to each endpoint under the setup margin, the
three clock buffers nearest the launching register may move one step
faster and the three nearest the capturing register one step slower
(buffers on both paths are left alone). Each candidate is tried alone on
the whole design, and the best is kept only if the worst setup slack
improves, the worst hold slack at FF stays at its value or the 20 ps
margin, and no port register moves further from its clock's mean arrival
than the port budgets' aim (40 ps, or the worst already there).

The first version (eco-6a, commit ``3426ec5``) read the SDC before the
extraction, as the ECO always had. Its three swaps took the flow's figure
to +1.5 ps, but a check run on its final database (``signoff run
signoff/lfu.toml --only slack,clocks``, run check-6a) found -4.9 ps at SS
on two input paths, ``adp_rx_data[730]`` and ``[688]`` to
``u_rx_path.g_queue[5].u_queue.crc_state[5][1]``, whose capture clock two
of the swaps (``clkbuf_7_92__f`` and ``clkbuf_5_23_0``, both to SLVT) had
made earlier; the flow had read those paths at +5.9 ps before the swaps
and at no less than +1.5 ps after them. Port delays count from the
register nearest the mean clock arrival (``at_mean_arrival``), which the
SDC picks as it is read; read before the parasitics, the register was
picked by delays without wires, and a swap on its clock path moves every
port budget in the flow's session but not in sign-off's, which picks
afresh. The second version (eco-6b, commit ``dfa54dd``) reads the
SDC on the extracted parasitics and keeps the skew swaps off the
reference register's clock path:

============================= ========= ========= ========= ==============================
Step (flow's extraction)      setup WNS TNS (ns)  hold WNS  note
============================= ========= ========= ========= ==============================
routed (route-5)              -100.1    -7.83     +0.4      the SDC read on the extracted
                                                            parasitics
setup swaps, 8 rounds         -11.8     -0.029    +0.4      4,129 cells toward SLVT
hold swaps, 3 rounds          -11.8     -0.029    +0.4      136 cells toward RVT
skew 1: clkbuf_7_92__f        -5.9      -0.010    +0.4      LVT to SLVT (launch side)
skew 2: clkbuf_leaf_707       -0.3      -0.000    +0.4      LVT to SLVT (launch side)
skew 3: clkbuf_leaf_89        +1.5      0         +0.4      LVT to RVT (capture side)
skew 4: clkbuf_leaf_609       +5.4      0         +0.4      LVT to RVT (capture side); the
                                                            fifth round found no candidate
============================= ========= ========= ========= ==============================

Port registers stay within 20.9 ps of their clock's mean arrival (the
limit is 47 ps). Port delays of ``core_clk`` count from
``g_channel[1].u_tracker.entry_generation[24][3]``. The ECO took 10.0
minutes on twelve threads. ``make final`` on it gave final-6b.


Sign-off checks on final-5 that signoff-6 left (signoff-6b)
-----------------------------------------------------------

``signoff run signoff/lfu.toml --only ir,clocks,sdc,constrained,exceptions,routing
-j 8`` on the same final database as signoff-6 (final-5), with the
pending list of commit ``3426ec5``, took 127 minutes; most of it is one
single-threaded audit session a mode::

    PASS  exceptions   3 of 3 items passed, 6711 s
    PASS  constrained  19 of 19 items passed, 6712 s
    FAIL  clocks       16 of 17 items passed, 6712 s
            fail pending/*: nothing fails under the pending row lfu:clocks: remove the row
    PASS  sdc          21 of 21 items passed, 6714 s
    FAIL  ir           2 of 3 items passed, 7275 s
            fail pending/*: nothing fails under the pending row lfu:ir: remove the row
    PASS  routing      6 of 6 items passed, 7645 s

``clocks`` and ``ir`` pass apart from their pending rows, which are
removed (commits ``a08fa05`` and ``15db9bc``). From ``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` of that run: at 216 mW, the worst cell drops
11.2 mV (1.60%) on ``VDD`` and 14.6 mV (2.09%) on ``VSS``, both filler
cells on a row rail, and the 18 RAMs' supply pins at most 0.98% (``VDD``,
``g_channel[4].u_tracker.u_ram.u_regfile``) and 0.89% (``VSS``). The
first pass had dropped 13.4% at the tracker RAM pins (signoff-4).

Views and own checks on final-6b (views-3, own-7)
-------------------------------------------------

``make views`` on final-6b and ``make own-checks`` on it, in a clone of
commit ``15db9bc`` whose build folder held final-6b, the fourth pass's
synthesis and placement databases, and the platform copy:

* ``withdrawn`` passes (no ``fakeram_256x128`` in the GDS or netlist),
  ``vt_share`` 9.73% SLVT against 35%, ``outline`` 56.46% at the
  floorplan, ``xcheck`` passes, ``scan`` 16 chains deliver with 20,528
  scan flops.
* ``views`` (``make views-check``) passes at SS, TT and FF. Its first
  attempt in that clone failed for want of the platform copy in the
  clone's build folder (``ORD-0001``), which is the check failing on a
  missing file as it should; with the platform linked, it passed.
* The views' slow report gives setup +6.8 ps and the replay read +121.1
  ps at SS. It also gives hold -7.4 ps at SS from ``fab_in_data[512]`` to
  ``g_channel[4].u_tx_stage.arrive_beat_q[0]``: the views' session times
  inputs without a driving cell (so that the Liberty models carry none),
  which makes inputs arrive earlier than sign-off's drivers do. Sign-off's
  hold on the same database (check-6b) is +12.4 ps at SS, +5.5 ps at TT
  and +0.4 ps at FF.
* The clock insertion delays are those of views-2 to 0.1 ps; the port
  slacks of views-check moved by at most 14.5 ps (fabric inputs at SS,
  now +61.2 ps).

Sign-off run signoff-7 on final-6b
----------------------------------

``signoff run signoff/lfu.toml -j 12 --record`` at commit ``15db9bc`` on
final-6b (the skew ECO's final database), from a clone outside the
project's folder whose build folder held final-6b, the fourth pass's
synthesis and placement databases, and the platform copy. It took 2 h 5
min::

    SIGNOFF FAIL lfu (not signed off): 25 passed; failed: rtl; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    ERROR rtl          0 of 1 items passed, 280 s
            error run: read_slang: yosys exited with -9: no output; ...
    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_max_replay_latency_cycles: 8 (at most 7) [open: ...]
    figures: ... cell_area_um2=21074 wire_length_um=1.5122e+06 power_mw=216.04 period_ns=0.943 setup_slack_ns=0.005382 hold_slack_ns=0.000352 timed_endpoints=87434 ...

Three minutes into the run, a dry run (``make -n``) of the new ``release``
target executed its recipe, since the recipe calls ``$(MAKE)``, and
started two more sign-off runs on the fourth pass's older final database.
With three runs in their first checks the machine ran out of memory and
the kernel stopped the Yosys session of signoff-7's ``rtl`` check and the
two extra runs (``dmesg``: ``Out of memory: Killed process ... (yosys.bin)``).
``rtl`` therefore reports an error, not a design miss; it was run alone
afterwards (signoff-7r). ``lock`` is not applicable in a clone outside the
project's folder; ``signoff lock`` passes in the working copy. Hence the
release target starts its second sign-off run 15 minutes after the first,
with six cores each.

Every other check passes. Setup at SS is +5.4 ps in func (the flow's
extraction read +5.4 ps, eco-6b), and hold +0.4 ps at FF, +5.5 ps at TT
and +12.4 ps at SS in both modes. ``clocks`` (16 of 16), ``ir`` (2 of 2),
``drc`` (3 of 3, the deck on 113 of 561 windows), ``lvs``, ``electrical``
(13 of 13), ``crossings`` (8 of 8), ``gatesim`` (24 of 24), ``equiv``,
``mutants`` (27 of 30, 15 of 20 in control), ``coverage``, ``power``
(216.0 mW), ``routing``, ``macros``, ``sdc``, ``constrained`` and
``exceptions`` pass.

``signoff run signoff/lfu.toml --only rtl -j 8`` on the same database
(signoff-7r) passed 7 of 7 in 882 s; 1,008 of 65,152 compare points rest
on 20,000 random cycles rather than a proof, as in signoff-6. On final-6b
every check thus passes in signoff-7 or signoff-7r, and ``goals`` is open
with the listed six-replay miss only.

Release run release-1
---------------------

``make release`` in a clean clone of commit ``f18d32c`` with an empty
build folder, started at 17:38. Its stages repeat the fourth pass to the
figure: detailed placement -269.6 ps with 148,141 instances (as place-5),
the clock tree -18.3 ps and +8.3 ps hold with 152,689 instances (cts-5),
and global routing -0.6 ps after its setup repair and -7.5 ps and +0.4 ps
after its hold step (grt-8). Stage times: 7 minutes to the floorplan
(synthesis included), global placement 47, detailed placement 3, clock
tree 17, global routing 27 (14 for the first route, 9 for the setup
repair, 4 for the hold step). Detailed routing took 79 minutes and the
routed design read -100.1 ps on the ECO's extraction, as route-5; the ECO
ended at +5.4 ps setup and +0.4 ps hold with the same four clock buffer
swaps, and its swap list is identical byte for byte to eco-6b's.

The run was interrupted while it wrote the views. It was resumed in the
same folder after ``git pull`` to ``d7653c7``; the commits in between
changed the Makefile's release target (the second sign-off run starts 15
minutes after the first, at six jobs each), documents and records, and no
input of a stage. The half-written views were deleted, and ``make
release`` went on from the views (163 minutes from the resume):

================ =============================================== ========================================
Part             Command                                         Result
================ =============================================== ========================================
views            ``make views`` (three corners side by side)     equal to views-3 (reports, LEF, SDC)
own checks       ``make own-checks``                             all six pass (SLVT 9.73%, 16 chains)
rel-record-1     ``signoff run signoff/lfu.toml -j 6 --record``  stopped by the kernel after 23 minutes
rel-release      ``signoff run signoff/lfu.toml -j 6 --release`` SIGNOFF FAIL: 27 pass, ``goals`` fails
rel-record-2     ``make signoff`` (own checks, then ``-j 12``    SIGNOFF OPEN: 26 pass, ``goals`` open
                 ``--record``), alone, 130 minutes
================ =============================================== ========================================

rel-record-1 was the sign-off process that the kernel chose when memory
ran out: a synthesis of the fifth pass had been started beside the two
sign-off runs, whose main processes held 18 to 19 GB each::

    Out of memory: Killed process 5788 (python3) total-vm:24054672kB, anon-rss:19150424kB

Its partial results (every check up to ``gatesim`` passed) were not used,
and ``make signoff`` was run again in the same folder with nothing else
that size on the machine. Both verdicts name the same miss::

    fail bench_max_replay_latency_cycles: 8 (at most 7) [open: six replays onto one survivor ...]
    SIGNOFF FAIL lfu (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lfu (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Their figures equal signoff-7's (setup +5.382 ps, hold +0.352 ps, power
216.04 mW, cell area 21,074 um2, wire length 1.512e6 um), and the recorded
run wrote ``runs/signoff.csv`` unchanged. ``lock`` is not applicable in a
clone outside the project's folder; ``signoff lock`` passes in the working
copy. Release 1.0 is this design at ``d7653c7``.
