Failover sequencer
==================

The failover sequencer decides, each cycle, which modules are healthy, which
module carries each channel, and when fabric credits are stopped. It is a
Moore machine: every output is a register or a decode of its state
registers, never of an input in the same cycle. Its behaviour is specified
below as invariant Symbolic Timing Diagrams, in the manner of the reference
paper on synthesizing Moore automata from Symbolic Timing Diagrams (the ICOS
system): Section 2 of that paper gives the diagram language (invariant
activation, a trigger followed by constraints, assumptions on the
environment kept apart from requirements on the component), and Section 4
gives the Moore construction in which outputs never depend on inputs of the
same moment. We use the same reading: each diagram is a constraint on every
run, activated afresh in every cycle in which its trigger holds, and the
specification is the conjunction of the diagrams.

Signals
-------

Inputs are sampled from registers, so cycle *n* of a diagram sees values
registered at the end of cycle *n-1*.

================ ===== ==================================================
Signal           Kind  Meaning
================ ===== ==================================================
``up[m]``        in    ``adp_link_up`` port register of module *m*
``rearm[m]``     in    one-cycle command from the ``REARM`` register
``untrained[m]`` state module *m* has not yet shown a high sample
``healthy[m]``   state module *m* is in service
``faulted[m]``   state module *m* has faulted and not been re-armed
``fault[m]``     state registered fault: a low sample of a healthy
                       module; this cycle is F0
``carrier[c]``   out   module that carries channel *c*
``stop``         out   credit stop (one copy per channel at the north edge)
``stop_count``   state cycles of stop left, 0 to 8
``orphan[c]``    out   one-cycle command: acknowledged entries of *c*,
                       and sent ones whose request beat left the send
                       queue before F0, become orphans
``all_down``     out   no healthy module is left
================ ===== ==================================================

Diagrams
--------

Each diagram reads: when the trigger holds in cycle *n*, the constraints
must hold in the cycles named. "Until" includes the cycle in which its
condition first holds.

====  ============================== =============================================
STD   Trigger (cycle n)              Constraints
====  ============================== =============================================
S1    reset                          in n+1: ``untrained[m]`` for every *m*,
                                     ``carrier[c] = c``, ``stop = 0``,
                                     ``all_down = 0``
S2    ``untrained[m] and up[m]``     in n+1: ``healthy[m]``
S3    ``untrained[m] and not up[m]`` in n+1: ``untrained[m]`` (training is not a
                                     fault)
S4    ``healthy[m] and not up[m]``   in n: ``fault[m]`` (F0); in n+1 (F1):
                                     ``faulted[m]``, ``stop = 1``
S5    ``healthy[m] and up[m]``       in n+1: ``healthy[m]``
S6    ``faulted[m]``                 ``faulted[m]`` until ``rearm[m]``; in the
                                     cycle after ``rearm[m]``: ``untrained[m]``
S7    ``fault[m]`` for some *m*      in n+1 to n+8: ``stop = 1``; a further
      (F0)                           fault in that time activates S7 again
S8    ``fault`` in n and no module   in n+1 onward: ``stop = 1`` and
      healthy in n+1                 ``all_down = 1`` until reset
S9    ``fault[f_k]`` with *k*-th     in n+1: every channel *c* with
      faulted module of the cycle    ``carrier[c] = f_k`` in n has
      and *H* healthy modules        ``carrier[c] = h_(k mod H)``
      in n+1, ``H > 0``
S10   ``fault[m]`` for some *m*      in n+1: ``orphan[c]`` for every channel
                                     *c*
S11   ``stop_count = 0`` and no      in n+1: ``stop = 0``
      ``fault`` and not ``all_down``
S12   any cycle                      ``carrier[c]`` never names a module that
                                     is faulted in the same cycle, unless
                                     ``all_down``
====  ============================== =============================================

Assumptions on the environment
------------------------------

A1. ``rearm[m]`` is a one-cycle pulse and is only given for a faulted module
(the register block masks the others).

A2. Reset lasts at least four cycles (interface specification, Resets).

Consistency and the Moore construction
--------------------------------------

The diagrams never constrain an output in the cycle of the input that
triggers them: the earliest constrained cycle is n+1, except S4, whose
constraint in cycle n is on ``fault``, a state register that is itself
loaded from the sampled ``up``. So every diagram can be met by a machine
whose outputs are a function of its state, which is the condition for the
Moore construction of the reference paper's Section 4 (outputs chosen per
state, transitions kept only where they agree with that choice). The state
is small: three health states per module, the carrier table (six 3-bit
fields), a 4-bit stop counter and ``all_down``. S9 and S12 are met together
because the target rule picks only modules that are healthy in n+1. S1 and S12
agree because S12 allows an untrained carrier, as every carrier is after
reset, and an untrained module never faults (S3). S7 and S11 do not conflict
because S11 requires the counter to have run out.

The diagrams are checked in the testbench at the ports (credit stop,
carriers through the ``CARRIER`` register, replay targets) and by the
message-level model (``model/``), which uses the same target rule.
