Link failover unit: interface
==============================

The link failover unit (``lfu``) sits between six fabric channels on the
north edge and six die-to-die adapter modules on the south edge. In normal
operation fabric channel *c* is carried by adapter module *c*, one 128-bit
beat per cycle each way. The unit numbers every beat it sends, keeps a copy
of each beat until the remote adapter acknowledges it, and tracks every
request that the fabric sends until its response returns. When a module
faults, the channels it carried move to healthy modules, their
unacknowledged beats are replayed there, and requests whose fate is unknown
are answered with poisoned responses.

This document gives everything that can be seen at the ports and registers.
A testbench that follows it needs no other source. Where two events can meet
on one resource, the outcome is given, or the text says that the order is
free.

Parameters
----------

=============== ======= ==================================================
Name            Value   Meaning
=============== ======= ==================================================
``CHANNELS``    6       fabric channels, equal to adapter modules
``FLIT_BEATS``  16      beats in one flit
``WINDOW``      256     beats that one module may have sent and not had
                        acknowledged, over every channel it carries
``BANK_BEATS``  256     beats that one channel keeps for replay
``TRACK_DEPTH`` 64      tracker entries per channel (legal range 64 to 128;
                        the value is set from the trial synthesis, see
                        the specification)
``FAB_CREDITS`` 6       ``fab_in`` credits that each channel grants after
                        reset
``RX_CREDITS``  4       ``adp_rx`` credits that each module grants after
                        reset
=============== ======= ==================================================

Ports
-----

Channel or module *m* owns bits ``[128*m +: 128]`` of each data bus, bits
``[8*m +: 8]`` of ``adp_ack_seq`` and bit *m* of each control vector. Every
output is driven from a register. Every input except the clocks and resets is
sampled on the rising edge of its clock: a value valid on an input in cycle
*n* is sampled at the rising edge that ends cycle *n*. A credit may be used
from the cycle in which it is valid on the port.

=================== ==== ===== ========= ===========================================
Port                Dir  Width Clock     Meaning
=================== ==== ===== ========= ===========================================
``core_clk``        in   1               core clock, 943 ps
``reg_clk``         in   1               register clock, 10 ns, asynchronous to
                                         ``core_clk``
``core_rst_n``      in   1     async     core reset, active low
``reg_rst_n``       in   1     async     register port reset, active low
``fab_in_valid``    in   6     core      a beat from the fabric toward the link
``fab_in_data``     in   768   core      the beat
``fab_in_credit``   out  6     core      one ``fab_in`` credit returned to the
                                         fabric
``fab_out_valid``   out  6     core      a beat toward the fabric
``fab_out_data``    out  768   core      the beat
``fab_out_credit``  in   6     core      one ``fab_out`` credit from the fabric
``adp_tx_valid``    out  6     core      a beat to adapter module *m*
``adp_tx_data``     out  768   core      the beat
``adp_tx_credit``   in   6     core      one ``adp_tx`` credit from the adapter
``adp_rx_valid``    in   6     core      a beat from adapter module *m*
``adp_rx_data``     in   768   core      the beat
``adp_rx_credit``   out  6     core      one ``adp_rx`` credit to the adapter
``adp_ack_valid``   in   6     core      the acknowledged sequence of module *m*
                                         advances
``adp_ack_seq``     in   48    core      sequence number of the newest beat that
                                         the remote adapter of module *m* holds
``adp_link_up``     in   6     core      module *m* is trained and healthy
``reg_req``         in   1     reg       register request
``reg_write``       in   1     reg       1 for a write
``reg_addr``        in   12    reg       byte address, bits [1:0] ignored
``reg_wdata``       in   32    reg       write data
``reg_ack``         out  1     reg       register acknowledge
``reg_rdata``       out  32    reg       read data, valid while ``reg_ack`` is high
``sts_irq``         out  1     reg       an enabled interrupt is pending
``sts_degraded``    out  1     reg       at least one module is faulted
``scan_en``         in   1     core      scan shift enable
``scan_mode``       in   1     core      scan test mode
``scan_in``         in   16    core      scan chain inputs
``scan_out``        out  16    core      scan chain outputs
=================== ==== ===== ========= ===========================================

