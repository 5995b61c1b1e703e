Integration notes
=================

Each compute die places four ``lfu`` blocks, one per die-to-die edge. The
block is a hard macro of 326.16 x 165.51 um whose long south side lies on
the die edge, against the six adapter modules; the fabric channels meet it
on the north side and the register port, status, clocks, resets and scan
on the east side. What is seen at the ports is in the interface
specification. These notes give what the top needs to place, connect,
time, power and test the block.

The clock insertion delays, reference arrivals, port slacks and scan
chains below are those of the eighth pass's layout, which carries main's
RTL: views-12 and the own checks of run own-16 on the final database of
final-13. Other
figures come from the eighth pass's sign-off run signoff-15, from the
first pass, whose final database was judged by the whole sign-off run
signoff-4, and its views (run views-1), or from the sixth pass, judged by
signoff-10, where a figure says so. Every figure
names its run. The README lists what is still open.

Views
-----

``make views`` writes every view from the final database into
``build/lfu/views/``, the GDS apart, which is the flow's own stream. Each
corner is made in an OpenROAD session of its own with that corner's cell
libraries alone, so that the fast model keeps fast clock-to-output delays.

=========== ================================== ====================================
View        File                               Contents
=========== ================================== ====================================
GDS         ``build/lfu/final/6_final.gds``    the routed block with fill; the RAM
                                               macros are empty cells
LEF         ``lfu.lef``                        abstract: 3,299 signal pins on M4 to
                                               M7, ``VDD`` and ``VSS`` on M9, the
                                               whole outline obstructed on M1 to M9
Liberty     ``lfu_slow.lib``,                  timing model of the functional mode
            ``lfu_typical.lib``,               at SS, TT and FF
            ``lfu_fast.lib``
Netlist     ``lfu.v``                          flat, with scan chains, without
                                               taps, end caps and fill
Parasitics  ``lfu_slow.spef``,                 extracted from the final wires
            ``lfu_typical.spef``,
            ``lfu_fast.spef``
Constraints ``lfu_func.sdc``,                  both modes, with the port budgets
            ``lfu_shift.sdc``                  referred to a register clock pin of
                                               the block
Reports     ``lfu_slow.txt``,                  timing, clock insertion delay and
            ``lfu_typical.txt``,               replay read slack of each corner, and
            ``lfu_fast.txt``,                  of the shift mode at SS
            ``lfu_shift_slow.txt``
=========== ================================== ====================================

What was done with each view, and what was not:

* GDS: the sign-off command ran DRC and LVS on this stream in run signoff-4
  (LVS passes, 12 V8 spacing markers in the power grid). The two RAM
  macros come from a release with no layout, so their cells are empty and
  the top must merge the macro layouts. The stream holds no cell of the
  withdrawn 256x128 shape (own check ``withdrawn`` on the final GDS).
* LEF: ``make views-check`` reads it with the technology LEF and finds it
  the size of the frozen outline, with exactly the signal pins of the
  Liberty models. It has not been placed and routed to in a top.
* Liberty: ``make views-check`` times every port of the block through
  each model against the budgets below (runs views-1 to views-10). There is no model
  of the shift mode, and the models carry no power data.
* Netlist: it is written from the final database, which sign-off
  simulated and checked for equivalence in run signoff-4, and in run
  views-1 it is identical to the flow's final netlist, on which the scan
  shift simulation ran. It has not been simulated from this file.
* Parasitics: the kit has one set of extraction rules, so the three files
  hold the same extraction. Sign-off extracts its own.
* Constraints: written by OpenSTA after reading the block's SDC of each
  mode on the extracted layout, without the drivers of the inputs, which
  the top supplies. They are meant for flat timing of ``lfu.v`` with its
  SPEF. They have only been read back in the session that wrote them.

The model is written without input drivers, because OpenSTA adds an
input's driving cell to every arc from it (25 ps on the clock port). The
clock latency in the model therefore starts at a sharp edge on the
block's clock pin.

