Home channel back on re-arm, in the message model
=================================================

One of the fixes weighed for six replays on one survivor is that a re-armed
module takes its home channel back, so that the six channels are never all
on one egress at the next burst of faults. The design review rejected it on
an argument about the far adapter of the old carrier. We put the rule into
the message model to see whether that argument holds.

What was modeled
----------------

The message model gained a re-arm, behind the constant ``REARMS`` (0 in
every run of ``make model``). A re-arm fires on a module whose link both
dies have registered as faulted, while neither die is without a healthy
module. It brings the link up and makes the module healthy in both units at
once, with its sequence counter and window reset. Channels stay on their
carriers, as the interface specification says.

With ``HOME_BACK`` set, the re-arm of module *m* also moves channel *m* back
to module *m* in each unit that carries it elsewhere. The channel is rewound
to beat 0 of its oldest unretired flit and replays from there on module *m*.
The old carrier takes none of its beats from then on, but beats that it sent
before the move stay in its link and remote adapter. The remote adapters,
the free delivery order between modules and the (flit, index) filter are
the model's own and were not changed.

Runs with re-arms keep a list of the positions delivered per origin, which
is bookkeeping and not state of the unit. Every beat that the filter drops
must be on that list (assertion "undelivered beat dropped as a duplicate").
Without re-arms the existing check on the newest delivered position covers
the same case, since a channel then has one live carrier at a time.

Runs
----

``make -C model home-back`` runs both at the smallest size at which the
hazard can appear: two modules, flits of one beat, 2-bit flit numbers, two
requests from die 0 and one re-arm (``REARM`` in the model's Makefile).
``messages-rearm`` leaves the channel on its carrier and must pass.
``hazard-home-back`` sets ``HOME_BACK`` and must stop on the named error.
The whole target took 1 min 22 s, most of it compiling the two verifiers.

==================== ========= ======= ============ ========================================
Run                  HOME_BACK States  Time         Result
==================== ========= ======= ============ ========================================
messages-rearm       false     489,204 3 s          pass
hazard-home-back     true      11,932  below 1 s    undelivered beat dropped as a duplicate
==================== ========= ======= ============ ========================================

The counterexample has eleven steps::

    Rule "issue request", d: 0, c: 0 fired.       request 0 at position 0
    Rule "link fails", m: 0 fired.
    Rule "register faults", e: 0, mask: 1 fired.  channel 0 to module 1
    Rule "send", d: 0, c: 0 fired.                request 0 on module 1
    Rule "issue request", d: 0, c: 0 fired.       request 1 at position 1
    Rule "acknowledge", d: 0, m: 1, step: 1 fired. flit 0 retired, entry acknowledged
    Rule "register faults", e: 1, mask: 1 fired.
    Rule "re-arm", m: 0 fired.                    channel 0 back to module 0, replay from 1
    Rule "send", d: 0, c: 0 fired.                request 1 on module 0
    Rule "receive", d: 0, m: 0 fired.             request 1 delivered, filter at flit 1
    Rule "receive", d: 0, m: 1 fired.             request 0 dropped as a duplicate
    Assertion failed: undelivered beat dropped as a duplicate

Request 0 was acknowledged by the adapter of module 1 and its flit retired,
so the home module never replays it. The adapter still held it when the
newer request arrived on module 0 and was delivered first. The filter then
took request 0 for a replayed copy. Its tracker entry stays acknowledged and
no fault follows to poison it. We also ran the same model with the new
assertion taken out, on one thread by hand. It stops on a deadlock after
17 steps (512,131 states, 9 s), with request 0 never answered, so the
model's own checks find the loss as well.

The default runs are unchanged. ``make -C model model`` with the new model
(``REARMS`` 0, ``HOME_BACK`` false) passes with the state counts it had
before, and all nine hazard runs stop on their errors. It took 13 min 49 s
with other jobs on the machine.

================= ========== ============== =============
Run               States     Time before    Time now
================= ========== ============== =============
messages-both     31,259,982 235 s          254 s
messages-chain    3,200,354  39 s           43 s
messages-reuse    2,130,184  20 s           21 s
messages-fill     1,638,960  10 s           12 s
pipeline-tracker  2,036,832  54 s           58 s
================= ========== ============== =============

What it means for the fix
-------------------------

The review's argument holds. Moving a channel between two healthy modules
loses a beat with one re-arm, two requests and an adapter that holds a single
acknowledged beat. The interface lets an adapter hold 48 such beats, so three
whole flits can be lost at full size. Replaying from further back is no way
out, because acknowledged flits have already left the bank, and the unit
cannot see what the far adapter still holds. A safe move would need the far side to hold
delivery from the home module until the old carrier's adapter has drained,
or an adapter rule that reports when it holds no acknowledged beat. The
interface has neither, so home channel back is not taken. The six-replay
case was closed instead by a second first beat straight into ``adp_tx``
(specification, "Six first beats on one egress").

Not checked
-----------

Re-arm is one step on both units, while real units get their ``REARM`` writes
at different times, and link training is instant. Each run has one re-arm.
``messages-rearm`` passes at this size only. At the sizes of
``messages-chain`` with one re-arm it found no error in 20.9 million states
and was stopped at the five-minute limit (``make -C model messages-rearm
REARM="MODULES=3 MASKS=7 REQUESTS_1=0 NULLS_0=1 MAX_NULLS=1 MAX_STREAM=3
REARMS=1"``), and it was not run at the sizes of ``messages-both``. Re-arm
with the channel left on its carrier is therefore checked at small size and
not in general.
