Second pass through layout
==========================

The second pass rebuilt the design from synthesis to GDS with the changes
that the whole runs signoff-1 to signoff-4 called for, each from its
report. Every stage ran from committed files (``make final views``) on
eight threads, the detailed router on twelve. The pass was made on the
branch ``next-synthesis``, whose commits did not land and are not in the
repository. Its changes were made again on the main line (commits
``f8a949b`` to ``cf54231``) and taken through layout in the third pass
(``third_pass.rst``).

Synthesis names (run synth-3)
-----------------------------

The ``rtl`` check had found 3,591 RTL registers without a partner in the
final netlist: Yosys's memory passes widen unpacked arrays that are read
only at fixed indices (``lap_count``, ``entry_generation``,
``entry_state``, ``entry_beat_q``, ``carrier_q``) into fewer, wider words
named after the new word. ``flow/synth/canonicalize.tcl``, sourced by
ORFS as ``SYNTH_CANONICALIZE_TCL``, keeps the widened logic and gives each
word back its element names. The netlist has 121,373 logic cells (synth-2:
121,571), 20,108 flops and latches, and 17,409 um2 of standard cells.

Power grid over the RAMs
------------------------

The tracker RAMs (``fakeregfile_128x64``) have their supply pins on M4,
one of each net every 0.768 um. With only the M9 straps above them,
pdngen put a via stack on 6 of the 44 VDD pins of a tracker RAM, read
from the grid database by a scratch reading of its via arrays (12 V4
cuts over ``g_channel[4]``'s RAM), and
signoff measured 13.4% static drop at the RAM's pins (signoff-2,
signoff-4). The RAM grid now has M5 straps (0.216 um wide, a pair every
2.16 um) across the pins, joined to them at every crossing and to the M8
straps above by via stacks: 264 VDD and 352 VSS V4 cuts over the same RAM.

The 12 V8.S.1-2 markers of signoff-3 and signoff-4 lay where rails end
under an M9 strap at a RAM's halo: the rail's two-cut M2 to M9 stack met
the RAM grid's M8 strap of the same net, and its V8 cuts stood 5 to 40 nm
from the strap's 14 x 14 array (the deck wants 57). ``flow/pnr/pdn_vias.tcl``
removes the smaller of two supply via arrays whose cuts on one layer stand
closer than the deck's spacing; here four two-cut V8 arrays went, whose
M8 pads lie on the strap. The same scratch reading of the new grid found
no pair of V4 to V8 cuts closer than the deck's spacing (33, 33, 45, 45
and 57 nm); it did not look at metal widths, which run signoff-5 then
found wanting (below).

Repair margins
--------------

Repair before routing now aims 20% inside the slew limit and 10% inside
the capacitance limits (``PNR_SLEW_MARGIN``, ``PNR_CAP_MARGIN``), since
signoff-2 found 125 pins up to 18% over the 320 ps limit after routing.

Placement to detailed route (runs place-3, cts-2, route-4)
----------------------------------------------------------

::

    detailed placement   WNS    -45.5 ps  TNS      -2042.3 ps  (slow corner, placement parasitics)
    utilization         57.3% (cells 19596 um2 with taps, macros 10112 um2, core 51817 um2)
    detailed placement     setup WNS    -0.3 TNS       -0.3 (slow)   hold WNS     9.6 TNS       0.0 (fast)
    global route overflow 0
    global route repair    setup WNS    -5.4 TNS      -41.1 (slow)   hold WNS     9.3 TNS       0.0 (fast)
    detailed route violations 0
    detailed route         82.3 min, peak memory 28.3 GB

The clock tree's worst pin slew on placement parasitics at the slow corner
rose from 59.1 to 67.5 ps. The router took nine passes (59,178 markers
after the first, then 8,165, 7,658, 142, 12, 5, 5, 0).

ECO (run eco-3)
---------------

The ECO gained two steps. Ahead of the timing swaps, a port register that
arrives more than 40 ps from its clock's mean arrival (the SDC's measure,
``mean_clock_arrival``) gets a faster or slower clock buffer above it; on
the database of the first pass this took the latest core_clk port
register from +48.1 to +39.4 ps with five swaps, and the numbers matched
signoff-4's (mean 439.9 ps, worst +48.1 ps). After them, the driver of a
pin over the slew limit moves one step toward SLVT where hold keeps its
guard. On this pass::

    routed                 setup WNS   -63.1 TNS    -3598.4 (slow)   hold WNS     0.6 TNS       0.0 (fast)
    port registers, slow corner: core_clk: 5311 registers, mean arrival 465.8 ps, from -24.1 to +30.4 ps, 0 beyond the aim
    setup round 2          setup WNS    10.2 TNS        0.0 (slow)   hold WNS     0.6 TNS       0.0 (fast)
    1762 cells swapped toward SLVT for setup, 38 toward RVT for hold
    slew round 1: 77 pins over a limit, 1 drivers swapped
    slew round 2: 76 pins over a limit, 0 drivers swapped