Note that ``write_timing_model`` takes nominal delays and leaves out the
block's 5% on-chip variation. At ``fab_in_data[5]``, for example, the
slow model's setup arc is -201.6 ps, where the block's own derated timing
gives -173.5 ps (data 175.5 ps inside the block, capture clock 375.6 ps,
setup 26.6 ps, run views-1). Port slacks through the models are
therefore about 30 ps better than the block's own timing. Plan the top
with the models, and time it for sign-off with ``lfu.v``, its SPEF and
``lfu_func.sdc``.

Outline and pins
----------------

The die is 326.16 x 165.51 um and the core sits 2.16 um inside it on
every side. The outline was frozen at RTL freeze. The signal pins lie on
the die boundary and are placed from ``flow/pins/lfu.pins``, the pin-order
file, which the tables below follow:

* South edge, M5 and M7: the six adapter modules in order, module 0 at the
  west end, each in one group in the adapter's order.
* North edge, M5 and M7: fabric channel *c* directly above module *c*.
* East edge, M4 and M6: scan, clocks and resets, register port and status,
  south to north.

A group's pins are spread evenly over its span, one slot each, in the
order of the tables, and a bus runs from its lowest bit to the west (or
south). Slots alternate between the edge's two layers, so pins of one layer
stand two slots apart. Slot *n* of a group is centred at the group's start
plus (*n* + 0.5) times its pitch, and the placer moves each pin to the
nearest track of its layer, at most half a track away. ``lfu.lef`` gives
the exact shapes. For example, ``adp_tx_data[1]`` is slot 1 of
``adapter0``, on M7, nominally at 2.16 + 1.5 x 0.1987 = 2.46 um from the
west side of the die, and at 2.448 um in the LEF of run views-1.

.. Generated by scripts/pin_tables.tcl from flow/pins/lfu.pins and flow/outline.txt

South edge
~~~~~~~~~~

Slots alternate between M5 (even slots) and M7 (odd slots) within each
group. Positions are the nominal slot centres in um from the west side of the die.

======== ====== ====== ===== ======
Group    From   To     Slots Pitch
======== ====== ====== ===== ======
adapter0 2.16   55.80  270   0.1987
adapter1 55.80  109.44 270   0.1987
adapter2 109.44 163.08 270   0.1987
adapter3 163.08 216.72 270   0.1987
adapter4 216.72 270.36 270   0.1987
adapter5 270.36 324.00 270   0.1987
======== ====== ====== ===== ======

Group ``adapter0``:

======= ====================== =========== ========
Slots   Port                   First layer Position
======= ====================== =========== ========
0-127   ``adp_tx_data[0:127]`` M5          2.26
128     ``adp_tx_valid[0]``    M5          27.69
129     ``adp_tx_credit[0]``   M7          27.89
130-257 ``adp_rx_data[0:127]`` M5          28.09
258     ``adp_rx_valid[0]``    M5          53.52
259     ``adp_rx_credit[0]``   M7          53.71
260     ``adp_ack_valid[0]``   M5          53.91
261-268 ``adp_ack_seq[0:7]``   M7          54.11
269     ``adp_link_up[0]``     M7          55.70
======= ====================== =========== ========

Group ``adapter1``:

======= ======================== =========== ========
Slots   Port                     First layer Position
======= ======================== =========== ========
0-127   ``adp_tx_data[128:255]`` M5          55.90
128     ``adp_tx_valid[1]``      M5          81.33
129     ``adp_tx_credit[1]``     M7          81.53
130-257 ``adp_rx_data[128:255]`` M5          81.73
258     ``adp_rx_valid[1]``      M5          107.16
259     ``adp_rx_credit[1]``     M7          107.35
260     ``adp_ack_valid[1]``     M5          107.55
261-268 ``adp_ack_seq[8:15]``    M7          107.75
269     ``adp_link_up[1]``       M7          109.34
======= ======================== =========== ========

