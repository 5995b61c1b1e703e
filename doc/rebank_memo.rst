Memo: replay banks after the 256x128 withdrawal
================================================

The memory release withdrew the 256x128 single-port SRAM that the replay
banks were planned on. Each channel's bank is now two ``fakeram_256x64``
side by side on one address, 256 beats of 128 bits, so the bank's depth,
width, single port and one-cycle read are unchanged. The request trackers
use one two-port ``fakeregfile_128x64`` each, as planned. Both macros have
typical timing views only, so every timing figure through them is an
estimate.

Organisation
------------

=================== ================== ===== ============ ==========
Use                 Macro              Count Size (um)    Area (um2)
=================== ================== ===== ============ ==========
replay bank, 2 each fakeram_256x64     12    16.72 x 42.0 8,426
tracker, 1 each     fakeregfile_128x64 6     8.36 x 33.6  1,685
Total                                  18                 10,112
=================== ================== ===== ============ ==========

Eighteen macros lie inside the allowed 14 to 24. Sign-off measured
10,112 um2 of macros in run signoff-4. The two halves of a bank share
address, chip enable and write enable, so the wrapper
(``rtl/lfu_bank_ram.sv``) is the only RTL that knows about the split. They
stand side by side in their channel's column, so the replay read is no
longer than with one wide macro. Every input of the pair needs hold
buffers at the fast corner, twice as many pins as before, and the
floorplan keeps a strip beside each RAM's pin edge for them.

Results
-------

========================================= ======================= =====================
Result                                    Figure                  Run
========================================= ======================= =====================
Replay read (RAM, bus select, wire to the +108.4 ps at SS,        views-1
egress register), setup slack             estimate
Static IR drop at the tracker RAMs'       13.4% (VDD),            signoff-4
supply pins, limit 3%                     11.5% (VSS)
The same with M5 straps over the RAMs     tracker RAM pins pass;  signoff-5
(second pass, branch ``next-synthesis``)  worst 4.0% (VSS), at a
                                          cell on the rail below
                                          a replay RAM
Withdrawn shape in the netlist and GDS    none                    own check
                                                                  ``withdrawn``, final
                                                                  GDS and netlist
Forward latency, fabric to adapter        4 cycles, as the        bench in signoff-4
                                          interface specification
                                          gives it
Replay latency, registered fault to first 3 cycles for one        bench in signoff-4
replayed beat                             fault, 7 for five onto  (``test=failover``,
                                          one survivor, as        ``test=multi_fault``)
                                          specified
========================================= ======================= =====================

The replay read's figure is the worst setup slack of any path from a
replay RAM, at SS with extracted parasitics and the 10% derate on the
RAMs, from the views' report of the slow corner. Sign-off takes the IR
drop at the power of the bench workload (212.9 mW in signoff-4). The
specification's all-active figure for the macros, 4.0 mW per 256x64 and
3.0 mW per 128x64, is 66 mW. In signoff-4 only 6 of the 44 ``VDD`` pins
of a tracker RAM had a via stack, which the M5 straps cure. The rail below
the replay RAMs has a change on the branch that has not been through
layout.

The withdrawn shape is kept out mechanically. The flow builds a run-time
copy of the platform without it (``flow/platform/make_platform.sh``), so a
reference fails the build, and ``scripts/check_withdrawn.sh`` looks for it
in the netlist and the GDS. The neighbours see no change at the ports,
because both latencies are those of the specification. The cell count
grew for other reasons, which the trial synthesis record gives.
