Verification
============

The testbench ``tb/tmu_tb.sv`` drives every port of ``tmu`` and checks every
result and every payload-out beat against the reference model
``tb/tmu_ref_model.sv``. Both were written from the interface document, not
from the RTL. The model is told which commands the ports accepted at each
edge and predicts the results in order, with kind, index consistency, slot,
descriptor and sequence counts, and the register contents. The bench drives
its inputs a quarter period after the rising edge, so that it runs unchanged
on netlists, and a watchdog stops a run in which work is due and nothing
moves for 3,000 cycles.

Runs
----

The sign-off command builds the bench in Verilator and runs it once for each
entry below. A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - a header and a post every cycle that pair off, and a payload beat each
       way every cycle, for 2,400 cycles; prints the throughput figures
   * - ``chase``
     - payload-out reads each slot while payload-in is still writing it, with
       ``payload_out_ready`` high throughout; prints the chase figure. Then a
       one-beat payload whose beat waits in the second holding place while
       its own stream reaches it, with that payload in each of slots 1 to 30
   * - ``latency``
     - single commands without contention; prints the header and post
       latency
   * - ``match``
     - matching order, wildcards and masks, every ordered pair of entries in
       both age matrices, back-to-back claims and misses into one free entry
   * - ``overflow``
     - each list full in turn, the overflow rules and clear, the 31-slot
       rule, the resend rule, and the five counterexamples of the protocol
       models
   * - ``payload``
     - long, short, zero-length and over-length eager payloads, a long
       payload whose slot is freed and taken again while its extra beats
       arrive (finding BR-1), and the bank collision of finding DR-3
   * - ``burst``
     - two results every cycle with ``result_ready`` low
   * - ``bist``
     - a start refused under traffic, with a header on the pins and with
       payload-out beats waiting, then a start when idle; then the macro
       faults below, which ``+test=bist_faults`` also runs alone
   * - ``bist_fault``
     - ``+sram_fault=[1]``: a fault in bank 1 and in macro 1 of each
       descriptor store; fail bits 1, 9 and 12 and no other
   * - ``parity``
     - a fault in one unexpected-list descriptor macro, seen as a parity
       error in results
   * - ``reset``
     - ten resets in mid-traffic at every phase, with an access in the first
       cycle after each
   * - ``random``
     - two seeds of random traffic, each from a reset of its own, with random
       valid and ready patterns on every port and random register reads

Figures
-------

Every throughput figure counts 256 bits a beat at 850 MHz, so a bus that
carries a beat in every cycle of its window gives 217.6 Gb/s. The bench
applies this fixed factor at either clock period. In the 1 GHz configuration
the bench runs at 1.000 ns and prints the same figures, which therefore give
beats a cycle times 217.6 Gb/s. The 1 GHz throughput is beats a cycle times
256 bits times 1 GHz, so a beat every cycle gives 256 Gb/s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - What it counts
   * - ``payload_in_gbps``, ``payload_out_gbps``, ``searches_per_cycle``
     - ``workload``
     - beats and accepted commands over the 2,400 edges that start 300
       edges after the first header is offered. ``payload_out_ready`` is
       low for the first 48 cycles, so the read stream runs well behind the
       write stream, as it does when receives are posted after their
       messages arrive.
   * - ``payload_out_chase_gbps``
     - ``chase``
     - payload-out beats over eight stretches of at least 300 beats, each
       counted from its first beat out to its last beat out.
   * - ``header_latency_cycles``, ``post_latency_cycles``
     - ``latency``
     - the most edges from the edge that accepts a command to the edge
       that takes its result, without contention
   * - ``bist_cycles``
     - ``bist``
     - edges from the ``reg_ack`` of the start write to the ``reg_ack`` of
       the first ``BIST_STATUS`` read that shows ``done``