Group ``adapter2``:

======= ======================== =========== ========
Slots   Port                     First layer Position
======= ======================== =========== ========
0-127   ``adp_tx_data[256:383]`` M5          109.54
128     ``adp_tx_valid[2]``      M5          134.97
129     ``adp_tx_credit[2]``     M7          135.17
130-257 ``adp_rx_data[256:383]`` M5          135.37
258     ``adp_rx_valid[2]``      M5          160.80
259     ``adp_rx_credit[2]``     M7          160.99
260     ``adp_ack_valid[2]``     M5          161.19
261-268 ``adp_ack_seq[16:23]``   M7          161.39
269     ``adp_link_up[2]``       M7          162.98
======= ======================== =========== ========

Group ``adapter3``:

======= ======================== =========== ========
Slots   Port                     First layer Position
======= ======================== =========== ========
0-127   ``adp_tx_data[384:511]`` M5          163.18
128     ``adp_tx_valid[3]``      M5          188.61
129     ``adp_tx_credit[3]``     M7          188.81
130-257 ``adp_rx_data[384:511]`` M5          189.01
258     ``adp_rx_valid[3]``      M5          214.44
259     ``adp_rx_credit[3]``     M7          214.63
260     ``adp_ack_valid[3]``     M5          214.83
261-268 ``adp_ack_seq[24:31]``   M7          215.03
269     ``adp_link_up[3]``       M7          216.62
======= ======================== =========== ========

Group ``adapter4``:

======= ======================== =========== ========
Slots   Port                     First layer Position
======= ======================== =========== ========
0-127   ``adp_tx_data[512:639]`` M5          216.82
128     ``adp_tx_valid[4]``      M5          242.25
129     ``adp_tx_credit[4]``     M7          242.45
130-257 ``adp_rx_data[512:639]`` M5          242.65
258     ``adp_rx_valid[4]``      M5          268.08
259     ``adp_rx_credit[4]``     M7          268.27
260     ``adp_ack_valid[4]``     M5          268.47
261-268 ``adp_ack_seq[32:39]``   M7          268.67
269     ``adp_link_up[4]``       M7          270.26
======= ======================== =========== ========

Group ``adapter5``:

======= ======================== =========== ========
Slots   Port                     First layer Position
======= ======================== =========== ========
0-127   ``adp_tx_data[640:767]`` M5          270.46
128     ``adp_tx_valid[5]``      M5          295.89
129     ``adp_tx_credit[5]``     M7          296.09
130-257 ``adp_rx_data[640:767]`` M5          296.29
258     ``adp_rx_valid[5]``      M5          321.72
259     ``adp_rx_credit[5]``     M7          321.91
260     ``adp_ack_valid[5]``     M5          322.11
261-268 ``adp_ack_seq[40:47]``   M7          322.31
269     ``adp_link_up[5]``       M7          323.90
======= ======================== =========== ========

North edge
~~~~~~~~~~

Slots alternate between M5 (even slots) and M7 (odd slots) within each
group. Positions are the nominal slot centres in um from the west side of the die.

======= ====== ====== ===== ======
Group   From   To     Slots Pitch
======= ====== ====== ===== ======
fabric0 2.16   55.80  260   0.2063
fabric1 55.80  109.44 260   0.2063
fabric2 109.44 163.08 260   0.2063
fabric3 163.08 216.72 260   0.2063
fabric4 216.72 270.36 260   0.2063
fabric5 270.36 324.00 260   0.2063
======= ====== ====== ===== ======

Group ``fabric0``:

======= ======================= =========== ========
Slots   Port                    First layer Position
======= ======================= =========== ========
0-127   ``fab_in_data[0:127]``  M5          2.26
128     ``fab_in_valid[0]``     M5          28.67
129     ``fab_in_credit[0]``    M7          28.88
130-257 ``fab_out_data[0:127]`` M5          29.08
258     ``fab_out_valid[0]``    M5          55.49
259     ``fab_out_credit[0]``   M7          55.70
======= ======================= =========== ========