``scan_en`` and ``scan_mode`` are held low in functional operation. In the
RTL the scan outputs are tied low; the chains are inserted in the layout
flow.

Beat format
-----------

Every beat on every data bus has the same layout. The fabric sends one
message in each beat, or a null beat. The upper 32 bits are the link area,
which the fabric leaves at zero on ``fab_in``, the unit writes on ``adp_tx``,
reads on ``adp_rx`` and clears again on ``fab_out``. Beats are therefore
equal at the sending die's ``fab_in`` and the receiving die's ``fab_out``,
except for the tracker field that the sending unit writes into requests.

========== ======= ==========================================================
Bits       Field   Meaning
========== ======= ==========================================================
[127:125]  origin  fabric channel that sent the beat
[124:117]  seq     sequence number of the beat on the carrying module
[116:112]  flit    flit number, counted per origin channel, modulo 32
[111:108]  index   beat index within the flit, 0 to 15
[107:96]   crc     CRC-12 over the flit, in beat 15 only, zero in the others
[95:94]    kind    0 null, 1 request, 2 response, 3 data
[93:0]             message, by kind
========== ======= ==========================================================

Request and response messages:

========== ================================== ===================================
Bits       Request (kind 1)                   Response (kind 2)
========== ================================== ===================================
[93:86]    tag                                tag of the request
[85:82]    source                             source of the request
[81:78]    opcode                             status, 4'hF for a poisoned response
[77:30]    address                            data; the request address if poisoned
[29:16]    tracker field, written by the unit tracker field of the request, copied
                                              by the responder
[15:0]     payload                            payload; [15:12] is the request
                                              opcode if poisoned, [11:0] zero
========== ================================== ===================================

The tracker field is ``{index[6:0], lap[2:0], generation[3:0]}`` of the
tracker entry that the request took. The fabric leaves it at zero on
``fab_in``. Responses on ``fab_in`` and data and null beats pass the unit with
their message bits unchanged.

A flit is sixteen consecutive beats of one origin channel, whatever their
kind, counted from reset. The flit is the link's unit of numbering, CRC,
retirement and replay. The fabric does not see flits: at ``fab_out`` each
beat stands alone, so a fault can remove beats from the middle of a flit
without breaking a message.

CRC
---

The CRC of a flit covers, for each of its beats in index order, the 108-bit
word ``{beat[127:125], beat[116:108], beat[95:0]}``, most significant bit
first. The generator is x^12 + x^11 + x^3 + x^2 + x + 1 (0x80F), the register
starts at 12'hFFF, and there is no reflection and no final inversion. The
result stands in ``crc`` of beat 15. The sequence number is left out because
the carrying module writes it last; a replay on another module therefore
regenerates the CRC from the bank's copy and the new carrier's stamp.

Transmit direction
------------------

Credits
~~~~~~~

``fab_in``: after reset each channel returns ``FAB_CREDITS`` credits, one per
cycle, on ``fab_in_credit``. The fabric may send one beat for each credit it
holds. A credit is returned whenever a beat leaves the channel's send queue,
unless credit issue is stopped (see failover). A beat sent without a credit
is a protocol error and its fate is undefined.

``adp_tx``: the unit holds no credits after reset. Each cycle with
``adp_tx_credit[m]`` high gives module *m* one credit (at most 31 outstanding).
The unit sends a beat on module *m* only while it holds a credit for it and
fewer than ``WINDOW`` beats sent on *m* are unacknowledged.

Forward path
~~~~~~~~~~~~

