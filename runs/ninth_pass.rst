Poison walk, spare bus hold and the ninth pass
==============================================

The eighth pass was signed off (signoff-15). Two more defects were then
found at the ports, both with a fault during traffic. The RTL was repaired
in ``468b963``, the directed run gained a case for each, and the design
goes through layout again from synthesis, inside the frozen outline and
with the eighth pass's flow unchanged.

Repairs
-------

A later fault's orphans must follow a running poison burst without a gap
where the burst still sends up to F3 of that fault (interface, "Orphans
and poison"). The walk therefore takes, in F0 and F1, the entries that the
marking of F1 will take. Those were read as acknowledged entries and sent
entries with their departed flag set. The flag follows the departure
report, which the bank registers from the queue take, so a request that
left its send queue in F0-1 is in the flag only from F1. When the walk had
picked every older orphan, it made no pick in F0, and the empty slot
reached ``fab_out`` in F4. The same happened at the last fault, which
marks every sent entry, when the only new orphans were still waiting in a
send queue. The tracker now also counts, as markable, a sent entry whose
departure report is valid in the cycle, and every sent entry when the
sequencer reports the loss of the last healthy module (``orphan_all``, in
F0 and from then on).

A first beat that waits for an adapter credit kept its spare bus from its
partner on another module, since the bus preferred any held first beat.
The partner's carrier then left its turn pointer on the blocked channel,
and the lowest ready channel took every cycle, so a third channel there
starved as well. The spare bus now prefers a first beat only while its
carrier's egress has room for a grant, which is an adapter credit and
window room (``room``, the term that the egress itself grants on). The
turn pointer needs no change, since a channel that it waits on is now
refused the bus only in the other half of the alternation or while a
first beat that can leave goes ahead. A first beat still leaves four
cycles after its credit reaches the port, as before, and the first-beat
order, the replay bound and the six-replay cases are unchanged (fn-9).

Bench
-----

The directed run holds three new port cases (``tb/README.rst``): poison
burst gap, last fault in a burst and spare bus credit wait. On the RTL of
``8fafd19`` each of them fails, and every other run passes (bench-old-4)::

    ERROR cycle 82167: poison burst gap, 4 orphans, the request on adp_tx at F0+1 of the second fault: no poisoned response on fab_out[0] in F0+4 with an orphan left and a credit held, 5 of 5 poisoned responses in F0+0 to F0+5
    ERROR cycle 83451: last fault in a burst, 4 orphans of the first fault and 1 requests queued at the last: no poisoned response on fab_out[0] in F0+4 with an orphan left and a credit held, 5 of 5 poisoned responses in F0+0 to F0+6
    ERROR cycle 85242: spare bus credit wait: on module 0 channel 1 passed over for 74 beats of other channels up to F0+86 and channel 3 for 81 up to F0+82, over 16, with channel 2's first beat waiting on module 4 until its credit at F0+76
    run directed: 11 errors

On the repaired RTL all sixteen bench items pass, the new cases with
no empty cycle in either burst and channels 1 and 3 passed over for at
most five beats (fn-9).

First layout and the starting utilization
-----------------------------------------

The repaired RTL was first laid out with the eighth pass's flow unchanged.
Synthesis gave 761 more logic cells and 181 um2 more cell area than the
eighth pass (synth-9), most of them the markable term of the 384 tracker
entries. Timing was no worse than the eighth pass's at any stage:

=========================== =================== ===================
Figure                      eighth pass         ninth pass, first
=========================== =================== ===================
synthesis                   +50.0 ps            +39.0 ps (synth-9)
detailed placement          -208.1 ps           -135.2 ps (place-10)
placement TNS               -112.47 ns          -49.90 ns
clock tree repair           -23.8 / +9.6 ps     -1.2 / +9.2 ps (cts-10)
global route repair         -1.5 / +5.2 ps      +3.5 / +3.5 ps (grt-14)
global route overflow       0                   0
=========================== =================== ===================

At placement the egress's T4 and T3 registers still lead (267 and 66 of
the 400 worst endpoints), on the same paths from an adapter credit
register through the spare buses. The new ``room`` term puts module 1's
``select_q`` first after the clock tree's repair, and the global route's
repairs close it.

The local CI run at that commit (ci-local-13) then failed its floorplan
target, since the extra area had taken the starting utilization from
56.98% to 57.33%, outside the window of 56% plus or minus one point::

    FAIL: utilization at the floorplan 57.33% against 56 +/- 1%

Any repair of this size would leave the window, because the eighth pass
stood 0.02 point inside it. The layout run was stopped after the global
route, and the cells were made smaller as in the sixth pass, by freeing
one more of the platform's xp cells whose pins each have an M1 column of
their own:

