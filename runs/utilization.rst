Starting utilization
====================

The outline was frozen at RTL freeze (die 326.16 x 165.51 um, core 321.84
x 161.19 um), so starting utilization follows from the scan netlist. The
second first beat for six replays on one egress added 466 um2 of standard
cells (synth-6 18,113 um2 against synth-5 17,647 um2), and the fifth
pass's floorplan read 57.36% against the specification's 56%, outside the
1-point window of the own checks. The die does not change, so the cells
have to shrink.

Where the area is
-----------------

XOR gates are the largest single class after the flops and the synthesis
buffers. synth-6 holds 12,525 of them, all at x1 or x2 drive
(``XNOR2x2`` is 0.594 um wide, ``XOR2x2`` as well), about 2,000 um2 in
all. Most belong to the CRC trees: each egress has two 108-bit CRC-12
units now, and each receive queue checks one. The platform's
don't-use list bars every ``*xp*`` cell (``XOR2xp5`` and ``XNOR2xp5``
are 0.486 um wide), a list that was first written because some weak
cells with three or more inputs are hard for the router to reach. The
two-input XOR cells have their three pins on separate M1 columns like
the x2 cells.

Trials
------

Both trials start from commit ``0c1565d`` with only the don't-use lists
of synthesis and of the layout changed, in a clone with an empty build
folder, at the Makefile's thread counts. A repeat of util-1's synthesis
at four threads gave the same netlist byte for byte.

========= ============================================= ============ ============ ==============
Run       Cells freed                                   Cell area    Floorplan    Synthesis WNS
========= ============================================= ============ ============ ==============
synth-6   none (fifth pass)                             18,113 um2   57.36%       -31.0 ps
util-1    ``XOR2xp5``, ``XNOR2xp5``                     17,741 um2   56.64%       +41.3 ps
util-2    every ``*xp*`` cell but the hold buffers       15,075 um2   51.5%        +56.4 ps
========= ============================================= ============ ============ ==============

In util-1, ABC put 12,600 of the 12,625 XOR gates on the smaller cell,
and synthesis timing got better, since the smaller cell loads the XOR
tree above it less. util-2 shrinks the design by 3,000 um2, which puts
starting utilization 4.5 points under the specification, below the own
checks' window. It also brings in the weak three-input cells that the
list was written for, so it was not taken further.

util-1 was carried through placement (``make place``) beside the fifth
pass. Global placement reads 43 ps worse than the fifth pass's (place-6),
and detailed placement, after its repair, 25 ps better, with less
negative slack in all and a smaller placed area:

==================== ============== ===============
Figure               place-6        util-1
==================== ============== ===============
global placement     -168.0 ps      -211.5 ps
detailed placement   -182.4 ps      -157.3 ps
TNS                  -72.29 ns      -51.61 ns
utilization, placed  59.7%          58.8%
instances            152,183        151,200
congestion route     not kept       no overflow
==================== ============== ===============

Sixth pass (util-1 carried on)
------------------------------

util-1's build folder went on through the clock tree and the global
route with main's flow otherwise unchanged (runs place-7, cts-7 and
grt-11), while the fifth pass was signed off:

==================== ================== ==================
Figure               fifth pass         sixth pass
==================== ================== ==================
clock tree repair    -0.8 / +10.0 ps    -0.3 / +9.6 ps
instances            156,916            155,857
first global route   -43.8 ps           -48.3 ps
electrical repair    -42.3 ps           -26.7 ps
setup repair, scaled -3.0 ps            -1.5 ps
global route repair  +3.6 / +7.9 ps     +6.6 / +6.4 ps
overflow             0                  0
==================== ================== ==================

Setup is at SS and hold at FF, on the platform's capacitance unless
marked scaled (the layer capacitance times 1.085 that the setup repair
aims at). As in the fifth pass, the first global route took ten extra iterations
to clear its overflow and ended with none. Detailed
routing of the sixth pass started once signoff-8 had ended, since the
two together need more memory than the machine has.

Detailed routing (route-7) ended with 0 markers after 90.7 minutes at a
peak of 30.5 GB, taking the same course as route-6 (67,521 markers after
the first iteration against 66,923, then 12,479 against 11,687), so the
router reaches the pins of the freed cells. On the ECO's extraction:

