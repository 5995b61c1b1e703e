Link failover unit: specification
=================================

The link failover unit (``lfu``) joins six channels of the on-die fabric to
six die-to-die adapter modules on one edge of a compute die. Each die carries
four of these units, one per edge. In normal operation channel *c* runs on
module *c*: one 128-bit beat per cycle each way, 136 Gb/s per module at
1.06 GHz and 814 Gb/s per direction. The unit numbers the beats it sends,
keeps every beat until the far adapter acknowledges it, and tracks every
request until its response comes back. When a module faults, the unit stops
fabric credits for one cycle's notice, moves the module's channels to healthy
modules, replays their unacknowledged beats there, and answers the requests
whose fate is unknown with poisoned responses.

What the ports and registers show is fixed in the interface specification
(``interface.rst``). This page covers how the unit is built: the units and
their pipeline, the memories, the clocks, resets and test, the floorplan and
the timing budgets. The failover sequencer has its own page
(``sequencer.rst``), and integration notes for the top level are in
``integration.rst``.

Normal operation
----------------

Transmit path
~~~~~~~~~~~~~

A beat from ``fab_in`` of channel *c* takes four cycles to ``adp_tx``:

===== ====================== =================================================
Cycle Stage                  Work
===== ====================== =================================================
T1    ingress register       ``fab_in`` port register
T2    transmit stage         header parse, tracker allocation and tracker
                             field insert, flit and index count, send queue
                             write or bypass, bank write on the take
T3    egress select          choice among the own channel and the spare
                             buses, adapter credit and window check
T4    stamp                  sequence number and CRC-12 into the ``adp_tx``
                             register
===== ====================== =================================================

The send queue holds six beats per channel in flops. A beat bypasses it when
the queue is empty and the egress takes the beat in the same cycle. The fabric
gets a credit for each free queue slot, so a beat that the fabric sends after
a credit stop always has room, and the queue never needs the bank's read port
in normal operation. A beat is written to the channel's replay bank at the
bank's write pointer when the egress takes it from the send queue, which is
T2 for a beat that bypasses the queue. A beat whose flit slot in the bank
still holds an unretired flit waits in the queue. The bank is therefore
written once per beat and read only for a replay.

Acknowledgement and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each egress keeps its module's next sequence number and oldest
unacknowledged sequence number, so it knows its window (at most 256 beats).
An acknowledgement that lies inside the window advances it. Each channel
keeps, for each of its sixteen flit slots, the sequence number under which
beat 15 of that flit left. A flit retires when the acknowledgement of the
module that carries the channel covers that number; the channel's
acknowledge pointer then moves on by sixteen beats, freeing the slot, and the
tracker turns the flit's departed *sent* requests into *acknowledged* ones.

Because space is freed only in whole flits, the rewind point of a channel
(beat 0 of its oldest unretired flit) always holds the beat that it names.
An earlier draft of the plan freed single beats and kept a log of runs of
channels per module; the second review of the plan showed that a replay
could then read beats that newer data had overwritten, and that the log
could overflow after interleaved replay starts. Retiring whole flits by the
sequence number of their last beat removes both faults and the log with them.

Receive path
~~~~~~~~~~~~

Each module has a port register and a queue of four beats in flops. The
adapter gets an ``adp_rx`` credit for each free slot. The beat at the head of
a queue goes to the receive stage of its origin channel: directly when the
origin is the module's own channel, and over one of three shared receive
buses otherwise. The receive stage drops duplicates by the (flit, index) of
the last beat of that origin that was ahead of the filter, stale responses
included, retires the tracker entry of a
response, merges poisoned responses with priority, and drives ``fab_out``
from a register while it holds fabric credit.

The CRC of each flit is checked per module and origin as the beats arrive.
A mismatch is counted and the beats are delivered all the same: the link
layer below the adapter corrects errors, so the check only measures it.

Request tracker
~~~~~~~~~~~~~~~