========= ============================== ========== =========== ======== =========
Run       Cells freed                    Cell area  Floorplan   Cells    Synthesis
========= ============================== ========== =========== ======== =========
synth-9   none                           18,097 um2 57.33%      142,443  +39.0 ps
util-3    ``NAND2xp5``, ``NOR2xp33``     17,222 um2 about 55.6% 150,604  +34.4 ps
util-4    ``NOR2xp33``                   17,545 um2 about 56.3% 147,801  +18.8 ps
util-5    ``NAND2xp5``                   17,514 um2 56.21%      145,506  +37.9 ps
========= ============================== ========== =========== ======== =========

util-3 goes over the sign-off bar of 150,000 cells, and util-4 costs more
cells and slack for less area. util-5 became the ninth pass's netlist
(synth-10, ``cf1488a``), and the layout flow frees the same cell.

Second layout (synth-10 on)
---------------------------

The second layout starts from synth-10 with the flow otherwise unchanged.
CI at that commit passes all four targets, the floorplan at 56.2%
(ci-local-14). Placement reads far worse than the first layout's, on
other paths:

=========================== =================== ===================
Figure                      first (synth-9)     second (synth-10)
=========================== =================== ===================
starting utilization        57.33%              56.21%
global placement            -126.3 ps           -613.8 ps
detailed placement          -135.2 ps           -440.0 ps (place-11)
placement TNS               -49.90 ns           -256.02 ns
clock tree before repair    -196.9 ps           -501.4 ps
clock tree repair           -1.2 / +9.2 ps      -137.2 / +9.9 ps (cts-11)
clock tree repair TNS       -0.004 ns           -15.22 ns
global route repair         +3.5 / +3.5 ps      -59.0 / +3.6 ps (grt-15)
global route TNS            0                   -2.28 ns
global route overflow       0                   0
=========================== =================== ===================

Of the 1,000 worst endpoints at placement, 565 are tracker entries
(``entry_slot``, ``entry_lap``, ``entry_state``) behind the allocation
logic, which starts at ``lap_live`` and crosses four wire buffers, and 80
are receive queues' ``crc_state``. The worst path runs from
``adp_rx_data[766]`` through a BUFx16f that drives 24 loads into queue 5's
CRC::

    Startpoint: adp_rx_data[766] (input port clocked by core_clk)
    Endpoint: u_rx_path.g_queue[5].u_queue.crc_state[0][6]$_SDFFCE_PN1P_
    -440.0   slack (VIOLATED)

After the clock tree's repair 695 endpoints stay under 0, led by queue 5's
``crc_state``. The placement pictures of the two layouts show the same
arrangement of units, and the cause of the difference has not been
found. The 26,391 ``NAND2xp5`` cells are the main change to the netlist,
but none of them stands out on the worst paths. The global route's
repairs left -59.0 ps (grt-15), more than the ECO's swaps have covered in
any pass, so the run was stopped before the detailed route.

Third layout (NOR2xp33)
-----------------------

To tell a cost of ``NAND2xp5`` from the chance of a new placement, the
netlist of util-4, with ``NOR2xp33`` freed in its place, was placed with
the same flow beside the second layout (place-12):

=========================== =========== =========== ===========
Figure                      synth-9     synth-10    util-4
=========================== =========== =========== ===========
cells freed                 none        NAND2xp5    NOR2xp33
starting utilization        57.33%      56.21%      56.26%
cells after synthesis       142,443     145,506     147,801
synthesis                   +39.0 ps    +37.9 ps    +18.8 ps
global placement            -126.3 ps   -613.8 ps   -97.2 ps
detailed placement          -135.2 ps   -440.0 ps   -108.6 ps
placement TNS               -49.90 ns   -256.02 ns  -27.78 ns
=========================== =========== =========== ===========

The worst endpoints of place-12 are the egress's T4 and T3 registers and
the receive queues, as in the earlier passes, and the tracker's
allocation logic no longer stands out (20 of the 1,000 worst). The flow
now frees ``NOR2xp33`` instead (``4ce64a5``, synth-11 is the netlist of
util-4), and the third layout goes on from this placement.

Third layout: the route
-----------------------

The build folder of place-12 and cts-12 did not survive, so the third
layout was rebuilt by ``make views`` from ``c4004ac`` on a new machine
with an empty build folder. Synthesis, placement and the clock tree gave
the same figures again (synth-12, place-13, cts-13): 147,801 cells,
-108.6 ps at placement and -2.2 ps setup, +9.0 ps hold after the clock
tree's repair.