In each stretch of the ``chase`` run, payload-in carries a beat in every
cycle and ``payload_out_ready`` stays high. Each eager header claims a receive
posted just ahead of it, so its stream is queued before its first beat
arrives and the read stream follows the write stream beat by beat. Only the
first receive of a stretch is posted late, 0 to 7 edges after its header,
which sets how far every read of the stretch trails its write: 8 to 15 edges
at the ports, once round the eight banks. Payloads are 1, 2, 7, 8, 9, 15 or 16
beats long. The run fails unless every stretch has a 16-beat payload whose
first beat leaves no later than its last beat arrives, and unless streams
start in all eight banks. It also fails if payload-out misses a cycle between
the first and the last beat of a stretch, since the specification has
payload-out carry a beat every cycle while it follows the write stream. On
the RTL before the holding-buffer bypass the run failed there, in the stretch
whose first receive is 4 edges late. The figure itself is judged by the
sign-off goal.

Held beat against its own read
------------------------------

The second part of the ``chase`` run builds the case in which a one-beat
payload B waits in the second holding place on its bank while three reads
hold that bank, and B's own stream reaches the bank right after them.
Payload A ends one bank earlier, on the bank that the first read holds a
cycle before, so A's last beat takes the first holding place. The run fills
every slot but one with unexpected messages, learns each message's slot from
its claim, and frees the slots that A and B are to take. It then sweeps the
edge of A's last beat over nine edges, with A at two lengths that end on the
same bank, because the holding place that a beat takes depends on the beats
ahead of it. This is done with B in each of slots 1 to 30, and every beat of
B's stream is checked against the beat that arrived on payload-in. The run
takes the order in which free slots are handed out (lowest first) from what
it sees, and fails if a payload lands in another slot than planned. Slot 0
cannot hold B in this case, because A takes its slot first, and neither can
slot 31, because the fill leaves slot 30 free.

Macro faults
------------

The macro models in ``tb/models`` take a fault from the bench at run time
through the package ``tmu_macro_fault_pkg``, which every model file carries
inside an include guard, so that each model also compiles alone. The bench
names the macro by the part of its hierarchical name below ``dut`` (for
example ``u_eager_buffer.gen_bank[3].u_collar.u_sram.u_macro``), and each
model compares that text with its own ``%m``. Netlists keep the macro
instance names, so the same runs work on them. One fault is placed at a
time, in one bit of one macro:

.. list-table::
   :header-rows: 1

   * - Kind
     - Effect
   * - read-port stuck-at-0 or 1
     - the bit read from the address is replaced
   * - write-port stuck-at-0 or 1
     - the bit stored when the address is written is replaced
   * - coupling
     - a write that raises the bit at the aggressor address from 0 to 1
       clears, sets or inverts the same bit at the next address up or down

For each case the ``bist`` run places the fault, starts BIST through
``BIST_CONTROL``, reads ``BIST_STATUS`` every four cycles until ``done``, and
removes the fault. Every read must show ``running``, ``done`` and the fail
bits exactly as the interface document's fail bit timing gives them for the
edge at which the read was sampled: the faulty macro's bit from its edge on,
and no other bit. The edge comes from a walk of March C- over the faulty bit
column in the bench. The reads of successive cases start at successive
offsets, so that over four cases they sample every edge. A case is caught when
the final ``BIST_STATUS`` holds the faulty macro's bit alone.

Each macro gets a stuck-at fault on each of its listed bits, with the
address (first, last, one inside), the port and the stuck value rotating over
the bits and the macros, and one coupling fault in each direction. The bits
are 0, 128 and 255 in the payload macros, and 0, 23, 45 and 63 in the
descriptor macros. Descriptor macro 2 of each list holds the parity bits 136
and 137 of the entry in its bits 44 and 45, and gets 43, 44 and 45 in place of
45. That makes 80 cases, every kind in every macro, between two fault-free
tests that must pass on all 14 macros. Four more faults, at the first and the
last address of payload bank 5 and posted-list descriptor macro 2, run four
times each with the reads shifted by one edge, which pins the edge at which
the fail bit rises. The run prints the cases run and caught, and fails unless
every case is caught and every edge is pinned.

Results
-------

