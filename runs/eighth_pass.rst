First beat order and the eighth pass
====================================

The seventh pass carried the nine port repairs, and its sign-off run
(signoff-14) failed only on the poison rate figure. One more defect was
found in the egress's grant path, next to case 5 of the port repairs. The
RTL was repaired again, the reference model now measures the poison rate
over each burst as the interface defines one, and the design goes through
layout once more from synthesis, inside the frozen outline and with the
seventh pass's flow unchanged.

Repair
------

With faults in consecutive cycles onto a module short of adapter credits,
the first replayed beats could leave out of the order of their F0. The
target grants the first beat of the oldest fault in its F0 without a
credit in hand, and drops the grant in F1 when no credit has come. The
egress counted that dropped grant as granted in the cycle of the drop
(``granted_bit`` from ``go_valid_q``), so the channel left the set of
waiting first beats, and the F0 grant of the next fault went ahead of it.
``granted_bit`` now counts only a live grant, the term that ``go_valid``,
``go_bus`` and the replay bank's take already use (``lfu_egress``, commit
``aa56f6f``). No other grant term counts a dropped grant as taken.

Bench
-----

The directed run holds a new port case, first beat order (``tb/README.rst``).
Modules 1, then 3 or 4, then 5 fault onto module 0 in consecutive cycles
with no adapter credit held and one or two given in F0 to F0+3. The model
checks first-beat order only where the target has held credit since the
channel's F0, so the case compares the first beats itself. On the RTL of
``d72005d`` it fails in the seven cases whose first credit comes at F0+1
(bench-old-3)::

    ERROR cycle 63250: first beat order: first replayed beat of channel 3 (moved at F0+1) on module 0 at F0+4, ahead of channel 1 (moved at F0) at F0+16
    run directed: 83116 core cycles, 7 errors

and on the repaired RTL every run passes (bench-5, directed 83,127 core
cycles, 0 errors).

Poison rate figure
------------------

signoff-14 read 0.667 poisoned responses a cycle in the directed run's
burst meets fault. There a burst ends before F3 of a second fault, and the
second fault's orphans start a burst of their own at F4, as the interface
allows ("Orphans and poison"): they cannot be known before their F0. The
model closed a burst only when no orphan was left, and it takes a fault's
orphans at F0-1, so it joined the two bursts and counted the pause. A burst
now ends after a poisoned response when no orphan counts in the next
cycle, which is the count the gap rule already used.

=================================== ================== ===================
Runs                                Old measure        New measure
=================================== ================== ===================
directed, ``poison_per_cycle``      0.667 (signoff-14) 1.000 (bench-4)
every other run with a burst        1.000 (signoff-14) 1.000 (bench-4)
poison skipping every other cycle   not run            0.504 to 0.524
=================================== ================== ===================

The last row is bench-gap-1, with the responder made to skip every other
cycle of a burst outside the repository. Nine runs then fail on the gap
rule, and the figure shows the gaps.

Function checks (fn-8)
----------------------

The function checks of sign-off on ``84b5afe`` all pass, with the figures
of fn-7: mutants 27 of 30 and 18 of 20 in control, the same five
survivors (17, 19, 26, 96 and 109), and coverage 99.5% of lines and 99.2%
of branches. Every bench figure meets its goal, the poison rate at 1::

    PASS  mutants      2 of 2 items passed, 636 s
    figures: bench_tx_gbps=814.3 bench_rx_gbps=814.4 bench_forward_latency_cycles=4 bench_replay_latency_cycles=3 bench_credit_stop_cycles=1 bench_poison_per_cycle=1 bench_six_replay_latency_cycles=7

Synthesis, placement and clock tree (synth-8, place-9, cts-9)
-------------------------------------------------------------

