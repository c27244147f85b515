r47: the way out of overflow under sustained traffic
====================================================

The sequence for leaving overflow in the interface document had software
write the clear once it had no command left to send. In overflow every miss
is returned and the result port takes one result a cycle, so the unit takes
at most one command a cycle. Software that receives a header and a post
every cycle therefore never runs out of commands and never clears, and
nothing is matched. The RTL does what the interface says. The sequence is
now: at the first return since the last clear or reset, software notes the
commands that it holds and has still to send, sends only those in the
stream order, holds back later arrivals and then clears. The held-back
commands follow the commands returned before that clear (commit
``e49d76f``). Interface, integration notes, specification, release notes
and review row RV-9 state it. No RTL, constraint or flow file changed.

Message model
-------------

The message model's engine used to take each new command at the moment it
sent it, and could clear at any point of overflow, so a clear that waits
for an empty engine was never shown to be put off. From commit ``1d88d9e``
commands reach the engine in steps of their own, at any point of a run. At
the first return the engine notes what it holds, and a send while overflow
is set beyond the noted commands is an error, which bounds the sends before
the clear whatever arrives later. ``FAULT_CLEAR_WHEN_NOTHING_LEFT`` keeps
the earlier rule. ``make model THREADS=4`` on the tree of commit
``1d88d9e``::

    model: tmu_messages passed, 1712830 states, 3754751 rules fired in 155s, 155 s wall
    model: tmu_stage2 passed, 663657 states, 2656006 rules fired in 145s, 145 s wall
    model: tmu_messages.FAULT_NO_SLOT_RULE caught, 1367372 states, 2896369 rules fired in 193s, 193 s wall
    model: tmu_messages.FAULT_STOP_AT_FIRST_RETURN caught, 399494 states, 926548 rules fired in 62s, 62 s wall
    model: tmu_messages.FAULT_NEW_AHEAD_OF_RETURNS caught, 685347 states, 1589459 rules fired in 48s, 48 s wall
    model: tmu_messages.FAULT_CLEAR_WHEN_NOTHING_LEFT caught, 1056 states, 2321 rules fired in 0s, 0 s wall

The other five fault switches are caught too (specification, Protocol
models). The counterexample of ``FAULT_CLEAR_WHEN_NOTHING_LEFT`` starts from
both lists full: a header reaches the engine, is sent and returned, and the
engine sees the return; a second header then reaches the engine and is sent
while overflow is set. The model run grew from 704,199 states to 1,712,830
with the arrival steps, and ``FAULT_NO_SLOT_RULE`` now takes 193 s of the
300 s limit on one thread.

Testbench
---------

The ``overflow`` run ends with a third case of software in overflow,
sustained arrivals (commits ``b8b0248`` to ``06b80bc``). After the posted
list is filled, a header and a post reach the bench's software in every
edge for 3,000 edges (verification document, Software in overflow). The
software of the both-lists-full case follows the new sequence too, and its
figures are unchanged. Lines from ``signoff run signoff/tmu.toml --only
lock,design,bench -j 4 --out build/bench39`` on the tree of commit
``06b80bc`` (39 entries)::

    clear 1 at edge A + 77: 9 returns before it, lists hold 30 posted and 0 unexpected, 9 of 3000 matches out
    last arrival at edge A + 2999: 147 commands held, 2906 of 3000 messages matched
    1 clears at A + 77, 69 edges after the first return at A + 8 (bound 76 edges); 3000 of 3000 messages
      matched in MPI order by edge A + 3093 (bound A + 3131); 9 returns; peak of 185 commands held (bound 220)
    PASS  bench        15 of 15 items passed, 50 s

With ``+clear_when_nothing_left``, from the line of
``run.test=overflow.log.cmd`` with the plusarg added::

    BENCH ERROR at edge 6719: no clear within 76 edges of the first return while commands kept arriving:
      121 commands held, 39 of 3000 messages matched
    BENCH FAIL: 1 errors in overflow