A beat that enters on ``fab_in`` of channel *c* leaves on ``adp_tx`` of the
module that carries *c*. With the send queue empty and an adapter credit
held, it leaves exactly four cycles after the cycle in which it was valid on
``fab_in`` (forward latency 4; the specification's bound is 5). Beats of one
channel leave in the order they entered.

On the way the unit

* writes ``origin`` (*c*), ``flit`` and ``index``, counted per channel from
  reset: beat *k* of the channel has flit (k / 16) mod 32 and index k mod 16;
* writes ``seq``, counted per module from 0 after reset (or after a re-arm),
  one per beat sent on that module, modulo 256;
* writes ``crc`` into beat 15 of each flit;
* allocates a tracker entry for each request and writes its tracker field.

Each channel's bank holds sixteen flits. A beat waits in the send queue while
the bank slot of its flit still holds an older flit that has not retired, so
a channel whose sixteen flits all await acknowledgement stops taking beats
until one retires (and the fabric, whose credits are against queue slots,
stops with it).

Tracker allocation
~~~~~~~~~~~~~~~~~~

Each channel has ``TRACK_DEPTH`` entries. After reset the first request
takes entry 0 with lap 0 and generation 0. Each later request takes the next
free entry after the one taken last, in index order, wrapping at the end; the
lap count of the entry is the number of times allocation has wrapped, modulo 8.
Request order within a channel is allocation order. The fabric's request
sources must keep at most ``TRACK_DEPTH`` requests outstanding per channel
(end-to-end rule); a request is outstanding from its ``fab_in`` beat to the
``fab_out`` beat of its response or poisoned response. Allocation waits,
holding the channel's beats in the send queue, only when it would wrap into
a lap whose number a live entry still holds, which needs a request
outstanding for seven wraps.

Acknowledgement and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``adp_ack_seq[m]`` names the newest beat of module *m* that the remote adapter
holds, and the acknowledgement is cumulative. ``adp_ack_valid[m]`` is asserted
only when that number advances (interface rule), so a step of zero means all
256 beats. An acknowledgement that names a beat not yet sent on *m* (outside
the window of sent, unacknowledged beats) is dropped, counted in
``ACK_DROP[m]`` and sets interrupt bit 2. Acknowledgements of a faulted module
are ignored, from the one valid on the port in F0-3 on: the flits they
would have retired are replayed, and their requests stay *sent* until the
orphan marking of the fault takes them (see Orphans and poison).

A channel frees bank space only in whole flits: a flit retires when its beat
15 has been acknowledged on the module that last sent it. An
acknowledgement that covers several flits retires them one per cycle, oldest
first. A retired flit is never replayed. Requests of a retired flit whose
beats have left the send queue move from *sent* to *acknowledged*. A request
of the flit sixteen later, which takes the same bank slot and waits for it
in the send queue, stays *sent*.

Receive direction
-----------------

Each module grants ``RX_CREDITS`` credits on ``adp_rx_credit`` after reset, one
per cycle, and one more each time a beat leaves its receive queue. The
adapter may send one beat for each credit it holds. A faulted module
grants no ``adp_rx_credit`` from F3 on.

A beat received on any module is delivered on ``fab_out`` of its ``origin``
channel with the link area cleared. With a ``fab_out`` credit held and
nothing else waiting, it is valid on ``fab_out`` four cycles after the cycle
in which it was valid on ``adp_rx`` (counted as the forward latency is),
except where a fault holds the channel's received beats (see Orphans and
poison). A beat whose origin arrived on another module crosses a receive bus
and takes four or five cycles, depending on the bus grant. Beats of one
origin that arrive on one module are delivered in arrival order.

The unit keeps, for each origin, a duplicate filter: the (flit, index) of
the last beat that was ahead of it, flit 31 index 15 after reset. A beat is
ahead of it when its flit number is 1 to 16 ahead modulo 32, or equal with
a higher index. A replay reaches back at most 15 flits, since a bank holds
sixteen, so a beat 16 flits ahead is never a duplicate. A beat that is not
ahead is a duplicate from a replay: it is dropped and counted in
``DUP[origin]``. A beat ahead of it is delivered even if beats in between
are missing (they were lost in a faulted adapter). Every beat that is ahead
moves the filter, a stale response included.

Where beats of one origin wait on two modules, those that a module holds
from its fault on go first until they have left, after a re-arm too, so
that nothing that reached the unit before a fault is lost to the replay that
follows it. Between two such modules the one that faulted first goes first.
For two modules that faulted in one cycle, and between two healthy modules,
the order is free.