Each channel has ``TRACK_DEPTH`` entries. The tag, source, opcode and
48 address bits of a request (64 bits) go to one ``fakeregfile_128x64``; the
entry's state (free, sent, acknowledged, orphan), a departed flag, flit slot,
3-bit lap and 4-bit generation are flops. The departed flag is cleared when
the entry is allocated and set when the egress takes the request beat from
the send queue or its bypass, which the bank reports with the entry index a
cycle later. A flit retirement turns only departed *sent* entries of its
slot into *acknowledged* ones, because a request of the flit sixteen later
can already hold an entry with the same slot while it waits in the queue. A request takes the next free entry after the
last one taken, and the lap counts the wraps of that search, so request order
is (lap, index) and one slow request never stops allocation. Allocation
waits only when it would wrap into a lap whose number a live entry still
holds, which needs a request outstanding for seven wraps (interface,
"Tracker allocation").

A response names its entry by the tracker field {index, lap, generation},
which the unit writes into the request and the responder copies. The entry
is looked up directly by index, so the match costs one compare per cycle.

Failover
--------

The cycle in which the ``adp_link_up`` port register first holds a low sample
of a healthy module is F0.

===== ==============================================================
Cycle Work
===== ==============================================================
F0    each moving channel drives its bank address from its rewind
      pointer, which is kept registered at all times; each target
      egress grants its first beat for F1; the other healthy egresses
      grant as in any cycle; the six registered faults are ORed into
      the stop bits next to the ``fab_in_credit`` registers
F1    credits stopped on all six channels; the carrier table has
      moved; every channel's acknowledged and departed sent entries
      become orphans; the first bank word is taken
F2    the word crosses a spare bus into the target egress's select
      register
F3    stamp and CRC into ``adp_tx``: the first replayed beat
===== ==============================================================