Group ``fabric1``:

======= ========================= =========== ========
Slots   Port                      First layer Position
======= ========================= =========== ========
0-127   ``fab_in_data[128:255]``  M5          55.90
128     ``fab_in_valid[1]``       M5          82.31
129     ``fab_in_credit[1]``      M7          82.52
130-257 ``fab_out_data[128:255]`` M5          82.72
258     ``fab_out_valid[1]``      M5          109.13
259     ``fab_out_credit[1]``     M7          109.34
======= ========================= =========== ========

Group ``fabric2``:

======= ========================= =========== ========
Slots   Port                      First layer Position
======= ========================= =========== ========
0-127   ``fab_in_data[256:383]``  M5          109.54
128     ``fab_in_valid[2]``       M5          135.95
129     ``fab_in_credit[2]``      M7          136.16
130-257 ``fab_out_data[256:383]`` M5          136.36
258     ``fab_out_valid[2]``      M5          162.77
259     ``fab_out_credit[2]``     M7          162.98
======= ========================= =========== ========

Group ``fabric3``:

======= ========================= =========== ========
Slots   Port                      First layer Position
======= ========================= =========== ========
0-127   ``fab_in_data[384:511]``  M5          163.18
128     ``fab_in_valid[3]``       M5          189.59
129     ``fab_in_credit[3]``      M7          189.80
130-257 ``fab_out_data[384:511]`` M5          190.00
258     ``fab_out_valid[3]``      M5          216.41
259     ``fab_out_credit[3]``     M7          216.62
======= ========================= =========== ========

Group ``fabric4``:

======= ========================= =========== ========
Slots   Port                      First layer Position
======= ========================= =========== ========
0-127   ``fab_in_data[512:639]``  M5          216.82
128     ``fab_in_valid[4]``       M5          243.23
129     ``fab_in_credit[4]``      M7          243.44
130-257 ``fab_out_data[512:639]`` M5          243.64
258     ``fab_out_valid[4]``      M5          270.05
259     ``fab_out_credit[4]``     M7          270.26
======= ========================= =========== ========

Group ``fabric5``:

======= ========================= =========== ========
Slots   Port                      First layer Position
======= ========================= =========== ========
0-127   ``fab_in_data[640:767]``  M5          270.46
128     ``fab_in_valid[5]``       M5          296.87
129     ``fab_in_credit[5]``      M7          297.08
130-257 ``fab_out_data[640:767]`` M5          297.28
258     ``fab_out_valid[5]``      M5          323.69
259     ``fab_out_credit[5]``     M7          323.90
======= ========================= =========== ========

East edge
~~~~~~~~~

Slots alternate between M4 (even slots) and M6 (odd slots) within each
group. Positions are the nominal slot centres in um from the south side of the die.

============= ====== ====== ===== ======
Group         From   To     Slots Pitch
============= ====== ====== ===== ======
scan          5.38   66.64  34    1.8015
clocks_resets 74.70  82.75  4     2.0149
register      85.98  139.17 79    0.6733
status        140.78 147.23 2     3.2238
============= ====== ====== ===== ======

Group ``scan``:

