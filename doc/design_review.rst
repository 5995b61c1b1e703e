Design review
=============

The plan was reviewed twice against the requirements, from the plan alone,
by working concrete cases through it, and the specification change for the
orphan rule was reviewed a third time in the same way. The documents of the
six-replay change were reviewed once more (below). The table keeps every
finding in the specification's terms, with its fix and the test or run that
covers it. Severity is *serious* where data is lost or corrupted, a request
hangs, or a specification bound is missed, and *minor* otherwise.

First review
------------

=== ============================================ ======== ================================================ =====================================
#   Failing case                                 Severity Fix                                              Covered by
=== ============================================ ======== ================================================ =====================================
1   A channel at full rate whose adapter         serious  A six-beat send queue in flops per channel;      bench ``test=gaps``;
    withholds credit for two cycles needs a               fabric credits only against free queue slots;    ``test=failover``
    write and a read of its single-port bank              the bank is written as beats leave the queue
    every later cycle, and falls to half rate.            and read only for a replay.
2   Tracker space gating credits deadlocks two   serious  Tracker space never gates credits; the fabric's  ``model/link_messages.m``;
    dies that each hold ``TRACK_DEPTH``                   sources keep at most ``TRACK_DEPTH`` requests    bench ``test=tracker``
    requests on one channel.                              outstanding per channel (interface rule).
3   Strict circular allocation stalls behind     serious  Next free entry after the last one taken, with   ``model/tracker_pipeline.m``;
    one slow request with most entries free.              a 3-bit lap; request order is (lap, index).      bench ``test=tracker``
4   An 8-bit acknowledgement is ambiguous at     serious  At most 256 beats in flight per module over      bench ``test=gaps``
    256 beats, and a shared module can exceed             every origin; ``adp_ack_valid`` only on an
    256.                                                  advance; out-of-window acknowledgements are
                                                          dropped and counted.
5   A replayed flit whose acknowledgement was    serious  Flit number and beat index in the link area;     ``model/link_messages.m``;
    lost in the fault is delivered twice.                 the receiving side drops beats that are not      bench ``test=ack_loss``
                                                          ahead of the last one delivered for the origin.
6   A fault on the module that carries a         serious  Failover per module: every channel the faulted   bench ``test=multi_fault``
    remapped channel loses that channel.                  module carries, a running replay included, is
                                                          rewound and moved.
7   Five simultaneous faults onto one survivor   serious  Three-cycle replay pipeline (bank address from   bench ``test=multi_fault``
    start the fifth replay at cycle 9.                    the registered fault and a registered rewind
                                                          pointer); first beats interleave, so five
                                                          replays start at F3 to F7.
8   The credit stop took two cycles when         serious  A stop bit beside each ``fab_in_credit``         every fault run (``credit_stop_cycles``)
    decoded from the sequencer's state.                   register, set from the OR of the six
                                                          registered faults.
9   The cell total was 61,500, not 54,000, and   serious  Corrected estimates; ``TRACK_DEPTH`` set from    ``runs/`` trial synthesis record
    hold buffers at the RAM inputs add more.              the trial synthesis; outline from the measured
                                                          scan netlist.
10  The south band was 70% full before growth.   serious  Band grown to 22 um; spare-bus selects moved     first placement's density map
                                                          into the RAM-band channels.
11  A full 6 x 6 crossbar needs 768 wires over   serious  Three shared 128-bit buses each way, since at    global route congestion
    656 M6 tracks above the RAMs.                         most three transfers are live.
12  Every power-up ended in the all-faulted      minor    Fault detection armed by the first high          bench ``test=multi_fault``, ``test=failover``
    state while links train.                              sample; a re-arm command for repaired modules.
13  A 1-bit generation can accept a late         minor    Wider generation (4 bits, see case 4 of the      ``model/link_messages.m``;
    response.                                             second review).                                  bench ``test=ack_loss``
=== ============================================ ======== ================================================ =====================================

Second review
-------------

=== ============================================ ======== ================================================ =====================================
#   Failing case                                 Severity Fix                                              Covered by
=== ============================================ ======== ================================================ =====================================
1   After a partial acknowledgement of flit 0,   serious  Bank space is freed only in whole flits: a flit  bench ``test=gaps``
    the first beats of flit 16 overwrite its              retires when its beat 15 is acknowledged.
    bank slots, and the replay sends them as
    flit 0 with a fresh CRC.
2   A fault in the middle of a received flit     serious  Beat index in the link area; the filter works    bench ``test=ack_loss``
    duplicates or truncates it at the fabric.             per beat, delivers any beat ahead of the last
                                                          one delivered, and the fabric sees single-beat
                                                          messages, not flits.