==================== ================== ==================
Figure               fifth pass         sixth pass
==================== ================== ==================
routed, setup        -51.9 ps           -59.6 ps
routed, TNS          -3.56 ns           -2.71 ns
routed, hold at FF   +3.3 ps            -4.1 ps
ECO, setup           +5.2 ps            +10.1 ps
ECO, hold at FF      +5.1 ps            +0.3 ps
swaps to SLVT / RVT  2,305 / 206        2,275 / 302
pins over the slew   10                 22
limit after the ECO
==================== ================== ==================

The sixth pass's ECO met its setup aim with Vt swaps alone, so it made
no clock skew swap, but its hold swaps stopped at +0.3 ps at FF, which
the ECO route's reading after the swaps puts at -0.1 ps. The ECO adds
no hold buffer, and its hold swaps gained only 4.4 ps, so hold at FF is
the figure to judge at sign-off, and a hold buffer step in the ECO is the
fix if sign-off finds a miss.

The ECO route found 22 pins over the slew limit on the ECO's extraction,
but its repair, which times the global route's estimate, changed no
cell. The detailed router then ran all the same and stopped with
DRT-1231 (no access point on the ``SE`` pin of
``u_rx_path.g_queue[1].u_queue.slot_beat[0][13]``, a net that nothing had
touched), a fault that the sign-off command's notes on closing also
report for ECO routes. The ECO route now writes the database unchanged
when no cell has changed, and eco_route-7 ran that way::

    routed, swapped        setup WNS    10.1 (slow)   hold WNS    -0.1 (fast)   slew 22, capacitance 0 pins over a limit
    0 cells added or resized, 0 nets to route again
    no cell changed, wires unchanged

The 22 pins are left to sign-off's ``electrical`` check. On the fifth
pass the ECO's extraction found 10 and sign-off none, with the worst pin
at 311.8 ps against 320 ps.

``make views`` and ``make own-checks`` on the sixth pass's final database
(views-5, own-9; ``signoff/pending`` emptied in the trial, since the row
would otherwise fail as stale): ``outline`` passes at 56.64%, and
``withdrawn``, ``vt_share`` (SLVT 10.55%), ``xcheck`` and ``scan`` pass.
``views`` fails at SS on one fabric output::

    fabric    output    780      192        0       -4.9      110.8   fab_out_data[521] fab_out_data[411]
    FAIL fabric output: setup -4.9 ps at fab_out_data[521]

The fifth pass had +74.8 ps on the fabric outputs there (views-4), so
the output path to ``fab_out_data[521]`` lost about 80 ps in this pass.
The port's output register,
``u_rx_path.g_stage[4].u_stage.out_message[9]``, stands at y = 51.6 um,
114 um south of its port on the north edge, where the fifth pass placed
it at y = 161.2 um beside the port; the path now runs through an
``INVx1`` at y = 97.7 um. The views' own slow report also reads hold
-25.0 ps on ``fab_in_data[558]``, timed without input drivers (views-4:
-6.7 ps).

A sign-off run of the timing checks alone (check-7, ``signoff run
signoff/lfu.toml --only slack,electrical,parasitics,corners -j 8``, 29
min) passes ``slack`` at +10.1 ps setup and +0.3 ps hold and fails
``electrical``::

    fail slew/func/SS: 7 pins over; worst _191194_/B 0.3239 ns (at most 0.32), _191559_/A 0.3239 ns (at most 0.32)
    fail slew/func/FF: 22 pins over; worst _191194_/B 0.3421 ns (at most 0.32), _191559_/A 0.3421 ns (at most 0.32)

These are the ECO route's 22 pins: its repair times the global route's
estimate, on which they are within the limit, so it changed nothing. All 22
are loads of one net, ``net29248``, which has 97 loads and is driven by
``place29249`` (``BUFx10_ASAP7_75t_SL``, already SLVT, so the ECO's Vt
swap could not help).

