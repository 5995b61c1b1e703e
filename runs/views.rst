Hand-off views of the first pass (run views-1)
==============================================

Run views-1 made the hand-off views from the final database that the
whole run signoff-4 judged (runs route-3 and eco-2, with the swaps
applied to a fresh routed database), with ``make views`` at commit
``34e91b3`` on four threads, and then timed them in a top of their own with
``make views-check``. The flow was not run again: ``make views`` read the
database where it lay, and make was told to take the GDS as up to date.
The four sessions (three corners, then the shift constraints) took
17.6 minutes together.

The slow corner's report (``build/lfu/views/lfu_slow.txt``)::

    slow corner, func mode, extracted: setup WNS 10.5 ps TNS 0.0 ps, hold WNS -12.1 ps TNS -60.4 ps
    core_clk insertion delay at 20109 register pins: min 351.6 ps, mean 405.6 ps, max 485.6 ps
    core_clk budget reference g_channel[4].u_tracker.entry_slot[1][122]$_DFFE_PP_/CLK: early 376.3 ps, late 435.0 ps
    reg_clk insertion delay at 37 register pins: min 81.5 ps, mean 91.1 ps, max 101.0 ps
    fabric input ports: setup 71.9 ps, hold -12.1 ps
    adapter input ports: setup 25.5 ps, hold 12.7 ps
    worst hold path: -12.1 ps from fab_in_data[676] to g_channel[5].u_tx_stage.arrive_beat_q[36]$_DFF_P_/D
    replay read from the bank RAMs: setup 108.4 ps at g_module[0].u_egress.stage_beat_q[29]$_DFF_P_/D

========================= ======== ======== ========
Figure                    SS       TT       FF
========================= ======== ======== ========
setup WNS (ps)            +10.5    +140.6   +200.1
hold WNS (ps)             -12.1    -5.5     -5.1
core_clk mean insertion   405.6    314.8    263.5
reg_clk mean insertion    91.1     69.4     57.2
replay read setup (ps)    +108.4   +255.0   +333.4
========================= ======== ======== ========

Every figure through the RAMs rests on their typical-only views and is an
estimate. The shift session at SS reported::

    slow corner, shift mode, extracted: setup WNS 4239.8 ps TNS 0.0 ps, hold WNS -179.2 ps TNS -383.9 ps
    worst hold path: -179.2 ps from u_regs.request_q$_SDFFE_PN0P_/QN to u_regs.u_request_sync.stage1_q$_SDFF_PP0_/D

The netlist that the views carry is identical to the flow's final
netlist, and the LEF, Liberty and SDC of the functional mode are
identical to those of the earlier views of the same database, apart from
the file name of the SDC.

The check
---------

``make views-check`` (commit ``f842351``) passed at every corner, each in
a session of a few seconds::

    interface dir     ports  untimed unbudget   setup ps    hold ps
    fabric    input     780      192        0       64.6       61.2   fab_in_data[734] fab_in_data[670]
    fabric    output    780      192        0      130.8      109.9   fab_out_data[188] fab_out_data[478]
    adapter   input     840       48        0       50.5       70.3   adp_rx_valid[1] adp_ack_valid[4]
    adapter   output    780        0        0      297.3       72.3   adp_tx_data[250] adp_tx_data[750]
    views_check: pass slow: every timed port meets its budget
    views_check: pass typical: every timed port meets its budget
    views_check: pass fast: every timed port meets its budget

The integration notes give the whole table.

With the fabric budget raised from 470 to 600 ps outside the block (a
copy of ``tests/cases/views_top.sdc``), the check fails at SS and make
stops with an error::

    fabric    input     780      192        0      -65.4       61.2   fab_in_data[734] fab_in_data[670]
    FAIL fabric input: setup -65.4 ps at fab_in_data[734]
    views_check: FAIL slow: 1 failures, first: fabric input: setup -65.4 ps at fab_in_data[734]
    make: *** [flow/checks.mk:49: views-check] Error 1

It also failed, as it must, on a directory without ``lfu_fast.lib``, on a
LEF whose pin ``adp_tx_data[5]`` was renamed (``lfu.lef cannot be read``,
since the parser rejects it), and on one with the pin renamed throughout
(three failures: a pin of the LEF not in the model, one of the model not
in the LEF, and ``adp_tx_data[5]`` without a budgeted path).

What the views showed
---------------------

The Liberty models carry nominal delays. ``write_timing_model`` leaves out
the 5% on-chip variation of the block's SDC: at ``fab_in_data[5]`` the slow
model's setup arc is -201.6 ps (falling data), while a ``report_checks``
on the same database and SPEF gives 175.5 ps of data inside the block,
375.6 ps of capture clock and 26.6 ps of setup, so -173.5 ps with the
derates. Port slacks through the models are therefore about 30 ps better
than the block's own timing, and the integration notes say so.

The shift constraints now time the paths between ``core_clk`` and
``reg_clk`` (commit ``087facd``), which this layout was not built for. At
SS in the shift mode the worst hold path misses by 179.2 ps (383.9 ps in
all), from ``u_regs.request_q`` in ``reg_clk`` to the first stage of its
synchronizer in ``core_clk``, because the two clock trees differ by about
315 ps (means 406 and 91 ps). Sign-off run signoff-4 used the earlier
shift constraints and passed hold in both modes. The next pass through
layout has to balance the trees for shift, or the constraints have to
change. They changed (commit ``972bf87``): every flop loads its scan input
in shift, so paths between the clocks into a flop's data input are false
there, and the lockup latches stay timed. On the same database the worst
cross-clock hold is then at the lockup latches, +42.6 ps (``reg_clk``) and
+48.7 ps (``core_clk``) at SS.

The views' own hold figure at SS (-12.1 ps from ``fab_in_data[676]``)
comes from constraints without input drivers, which make inputs about
40 ps earlier than in sign-off; signoff-4 measured +16.7 ps at SS with
the drivers.