The global route (grt-16) ran without overflow, and its repairs, in
sessions of their own, closed timing on the global route's parasitics::

    global route           setup WNS   -80.2 TNS   -10715.5 (slow)   hold WNS    -5.0 TNS     -15.8 (fast)
    design repair          setup WNS   -79.9 TNS    -9268.4 (slow)   hold WNS    -5.0 TNS     -17.7 (fast)
    routed capacitance     setup WNS  -106.2 TNS   -34189.2 (slow)   hold WNS    -4.0 TNS     -14.1 (fast)
    setup repair           setup WNS    -2.5 TNS      -10.3 (slow)   hold WNS    -4.0 TNS     -14.1 (fast)
    setup repair           setup WNS     5.5 TNS        0.0 (slow)   hold WNS    -5.0 TNS     -17.7 (fast)
    global route repair    setup WNS     5.5 TNS        0.0 (slow)   hold WNS     1.8 TNS       0.0 (fast)
    global route repair    slew 0, capacitance 0, fanout 0 pins over a limit

The jump from -2.2 ps after the clock tree to -80.2 ps on the first
global route comes from one path. On grt_design.odb the worst endpoint
is module 3's ``bypass_select_q[2]``, from the sequencer's
``healthy_after[3]`` through thirteen levels, one of which is an
``XNOR2xp5`` driving 7.2 fF at a 228 ps slew (133 ps); the next endpoint
reads -50.9 ps, and after it the receive queue 5's ``slot_beat`` and
``crc_state`` from ``adp_rx_valid[5]`` sit near -35 ps. The setup repair
resized these (26 minutes on the capacitance x1.085), and the stage ended
at +5.5 ps setup and +1.8 ps hold with no overflow, as near closure as
the eighth pass's grt-13 (-1.5 ps). The detailed route followed.

The detailed route (route-11, 12 threads, started at 22:42) ended with
no marker and no antenna violation, but took 205.2 minutes against
109.3 for the eighth pass's route-10 (66,904 markers to none). Its passes,
from the router's log::

    pass   markers   elapsed
    0       64,365   61.6 min
    1       11,259   49.9 min
    2       10,481   46.7 min
    3          246   20.3 min
    4           12    3.8 min
    5            7    0.6 min
    6            6    0.6 min
    7            6    0.4 min
    8            0    7.2 min

After pass 2 the markers lay mostly on M2 and M3 (3,042 end-of-line
keep-outs on M2, 1,637 metal spacings and 1,224 shorts on M3), and 164
M1 spacings stayed from pass to pass. M1 carries no routed wire, so
these sat at cell pins. The netlist's main change against the eighth pass
is 29,444 ``NOR2xp33`` cells, and the pin access of that cell in a
placement at 58.6% is the first suspect for the slow passes; it has not
been tested. In the kit's LEF the cell is four tracks wide (0.216 um),
with input ``A`` on its left column (x 0.018 to 0.036 um) and output
``Y`` on its right (0.180 to 0.198 um), so two such cells side by side
put pins of different nets on neighbouring columns, 0.054 um apart
centre to centre.

The ECO on the routed database (eco-12) read -47.0 ps setup and +0.4 ps
hold on its own extraction, and its Vt swaps took them to +10.5 ps and
+4.7 ps (1,844 cells toward SLVT, 187 toward RVT, no clock buffer swapped
for skew; port registers within 21.6 ps of their mean arrival)::

    routed                 setup WNS   -47.0 TNS    -2697.8 (slow)   hold WNS     0.4 TNS       0.0 (fast)
    setup round 3          setup WNS    10.5 TNS        0.0 (slow)   hold WNS     0.4 TNS       0.0 (fast)
    hold round 3           setup WNS    10.5 TNS        0.0 (slow)   hold WNS     4.7 TNS       0.0 (fast)

The ECO route (eco_route-16) found no pin over a limit, no output short
of the views' budget and no setup miss (+10.5 ps setup, +3.5 ps hold),
and left the database unchanged.
The hold ECO's own extraction then read +10.5 ps setup at SS and +4.7 ps
hold at FF, over its 2 ps margin, and swapped nothing (eco_hold-6).

Fill and GDS followed (final-14; the wire check passes), then the
hand-off views (views-13). The own checks on them all pass (own-17)::

    own-checks: pass withdrawn: check_withdrawn: pass build/lfu/final/6_final.gds: no fakeram_256x128
    own-checks: pass vt_share: check_vt_share: pass build/lfu/final/6_final.odb: SLVT share 12.39% is within 35%
    own-checks: pass outline: check_outline: pass starting utilization 56.26% against 56 +/- 1%, from build/lfu/pnr/floorplan.odb
    own-checks: pass xcheck: sim_xcheck: pass
    own-checks: pass scan: sim_scan: pass /work/main/build/lfu/final/6_final.v: 16 chains deliver, 20565 scan flops
    views_check: pass slow: every timed port meets its budget
    views_check: pass typical: every timed port meets its budget
    views_check: pass fast: every timed port meets its budget

The first five ran as ``make own-checks`` with those five named, beside
the views, and the sixth as ``make views-check`` once the views were
written. The sign-off run (``make signoff``, about 3 hours) did not
start in the session, so the third layout is not signed off.