The CRC of each flit is checked per module and origin; a mismatch counts in
``CRC_ERR[m]`` and sets interrupt bit 3. The beats are delivered all the
same.

A response beat retires the tracker entry of channel ``origin`` that its
tracker field names, if that entry is *sent*, *acknowledged* or *orphan* and
its lap and generation match; the response is then delivered. Otherwise the
response is stale: it is dropped, counted in ``STALE[origin]`` and sets
interrupt bit 4. It moves the filter all the same, so a later copy of it
counts in ``DUP``. The filter is
applied first, so a duplicate response counts in ``DUP`` only. Requests,
data and null beats are delivered without a check; a null beat uses a
``fab_out`` credit like any other.

Interface rules for the adapters:

* An adapter holds at most 48 beats that it has acknowledged and not yet
  delivered.
* An adapter acknowledges no beat that it receives after it has dropped
  ``adp_link_up``. Such a beat is then replayed by the far unit, whose own
  adapter sees the same link fail.
* Between two beats of one origin that the unit delivers, the adapters lose
  at most 255 beats of that origin.

Beats that a failing adapter loses are never replayed, and the next beat of
the origin that arrives is one flit further ahead than the whole flits lost.
The last rule keeps that beat inside the filter's window of 16 flits. A run
of *k* faults that each lose *q* flits of one origin, with no beat of the
origin delivered in between, therefore needs *kq* of at most 15. With the
48-beat bound that is five faults in a row. Without re-arms, a sixth fault
leaves no healthy module, so the rule can only be broken after a re-arm, and
the system must then keep a sixth fault of such a run from losing beats of
that origin.

``fab_out`` carries a beat only while the unit holds a credit from
``fab_out_credit`` (no credits after reset, at most 31 outstanding). Poisoned
responses have priority over received beats on the same channel.

Faults and failover
-------------------

Module health
~~~~~~~~~~~~~

Each module is *untrained*, *healthy* or *faulted*. After reset every module
is untrained, and the first high sample of ``adp_link_up[m]`` makes it
healthy, so links that train after reset raise no fault. A low sample of a
healthy module registers a fault in the next cycle, called F0 below.
Nothing is sent on ``adp_tx`` of a faulted module from F2 on. No beat leaves
a send queue in F0, so a fault can leave one empty cycle (F2) on the
``adp_tx`` of a healthy module whose beat for F0 came from a send queue.
Beats of replays already running are sent in F0 as in any other cycle. A
faulted module stays faulted until a re-arm (register ``REARM``), which makes
it untrained again with its sequence and window reset. A channel stays on
the module that carries it at the re-arm. A re-arm also restarts the
module's credits as after reset, since the adapter retrains its link: the
unit drops the ``adp_tx`` credits it held for the module and waits for new
ones, and, once the module's receive queue is empty, grants ``RX_CREDITS``
afresh on ``adp_rx_credit``, one per cycle.

Credit stop
~~~~~~~~~~~

In cycle F1 and the seven cycles after it (F1 to F8), ``fab_in_credit`` is low
on all six channels. A further fault in that time starts the eight cycles
again. With no healthy module left, the credits stay stopped until reset.
Credits withheld in the stop are returned after it.

Targets
~~~~~~~

All faults registered in one cycle are taken together. Let the faulted
modules of that cycle be ``f0 < f1 < ...`` and the healthy modules after it be
``h0 < h1 < ... < h(H-1)``. Module ``fk`` gets target ``h(k mod H)``. Every
channel carried by ``fk`` (its own and any that it took over, a replay in
progress included) moves to that target.

Replay
~~~~~~

A channel that moves is rewound to beat 0 of its oldest flit that has not
retired and sends again, on its new carrier, every beat from there to the
newest beat it has taken from the fabric. A channel none of whose beats
since its rewind point has been on ``adp_tx`` has no replay: its beats are
new beats. Replayed beats keep origin, flit, index and message, and get the
new carrier's ``seq`` and a regenerated ``crc``. After its replay a channel
sends its new beats on the same carrier.

On a module that carries several channels, the order between channels is
free, with these exceptions:

