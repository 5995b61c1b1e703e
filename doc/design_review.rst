Design review
=============

The plan was reviewed twice against the requirements, from the plan alone,
by working concrete cases through it. The table keeps every finding in the
specification's terms, with its fix and the test or run that covers it.
Severity is *serious* where data is lost or corrupted, a request hangs, or
a specification bound is missed, and *minor* otherwise.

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

Protocol models
---------------

The Murphi models (``model/README.rst``) were run on the specification
before the tracker and bank RTL. Five of their findings changed the
specification: the duplicate filter's window (1 to 15 flits ahead), an
interface bound of 48 acknowledged, undelivered beats per adapter so that
five faults in a row stay inside that window, poisoning of requests taken
after the last module faults, the rule that a response which reaches an
orphan first wins, and the orphan rule for sent requests whose beat has
left. Their counterexamples are written up in
``tests/cases/model_*.txt``; seven of the eight are directed cases in the
bench runs ``gaps``, ``ack_loss`` and ``tracker`` (see ``tb/README.rst``).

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
2   Six replays onto one survivor after a        serious  Not fixed (listed below).                        bench ``test=directed``
    re-arm start the sixth first beat at F0+8,
    one past the specification's seven.
3   The 4-bit generation aliases after 16        serious  System rule: at most three re-arms within the    ``model/link_messages.m``
    poisonings of one entry, and re-arms make             longest response time, which bounds the          (``hazard-generation``);
    the number of faults unbounded.                       poisonings at 15. The generation stays at 4      bench ``test=tracker``,
                                                          bits, because a wider one would change the       ``test=directed``
                                                          tracker field of the beat format.
=== ============================================ ======== ================================================ =====================================

Open findings
-------------

Second review, case 3, is fixed for loss and for the poison rate, but a
module that carries two channels after a remap can hold one channel's beats
behind the other's while that one has no fabric credit. This is a
throughput limit in degraded operation, not a deadlock, as long as each
fabric channel returns its credits independently of the others.

After a re-arm, a survivor can carry six channels that all replay at one
fault (its own channel having moved away earlier, and the other five modules
faulting in one cycle). One egress sends one beat per cycle and the first
replayed beat leaves at F3 at the earliest, so the sixth first beat leaves
at F0+8, one cycle past the specification's bound of seven. Three fixes were
weighed and none was taken:

* A re-armed module takes its home channel back. Moving a channel between
  two healthy modules loses beats: the far adapter of the old carrier may
  still hold up to 48 beats that it has acknowledged and not delivered, the
  replay on the home module starts after them, and once a newer replayed
  beat is delivered first (the order between two healthy modules is free)
  the far filter drops them as duplicates. A safe move needs a rule on the
  far side's delivery that the interface does not have.
* Every replay starts a cycle earlier. That needs the stamp in the cycle of
  the bank read, which already carries the longest path (about 510 ps of
  RAM, bus and wire), and it changes the replay latency of a single fault
  from 3 to 2, which the neighbors would see.
* Only when all six channels move, a second first beat goes from another
  spare bus straight into the ``adp_tx`` register in F1. The path (RAM,
  bus, wire and the CRC tree, about 710 ps) fits, but the egress would take
  two beats in one cycle, which its credit, window and sequence counting do
  not allow. It is the candidate if the case has to be closed.