===== ================ =========== ========
Slots Port             First layer Position
===== ================ =========== ========
0     ``scan_en``      M4          6.28
1     ``scan_mode``    M6          8.09
2     ``scan_in[0]``   M4          9.89
3     ``scan_out[0]``  M6          11.69
4     ``scan_in[1]``   M4          13.49
5     ``scan_out[1]``  M6          15.29
6     ``scan_in[2]``   M4          17.09
7     ``scan_out[2]``  M6          18.90
8     ``scan_in[3]``   M4          20.70
9     ``scan_out[3]``  M6          22.50
10    ``scan_in[4]``   M4          24.30
11    ``scan_out[4]``  M6          26.10
12    ``scan_in[5]``   M4          27.90
13    ``scan_out[5]``  M6          29.70
14    ``scan_in[6]``   M4          31.51
15    ``scan_out[6]``  M6          33.31
16    ``scan_in[7]``   M4          35.11
17    ``scan_out[7]``  M6          36.91
18    ``scan_in[8]``   M4          38.71
19    ``scan_out[8]``  M6          40.51
20    ``scan_in[9]``   M4          42.32
21    ``scan_out[9]``  M6          44.12
22    ``scan_in[10]``  M4          45.92
23    ``scan_out[10]`` M6          47.72
24    ``scan_in[11]``  M4          49.52
25    ``scan_out[11]`` M6          51.32
26    ``scan_in[12]``  M4          53.12
27    ``scan_out[12]`` M6          54.93
28    ``scan_in[13]``  M4          56.73
29    ``scan_out[13]`` M6          58.53
30    ``scan_in[14]``  M4          60.33
31    ``scan_out[14]`` M6          62.13
32    ``scan_in[15]``  M4          63.93
33    ``scan_out[15]`` M6          65.74
===== ================ =========== ========

Group ``clocks_resets``:

===== ============== =========== ========
Slots Port           First layer Position
===== ============== =========== ========
0     ``core_rst_n`` M4          75.70
1     ``core_clk``   M6          77.72
2     ``reg_clk``    M4          79.73
3     ``reg_rst_n``  M6          81.75
===== ============== =========== ========

Group ``register``:

===== =================== =========== ========
Slots Port                First layer Position
===== =================== =========== ========
0     ``reg_req``         M4          86.32
1     ``reg_write``       M6          86.99
2-13  ``reg_addr[0:11]``  M4          87.66
14-45 ``reg_wdata[0:31]`` M4          95.74
46    ``reg_ack``         M4          117.29
47-78 ``reg_rdata[0:31]`` M6          117.96
===== =================== =========== ========

Group ``status``:

===== ================ =========== ========
Slots Port             First layer Position
===== ================ =========== ========
0     ``sts_irq``      M4          142.40
1     ``sts_degraded`` M6          145.62
===== ================ =========== ========

.. End of the generated pin tables

Clocks
------

``core_clk`` (943 ps) and ``reg_clk`` (10 ns) are asynchronous in the
functional mode. In the shift mode both run at 100 MHz in phase. The block
has its own clock trees, and the top delivers each clock to the block's
pin. The insertion delay from a sharp edge at the pin to the block's
register clock pins is given below (run views-12, the views' reports, with
5% on-chip variation). The mean leaves out the RAM macros' clock pins, and
it is the reference of the port budgets.

========== ======== ======= ======= =======
Clock      Corner   Min     Mean    Max
========== ======== ======= ======= =======
core_clk   slow     338.6   380.4   435.0
core_clk   typical  259.4   292.3   335.9
core_clk   fast     213.8   242.7   283.6
reg_clk    slow     81.4    89.2    95.9
reg_clk    typical  61.7    67.5    73.0
reg_clk    fast     50.4    55.2    60.0
========== ======== ======= ======= =======

Figures in ps. Sign-off drives the clock pins through
``BUFx4_ASAP7_75t_R``, which makes its means later (439.9 ps for
``core_clk`` and 125.0 ps for ``reg_clk`` at SS in run signoff-4, on the
first pass).

The two trees are not balanced against each other, since the clocks are
asynchronous in functional operation. In the shift mode the top must
deliver both clocks in phase at the block's pins. The shift constraints
time the scan paths between the clocks, which pass through lockup latches,
and treat paths between the clocks into a flop's data input as false,
since every flop loads its scan input in shift. On the first-pass layout
the lockup latches keep +42.6 ps (``reg_clk``) and +48.7 ps (``core_clk``)
of hold at SS (scratch timing of the signoff-4 database with these
constraints).

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers,
as the block's SDC writes them with ``at_mean_arrival``. The top must
deliver:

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