========================= ====================== ======================
Figure                    seventh pass           eighth pass
========================= ====================== ======================
cells after synthesis     141,151 (synth-7)      141,501 (synth-8)
standard cell area        17,890 um2             17,916 um2
synthesis WNS             +32.7 ps               +50.0 ps
starting utilization      56.93%                 56.98%
global placement          -188.1 ps              -204.7 ps
detailed placement        -145.0 ps (place-8)    -208.1 ps (place-9)
placement TNS             -52.16 ns              -112.47 ns
utilization, placed       59.2%                  59.4%
instances after placement 152,911                154,173
congestion route overflow 0                      0
clock tree repair         -18.9 / +8.9 ps        -23.8 / +9.6 ps
clock tree TNS            -1.05 ns               -1.22 ns
instances after the tree  157,510                158,859
========================= ====================== ======================

The starting utilization lies 0.02 point inside the window of 56% plus or
minus one point that the own check ``outline`` applies.

Placement reads 63 ps worse than the seventh pass's. A timing report of
the placed database, made outside the flow, puts the egress stages first
(362 of the 400 worst endpoints, ``stage_beat_q`` and ``adp_tx_data``).
The worst paths start at one module's ``credit_in_q``, pass its live grant
and ``go_bus`` into the spare buses, and end in another module's T3 or T4
register::

    Startpoint: g_module[4].u_egress.credit_in_q$_SDFF_PN0_
    Endpoint: g_module[2].u_egress.stage_beat_q[22]$_DFF_P_
    -208.1   slack (VIOLATED)

The live grant was on these paths before the repair too. It now also
drives the six ``granted_bit`` terms and, through them, the offer and
first-beat logic, so its buffering and the cells around it were placed
differently. The clock tree's repair brought setup back to -23.8 ps,
near the seventh pass's -18.9 ps, so the global route was started.

Global route (grt-13)
---------------------

=========================== =================== ===================
Figure                      seventh pass        eighth pass
=========================== =================== ===================
electrical repair           -43.8 ps            -45.6 ps
setup repair, scaled        -1.2 ps             -1.5 ps
global route repair         +1.3 / +10.0 ps     -1.5 / +5.2 ps
global route TNS            0                   -1.8 ps
global route overflow       0                   0
=========================== =================== ===================

The first route needed the router's extra iterations to remove overflow
and took 22.5 minutes, part of them beside a local CI run. The repairs
left setup 1.5 ps short at SS (TNS -1.8 ps) and no pin over a limit. The
ECO's Vt swaps after the detailed route have covered more than that in
every pass so far, so the detailed route was started.

Detailed route and ECO (route-10, eco-11)
-----------------------------------------

============================ ==================== ====================
Figure                       seventh pass         eighth pass
============================ ==================== ====================
routed                       -39.2 / -1.0 ps      -67.5 / +2.4 ps
routed TNS                   -0.54 ns             -6.60 ns
detailed route               110.0 min, 0 markers 109.3 min, 0 markers
swaps to SLVT / RVT          1,010 / 240          2,897 / 137
after the setup rounds       +8.6 ps              -46.4 ps
clock skew swaps             0                    10
ECO                          +8.6 / +3.4 ps       -5.4 / +5.7 ps
ECO TNS                      0                    -15.8 ps
pins over the slew limit     0                    0
============================ ==================== ====================

The detailed router started from 66,904 markers and ended with none. On
the ECO's extraction the routed design reads 28 ps worse than the seventh
pass's, on the same egress paths as at placement. The Vt swaps stalled at
-46.4 ps after six rounds, and the clock skew swaps, which the seventh
pass did not need, moved ten clock buffers and brought setup to -5.4 ps
when their round limit of ten was reached. Six egress endpoints remain
under 0 (-5.4 to -1.5 ps), all T3 and T4 registers fed through the spare
buses::

    g_module[5].u_egress.adp_tx_data[28]$_DFF_P_/D   -5.44 (VIOLATED)
    g_module[4].u_egress.select_q[0]$_SDFFE_PP0P_/D  -2.83 (VIOLATED)
    g_module[0].u_egress.stage_beat_q[14]$_DFF_P_/D  -2.29 (VIOLATED)
    g_module[1].u_egress.stage_beat_q[14]$_DFF_P_/D  -2.17 (VIOLATED)
    g_module[3].u_egress.adp_tx_data[14]$_DFF_P_/D   -1.58 (VIOLATED)
    g_module[2].u_egress.stage_beat_q[22]$_DFF_P_/D  -1.50 (VIOLATED)