3   Received beats have nowhere to wait when     serious  A four-beat receive queue per module with        bench ``test=tracker``, ``test=directed``
    their fabric channel is busy with poison              credits against free slots. A beat waits in
    or has no credit.                                     its module's queue, so one channel's stall
                                                          can hold another channel's beats on the same
                                                          module after a remap (listed below).
4   Poisoned entries held out of allocation      serious  An entry is freed when its poisoned response     ``model/link_messages.m``;
    deadlock a channel whose whole tracker is             leaves; the generation is 4 bits and advances    bench ``test=tracker``, ``test=directed``
    poisoned.                                             then, so late responses are stale.
5   A replayed request is dropped as a           serious  Not fixed (listed below).                        ``model/link_messages.m``
    duplicate after its only response was
    lost in a second adapter.
6   The sent log needs more than 18 runs after   serious  No sent log: each channel keeps the sequence     bench ``test=multi_fault``
    several replays start on one module.                  number of each flit's last beat, and an
                                                          acknowledgement retires flits by it.
=== ============================================ ======== ================================================ =====================================

Third review
------------

The third review took the specification change that orphans departed sent
requests, with the re-arm rule for the generation and the six-replay case.

=== ============================================ ======== ================================================ =====================================
#   Failing case                                 Severity Fix                                              Covered by
=== ============================================ ======== ================================================ =====================================
1   Five faults in a row that each lose 48       serious  Window of 1 to 16 flits ahead, safe because a    ``model/link_messages.m``
    acknowledged beats of one origin put its              replay reaches back 15 flits at most. Interface  (``hazard-window``); bench
    next beat 16 flits ahead, outside the                 rule: at most 255 beats of one origin lost       ``test=ack_loss`` (window case at
    window of 1 to 15, and the requests in                between two of its delivered beats, so *k*       16 flits)
    that beat hang.                                       faults in a row losing *q* flits each need
                                                          *kq* <= 15.
2   Modules 4 and 5 fault (channel 4 to module   serious  Running replays take beats in F0, every healthy  bench ``test=multi_fault``,
    0), then module 0 at cycle *n*, 2 at *n* + 1          egress grants in F0, each target sends one first ``test=directed``
    and 3 at *n* + 2. Takes stop in every F0              beat at F3, and first beats go oldest F0 first.
    and first beats go in channel order, so               Any five replays on one module meet F0+7.
    channel 4's first beat leaves at *n* + 8.
3   Modules 0 and 1 fault together, are          serious  Transmit: no design change, since each spare     bench ``test=multi_fault``
    re-armed, then 4 and 5 fault together:                bus belongs to a channel pair and every moved
    four modules carry moved channels, one                channel has one; the specification is corrected.
    more than the three spare buses.                      Receive: not fixed (listed below).
4   The two ends register one set of faults in   serious  Every channel is marked at every fault, still    ``model/link_messages.m``
    different cycles and carry channel 2 on               one poisoning per entry per fault. Interface     (every run); bench ``test=directed``
    different modules, so a lost response is              rule: an adapter acknowledges no beat after
    in a channel that the marking skips. An               it drops ``adp_link_up``.
    adapter also acknowledged a response after
    dropping ``adp_link_up``. Either request
    hangs.
5   A source's later request is answered before  serious  None in the design: the remote fabric answers    (listed below)
    the poisoned response of its earlier one,             in any order. The interface now says that
    against request order per source.                     poisoned responses keep request order among
                                                          themselves and that the rest is free.
6   Retirement by flit slot acknowledges         minor    A retirement takes only departed *sent* entries. bench ``test=tracker``
    requests of the flit sixteen later that
    wait in the send queue, and a fault then
    poisons them.
7   A response that retires an entry in F1, the  minor    The response wins and the entry is not           bench ``test=tracker`` (response
    cycle of the marking, had no stated                   poisoned, which the tracker already did.         offered F0-3 to F0+8)
    outcome.
8   Wording: sent entries of channels that do    minor    Reworded. The answer is chosen per request and   specification text
    not move were said to be replayed, the                the replay belongs to the channel, the bank is
    bank to be written in T2, S1 broke S12                written at the take, S12 forbids only faulted
    after reset, and departed orphans are both            carriers, and the departed flag is set by the
    poisoned and replayed.                                take and cleared at allocation.
=== ============================================ ======== ================================================ =====================================

Protocol models
---------------