The replay latency is therefore three cycles for one fault, against the
specification's seven. The exception is a single fault that moves all six
channels onto one module, whose second first beat leaves in F2 (see "Six
first beats on one egress" below). The F0 grant of a target names the lowest channel
that moves to it and has a flit to replay. The spare bus carries one beat
per cycle, so a channel is left out of that grant when its bus partner moves
to another target, and in F0 an egress grants no channel whose bus partner
moves. A target that still has an older first beat ready grants that one
instead. Every other first beat is granted from F1, when
the carrier table has moved, and leaves from F4. An egress serves first
beats ahead of all other beats, oldest F0 first and then by channel, and a
spare bus that two modules want for first beats goes to the older one. A
first beat claims its bus ahead of its partner only while its carrier holds
an adapter credit and window room. A beat that waits for a credit would
otherwise keep its partner off the bus for as long, and through the turn
of the partner's carrier hold back that carrier's other channels as well.
Between first beats of the same F0 the bus alternates as for any other
beats: in the first cycle after core reset buses 0 and 2 favour the even
channel of their pair and bus 1 the odd one, and each bus changes sides
every cycle. A bank whose first beat waits keeps its address and reads
again. In F0 no beat
leaves a send queue, because the departed flags read in F1 must name
exactly the beats that left before F0. Running replays keep taking beats in
F0, and every healthy egress grants for F1 as in any other cycle, so an
egress with a first beat waiting never idles. An egress whose own fault
registers in F0 grants nothing in that cycle and takes nothing, its grant
of F0-1 included, so it never makes an F0 grant or a second one.

These rules are meant to let any five replays on one egress meet the
bound, however their faults are spread. Take the first beats that wait on
one egress from faults in cycles *p* to *q*. A beat reaches ``adp_tx`` two
cycles after its take, so they must be taken in cycles *p* + 1 to *q* + 5.
Cycles *p* + 2 to *q* + 5 give *q* - *p* + 4 takes, which is enough for five
beats unless all five start in one F0 (*q* = *p*). Then the egress takes five
new channels at once, so at most one of them has its bus partner elsewhere,
its F0 grant is made, and cycle *p* + 1 takes the fifth beat. Where faults
are spread, a first beat can lose the F0 cycle to its bus partner's move,
and the argument then rests on the slack that the spread gives. The bench's
``multi_fault`` run measures it. After the first beats the egress serves its channels in turn. Beats
of different channels may interleave inside flits, since each beat names
its origin, flit and index, the CRC is kept per origin, and retirement reads
only the sequence number of each flit's beat 15. An open flit therefore
never blocks a module when its channel has no beat ready.

Six first beats on one egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Six first beats that wait on one egress with none of them granted need one
take more than cycles F1 to F5 give, so the sixth would leave at F0+8. In
the plainest case a re-armed survivor that carries none of the six
channels sees the other five modules fault in one cycle. Spread faults can
do the same. When modules 2 and 3 fault together and their channels go to
two different targets, neither channel is in its target's F0 grant,
because its bus partner goes elsewhere. If modules 1, 4 and 5 then fault in
the next cycle, all six channels wait on the re-armed module 0 and none has
been granted. A single fault can do it too: once modules 1 to 5 have
faulted onto module 0 and module 1 is re-armed, a fault of module 0 alone
moves all six channels onto module 1.

For this case the egress takes two first beats in F1. In F0 the sequencer
checks, for each target, whether every channel either moves to it in this
F0 with a replay to send, or is already carried by it with its first beat
not yet taken. A first beat granted in F0-1 is taken in F0, so it still
counts. If so, the sequencer names a second channel beside the F0 grant's:
the lowest channel that moves to the target in this F0 on another spare bus
than the F0 grant's channel, which is the lowest channel that moves to it.
The egress grants both when all of these hold in F0:

* it makes its F0 grant, which it does when none of the first beats that it
  already carries can be granted in F0;
* it made no grant in F0-1;
* its count holds at least three adapter credits, and it has fewer than 254
  beats in its window.

A first beat that the egress already carries cannot be granted in F0 when
its bus partner moves in that cycle. In the spread case channel 2 waits on
module 0 from the first F0, and its partner, channel 3, moves in the second
F0, so channel 2 does not stop the F0 grant there. The second condition
keeps T4 empty in F1, which frees the ``adp_tx`` register for the second
beat. It also leaves out the case in which one of the six was granted in
F0-1. The sequencer still counts that beat, but it leaves in F2 from its
own grant, and the other five need no second grant. The bench meets this
with faults two cycles apart: channels 0 and 2 to 5 on module 2 and channel
1 on module 1, modules 0, 1, 2 and 4 fault (channel 1 to module 5, the
others to module 3), and module 3 faults two cycles later. Channel 1 may
win bus 0 from channel 0 in the cycle between and leave at F0+2 of the
second fault, or lose it and be held back, and then channel 2 goes in F2 as
the second beat. The third condition covers both takes in F1 together with
the check of the grant made in F1, which counts only one.

The six then leave on ``adp_tx`` in this order: the second channel in F2,
the F0 grant's channel in F3, and the other four in F4 to F7, oldest F0
first and then by channel. In the plain case that is channel 2, then 0, 1,
3, 4 and 5. In the spread case it is channel 3, then 0, 2, 1, 4 and 5.
Channel 2 leaves after channel 0, though its F0 is older, because it was
held back in the second F0 while its partner moved. It still leaves at F0+5
of its own F0.

Adapter credits and the window count both takes in F1. The sequence number
still advances by one per cycle, since the two beats enter the ``adp_tx``
register in F1 and F2. The grant names both channels, on two different
spare buses, so both banks read and advance as for any taken grant. No
other egress drives those buses in F1, because the target carries every
channel.

A replay starts at beat 0 of a flit, so the second beat carries no CRC
field and stays off the CRC tree. A second CRC unit in the egress computes
its CRC state in F2 from the ``adp_tx`` register, from the initial value,
and writes it into the state of its origin. That is in time, because the
origin's next beat can be granted in F1 at the earliest, taken in F2 and
stamped in F3. The beat in T4 in F2 is the F0 grant's, which has another
origin, so the two writes never meet.

The bound of seven cycles for six first beats therefore rests on the
adapter's credits. A credit asserted on ``adp_tx_credit`` is in the port
register a cycle later and in the count a cycle after that, so the F0 check
sees the credits asserted up to F0-2, less the beats taken. A credit of
F0-1 or F0 is too late for the second grant. Three credits pay for the two
takes in F1 and the grant made in F1. Each later grant is checked against
the count and the port register, less the grant taken in that cycle, so the
grants of F2, F3 and F4 need a fourth credit asserted by F0+1, a fifth by
F0+2 and a sixth by F0+3. An adapter that asserts ``adp_tx_credit`` in
every cycle from F0-1 meets this. The interface specification states the
precondition at the port. A re-armed survivor is the usual case that
misses it, because its adapter restarts credits from zero after training
and returns them one per cycle. With fewer than three counted at F0 the
egress makes no second grant and the sixth first beat leaves at F0+8. With
three and the fourth only at F0+2 it cannot grant in F2, and the sixth also
leaves at F0+8. Every case with five or fewer first beats on an egress is
untouched.

The credit stop is one OR and one AND from the registered fault to the
credit register, which meets the one-cycle bound. Credits stay stopped from
F1 to F8, long enough for every first replayed beat, and then return the
withheld credits.

A fault is handled per module. Every channel the faulted module carries,
its own and any that it took over (a replay still running included), is
rewound and moved. The target rule is fixed in the interface specification:
the *k*-th faulted module of the cycle goes to the healthy module
*k* mod *H*, in index order.

Spare buses
~~~~~~~~~~~

Each transmit spare bus belongs to a pair of channels: bus *b* carries
channel ``2b`` or ``2b+1``, from the bank or the send queue, to whichever
egress carries it. Every moved channel therefore has a bus, however many
modules carry moved channels. Without re-arms at most three do, but after
re-arms four can (modules 0 and 1 fault together, are re-armed, and then
modules 4 and 5 fault together). When two modules carry the two channels of
one pair, the pair alternates on the bus cycle by cycle, with a first beat
ahead, so each of the two gets half rate in degraded operation. Three such
buses need 384 wires over the RAM rows, where a full 6 x 6 crossbar would
need 768, more than the M6 tracks there.

In the receive direction three buses are shared by the six receive stages.
A stage owns a bus while it has a head to take, so a fourth origin that
arrives on foreign modules waits until an owner runs out of beats. This is
an open finding of the design review.

Orphans and poison
~~~~~~~~~~~~~~~~~~

A request in an unacknowledged flit is replayed, and the far side's
duplicate filter makes that safe for the request itself. Its answer is
another matter. If the far side delivered the request and the response was
lost in a failing adapter, the replayed copy is dropped as a duplicate and
no response ever comes. So any request whose beat has left the unit has an
unknown fate at a fault, whether its flit was acknowledged or not.

At every fault all six channels are marked in F1. The two units of a link
can register the same faults in different cycles and then carry one
channel's requests and responses on different modules, so a lost response
can belong to any channel. Every acknowledged entry becomes an orphan, and
so does every sent entry whose departed flag is set. A request taken from
the send queue in F0-1 sets its flag in F0, visible in F1, and nothing
leaves a send queue in F0, so the flags at F1 name exactly the beats that
left before F0. The one beat per faulted module that F0 stops on its way to
``adp_tx`` is among them. An entry is poisoned at most once per fault, so
the generation limit of the interface is unchanged. The cost is that a
fault poisons every request of the unit whose beat has left, not only those
of the faulted module's channels. Each channel's poison responder walks its
own orphans in request order and sends one poisoned response per cycle,
which keeps request order per source among the poisoned responses. An entry
is freed when its poisoned response leaves and its generation advances, so a
late response is stale. (The plan first held poisoned entries out of
allocation until the far side's replay caught up; the second review showed
that this deadlocks a channel whose whole tracker is poisoned, since the
fabric may then send new requests that find no entry.)

The unit chooses one answer per request: its response, or for an orphan its
poisoned response unless the response comes first. Sending the request beat
again is a separate matter. A channel that moves replays its unretired
flits, orphans' requests included, and a far side that delivers such a
request for the first time answers it. That response either retires the
orphan before the poisoned response leaves or is stale.

The marking does not wait for the bank's queue of retirements. A flit that
the carrier acknowledged before the fault but that has not yet retired in the
tracker holds only departed sent entries, so the marking of F1 takes them
already. (An earlier version marked only acknowledged entries and therefore
held the marking until that queue had drained, up to 16 cycles.) The marking
is one registered pulse from the sequencer, fanned out to every entry, and
the departure report is registered at the bank and decoded in the tracker.
In front of each entry's state flops this adds one AND and one OR, and the
departed flag costs one flop per entry (384 at a ``TRACK_DEPTH`` of 64).

A response that retires an entry has priority in the entry's state flops,
over the marking in F1 as over the walk. In F1 the entry is freed and not
poisoned. When the orphan walk and a response pick the same entry in one
cycle, the walk discards its pick, and exactly one of the two reaches the
fabric.

The walk feeds a pipeline of three registers (pick, tracker RAM read,
poisoned beat). A response that retires an orphan already in that pipeline
leaves an empty slot. The receive stage used to hold its grants only while a
poisoned beat was ready, so the empty slot let the next received beat in,
and responses that each retired the head of the pipeline every third cycle
held the first poisoned response back past F0+24. The receive stage now
takes no beat in F1, from a register of the F0 fault in the receive path,
and the tracker holds it from F2 for as long as it has orphans or a
poisoned response in the pipeline. The last response checked is then the
one taken in F0 and checked in F2, and the only entry it can meet is the
walk's first pick.

Two smaller holes remain at the start. A response checked in F2 can retire
the entry that the walk picks in F2, and a lap that such a response empties
counts as live for two more cycles, so the walk can spend a cycle on it
(each lap costs no cycle only while it holds orphans). Either leaves an
empty slot behind an earlier pick up to F4. A burst that starts at a fault
therefore keeps its first poisoned beat in the beat register until F7,
and the picks of F5 and F6 close every hole behind it. With a credit held
the first poisoned response leaves in F8, well inside F0+24, and the burst
has no gap. A fault during a running burst adds no wait where the burst
still sends up to F3 of the fault (interface, "Orphans and poison"). For
that the walk looks in F0 and F1 at every entry that the marking of F1
will take, although the entries become orphans only in F2: acknowledged
entries, sent entries with their departed flag set or with a departure
report in F0 (the request left the send queue in F0-1), and with no healthy
module left every sent entry.
Received traffic waits some six cycles longer per fault than before, which
the interface states.

The walk keeps its place as a lap number and the index of its last pick.
Each cycle it searches that lap above the last pick and, in parallel, the
first lap after it, up to the newest lap, whose live flag is set. A marking
that finds no orphan restarts the walk at the oldest lap whose flag is set.
Because the flags lag a response by two cycles, that lap may have just
emptied. If it is the lap seven back from the newest, allocation wraps into
it as soon as the flag clears (in F2 when its last response was checked in
F0), and a walk that stood on it would take its own lap for the newest and
never search the older laps again. The channel would then hold its received
beats for good. The pipeline model finds this with one request outstanding
for two laps at its size, which is seven at ours. So when allocation wraps
into the lap on which the walk stands, and the walk makes no pick in that
cycle, the walk moves on to the following lap with no floor. Nothing is
skipped, because the wrap waits while the lap holds a live entry.

Memories
--------

The 256 x 128 single-port macro was withdrawn. Each channel's replay bank is
now two ``fakeram_256x64`` side by side on one address (256 beats of 128 bits),
and each tracker is one two-port ``fakeregfile_128x64``:

======================= ================== ===== ============ ==========
Use                     Macro              Count Size (um)    Area (um2)
======================= ================== ===== ============ ==========
replay bank, 2 per ch.  fakeram_256x64     12    16.72 x 42.0 8,426
tracker, 1 per ch.      fakeregfile_128x64 6     8.36 x 33.6  1,685
Total                                      18                 10,112
======================= ================== ===== ============ ==========

Eighteen macros lie inside the allowed 14 to 24. A run-time copy of the
platform, made by ``flow/platform/make_platform.sh``, leaves
``fakeram_256x128`` out, so any reference to it stops the build, and
``scripts/check_withdrawn.sh`` shows that neither netlist nor GDS holds it.
For IR analysis every macro is taken as active: 12 x 4.0 mW + 6 x 3.0 mW =
66 mW. Both macros have typical timing views only, so sign-off derates them
by 10% and every figure through them is an estimate.

Clocks, resets and test
-----------------------

======== ========= ============================================
Clock    Period    Runs
======== ========= ============================================
core_clk 943 ps    everything but the register port side
reg_clk  10 ns     register port, ``sts_`` outputs
======== ========= ============================================

The two clocks are asynchronous. A register access crosses by a four-phase
request and acknowledge with two-flop synchronizers each way; address and
data are held stable by the requester, so the core side samples them after
the synchronized request (a qualified crossing). Status crosses to
``reg_clk`` through two-flop synchronizers.

Each reset port passes a two-flop synchronizer in its own domain and resets
every other flop synchronously. A pulse of four cycles of its own clock is
enough: two cycles to pass the synchronizer and two to clear the pipeline.
The core half of the register handshake takes the register reset, brought
to ``core_clk`` by its own synchronizer, because it must carry an access
across a core reset. After a core reset it waits 32 cycles, longer than the
register reset's way to ``core_clk``, so that at power-up the register reset
clears it before it performs anything. The reset rules seen at the ports
are in the interface specification.

Clock gates (``ICGx1`` behind ``lfu_clock_gate``, test enable from
``scan_en`` or ``scan_mode``) cover the poison responders, the orphan logic
and the register block, which idle in normal operation. Scan uses sixteen
chains stitched by placement after global placement; ASAP7's scan flop
``SDFHx1`` has an inverting output, so chains invert, and no chain ends on a
synchronizer's first stage.

Modes
~~~~~

=====  =========================================================
Mode   Setting
=====  =========================================================
func   ``core_clk`` 943 ps, ``reg_clk`` 10 ns, ``scan_en`` and
       ``scan_mode`` at 0
shift  both clocks 10 ns, ``scan_en`` and ``scan_mode`` at 1,
       every port at 40% of the period
=====  =========================================================

Floorplan
---------

The rectangle is about 2:1 with its long side on the south die edge, where
the six adapter modules abut in the adapter's pin order, module 0 at the
west end. Fabric channels are on the north edge, each above its module,
and the register port, status, clocks, resets and scan are on the east
edge. Signals use M1 to M7, and M8 and M9 carry the power mesh.

The data flow sets the bands, south to north: adapter port registers and
egresses; replay RAMs, two per channel column, with their pin edges facing a
channel that holds the bank registers and spare-bus selects; tracker RAMs
with the tracker flops and orphan logic; and the fabric port registers,
transmit stages, send queues and receive stages. The six columns are one
sixth of the width each, channel 0 at the west. Each column's two replay
RAMs face each other across a channel of about 19 um (the west one mirrored),
starting 21.6 um above the core edge so that the egress band keeps its
22 um, and the tracker RAM stands at the column's west edge 1.2 um above
them, also mirrored. Soft blockages of 1.62 um (replay) and 3.24 um
(tracker) along each RAM's pin edge keep room for the hold buffers.

RTL freeze
~~~~~~~~~~

The RTL was frozen after the area rework recorded in
``runs/trial_synthesis.rst``. Its scan netlist holds 18,941 um2 of standard
cells and 10,112 um2 of macros, so 56% starting utilization at 2:1 gives:

======== =================== ============
Outline  Width x height (um) Area (um2)
======== =================== ============
Die      326.160 x 165.510   53,983
Core     321.840 x 161.190   51,877
======== =================== ============

``flow/outline.txt`` holds these figures and ``scripts/check_outline.tcl``
holds the database to them. After freeze every RTL change needs a reason
from a report, a review finding or a failing test. The plan's first guess
was a 268 x 134 um core; the design came out at 121,571 logic cells against
the planned 50,000, for the reasons in the trial synthesis record.

Timing budgets
--------------

=========================================== ================================
Path                                        Budget at SS, 943 ps
=========================================== ================================
Replay read: RAM clock-to-output 218 ps     about 510 ps
(240 with the 10% derate), bus select 60,
up to 220 um of wire 150, setup and
uncertainty 60
Second first beat: as the replay read,      about 530 ps
with the three-bus select and the OR with
T4's beat in front of the ``adp_tx``
register instead of the T3 select
Replay address: registered fault and rewind about 250 ps
pointer to the RAM address pins, 50 ps
setup, within the column
Credit stop: fault register at the south    about 450 ps
edge, OR of six, stop bit and credit
register at the north edge, up to 400 um
Adapter port: 330 ps outside                about 560 ps inside
Fabric port: 470 ps outside                 about 420 ps inside
Register port: 4.0 ns outside of 10 ns      6 ns inside
=========================================== ================================

The F0 grant of each target runs from the registered faults through the
target rule, the moving channels and a lowest-channel pick into the grant
and select registers of the south band. The second first beat adds a
second lowest-channel pick behind the first and a six-input AND beside it.
The slack of this path, and that of the path from the spare buses into the
``adp_tx`` register, will come from the next layout pass. Neither is
measured yet.

Setup uncertainty is 3% of the period (28.3 ps) and hold uncertainty 8 ps.
On-chip variation is 5% on cells and nets. SLVT cells may be at most 35% of
the total.

Size
----

``TRACK_DEPTH`` is set within 64 to 128 from the trial synthesis, to come
nearest the planned 50,000 cells without padding the design or cutting its
function. The counts and the setting are in ``runs/``.