* Beats of one channel keep their order.
* The first beat of a replay goes ahead of every other beat whenever its
  spare bus is free for it. First beats go in the order of their F0, oldest
  first, and in channel order within one F0. A first beat is not granted in
  an F0 in which its bus partner (channel *c* xor 1) moves. Where six first
  beats wait on one module, the one that leaves in F2 goes ahead of this order,
  and the other five keep it (below).
* A module with a first beat waiting sends a beat in every cycle in which it
  holds an adapter credit and window room and a channel whose spare bus is
  free.
* A channel with a beat ready is never passed over for more than 16 beats of
  other channels.

Each module that becomes a target in F0 can send one first beat in F3, and
the others follow one per cycle from F4. Where both channels of a bus move
in one F0 to two modules, their first beats leave in F4 and F5. Each replay
that starts sends its first beat within seven cycles of its F0 (replay
latency), however the faults are spread over cycles. For a single fault the replay latency is
three, except where the fault moves all six channels onto one module, when
one first beat leaves in F2 (below).

Six first beats can wait on one module only when it carries no other
channel, for example a re-armed module when the other five fault in one
cycle or a few cycles apart. Where none of the six has been granted before
F0 and the module's adapter credits meet the condition below, the module
sends them in F2 to F7, in this order:

* F2: the lowest channel that moves to the module in that F0 on another
  spare bus than the beat of F3 (channels 2\ *b* and 2\ *b* + 1 share bus
  *b*);
* F3: the lowest channel that moves to the module in that F0;
* F4 to F7: the other four, in the order of their F0 and then by channel.

A first beat that waits from an earlier F0 and whose bus partner moves in
this F0 leaves after the beat of F3 (its one-cycle wait). For example,
channels 2 and 3 move to modules 0 and 1, and in the next cycle channels
0, 1, 3, 4 and 5 move to module 0: the order on module 0 is then 3, 0, 2,
1, 4 and 5. Where one of the six was granted in F0-1, it leaves in F2 and
the other five follow from F3 in the order above.

The bound of seven cycles for six first beats holds only where the
module's adapter credits allow it. Let *G*\ (*t*) count the cycles up to
*t* in which ``adp_tx_credit[m]`` was high since the last reset or re-arm,
and *S* the beats sent on ``adp_tx[m]`` before F0. The module sends all six
by F0+7 if fewer than 254 of the beats sent on *m* are left uncovered by
the acknowledgements valid on the port up to F0-4, and:

====== =====================
Cycle  *G*\ (cycle) - *S*
====== =====================
F0-2   at least 3
F0+1   at least 4
F0+2   at least 5
F0+3   at least 6
====== =====================

A credit of F0-1 or F0 counts only toward the later rows. An adapter that
has returned three credits beyond the beats sent by F0-2 and asserts
``adp_tx_credit[m]`` in every cycle from F0-1 meets the condition. With
fewer than three by F0-2 no beat leaves in F2: the beat of F3 is the same
as above and the other five follow in F4 to F8 in the order of their F0
and then by channel. With three and the fourth
only at F0+2 the beats of F2 and F3 leave as above and the other four in F4
and F6 to F8. Both outcomes assume a credit in every cycle from the first
one after F0-2. An adapter that restarts its credits one per cycle after
training has three by F0-2 only where its first credit came at F0-4 or
earlier.

Beats of different channels may interleave inside flits: each beat names
its origin, flit and index, the CRC is kept per origin, and retirement
needs only the sequence number of each flit's beat 15.

Orphans and poison
~~~~~~~~~~~~~~~~~~

A request whose beat has reached the remote side may have been delivered
there while its response, or the acknowledgement of its flit, was lost in a
failing adapter. Its fate is unknown, and a replay cannot settle it, because
the remote filter drops a replayed copy of a request it has already
delivered. Such requests are therefore answered with poisoned responses.

At a fault the marking takes every channel. The two units of a link can
register the same faults in different cycles, and then carry one channel's
requests and responses on different modules, so no rule on the local
carriers can tell which channels lost a response. In each channel the
marking makes an *orphan* of every entry that is