A trial version of the ECO route (eco_route-7b, in the trial clone only)
first sizes up, one step at the same Vt, the buffer or inverter that
drives a pin over the limit on the extraction. It took ``place29249`` to
``BUFx12`` and marked 2 nets to route again, and the detailed router
stopped again with DRT-1231 on the same untouched ``SE`` pin
(``u_rx_path.g_queue[1].u_queue.slot_beat[0][13]``). The ECO route's
detailed router therefore cannot run on this database as it stands. The
sign-off command's notes on closing report the same fault and a
workaround (destroy the wires of the nets on such pins too, and route
again), which had not been tried then. The other course is to keep the
97-load net from reaching the routed database, by a fanout or wire
length limit in the repair before routing; the placement stage's notes
(flow/pnr.mk) record why the flow sets no fanout limit.

The ECO route's fixes (eco_route-8)
-----------------------------------

The sizing trial showed why a stronger driver does not help. On the
ECO's extraction, in a scratch session, ``place29249`` was swapped through
the buffer ladder and the worst load read each time (SS and FF loaded,
the FF figure shown):

========== ============== =====================
driver     worst pin      pins over the limit
========== ============== =====================
BUFx10     342.1 ps       22
BUFx12     339.4 ps       20
BUFx12f    339.5 ps       20
BUFx16f    336.2 ps       18
BUFx24     333.9 ps       16
========== ============== =====================

The net's 96 loads span 28 x 16 um, so the wire sets the slew. The
output path to ``fab_out_data[521]`` read, on the same extraction at SS:
the output register ``SDFHx1`` (162 ps, 239 ps slew on its ``QN``), an
``INVx1`` of RVT (148 ps, 188 ps slew) half way up the die, and the
output buffer beside the port (76 ps); slack 35.4 ps against the
block's own constraints, which the views' check reads 41 ps worse.

``flow/pnr/eco_route.tcl`` now does three things that it did not:

* It starts the incremental global route before any change, so that
  the route follows each of them, and runs the resizer's
  ``repair_design`` first: run after other changes, it built its trees
  from the global routes and stopped with RSZ-0074 on an unrelated net.
* Outputs within ``PNR_PORT_MARGIN`` (50 ps, flow/pnr.mk) of their
  budget are repaired with ``repair_timing -setup`` with the margin added
  to their outside delay, which is then put back. On the sixth pass
  this made one Vt swap, ``_136873_`` from ``INVx1`` RVT to SLVT, which
  took ``fab_out_data[521]`` from 35.4 to 51.7 ps on the extraction.
* Each net with a pin over the slew limit on the extraction is split:
  the half of its loads farthest from the driver move to a new
  ``BUFx6f`` of the driver's Vt at their centroid. ``net29248`` kept 48
  loads and ``eco_slew_0`` took the other 48, at (270.80, 148.58) um.

The make rule runs the stage again, at most four times, when the
detailed router stops with DRT-1231, and adds the named pin's net to the
nets that are routed again, as the sign-off command's notes on closing
advise. eco_route-8 ran on eco-8's database: its first run stopped with
DRT-1231 on the same ``SE`` pin, and the second routed the 5 nets (the
4 nets of the 2 changed cells and the ``SE`` net) to 0 markers in 24.4
minutes at a peak of 33.9 GB (``build/lfu/pnr/reports/eco_route.txt``)::

    routed, swapped        setup WNS    10.1 (slow)   hold WNS    -0.1 (fast)   slew 22, capacitance 0 pins over a limit
    outputs with 50 ps more outside delay: setup WNS under 0, to repair
    outputs repaired       setup WNS    10.1 (slow)   hold WNS    -0.1 (fast)   slew 22, capacitance 0 pins over a limit
    net net29248: 96 loads, the farthest 48 moved to eco_slew_0 (BUFx6f_ASAP7_75t_SL) at 270.80 148.58 um
    1 nets with pins over the slew limit, 1 split
    1 pins from earlier DRT-1231 stops, their nets routed again
    2 cells added or resized, 5 nets to route again
    detailed route violations 0

The last line of that report (setup +85.7 ps, hold -23.2 ps) times
every net on the global route's estimate, not on an extraction, and is
not a figure of the layout.

``make view-files`` on the new final database (views-6, each corner in a
session of its own) gives, on the views' own extraction at SS, setup
+10.2 ps and fabric outputs +87.4 ps against the block's constraints
(views-5: +36.0 ps).