The whole sign-off runs r17 (850 MHz) and r18 (1 GHz), on the RTL frozen at
commit ``646fae6`` and the layout of commit ``938ddec``, each passed the bench
check (15 of 15 items), the gate-level check (24 of 24: the bench on the
synthesized and the final netlists), coverage and mutants. In run r18 the
bench ran at 1.000 ns. Both printed the same figures, which are those of
release 1.0 (run r10); the throughput figures count at 850 MHz in both, so at
1 GHz they stand for one beat a cycle, 256 Gb/s:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``bench_payload_in_gbps``
     - 217.6
     - at least 217
   * - ``bench_payload_out_gbps``
     - 217.6
     - at least 217
   * - ``bench_payload_out_chase_gbps``
     - 217.6
     - at least 217
   * - ``bench_searches_per_cycle``
     - 2.0
     - at least 2.0
   * - ``bench_header_latency_cycles``
     - 6
     - at most 6
   * - ``bench_post_latency_cycles``
     - 6
     - at most 6
   * - ``bench_bist_cycles``
     - 644
     - at most 10,000

Coverage reached 100% of lines and branches. The mutants check drew 30
mutants over all modules and 20 in the control logic on the RTL of
``646fae6``, six of them in the payload-out unit, and the bench caught
every one; two further mutants were proved to change no output. The ``bist``
run printed 80 cases run, 80 caught, and 4 of 4 fail-bit edges as specified.

Each new check was seen to fail once. The ``chase`` run failed on the RTL
before the holding-buffer bypass (a lost cycle in the stretch whose first
receive is 4 edges late). Its held-beat case caught the surviving
``written_now`` mutant of that RTL (30 of 30 and 20 of 20 with it, against 29
of 30 without). The long-payload case of the ``payload`` run failed on the RTL
before the review fix (payload-out carried the old payload's beat). The macro
faults failed when the models left the fault out, when the expected macro
number was one too high and when the expected edge was one late.

Known weaknesses
----------------

* The drawn ``written_now`` mutant of the earlier RTL removed the second
  holding place's term for slot 29 only, because the loop over slots is
  unrolled before the draw. The held-beat case of the ``chase`` run caught
  it (run ``build/mutants-final``, 30 of 30 and 20 of 20) and fails in every
  one of slots 1 to 30 on a copy of that RTL with the term removed for all
  slots. Slots 0 and 31 are not reached by that case. The holding-buffer
  bypass then removed ``written_now`` from the RTL; the case stays in.
* The 32-entry draw left ``test_row`` inverted in the 32x46 collar of
  unexpected-list macro 1. The interface now gives the edge at which each
  fail bit rises, and the ``bist`` run checks it, but only for the 64-word
  collars: at 39 entries the 32x46 collar is not built, so no run reaches it,
  and the 39-entry draw (run r10) has no survivor.
* The bench reaches the holding-buffer bypass mainly in the ``payload`` run's
  bank-meeting sweep (8 bypassed reads there, almost none elsewhere), and
  three hand-made mutants of the bypass were caught by that run alone.
* The sign-off command takes at most twelve bench runs, so both seeds of
  the ``random`` run share one run to make room for ``chase``, and the macro
  faults run inside the ``bist`` run. They add about 64,000 cycles, which
  took 154 s on the synthesized netlist, so they lengthen the gate-level
  check, which repeats every run eight times.
* The macro faults cover stuck-at faults and coupling between neighbouring
  addresses that a rising write triggers. Faults triggered by a falling
  write, coupling between bits of one word, address decoder faults and two
  faults at once are not modelled, and the cases rotate over the macros
  rather than crossing every kind with every bit and address. The
  ``+sram_fault`` runs still place their fault on bit 0 of address 5 only.
* The throughput figures use a fixed factor of 0.85 (850 MHz) whatever the
  period that the bench runs at, so at 1 GHz they read 15% low. The
  bench is locked for the 1 GHz grade, which is why the factor stays, and
  the 1 GHz throughput is computed from the beats a cycle as given above.
* The simulator printed a count of a test task as it had been set before two
  nested loops whose body waits, ignoring the updates made inside them. The
  fault counts are kept in members and printed by a function for this
  reason. Other counts of the bench that are read after such loops have not
  been checked for this.