The Murphi models (``model/README.rst``) were run on the specification
before the tracker and bank RTL. Six of their findings changed the
specification: the duplicate filter's window (1 to 16 flits ahead), an
interface bound of 48 acknowledged, undelivered beats per adapter so that
five faults in a row stay inside that window, poisoning of requests taken
after the last module faults, the rule that a response which reaches an
orphan first wins, the orphan rule for sent requests whose beat has
left, and the step of the orphan walk off a lap that allocation wraps into.
The last was found in the RTL's walk after the pipeline model was brought
to it cycle by cycle, and it is fixed in the RTL. Their counterexamples are
written up in ``tests/cases/model_*.txt``, and all nine are directed cases
in the bench runs ``gaps``, ``ack_loss``, ``tracker`` and ``directed`` (see
``tb/README.rst``).

Open findings worked off
------------------------

Three of the findings left open above were taken up later. The table keeps
them in the same form.

=== ============================================ ======== ================================================ =====================================
#   Failing case                                 Severity Fix                                              Covered by
=== ============================================ ======== ================================================ =====================================
1   A request whose only response is lost in a   serious  At a fault, sent entries whose request beat      ``model/link_messages.m``
    failing adapter while its own flit is                 left the send queue before F0 become orphans     (``messages-chain``,
    unacknowledged is dropped as a duplicate              too, in the same channels as the acknowledged    ``hazard-orphan``);
    when replayed and never answered (second              ones, and those channels include any whose       bench ``test=directed``
    review, case 5).                                      newest received beat came on an earlier
                                                          faulted module. A departed flag per entry,
                                                          marking in F1 without the retirement wait.
2   Six replays onto one survivor after a re-arm serious  Where six first beats wait on one egress and     bench ``test=multi_fault``
    start the sixth first beat at F0+8, one past          none is granted, a second one from another spare (``six_replay_latency_cycles`` 7 over
    the specification's seven.                            bus goes from the bus straight into the          seven six-replay cases; three cases
                                                          ``adp_tx`` register in F1 and leaves in F2, so   short of credit give F0+8, as stated)
                                                          the six leave in F2 to F7 (below). The bound
                                                          holds where the module's adapter credits meet
                                                          the precondition that the interface
                                                          specification gives (Replay).
3   The 4-bit generation aliases after 16        serious  System rule: at most three re-arms within the    ``model/link_messages.m``
    poisonings of one entry, and re-arms make             longest response time, which bounds the          (``hazard-generation``);
    the number of faults unbounded.                       poisonings at 15. The generation stays at 4      bench ``test=tracker``,
                                                          bits, because a wider one would change the       ``test=directed``
                                                          tracker field of the beat format.
=== ============================================ ======== ================================================ =====================================

Six replays waiting on one module sent the sixth first beat at F0+8, one
cycle past the specification's bound of seven. In the plainest case a
re-armed survivor that carries none of the six channels sees the other five
modules fault in one cycle. The fixes of the third review bring every case
of five replays inside the bound, but not six, because one egress sent one
beat per cycle and the first replayed beat left at F3 at the earliest. The
same miss arises from faults one cycle apart: modules 2 and 3 fault
together, their channels go to two targets and neither is in its target's
F0 grant, and then modules 1, 4 and 5 fault, so that all six first beats
wait on the re-armed module 0 with none granted. Three fixes were weighed:

* A re-armed module takes its home channel back. Moving a channel between
  two healthy modules loses beats: the far adapter of the old carrier may
  still hold up to 48 beats that it has acknowledged and not delivered, the
  replay on the home module starts after them, and once a newer replayed
  beat is delivered first (the order between two healthy modules is free)
  the far filter drops them as duplicates. A safe move needs a rule on the
  far side's delivery that the interface does not have. The rule was tried
  in the message model (``make -C model home-back``), and with one re-arm and
  two requests it loses a request that the old carrier's adapter had
  acknowledged, which is then never answered.
* Every replay starts a cycle earlier. That needs the stamp in the cycle of
  the bank read, which already carries the longest path (about 510 ps of
  RAM, bus and wire), and it changes the replay latency of a single fault
  from 3 to 2, which the neighbors would see.
* Only where six first beats wait on one egress, a second first beat goes
  from another spare bus straight into the ``adp_tx`` register in F1.

The third was taken, as the specification describes under "Six first beats
on one egress". The egress counts two takes in F1 for its credits and
window, the sequence number still advances once per cycle because the two
beats enter ``adp_tx`` in F1 and F2, and the grant names both channels, so
both banks advance. The second beat is beat 0 of a flit and has no CRC
field, so the CRC tree stays off its path, and a second CRC unit finds its
CRC state from ``adp_tx`` a cycle later, before the origin's next beat can
reach T4. The path is the replay read with the three-bus select and an OR
in front of the ``adp_tx`` register instead of the T3 select, about 530 ps
of the 943 ps. The second grant needs three adapter credits counted at F0,
and the later grants need the fourth to sixth credits by F0+1 to F0+3.
Without them the sixth first beat still leaves at F0+8. Every case of five
or fewer first beats is unchanged, since the second grant needs six
waiting. In the bench's ``multi_fault`` run the six first beats leave at
F0+2 to F0+7 in the plain case and at most seven cycles after their own F0
in the spread case, where both gave F0+8 before, and every other run's
figures are as they were.