The first sign-off run of the pass (signoff-9, ``signoff run
signoff/lfu.toml -j 12 --record`` on final-8 at commit ``75f1000``) was
stopped after 31 minutes, once ``slack`` had failed, so that the fix
could be judged by a whole run sooner; it recorded no verdict.
``electrical`` passed, and so did every check before it (``size``,
``structure``, ``bench``, ``design``, ``coverage``, ``equiv``,
``gatesim``, ``mutants``, ``rtl``, ``parasitics``, ``corners``)::

    fail hold/func/FF: -0.000306 ns (at least 0), fab_in_data[558] to g_channel[4].u_tx_stage.arrive_beat_q[46]$_DFF_P_/D; 1 of 42344 endpoints miss, by 0.000306 ns in all
    fail hold/shift/FF: -0.000306 ns (at least 0), fab_in_data[558] to g_channel[4].u_tx_stage.arrive_beat_q[46]$_DFF_P_/D; 1 of 42352 endpoints miss, by 0.000306 ns in all

check-7 had read +0.3 ps hold on the same database before the ECO route,
so the route's changes nearby cost about 0.6 ps. The path runs from the
port through one buffer, ``input1891`` (``BUFx2_ASAP7_75t_R``, already
the slowest flavour), to an LVT flop whose leaf arrives 34 ps after the
reference register's. The ECO's hold swaps cannot reach it: they move
data path cells only, and this one has none left. A scratch timing of
sign-off's own database and extraction at FF and SS with the capturing
flop swapped to RVT read +1.9 ps at the endpoint, +0.9 ps worst hold at
FF and setup at SS unchanged (+10.2 ps).

The hold ECO (``flow/pnr/eco_hold.tcl``, a stage between the ECO route
and the final database) extracts the routed database, and moves the
capturing flop of each endpoint under ``PNR_ECO_FLOP_HOLD_MARGIN`` (2 ps)
at FF one Vt step toward RVT, where each of the flop's outputs keeps the
ECO's setup guard (30 ps) at SS. The flavours share one layout, so no
wire changes, and ``eco_apply.tcl`` writes the swaps onto the routed
database in a session of its own. eco_hold-1 (``build/lfu/pnr/reports/eco_hold.txt``)::

    routed after the ECO route setup WNS    10.2 (slow)   hold WNS     0.1 TNS     0.0 (fast)
    g_channel[4].u_tx_stage.arrive_beat_q[46]$_DFF_P_/D: hold 0.1 ps, SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    g_channel[4].u_tx_stage.arrive_beat_q[34]$_DFF_P_/D: hold 1.3 ps, SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    g_channel[4].u_tx_stage.arrive_beat_q[35]$_DFF_P_/D: hold 1.3 ps, SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    hold round 1           setup WNS    10.2 (slow)   hold WNS     2.3 TNS     0.0 (fast)
    3 flops swapped toward RVT

``make view-files`` and ``make own-checks`` on the final database after
the hold ECO (final-9; views-7, own-11) pass: every own check passes,
``outline`` at 56.64% and ``vt_share`` at 10.55% SLVT, and ``views``
passes at SS, TT and FF. The fabric outputs keep +48.3 ps at SS in the
views' top (``fab_out_data[717]``; views-5 read -4.9 ps at
``fab_out_data[521]``), and the fabric inputs +18.9 ps hold at FF.

Why the views' check reads the fabric outputs about 40 ps worse than the
block's constraints: a scratch timing of sign-off's SS database with the
block's constraints shows the output ``fab_out_data[717]`` captured at
the reference register's clock pin at 453.1 ps after the edge, the same
arrival that launches an input such as ``fab_in_data[95]``, which is the
late one. The views' check captures an output at the reference
register's early arrival (361.4 ps at SS without a clock driver, against
416.9 ps late). Both count from that register, as the specification's
port budgets do; the check is the stricter of the two, and the ECO
route's 50 ps output margin keeps it met.

Sign-off (signoff-10)
---------------------