* *acknowledged*, or
* *sent*, with its request beat already out of the send queue before F0.

The second group is exactly the requests whose beat was valid on ``adp_tx``
of some module in F1 or earlier, together with at most one request beat per
faulted module that the fault stopped in F0 (it would have been valid on
``adp_tx`` of that module in F1). For that one beat the outcome is free: its
request may be poisoned, or stay *sent* and be answered by its response.
*Sent* entries whose request beat was still in the send queue at F0 stay
*sent*. Each entry is poisoned at most once per fault.

The marking chooses, per request, how it is answered: an orphan by its
poisoned response unless its own response comes first, any other entry by
its response. Whether the request beat is sent again is a separate matter.
A channel that moves replays every unretired flit, orphans' requests
included, and a channel that stays sends nothing again. Either way a remote
unit that delivers a request for the first time answers it, and that
response either retires the orphan or arrives after the poisoned response
and is stale. A response that retires an entry in the cycle of the marking
(F1) wins, and the entry is freed and not poisoned.

Each channel with orphans sends one poisoned response per cycle on its
``fab_out`` while it holds a ``fab_out`` credit, in request order, so
poisoned responses keep request order per source among themselves. Their
order against responses that arrive on ``adp_rx`` is free, as is the order of
those responses among themselves, since the remote fabric answers requests
in any order. The marking is done in F1, the first poisoned response leaves
within 24 cycles of F0, and once it has started the burst runs without a gap
while credits last, however responses arrive. Where a later fault comes
while a burst runs, its orphans follow without a gap if the burst still
sends poisoned responses up to F3 of that fault; otherwise they start a
burst of their own. The rate is a minimum, so it holds for any number of
orphans.

To keep the burst whole, a channel takes no beat from the receive queues in
F1 and F2 of every fault, nor after that while it has orphans. Only beats
already on their way to ``fab_out`` at F1 are delivered in that time (by
F3), so from F4 to the last poisoned response of a channel its ``fab_out``
carries poisoned responses only. The waiting beats, and beats of other
origins behind them in the same module's queue, follow after the burst.

A poisoned response is a response beat with status 4'hF, the entry's tag,
source and tracker field, the request address in [77:30] and its opcode in
[15:12]. The entry is freed when its poisoned response leaves, and its
generation advances, so a late response for it is stale. A response that
reaches an orphan before its poisoned response leaves retires it instead:
exactly one of the two reaches the fabric. A response that is still in a
receive queue when the poisoned response leaves is then stale.

With no healthy module left, every request that the unit has taken and not
answered becomes an orphan, those waiting in a send queue and those taken
later on a credit that the fabric still held included; nothing more is sent
on ``adp_tx``.

Generation limit
~~~~~~~~~~~~~~~~

The generation has 4 bits, so a late response is told apart from a newer
request on the same entry only while the entry has been poisoned at most 15
times from the poisoning of the response's own request up to the response's
arrival on ``adp_rx`` (that poisoning included). Sixteen poisonings bring the
generation back to the response's value, and the response may then retire a
newer request. A late response after 15 poisonings of its entry must be
stale.

System rule: at most three re-arms may fall within the longest response
time, which is the longest time from a request's beat on ``fab_in`` to its
response's beat on ``adp_rx`` of the same unit. Each poisoning of an entry
needs a fault registered after the entry was taken, or, with no healthy
module left, a request that takes the entry then (from a send queue or on
a held credit). With six modules healthy at
the most and each re-arm adding one, a span of the longest response time
holds at most 6 + *r* faults for *r* re-arms, and at most ``FAB_CREDITS``
requests per channel take an entry after the last module faults, so an entry is
poisoned at most 12 + *r* times. Three re-arms keep this at 15.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The initiator raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the unit
raises ``reg_ack`` (with ``reg_rdata`` for a read) once the access is done in
the core domain, the initiator drops ``reg_req``, and the unit drops
``reg_ack``. An access takes about six ``reg_clk`` cycles. Addresses not
listed read zero and ignore writes, and are acknowledged all the same.