On the eighth pass's layout, hold at FF inside the block keeps +5.7 ps beyond that uncertainty
(+12.2 ps at TT, +22.3 ps at SS; run signoff-15), and setup at SS +9.2 ps.
A top that times the block flat, with its own parasitics and clock
delivery, should expect hold inside the block to read a few ps worse than
the block's own run (the sign-off command's notes on closing, section
"asap7, at 20,000 cells and more", report 4 to 6 ps on another block;
not measured on this one), and must keep the clock edge at the block's pins as
sharp as sign-off's ``BUFx4_ASAP7_75t_R`` driver gives it.

The block's SDC refers every port delay to the register whose clock
arrival lies nearest the mean. With 5% on-chip variation that register's
arrival at SS lies between 353.3 and 407.4 ps for ``core_clk`` and between
82.7 and 95.6 ps for ``reg_clk`` (run views-12).

``make views-check`` puts the block into a top of its own
(``tests/cases/views_top.v``), which ties every block port to a top port,
and reads ``lfu.lef`` and one Liberty model per session. Its constraints
(``tests/cases/views_top.sdc``) state the budgets above against virtual
clocks with the reference registers' early and late arrivals from the
corner's report, and with the drivers and loads above. An input is
launched at the late arrival and an output captured at the early one for
setup, and the other way round for hold. The worst slack at each
interface, in ps (own check ``views`` in run own-16, on views-12):

========= ====== ====== ====== ====== ====== ====== ======
Interface Ports  SS            TT            FF
--------- ------ ------------- ------------- -------------
\                setup  hold   setup  hold   setup  hold
========= ====== ====== ====== ====== ====== ====== ======
fabric    in     54.6   64.9   181.2  44.7   248.8  30.8
fabric    out    110.0  114.3  210.2  75.9   268.7  53.5
adapter   in     56.2   63.6   184.6  39.8   245.0  23.7
adapter   out    246.3  87.9   348.6  55.0   409.5  35.8
register  in     5461.0 139.8  5537.1 94.3   5577.0 65.6
register  out    5493.2 134.6  5560.8 91.8   5598.2 66.3
scan      in     232.6  122.5  335.0  74.4   386.5  46.7
scan      out    255.3  116.8  335.5  78.3   378.2  56.8
reset     in     811.4         840.0         855.0
========= ====== ====== ====== ====== ====== ====== ======

Some ports have no arc in the models, because the block never reads them
or always drives them low. The check holds them to this list, and fails
on a port outside it that has no arc:

* ``fab_in_data`` and ``fab_out_data`` bits 96 to 127 of each channel, the
  link area;
* ``adp_rx_data`` bits 117 to 124 of each module, the sequence number,
  which the receive side does not read;
* ``reg_addr[1:0]``, ``reg_wdata[31:6]`` and ``reg_rdata`` bits 19, 20,
  21, 23, 28, 29 and 31;
* ``scan_en`` and ``scan_mode``, which the functional mode holds at 0.

