Third pass through layout
=========================

The third pass takes the changes of the second pass (``second_pass.rst``),
made again on the main line, and the fixes written after its sign-off run,
through layout inside the frozen outline. It ran from committed files with
``make final`` on twelve threads, in the build folder of this pass, on the
RTL as it stood before the failover protocol changes of this session, so
its netlist is that of the second pass. The flow scripts changed while the
pass ran, each before its stage started; the stages and the commits whose
scripts they ran are listed with each step below.

What went in
------------

=============================== ============================================== ==========
Change                          Cause                                          Commit
=============================== ============================================== ==========
canonicalize hook in synthesis  ``rtl``: 3,591 unpaired registers (signoff-4)   ``f8a949b``
die and core from the outline   outline moved with the netlist (signoff-5)     ``1244012``
M5 straps over the RAMs, stacks ``ir`` 13.4% at the tracker RAM pins;           ``ff0f83c``
of four cut rows, 0.27 um halo  ``drc`` M6.W.2 (48), VSS 4.0% at a halo rail
in y, V8 clean-up               (signoff-4, signoff-5)
lockup latch not fed by a first ``crossings`` (signoff-5)                      ``1189cb6``,
stage                                                                          ``ff5e459``
repair margins (slew 20%,       ``electrical``: 62 to 125 pins over 320 ps      ``e1ddc82``,
capacitance 10%), wire length   (signoff-4, signoff-5)                         ``7ad0f33``
200 um, stop before detailed
routing on a pin over a limit
hold repair margin 20 ps        ``slack``: hold -3.7 ps at FF (signoff-5)       ``e1ddc82``
port-register clock buffers and ``clocks``: 48.1 against 47.15 ps (signoff-4)   ``015d149``
slew swaps in the ECO
ECO route stage for pins still  ``electrical``                                 ``cf54231``
over a limit after routing
=============================== ============================================== ==========

Synthesis and floorplan (runs synth-4, floorplan-4)
---------------------------------------------------

Synthesis gave the same netlist as the second pass: 121,373 logic cells,
134,212 cells with the macros, 20,108 flops and latches and 17,409 um2 of
standard cells. The floorplan now reads the die and core from
``flow/outline.txt`` and reports the utilization that follows::

    Outline: die 326.160 x 165.510 um, core 321.840 x 161.190 um, cells 18907 um2, macros 10112 um2, utilization 55.9%

The grid removed four two-cut V8 arrays, as on the second pass. On a
trial grid built on the first pass's floorplan with the same script, the
tallest M6 pad was 396 nm (the deck allows 640), and the rail just below
each replay RAM (``y = 23.22`` um, where signoff-5 read 4.0% on VSS) has
two or three stacks to M9 under each RAM (scratch reading of the grid
database).

Placement (run place-4)
-----------------------

Global placement ended at -7.5 ps on placement parasitics. Three repairs
were tried after it; the first two were stopped and their databases kept
out of the pass:

=================================== ========== ================ ===========
Repair limits                       Buffers    WNS after        Kept
=================================== ========== ================ ===========
fanout 24, wire 80 um, margins      5,955      -291.8 ps        no
fanout 64, wire 200 um, margins     1,233      -124.6 ps        no
wire 200 um, margins                            -23.0 ps        yes
=================================== ========== ================ ===========

With a fanout limit the resizer built buffer trees on wide enables, and on
the second try the worst path ran through a 64-load repair buffer with a
225 ps slew. The kept placement is 57.4% full (cells with taps 19,664 um2)
with 142,648 instances.

Clock tree (run cts-3)
----------------------

::

    clock tree             setup WNS  -105.2 TNS   -18299.1 (slow)   hold WNS   -35.8 TNS  -22882.2 (fast)
    setup repair           setup WNS     0.0 TNS        0.0 (slow)   hold WNS   -35.8 TNS  -24319.3 (fast)
    hold repair            setup WNS     0.0 TNS        0.0 (slow)   hold WNS    13.5 TNS       0.0 (fast)
    detailed placement     setup WNS    -1.3 TNS       -7.3 (slow)   hold WNS    13.5 TNS       0.0 (fast)
    worst slew at any clock tree pin 64.2 ps
    instances 157390, run time 20.5 min

With a hold margin of 20 ps the repair worked on 14,888 endpoints, most of
them scan inputs between neighbouring flops, and the design grew from
146,425 instances after the tree of the second pass to 157,390.

Global route (run grt-5)
------------------------

The first global route had no overflow (12 minutes). The repair on global
route parasitics took setup from -213.0 to +0.02 ps and hold to +19.7 ps
with 504 new buffers and 896 resized cells, after which the incremental
route stopped with congestion (GRT-0116)::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage now closes the incremental route with congestion allowed and
routes every net again with the router's passes against overflow, and it
stops when overflow remains (``50c9592``, ``54b0739``). The second try of
the stage stopped because that route, run without ``-verbose``, printed no
table to read (FLW-0050); the third ran to the end.

The third try routed every net again after the repair with no overflow,
but the fresh route undid much of the repair, and the stage stopped at its
electrical gate before detailed routing::

    global route after repair overflow 0
    global route repair    setup WNS  -134.5 TNS   -16274.8 (slow)   hold WNS    -2.3 TNS      -2.7 (fast)
    global route repair    slew 23, capacitance 0, fanout 0 pins over a limit
    [ERROR FLW-0053] pins over the slew or capacitance limit after global route repair

A scratch session on that database (``grt_failed.odb``) tried a second
round of repair and route, to see whether the two converge. They do not:

================================== ========== ========== ==========
Step                               Setup (ps) Hold (ps)  Slew pins
================================== ========== ========== ==========
full route                         -134.5     -2.3       23
repair_design, incremental route   -95.5      -2.3       0
repair_timing, incremental route   -7.9       +19.9      19
second full route                  -128.8     +7.6       26
================================== ========== ========== ==========

Each full route detours the nets that the repair had timed on the
incremental route. The route after repair therefore has to stay
incremental, and the repair must not make congestion that the incremental
route cannot clear. The repair that congested it came after a clock tree
repaired for hold to 20 ps: 14,888 endpoints, 157,390 instances against
146,425 on the second pass. A trial with the clock tree's hold repair at
10 ps (scratch build folder) gave 147,397 instances, -0.1 ps setup and
+9.8 ps hold after the tree.

A trial global route with the committed settings (the trial tree above,
the incremental route after repair) ran in the same scratch build folder.
Its first route had no overflow (8.0 minutes) and read -294.2 ps setup and
-13.0 ps hold on global-route parasitics; repair_design then added 418
buffers on 238 nets. The setup repair that follows had run for about an
hour without finishing when this record was written, so whether the
incremental route after repair stays free of congestion with these
settings is not known yet. Nothing of this pass reached detailed routing,
and no sign-off check has judged its layout.
