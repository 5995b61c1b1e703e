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

The figures below are the eighth pass's, on main's RTL: the final
database after the ECO stages (final-13), judged by the whole sign-off run
signoff-15 (``make signoff`` at ``698453b``, SIGNOFF PASS). The memories
and their placement are those of the sixth pass, whose figures release 1.1
carries (signoff-10).

========================================= ======================= =====================
Result                                    Figure                  Run
========================================= ======================= =====================
Macros and their area                     18 (12 + 6),            synth-8; ``macros``
                                          10,112 um2 by their LEF passes in signoff-15
                                          sizes
Replay read (RAM, bus select, wire to the +104.7 ps at SS,        views-12
egress register), setup slack             estimate
Static IR drop at the 18 RAMs' supply     0.98% (VDD),            signoff-15
pins, limit 3%                            1.00% (VSS); every cell
                                          at most 1.76% (VDD) and
                                          2.05% (VSS)
Withdrawn shape in the netlist and GDS    none                    own check
                                                                  ``withdrawn`` on
                                                                  final-13
Forward latency, fabric to adapter        4 cycles, as the        bench in signoff-15
                                          interface specification
                                          gives it
Replay latency, registered fault to first 3 cycles for one        bench in signoff-10
replayed beat                             fault; F0+3 to F0+6 for (``test=failover``,
                                          five replays onto one   ``test=multi_fault``,
                                          module; at most 7 for   ``test=directed``)
                                          six onto one module
                                          under the adapter
                                          credit rule
========================================= ======================= =====================

The replay read's figure is the worst setup slack of any path from a
replay RAM, at SS with extracted parasitics and the 10% derate on the
RAMs, from the views' report of the slow corner. It was +121.1 ps on the
fourth pass and +31.8 ps on the fifth, where the read had also come to end
in ``adp_tx`` when a second first beat goes straight from the bus
(``doc/spec.rst``, "Six first beats on one egress"); the sixth pass's
placement gave it +106.9 ps and the eighth pass's routed layout +104.7
ps. Sign-off takes the IR drop at the power of the bench workload (216.2
mW in signoff-15), with ideal supplies on the
block's M9 pins; the RAM grid's M5 straps across the pins, a one-row halo
and four rows of cuts in the M5 to M8 stacks took the tracker RAM pins
from 13.4% on the first pass (signoff-4) to under 1%. The
specification's all-active figure for the macros, 4.0 mW per 256x64 and
3.0 mW per 128x64, is 66 mW. The six-replay case had missed its bound on
the fourth pass for a reason outside the memories: one egress sent one
beat a cycle (``doc/design_review.rst``).

The withdrawn shape is kept out mechanically. The flow builds a run-time
copy of the platform without it (``flow/platform/make_platform.sh``), so a
reference fails the build, and ``scripts/check_withdrawn.sh`` looks for it
in the netlist and the GDS. The neighbours see no change at the ports,
because both latencies are those of the specification. The cell count
grew for other reasons, which the trial synthesis record gives.