ECO route with setup repair (eco_route-11 to eco_route-13)
----------------------------------------------------------

The ECO route repaired only pins over a limit and outputs short of the
views' budget, so it gains a setup step for misses that the swaps leave.
The resizer's ``repair_timing`` stopped at once with RSZ-0074 on a
replay bank's ``replaying`` net, whose global route did not reach all its
pins (eco_route-11). The step now tries the data cells on the worst paths
to the ten worst endpoints under the 10 ps margin one drive strength up,
one at a time on the extraction, and keeps the best of each round while
hold keeps its floor, as the clock skew rounds of the ECO do. The larger
cells are then legalized with every other cell locked, and their nets are
routed again incrementally. The outputs' check also now reads the paths
to the outputs alone, since with an internal miss the worst slack of the
design had read as an output short of its budget.

With the data cells alone (eco_route-12) each round tried 104 to 135
cells in about 3.5 minutes. The first, an ``INVx1`` made ``INVx2``, took
setup from -5.4 to -3.9 ps, and the next two gained TNS alone, so the run
was stopped. The worst path has 22 stages from module 4's ``credit_in_q``
through its live grant, ``go_bus`` and the spare buses into module 5's
``adp_tx_data``, and its cells are SLVT and mostly large buffers already
(a ``BUFx24`` on the bus wire takes 104.9 ps). Its launching flop is an
LVT ``SDFHx1`` with a clock-to-output delay of 69.7 ps. eco_route-13 adds
the launching and capturing flops of each path as SLVT candidates, a swap
that keeps the layout and the wires, and takes the five worst endpoints
instead of ten.

A lasting fix belongs in the RTL. The spare buses could select their beat
from the registered grant (``go_valid_q``) instead of the live one, if no
two modules can hold a grant for one bus in the same cycle, since a
dropped grant then leaves a beat on the bus that no egress takes. The
adapter credit port register (``credit_in_q``) would then leave every path
that crosses between modules. That needs a proof or a bench assertion of
the bus rule and a new layout from synthesis, and has not been tried.

In eco_route-13 the flops decided it. Seven flops became SLVT, the first
module 4's ``credit_in_q`` (-5.4 to -2.8 ps), and three data cells went one
drive strength up. Setup on the extraction rose to +9.9 ps in ten rounds,
and the eleventh found no gain under the 10 ps margin, with hold unchanged
at +5.7 ps. Three cells and eight nets were to be routed again. The first
run stopped in the detailed router with DRT-1231 on a scan enable pin of a
net that no change touched, as on the sixth pass, and the make rule started
a second run with that net added. The second run repeats the sizing rounds,
some 25 minutes, since the stage keeps no list of its swaps between runs.
The second run stopped the same way on the scan enable pin of another
untouched net, and the third had not ended when these figures were
written. The scan enable nets are long and have many loads, so a stop on
one of them may come again.

The DRT-1231 stops come only where wires are routed again, and the flops
had done most of the gain. So the setup step now tries SLVT flavours of
the paths' data cells and flops first, which change no wire, and tries
cells one drive strength up only while setup stays under 0. It writes the
swaps it chose to ``eco_route_setup.txt``, and a rerun after a DRT-1231
stop applies that list instead of repeating the rounds (up to six runs).
In eco_route-14 eleven flops became SLVT in eleven rounds of about 1 to 2
minutes, again module 4's ``credit_in_q`` first, and took setup on the
extraction from -5.4 to +9.2 ps with hold unchanged at +5.7 ps. The twelfth
round found no gain under the 10 ps margin. No cell was added or resized,
so the detailed router did not run (18.7 minutes in all).