Review of the six-replay change
-------------------------------

The documents changed for the second first beat were reviewed once more
in the same way, from the documents alone. Each finding was then worked
against the RTL, which needed no change.

=== ============================================ ======== ================================================ =====================================
#   Failing case                                 Severity Fix                                              Covered by
=== ============================================ ======== ================================================ =====================================
1   The conditions for the second first beat,    serious  Documents only. A first beat already carried is  bench ``test=multi_fault``: order
    read literally, exclude the spread case that          held back in an F0 in which its bus partner      checked channel by channel in every
    the specification claims for it, since                moves, so channel 2 does not stop the F0 grant.  six-replay case; faults two cycles
    channel 2 waits there as an older first               The specification states the conditions as the   apart at most 7 after each channel's
    beat. By that reading, faults two cycles              RTL checks them and the order of the six (F2 the F0, in both bus outcomes
    apart also give F0+8 (channels 0 and 2 to 5           second channel, F3 the F0 grant, then F0 order).
    on module 2 and channel 1 on module 1;                The interface gives that order and the spread
    modules 0, 1, 2 and 4 fault, module 3 two             case's 3, 0, 2, 1, 4, 5. In the two-cycle case
    cycles later). The interface allowed only             channel 1 either wins bus 0 between the faults
    one beat to leave ahead of F0 order.                  and leaves in F2, or is held back, and the
                                                          second grant sends channel 2 in F2.
2   A re-armed survivor that holds one or two    serious  No RTL change. The interface states the bound's  bench ``test=multi_fault``: three
    adapter credits at F0 makes no second grant,          precondition at the port: three credits beyond   credits, and three with the fourth at
    so the sixth first beat still leaves at               the beats sent by F0-2, the fourth by F0+1, the  F0+1, F0+7; one, two, and three with
    F0+8.                                                 fifth by F0+2 and the sixth by F0+3. The         the fourth at F0+2, F0+8 (not in the
                                                          integration notes list it as a system rule.      figures)
                                                          Cases outside it are checked against F0+8 and
                                                          stay out of the latency figures.
3   A single fault can give a replay latency of  minor    Stated as the exception in the specification and bench ``test=multi_fault`` (F2 to
    2 (modules 1 to 5 fault onto module 0,                the interface. Only this case sends a first beat F7); ``test=failover``
    module 1 is re-armed, module 0 faults                 at F2, so the figure of a single fault elsewhere (``replay_latency_cycles`` 3)
    alone), where the documents say 3.                    stays 3.
4   The specification said that the F0 grant     minor    The specification says that both slacks come     next layout pass (not run yet)
    path has no figure from synthesis yet, and            from the next layout pass and are not measured
    not where its slack and that of the                   yet.
    bus-to-``adp_tx`` path will come from.
=== ============================================ ======== ================================================ =====================================

The review could not check from the documents whether a module grants in
the F0 of its own fault, nor which of two modules gets a spare bus for
first beats of the same F0. The specification now gives both from the RTL:
a faulting module grants and takes nothing in its F0, and such a tie goes
by the bus's alternation, counted from core reset.

Open findings
-------------

Second review, case 3, is fixed for loss and for the poison rate, but a
module that carries two channels after a remap can hold one channel's beats
behind the other's while that one has no fabric credit. This is a
throughput limit in degraded operation, not a deadlock, as long as each
fabric channel returns its credits independently of the others.

Third review, case 3, in the receive direction: three receive buses are
shared by the six receive stages, and a stage keeps its bus while it has a
head to take. After re-arms the far side can send four origins on foreign
modules, and the fourth then waits as long as the three owners have beats.
Under sustained traffic on those three that wait has no bound. A fourth
bus, or a turn limit on ownership, would close it. Neither is done yet,
because the fourth bus needs 128 more wires through the RAM channels and a
turn limit needs its own bound on the receive latency.

Third review, case 5: poisoned responses and responses from the far side
are not ordered against each other per source. Normal responses come back
in the order the remote fabric answers, which is free, so a source cannot
rely on request order of its answers. The receive stage now holds a
channel's received beats from F1 until its orphans are answered, so that
responses cannot break up the poison burst. That puts responses taken after
F0 behind the burst, but a response taken by F0 can still leave ahead of the
poisoned response of an older request, so the order stays free and the
interface says so.