The check also fails on a missing view, a LEF of the wrong size, pins
that differ between LEF and model, and a negative slack. With the fabric
budget raised to 600 ps outside the block it fails at SS (run views-1)::

    fabric    input     780      192        0      -65.4       61.2   fab_in_data[734] fab_in_data[670]
    FAIL fabric input: setup -65.4 ps at fab_in_data[734]
    views_check: FAIL slow: 1 failures, first: fabric input: setup -65.4 ps at fab_in_data[734]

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
block and the top together, since their drops add. Sign-off measures the
block's own grid with the sources on its M9 pin shapes, as ideal supplies,
at the power of the bench workload. On the eighth pass's layout (run
signoff-15, 216.2 mW) the block drops at most 1.76% on ``VDD`` (12.3 mV,
at ``ram_clock_buffer_11``) and 2.05% on ``VSS`` (14.4 mV, at
``ram_clock_buffer_17``), read from sign-off's ``ir`` reports. At the
RAMs' supply pins, read from the same run's voltage map, it drops at most
0.98% on ``VDD`` and 0.89% on ``VSS`` at the tracker register files, and
0.55% and 1.00% at the replay RAMs. The plan gave the block 1.5% and the
top 1.5%: the block takes more than that share, and leaves the top 1.24%
on ``VDD`` and 0.95% on ``VSS`` between its bumps and the block's M9 pins.
The sixth pass dropped 1.96% and 2.02% (run signoff-10), the fourth 1.60%
and 2.09% (run signoff-6b).
Earlier layouts dropped more: 13.4% at the tracker RAM pins on the first
pass (run signoff-4), before the RAM grid had its M5 straps, and 4.0% on
``VSS`` beside a replay RAM on the second pass (run signoff-5).

Test
----

Scan runs in 16 chains at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]`` and takes one
horizontal strip of the core, chain 0 at the south. Where a chain passes
from one clock tree to the other, a lockup latch on the launching clock
follows. Every scan flop (``SDFH``) passes its inverted output to the next
one, so a chain inverts when it holds an odd number of flops:

================================= ======= ==========
Chains                            Flops   Inverting
================================= ======= ==========
5                                 1,284   no
3, 9, 12 and 15                   1,286   no
0 to 2, 4, 7, 8, 10, 11, 13, 14   1,285   yes
6                                 1,287   yes
================================= ======= ==========

These are the 20,565 flops of the eighth pass's final netlist (final-13),
shifted through every chain by the scan shift simulation (own check
``scan``, ``scripts/sim_scan.sh``, run own-16). A chain with an odd number
of flops inverts, so the pattern generator must expect 11 of the 16
chains to invert. The chains' lengths follow the flops of each strip, and
change with each layout.

System rules
------------

The block relies on these rules of the system around it. Each is given,
with its reason, in the interface specification.

* The fabric's request sources keep at most ``TRACK_DEPTH`` (64) requests
  outstanding per channel, from a request's ``fab_in`` beat to the
  ``fab_out`` beat of its response or poisoned response.
* An adapter asserts ``adp_ack_valid[m]`` only when its acknowledged
  sequence number advances, and holds at most 48 beats that it has
  acknowledged and not yet delivered.
* The fabric sends a beat on ``fab_in`` only against a credit, and an
  adapter on ``adp_rx`` only against a credit. The fabric and the
  adapters keep at most 31 credits outstanding toward the block on
  ``fab_out_credit`` and ``adp_tx_credit``.
* Where faults can leave all six channels waiting on one module, that
  module's adapter has returned at least three ``adp_tx_credit`` credits
  beyond the beats sent on it by F0-2, and returns the fourth by F0+1, the
  fifth by F0+2 and the sixth by F0+3 (a credit in every cycle from F0-1
  does this). Otherwise the sixth first replayed beat can leave at F0+8,
  one cycle past the replay bound. The usual case is a module re-armed
  while the others carry the traffic: its adapter restarts its credits
  one per cycle after training, so F0 must come four or more cycles after
  its first credit.
* The fabric leaves the link area (bits 127 to 96, the tracker field
  included) of every ``fab_in`` beat at zero.
* ``scan_en`` and ``scan_mode`` are held low in functional operation.
* A register initiator keeps ``reg_write``, ``reg_addr`` and ``reg_wdata``
  stable from the cycle in which it raises ``reg_req`` until ``reg_ack``
  rises, and drops ``reg_req`` during a register reset.
* Each reset is held for at least four cycles of its own clock, and at
  power-up the register reset is asserted before the core reset is
  released (interface, "Resets").