No port register lay beyond the aim on this tree. The slew step left 76
pins over the limit: most are the 44 loads of ``net20592``, which a
placement repair buffer (``place20593``, BUFx5, already SLVT) drives from
about 80 um away (worst 393 ps), and the 93 loads of ``net18970``
(BUFx10, SLVT, 349 ps). Only a new buffer, so new wires, mends them.
Hold at the fast corner stays at 0.6 ps in the flow's extraction: three
hold rounds found no cell to slow that kept the setup guard.

Whole sign-off run (run signoff-5)
----------------------------------

``signoff run signoff/lfu.toml -j 8 --record`` on the final database of
this pass (on the branch ``next-synthesis``, whose commits did not land and
are not in the repository; the pending list cut to ``electrical``
ahead of the run, 1 h 23 min)::

    SIGNOFF FAIL lfu (not signed off): 23 passed; failed: crossings, ir, drc, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=20317 wire_length_um=1.2546e+06 power_mw=212.81 period_ns=0.943 setup_slack_ns=0.011783 hold_slack_ns=-0.003656 timed_endpoints=85746

Setup at sign-off is +11.8 ps (signoff-4: +2.9) and the wire 6% shorter. Fixed against signoff-4: ``rtl`` passes 7 of 7, the
V8 spacing markers are gone, the tracker RAMs' drop is gone (VDD passes),
and ``clocks`` passes 16 of 16. New misses came with it::

    FAIL  crossings    7 of 8 items passed
            fail reset/core_rst_n: reg_rst_n to u_reg_reset.stage1_q: stage 1 of 2 (u_reg_reset.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_2, u_reg_reset.stage2_q
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 48 of 'Max. vertical width of M6 : 640nm' at (146.85, 25.76) in lfu, (273.11, 99.20) in lfu ...
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.003656 ns (at least 0), adp_rx_data[664] to u_rx_path.g_queue[5].u_queue.slot_beat[3][24]$_DFFE_PP_/D; 3 of 41450 endpoints miss, by 0.008744 ns in all
            fail hold/shift/FF: the same
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.0094 % (at most 3), 28.1 mV at place17871 (273.51, 23.22)
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 62 pins over; worst _240116_/B 0.3858 ns (at most 0.32)
            fail slew/func/TT: 60 pins over; worst _240116_/B 0.3815 ns (at most 0.32)
            fail slew/func/FF: 76 pins over; worst _240116_/B 0.3935 ns (at most 0.32)
              (the same in mode shift)

Each has its cause and a change on this branch that has not been through
layout yet:

- ``crossings``: the scan stitcher kept a synchronizer's first stage from
  ending a chain, but not from feeding a lockup latch where the chain
  changes clock. Each segment that a lockup latch follows now ends on
  another flop (``flow/pnr/scan.tcl``).
- ``drc``: the RAM grid's M5 to M8 stacks were as tall as the 1.6 um M8
  strap, so their M6 pads were 1.5 um tall against a 640 nm maximum. The
  connection now takes four rows of cuts; a grid built with it has no M6
  shape taller than 396 nm and still no V4 to V8 cuts under the deck's
  spacing (scratch reading of the grid database).
- ``ir``: the rail of the row below each replay RAM lies on the 0.54 um
  halo's edge, and the core grid gave it no via stack across the RAM row
  (45 um). The grid's halo is now 0.27 um deep in y, and the rail gets a
  stack at every M9 strap; a scratch reading found no VDD and VSS shapes
  overlapping on any layer.
- ``slack``: hold repaired to 10 ps before routing came out at 0.6 ps in
  the flow's extraction and -3.7 ps at sign-off, on input paths into the
  receive queues. Repair now aims at 20 ps.
- ``electrical``: still needs a buffer on ``net20592`` and ``net18970``,
  so new wires on the routed database.

Own scripts on this pass: withdrawn, SLVT share (12.70%), four-state and
scan shift (16 chains, 20,108 flops) pass; ``outline`` fails, since the
floorplan sizes the core from the netlist at 56% and the new netlist's
area moved the die to 326.322 x 165.240 um against the declared 326.160 x
165.510 um.

Because this pass trades the first pass's misses for others (a hold miss
and a scan-stitch crossing among them), the main line keeps the first
pass and its whole run signoff-4; this pass and its fixes stay on the
branch ``next-synthesis`` for the next pass through layout.