.. list-table::
   :header-rows: 1

   * - Run
     - Before (earlier sequence)
     - After
   * - clear after the first return
     - none within 76 edges
     - one, 69 edges after it
   * - messages matched
     - 39 of 3,000 when stopped at the bound
     - 3,000 of 3,000 by edge A + 3,093
   * - commands held by software
     - 121 at the bound, one more each cycle
     - peak of 185

The same bench passes at 24, 32 and 40 entries (``make bench-size-N``), and
the switched run fails at each. Coverage and mutants with the three cases
(``--out build/function39``): 733 of 733 lines, 278 of 278 branches, 30 of
30 mutants (2 more proved equivalent) and 20 of 20 in the control logic.
The switched runs of ``+stop_at_first_return`` and ``+new_ahead_of_returns``
fail as before.

Release run
-----------

A clean checkout of commit ``3e0d82e``, with an empty build folder and an
empty home, ran ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``
(07:12 to 09:56, sign-off command 1.6d): the three products from synthesis
to GDS with their views, release 1.3.1's ECO, release 1.1's layout rebuilt
and patched into release 1.2's, the sign-off command with ``--release`` on
each of the five configurations, and each product's project checks. It is
the first release run of releases 1.6.1, 1.3.1 and 1.5.1, and the first
sign-off run with the bench of the three overflow cases. The make ends with
exit status 2 on tmu32's ``rtl`` check alone, as in runs r40 and r44; every
other item passes or is open on its listed row::

    build/release-1.1/tmu/final.def: OK
    build/release-1.2/tmu/final.def: OK
    SIGNOFF FAIL tmu32 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tmu39: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tmu_scan_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tmu39_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tmu_scan_eco_1ghz: 31 passed; not applicable: antenna, levels, faults
    signoff: open, listed in signoff/pending: utilization hold_buffers tmu32:rtl:outputs tmu32:rtl:registers tmu39_hold_buffers
    tmu32 failed
    signoff: failed

With ``--release`` an open row fails the run, so tmu32's listed ``rtl``
rows give SIGNOFF FAIL where run r46 gave SIGNOFF OPEN. Every configuration
passes ``bench`` (15 of 15), ``coverage``, ``mutants``, ``gatesim`` (24 of
24), ``record`` and ``rebuilt``, the last against ``release/1.6.1/``,
``release/1.3.1/`` and ``release/1.5.1/``. The final DEFs equal the
signed-off ones: ``3d42e8e63ee2...`` (tmu39), ``33fea2d3e4f0...`` (tmu32),
``81f0ff9a5249...`` (release 1.3) and ``5ada411eb62e...`` (release 1.3.1's
ECO, the same as in run r46). The figures equal run r46's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6.1, 850 MHz and 1 GHz
     - 1.3.1, 850 MHz and 1 GHz
     - 1.5.1, 850 MHz
   * - setup slack
     - +233.5, +57.5 ps
     - +223.3, +47.3 ps
     - +165.2 ps
   * - hold slack
     - +2.3 ps
     - +10.7 ps
     - +10.1 ps
   * - cell area
     - 9,043.3 um2
     - 9,207.8 um2
     - 8,155.8 um2
   * - timed ends
     - 106,588
     - 106,588
     - 95,766

The project checks pass but for their listed rows (``utilization`` and
``hold_buffers`` of release 1.3.1, ``tmu39_hold_buffers``), and the final
netlists are equivalent to the RTL register by register. The paths from
``scan_en`` on the flow's extraction have worst hold slacks at FF of +37.9
ps (tmu39), +59.0 ps (tmu32) and +15.6 ps (release 1.3.1), as in run r46.

Not run
-------

Only the sustained-arrival case and the message model judge the sequence
under sustained traffic. The ``random`` run sends no returned command again:
it checks the unit against the reference model and clears overflow at quiet
points between its rounds, so it judges no sequence of the software, and it
was not changed.