``signoff run signoff/lfu.toml -j 12 --record`` on final-9 at commit
``7a38c41`` (in a clone outside the project's folder, so ``lock`` is not
applicable) ended **SIGNOFF PASS** in 2 h 26 min: 27 checks pass, and
``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` are not applicable. ``runs/signoff.csv`` is as it wrote it.

=========================== ================== ==================
Figure                      signoff-8 (fifth)  signoff-10 (sixth)
=========================== ================== ==================
setup at SS                 +5.2 ps            +10.2 ps
hold at FF                  +5.0 ps            +1.9 ps
hold at TT                  +12.2 ps           +7.3 ps
hold at SS                  +20.0 ps           +11.5 ps
IR drop, VDD / VSS          1.76% / 2.02%      1.96% / 2.02%
power on test=workload      216.9 mW           216.6 mW
standard cell area          21,637 um2         21,164 um2
wire length                 1.521e6 um         1.582e6 um
cells in synthesis          139,721            139,644
mutants, all / control      27 of 30, 16 of 20 27 of 30, 16 of 20
starting utilization        57.36%             56.64%
=========================== ================== ==================

Hold at FF, TT and SS is read from the first path of sign-off's hold
reports of each corner (the same in both modes); IR drop from its ``ir``
reports (VDD worst at ``clkbuf_leaf_706_core_clk_regs``, 13.7 mV; VSS at
a filler, 14.1 mV); mutant counts from its ``mutants.csv``, leaving out
one equivalent mutant of all and two of control. The RAMs' supply pins
are read out under "Clean make signoff" below.

Reproduction (repro-6)
----------------------

A clean clone of ``7a38c41`` with an empty build folder ran ``make
build/lfu/pnr/grt.odb`` (117 min at a lower priority beside signoff-10).
Its synthesis netlist, ``place.odb``, ``cts.odb`` and ``grt.odb`` are
byte for byte those of the sixth pass (equal MD5 sums), so the pass's
stages through the global route follow from the committed files. The
detailed route, the ECO stages and the sign-off run were not repeated
from the clean clone.

Clean make signoff (signoff-11)
-------------------------------

The clone of repro-6 went on with ``make signoff``. The first run was
stopped in the detailed route. The clone was then moved forward to main's
head (``ffca52b``), and a second ``make signoff`` started the detailed
route again and built the rest in one run. Before ``signoff run``
started, the clone was moved forward again, to ``652e38d``. The commits
after ``7a38c41`` change only documents, records and the testbench (the
emptied-lap case of ``tb/README.rst``), none of which a layout stage
reads, and ``make`` rebuilt nothing before the detailed route.

============ ================ ==========================================
Stage        Time             Result against the sixth pass
============ ================ ==========================================
route        88 min           ``route.odb`` byte for byte route-7's
eco          6 min            same swap list, ``eco.odb`` equal
eco_route    33 min, 2 runs   stopped once with DRT-1231 on the same
                              ``SE`` pin as eco_route-8, then 0
                              markers; ``eco_route.odb`` equal
eco_hold     5 min            the same three flop swaps
final        1 min            ``6_final.odb`` byte for byte final-9's;
                              the GDS differs only in its library and
                              structure dates
views        7 min            every view equal to views-7's, the SPEF
                              files apart from their date line
own checks   5 min            all six pass with own-11's figures
sign-off     139 min          **SIGNOFF PASS** (signoff-11)
============ ================ ==========================================

``make signoff`` ended with exit 0 after 283 min. The own checks (own-12)
read as own-11, and ``signoff run signoff/lfu.toml -j 12 --record``
(signoff-11) ended **SIGNOFF PASS**: 27 checks pass, and ``lock``,
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and
``record`` are not applicable. The 20 figures that it wrote to
``runs/signoff.csv`` equal signoff-10's to the last digit (setup
+10.237 ps, hold +1.897 ps at FF, 216.55 mW, 21,164 um2), as do hold at
TT and SS (+7.3 and +11.5 ps) and the ``ir`` reports, line for line.
What differs is the bench's emptied-lap case: ``mutants`` catches 27 of
30 and 18 of 20 (16 of 20 in signoff-10), and ``coverage`` reads 99.26%
of lines and 98.53% of branches.

The RAMs' supply pins, read from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` (the row of each of the 18 macro instances), drop
at most 0.98% on ``VDD`` (6.85 mV, ``g_channel[4].u_tracker.u_ram.u_regfile``)
and 0.89% on ``VSS`` (6.22 mV, ``g_channel[5].u_tracker.u_ram.u_regfile``).
The six tracker register files drop 0.78% to 0.98%, the twelve replay
RAMs 0.35% to 0.39%. signoff-10's reports, on the same database, give the
same figures.

Open
----

No item of this record is open against the specification.