Its database was not whole. The hold ECO's own extraction read hold at FF
as -2.9 ps on a scan input, ``g_module[1].u_egress.stage_beat_q[70]/SI``,
where the ECO's extraction had read +7.3 ps, and the net that drives it
had no wires: 317 signal nets of eco_route-14's database had none, against
none in the ECO's (eco-11). The rounds ran inside the incremental global
route, which marks the nets of every cell swapped inside it for routing,
a trial swap that is undone too, and those nets lost their wires. Where the
detailed router followed, it had to route them, scan enable nets among
them, which explains the DRT-1231 stops of eco_route-13 on nets that no
kept change touched. The rounds now run before the incremental global
route starts, and larger cells chosen there are swapped again once it
has started. Every stage that writes a routed database now also stops
when a signal net with two or more connections has no wires
(``flow/pnr/wired.tcl``). On eco_route-14's database that check fails::

    [ERROR FLW-0020] probe: 317 signal nets have no wires, among them _000435_ _000645_ _000910_ _001206_ _001479_

and on the ECO's database it passes. The hold ECO on the incomplete
database (eco_hold-4) swapped two capturing flops to RVT, which took hold
from -2.9 to -4.0 ps, and kept them. It now undoes a round that lowers
the worst hold slack. eco_hold-4, final-12 and views-11 came from that
database and are superseded.

With the rounds before the incremental global route, eco_route-15 chose
the same eleven flops and took setup to +9.2 ps, and every signal net kept
its wires. The hold ECO's own extraction then read setup +9.2 ps at SS and
hold +5.7 ps at FF, over its 2 ps margin, and swapped nothing
(eco_hold-5). Fill and GDS followed (final-13), and the views in three
sessions of their own (views-12, 7.9 minutes).

Own checks and sign-off (own-16, signoff-15)
--------------------------------------------

``make signoff`` at ``698453b`` built nothing more, ran the own checks,
which all pass, and then the recorded sign-off run::

    own-checks: pass withdrawn: check_withdrawn: pass build/lfu/final/6_final.gds: no fakeram_256x128
    own-checks: pass vt_share: check_vt_share: pass build/lfu/final/6_final.odb: SLVT share 10.10% is within 35%
    own-checks: pass outline: check_outline: pass starting utilization 56.98% against 56 +/- 1%, from build/lfu/pnr/floorplan.odb
    own-checks: pass xcheck: sim_xcheck: pass
    own-checks: pass scan: sim_scan: pass /work/main/build/lfu/final/6_final.v: 16 chains deliver, 20565 scan flops
    own-checks: pass views: views_check: pass fast: every timed port meets its budget
    ...
    PASS  slack        36 of 36 items passed, 2917 s
    PASS  clocks       16 of 16 items passed, 9242 s
    PASS  power        4 of 4 items passed, 9428 s
    PASS  ir           2 of 2 items passed, 10034 s
    PASS  routing      6 of 6 items passed, 10502 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS lfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 3 h 0 min and peaked at 26.7 GB; the timing audits of the
slow corner ran one at a time on one core, about an hour each, and set its
length. Its figures, beside the seventh pass's run:

============================ ==================== ====================
Figure                       seventh pass         eighth pass
                             (signoff-14)         (signoff-15)
============================ ==================== ====================
setup at SS                  +8.3 ps              +9.2 ps
hold at FF, TT, SS           +3.2, +13.4, +23.4   +5.7, +12.2, +22.3 ps
port registers' arrival      20.5 ps              21.2 ps (FF)
cells after synthesis        141,133              141,483
cell area                    21,327 um2           21,457 um2
wire length                  1.520 m              1.556 m
power at TT, bench workload  215.5 mW             216.2 mW
static IR drop, VDD / VSS    1.95% / 2.03%        1.76% / 2.05%
poison rate, slowest burst   0.667 (goals fails)  1 (goals passes)
verdict                      SIGNOFF FAIL         SIGNOFF PASS
============================ ==================== ====================

The worst setup path now runs from the sequencer's ``carrier_q`` into
module 4's ``select_q`` (views-12), no longer from an adapter credit
register. On the ECO's extraction the worst hold endpoint at FF, with the
same +5.7 ps, is a replay bank's ``read_pointer_q`` scan input. The function checks inside the run give
the figures of fn-8: mutants 27 of 30 and 18 of 20, coverage 99.5% and
99.2%, every bench goal met. ``.ci/run`` in a clean clone at ``698453b``
passed 4 of 4 in 1448 s (ci-local-12), beside the run's timing audits.
