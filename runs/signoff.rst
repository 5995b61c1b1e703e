Whole sign-off runs on the routed design
========================================

Run signoff-1 judged the final database of runs route-3 and eco-2
(``signoff run signoff/lfu.toml -j 8 --record``, started at commit
``69699ca``). Run signoff-2 followed with the workload named by its run,
the GDS streamed with joined paths and the pending list brought up to
date (``-j 6``, no ``--record``). The two ran side by side, and the kernel
killed signoff-1 out of memory in the router's check (``routing``)::

    Out of memory: Killed process 27879 (python3) total-vm:21531008kB, anon-rss:17384188kB

Every other check of signoff-1 but ``goals`` and ``record`` had reported
by then. Whole runs must run one at a time on this machine.

signoff-2 completed (2 h 18 min)::

    SIGNOFF FAIL lfu (not signed off): 21 passed; failed: routing, lvs, clocks, record; open: rtl, ir, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=20291 wire_length_um=1.3406e+06 power_mw=212.86 period_ns=0.943 setup_slack_ns=0.002864 hold_slack_ns=0.001262 timed_endpoints=85794

``clocks`` and ``lvs`` failed only because their pending rows were added
after the run had read the list. ``record`` failed because no run with
``--record`` has completed. ``routing`` found markers that the detailed
router did not leave::

    fail rules/Min_Area/M2: 32828
    fail rules/Corner_Spacing/M3: 11862
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage extracted parasitics and wrote its database in the same
session, so the router's patches were lost; the minimum-area markers and
probably the V1 enclosure markers of ``drc`` follow from that. The ECO
now writes a swap list, and a session of its own applies it to a fresh
copy of the routed database (``flow/pnr/eco_apply.tcl``).

Timing passed in both modes at every corner, with no exception beyond
those of the SDC::

    PASS  slack        36 of 36 items passed, 2040 s
    PASS  corners      11 of 11 items passed, 2041 s
    PASS  parasitics   3 of 3 items passed, 2036 s

Failing items, each in ``signoff/pending``::

    fail slew/func/SS: 125 pins over; worst _144974_/A2 0.3791 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.04812 ns (at most 0.04715), u_rx_path.g_queue[1].u_queue.slot_origin[1][2]$_DFF_P_/CLK at 0.4881, mean 0.4399; 8 of 5318 port registers over
    fail drop/VDD: 13.387 % (at most 3), 93.7 mV at g_channel[4].u_tracker.u_ram.u_regfile (221.422, 83.904)
    fail drop/VSS: 11.527 % (at most 3), 80.7 mV at g_channel[5].u_tracker.u_ram.u_regfile (275.098, 83.52)
    fail rule/V1.M2.EN.2: 32261 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 3362 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rule/M2.S.6: 585 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rule/V1.S.3: 39 of 'Min. corner-to-corner spacing between two V1 instances'
    fail rule/V8.S.1-2: 12 of 'Min. spacing between V8 : 57.nm'
    fail gds/wires: 20 wires, vias or pins of the database are missing from the GDS: on M2 at 169.854 6.597 um, ...
    fail registers: 4938 of 16642 registers' next states differ from the RTL
    note: 3591 registers of the RTL have no partner

The DRC deck ran on 113 of the die's 561 windows. The IR figures come
from ``--only power,ir`` on the same database; the drop is confined to
the tracker RAMs' supply pins, and the worst standard cell drops 10.9 mV
(1.6%), read from ``ir/VDD.voltage.csv``. Power is 212.9 mW on
``test=workload``.

The rtl check's miss comes from synthesis. Unpacked arrays that are read
only at fixed indices (``lap_count``, ``entry_generation``,
``entry_state``, ``entry_beat_q``, ``carrier_q``) are widened into fewer,
wider words that take the new word's name, so 3,591 RTL registers find
no partner and the random runs then differ. equiv (6 of 6) and gatesim
(22 of 22) pass on the same netlist. A canonicalize hook for ORFS
synthesis that gives each widened word back its element names passed rtl
7 of 7 and equiv 6 of 6 on a synthesized netlist, with logic cells
121,373 against 121,571; it is on the branch ``next-synthesis`` and goes
into the next pass through layout.

Run signoff-3 (``--only routing,drc,lvs``) judged the final database that
the fixed ECO gives. LVS passes, and the 20 shapes that signoff-1 and
signoff-2 missed in the GDS were the lost patches. DRC keeps only the
grid's via spacing::

    FAIL  lvs          7 of 8 items passed, 311 s
            fail pending/*: nothing fails under the pending row lfu:lvs: remove the row
    OPEN  drc          3 of 4 items passed, 1138 s
            fail rule/V8.S.1-2: 12 of 'Min. spacing between V8 : 57.nm' at (173.29, 73.69) in lfu ...

Its routing check passes, apart from the pending row that signoff-2 had
needed::

    FAIL  routing      6 of 7 items passed, 1304 s
            fail pending/*: nothing fails under the pending row lfu:routing: remove the row

Run signoff-4: the whole run with ``--record``
----------------------------------------------

Run signoff-4 judged the same final database as signoff-3 (runs route-3
and eco-2, with the swaps applied to a fresh routed database), alone on
the machine (``signoff run signoff/lfu.toml -j 8 --record``, commit
``b83f00b``, 1 h 26 min to the last check). It completed in both modes
at every corner with every failing item on the pending list::

    SIGNOFF OPEN lfu (not signed off): 23 passed; open: rtl, ir, drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=20291 wire_length_um=1.3406e+06 power_mw=212.86 period_ns=0.943 setup_slack_ns=0.002864 hold_slack_ns=0.001262 timed_endpoints=85794

``runs/signoff.csv`` is written by that run (``--record``), and later runs
compare their figures with it. The open items::

    fail slew/func/SS: 125 pins over; worst _144974_/A2 0.3791 ns (at most 0.32)
    fail slew/func/TT: 12 pins over; worst _144974_/A2 0.3443 ns (at most 0.32)
    fail slew/func/FF: 29 pins over; worst _144073_/B1 0.3327 ns (at most 0.32)
      (the same in mode shift)
    fail rule/V8.S.1-2: 12 of 'Min. spacing between V8 : 57.nm' at (173.29, 73.69) in lfu ...
    fail outputs: 4 of 1595 outputs differ from the RTL: reg_rdata[18], reg_rdata[22], reg_rdata[26], reg_rdata[30]
    fail registers: 4938 of 16642 registers' next states differ from the RTL
    fail macros: 1060 of 1776 macro inputs differ from the RTL
    fail port_skew/func/SS/core_clk: 0.04812 ns (at most 0.04715), u_rx_path.g_queue[1].u_queue.slot_origin[1][2]$_DFF_P_/CLK at 0.4881, mean 0.4399; 8 of 5318 port registers over
    fail drop/VDD: 13.387 % (at most 3), 93.7 mV at g_channel[4].u_tracker.u_ram.u_regfile (221.422, 83.904)
    fail drop/VSS: 11.527 % (at most 3), 80.7 mV at g_channel[5].u_tracker.u_ram.u_regfile (275.098, 83.52)

All three ``rtl`` items follow from the unpaired registers: with 3,591
RTL registers unmatched, the random runs drive different states and the
outputs and RAM inputs that depend on them differ too. The other 23
checks pass, among them ``slack`` (36 of 36: setup +2.9 ps, hold +1.3 ps),
``routing``, ``lvs``, ``power`` (212.9 mW), ``gatesim`` (22 of 22),
``equiv``, ``mutants`` and ``goals``. The DRC deck ran on 113 of the
die's 561 windows.
