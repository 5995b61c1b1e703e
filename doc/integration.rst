Integration notes
=================

These notes are for the top level that places four ``lfu`` blocks on a
compute die, one per die-to-die edge. The port-level behaviour is in the
interface specification; here we cover what the top needs to place, time,
power and test the block.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/lfu/views/``:

============================ ===================================================
View                         File
============================ ===================================================
GDS                          ``build/lfu/final/6_final.gds``
LEF abstract                 ``lfu.lef`` (pins on M4 to M7, obstructions M1 to M9)
Liberty timing model         ``lfu_slow.lib``, ``lfu_typical.lib``, ``lfu_fast.lib``,
                             each written in an OpenROAD session with that corner
                             alone, so that the fast view keeps fast clock-to-output
                             delays
Netlist                      ``lfu.v``
Parasitics                   ``lfu_slow.spef``, ``lfu_fast.spef``
Constraints                  ``flow/sdc/lfu_func.sdc``, ``flow/sdc/lfu_shift.sdc``
============================ ===================================================

Every timing figure through the SRAM macros rests on their typical-only
views, derated by 10%, and is an estimate.

Outline and pins
----------------

The block is a rectangle of about 2:1 whose long side lies on the die edge
(south). The outline follows the measured netlist at 56% starting
utilization and is frozen with the RTL; its figures are in the README.

Pins are placed from ``flow/pins/lfu.pins``, which is the pin-order file for
the top level:

* South edge, M5 and M7: the six adapter modules in order, module 0 at the
  west end, each in one group in the adapter's order (transmit data, valid
  and credit, receive data, valid and credit, acknowledge valid and
  sequence, link up).
* North edge, M5 and M7: fabric channel *c* directly above module *c*, in the
  same order of signals.
* East edge, M4 and M6: register port, status, clocks, resets and scan.

Clocks and budgets
------------------

``core_clk`` (943 ps) and ``reg_clk`` (10 ns) are asynchronous. Port budgets
count from the mean clock arrival at the block's registers, as the block's
SDC writes them with ``at_mean_arrival``. The top must deliver:

========================= ==================== =====================
Interface                 Outside the block    Inside the block
========================= ==================== =====================
``fab_`` ports            470 ps               473 ps less setup
``adp_`` ports            330 ps               613 ps less setup
``reg_``, ``sts_`` ports  4.0 ns               6.0 ns
``scan_`` ports, func     40% of 943 ps        60%
every port, shift         4 ns of 10 ns        6 ns
========================= ==================== =====================

Inputs are driven by ``BUFx4_ASAP7_75t_R``; fabric outputs see 10 fF and
adapter outputs 4 fF. Hold uncertainty is 8 ps in both modes.

Re-arm
------

Software re-arms a repaired module through ``REARM``, and the module then
trains again. The interface specification (Generation limit) allows at most
three re-arms within the longest response time of the system, measured from
a request's beat on ``fab_in`` to its response's beat on ``adp_rx`` of the
same unit. The unit does not check the rule. A late response outside it can
retire a newer request that took the same tracker entry.

The rule counts the re-arms of one unit, whichever of its modules they
name. The simplest way to keep it is to space them: with the longest
response time *T*, each re-arm of a unit comes more than *T* / 3 after the
one before it. As an example, with responses bounded at 20 us, a unit is
re-armed at most once in every 6.7 us. Without re-arms the
limit cannot be reached, because six faults and the requests taken after the
last of them poison an entry at most 12 times.

Re-arms also bear on the adapters' loss rule (interface specification,
Receive direction). Each fault may lose up to 48 acknowledged beats in an
adapter, and the far unit's filter absorbs at most 255 lost beats of one
origin between two of its delivered beats, which is five such faults in a
row. Without re-arms a sixth fault leaves no healthy module. After a re-arm
the system must make sure that a sixth fault in a row loses no beat of an
origin, for example by letting each origin deliver a beat between re-arms.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on an M8 and M9 mesh, which the
top straps to its bumps. The static IR-drop limit of 3% per rail covers the
block and the top together, since their drops add. We take 1.5% for the
block's own grid, measured with the sources on the block's M9 straps, and
leave 1.5% to the top's grid and bumps. The figure is in the README.

Test
----

Scan runs in 16 chains at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
ASAP7's scan flop has an inverting output, so each chain inverts; the
pattern generator must expect that. The scan shift simulation
(``scripts/sim_scan.sh``) shifts a pattern through every chain of the final
netlist and shows the inversion count of each.