======= =============== ==== ==============================================
Address Name            Type Fields
======= =============== ==== ==============================================
0x000   ``ID``          RO   32'h4C46_5501
0x004   ``CONFIG``      RO   [7:0] ``TRACK_DEPTH``, [11:8] ``CHANNELS``
0x008   ``STATUS``      RO   [5:0] healthy, [13:8] faulted, [24] no healthy
                             module left, [25] credit stop active
0x00C   ``CARRIER``     RO   [3c+2:3c] the module that carries channel *c*
0x010   ``IRQ_STATUS``  W1C  [0] fault, [1] no healthy module left,
                             [2] acknowledgement dropped, [3] CRC error,
                             [4] stale response
0x014   ``IRQ_ENABLE``  RW   [4:0], 0 after core reset
0x018   ``REARM``       WO   [5:0] re-arm faulted module *m*; reads zero
0x020   ``ACK_DROP[m]`` RO   at 0x020 + 4m, [15:0]
0x040   ``STALE[c]``    RO   at 0x040 + 4c, [15:0]
0x060   ``DUP[c]``      RO   at 0x060 + 4c, [15:0]
0x080   ``CRC_ERR[m]``  RO   at 0x080 + 4m, [15:0]
0x0A0   ``POISON[c]``   RO   at 0x0A0 + 4c, [15:0]
======= =============== ==== ==============================================

Counters saturate at 16'hFFFF. The counters, ``IRQ_STATUS`` and
``IRQ_ENABLE`` are core state and clear only at core reset. A write to
``IRQ_STATUS`` that meets a new event on the same bit in the same cycle
leaves the bit set. ``sts_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` and
``sts_degraded`` is ``|faulted``, both passed to ``reg_clk`` through
two-flop synchronizers, so they follow the core state by two to three
``reg_clk`` cycles. Events reach the counters and interrupt bits two core
cycles after they happen. Interrupt bit 1 is set when the last healthy
module faults. ``reg_rdata`` is zero on a write acknowledge and whenever
``reg_ack`` is low.

Resets
------

Both resets are asynchronous at the port and pass a two-flop synchronizer in
their own domain; every other flop is reset synchronously from it. The
minimum length of a reset pulse is four cycles of its own clock.

The reset takes effect at the third rising edge of its clock after the port
falls, when the synchronizer passes it on, and ends two edges after the port
rises. From then until the end, all core outputs are low: no credit is
granted, so no transfer can be accepted, and ``adp_ack_valid`` is ignored.
Inputs valid in the cycle that begins at the second edge after the port
rises are the first that the unit takes. All beats, tracker entries,
counters, module states and the credit stop are cleared. A core reset alone
leaves the register port side running. An access that reaches the core
during a core reset, or in the 32 ``core_clk`` cycles after it, waits until
those cycles are over; a write then takes effect and a read returns the
reset state. A write that was done just before a core reset, but not yet
acknowledged, is done again after it, and a read whose core reset starts within three ``reg_clk`` cycles
before ``reg_ack`` may return either the value before the reset or the reset
state (the order is free). ``reg_ack`` can still rise in the first two
``reg_clk`` cycles of a core reset, for an access that the core did before
it, because the acknowledge was already in the synchronizer. A write
acknowledged before ``core_rst_n`` falls is undone by the reset, and one
acknowledged one ``core_clk`` cycle or more after the fall is done again
after it. In between, either may happen.

A register reset takes effect and ends in the same way in ``reg_clk``
cycles. From then until two cycles after it ends, ``reg_ack``, ``reg_rdata``,
``sts_irq`` and ``sts_degraded`` are low and no request is taken. A register
reset alone leaves the core running. The requester must drop ``reg_req``
during a register reset; a request still high when the reset ends is taken
as a new access. A write whose request had reached the core domain before
the reset is done exactly once; otherwise it is not done.

At power-up the register reset must be asserted before the core reset is
released. Until the register reset has reached ``core_clk``, the core side
of the handshake holds its power-up state and could perform an access that
nobody made; the 32 cycles after the core reset cover that path. The first
request after either reset ends is accepted normally.
