Verification
============

The testbench ``tb/tmu_tb.sv`` drives every port of ``tmu`` and checks every
result and every payload-out beat against the reference model
``tb/tmu_ref_model.sv``. Both were written from the interface document, not
from the RTL. The model is told which commands the ports accepted at each
edge and predicts the results in order, with kind, index consistency, slot,
descriptor and sequence counts, and the register contents, ``STATUS.drained``
and ``STATUS.idle`` included. The bench drives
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
       latency. Then ``STATUS`` read along the way of single commands, as
       described under Drained and idle
   * - ``match``
     - matching order, wildcards and masks, every ordered pair of entries in
       both age matrices, back-to-back claims and misses into one free entry
   * - ``overflow``
     - each list full in turn, the overflow rules and clear, the 31-slot
       rule, the resend rule, and the five counterexamples of the protocol
       models; every clear is written after a ``STATUS`` read, and is
       honoured after ``drained`` read 1 and refused after it read 0. Then a
       clear, and a read, first sampled at each edge from two before to one
       after the edge that takes the last result
   * - ``payload``
     - long, short, zero-length and over-length eager payloads, a long
       payload whose slot is freed and taken again while its extra beats
       arrive (finding BR-1), and the bank collision of finding DR-3
   * - ``burst``
     - two results every cycle with ``result_ready`` low
   * - ``bist``
     - a start refused under traffic, with a header on the pins and with
       payload-out beats waiting, then a start when idle; a start after
       ``idle`` read 0 and one after it read 1 with overflow set, and a clear
       written while the test runs; starts first sampled two to five edges
       before the edge that takes the last result; then the macro faults
       below, which
       ``+test=bist_faults`` also runs alone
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

Every throughput figure counts 256 bits a beat at the clock period that the
bench runs at, which the sign-off command passes as ``+period_ns``. A bus that
carries a beat in every cycle of its window gives 217.69 Gb/s at 1.176 ns and
256.0 Gb/s at 1.000 ns.

The requirement of 217 Gb/s is stated for 850 MHz, and the sign-off goals hold
every throughput figure to it at both grades. At 1 GHz that goal alone would
let a bus miss one cycle in seven, so the bench checks its own bound, scaled
with the clock: 217 Gb/s times 1.176 ns over the period, that is 217.0 Gb/s
at 850 MHz and 255.2 Gb/s at 1 GHz. Both ask for a beat in 99.7% of the
cycles. The ``workload`` run fails below the bound on either payload bus,
and the ``chase`` run below it on payload-out.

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

Drained and idle
----------------

The model predicts ``STATUS.drained`` and ``STATUS.idle`` as they stand after
every edge, and the bench checks both bits on every read of ``STATUS`` in every
run, background reads included, against the prediction for the edge that
first sampled the request. The prediction follows the interface document's
definitions and the search pipeline of the specification. A command
accepted at edge *A* is in its port register after *A* and in stages 2 to 4
after *A* + 1 to *A* + 3, and its result is on the port after *A* + 5.
``drained`` is therefore 0 while any result is due and for four edges after any
acceptance, and an inserted command that cannot have waited has left after
edge *A* + 4. ``idle`` is 0 whenever ``drained`` is 0, either list holds an
entry, a payload is expected or coming in, or a stream is due on payload-out.
A payload counts as coming in until one edge after the edge that takes its
last beat, because the specification passes every beat, a dropped one too,
through the payload-in port register.

A command waits in its skid buffer only for a result place, an eager slot or
a payload-owner place, or while a BIST start lowers the readies. Where such a
wait was possible, the model cannot tell the edge at which an inserted command
leaves, so ``drained`` stays undecided from edge *A* + 4 until six edges after
the wait can have ended. A read of an undecided bit is counted and not judged,
and the directed cases below judge those states themselves.

The same prediction judges every overflow clear and every BIST start. A write
of ``CONTROL.clear_overflow`` first sampled at edge *E* must be honoured when
``drained`` stood at 1 after *E*, and refused when it stood at 0. A clear at an
undecided edge fails the run. A start first sampled at *E* must run when
``idle`` stood at 1 after *E* + 3, and be refused when it stood at 0. Each run
prints its ``STATUS`` reads, how many read each bit as 1 and as 0, how many
were undecided, and the clears that were honoured, refused and ignored.

The ``latency`` run reads ``STATUS`` at each edge from one before a command's
acceptance to seven after it, for an inserted post, an inserted header, a
header that claims a receive, and a header and a post that pair. Together
with the other directed cases it lands reads in these states:

.. list-table::
   :header-rows: 1

   * - State
     - ``drained``
     - ``idle``
     - Run
   * - nothing accepted yet, both lists empty
     - 1
     - 1
     - ``latency``
   * - an inserted command in its port register and in stages 2 to 4
       (edges *A* to *A* + 3)
     - 0
     - 0
     - ``latency``
   * - the same command from edge *A* + 4 on
     - 1
     - 0
     - ``latency``
   * - a claim or a pair in its stages, its result in the queue, then on the
       port (edges *A* to *A* + 5)
     - 0
     - 0
     - ``latency``
   * - the same once its result is taken at edge *A* + 6
     - 1
     - 1
     - ``latency``
   * - one result on the port and two in the queue, ``result_ready`` low
     - 0
     - 0
     - ``latency``
   * - an eager header's result taken, its payload not yet in, then coming
       in
     - 1
     - 0
     - ``latency``
   * - the last beat of a dropped payload, or of one longer than its
       header's length, in the payload-in port register; one edge later
     - 1; 1
     - 0; 1
     - ``latency``
   * - the payload in, its stream held by ``payload_out_ready``
     - 1
     - 0
     - ``latency``, ``bist``
   * - commands waiting for a slot in the port registers and skid buffers,
       no result due
     - 0
     - 0
     - ``latency``
   * - overflow set, a list full, nothing in flight
     - 1
     - 0
     - ``overflow``
   * - overflow set on an idle unit (``STATUS`` reads 0x31)
     - 1
     - 1
     - ``overflow``, ``bist``
   * - a returned header's result held on the port, a pair waiting for a slot
     - 0
     - 0
     - ``overflow``
   * - a returned header's stream held, nothing else
     - 1
     - 0
     - ``overflow``
   * - a receive held after a refused start
     - 1
     - 0
     - ``bist``
   * - while a test runs, and after it
     - 1
     - 1
     - ``bist``
   * - after reset (``STATUS`` reads 0x30)
     - 1
     - 1
     - every run

Software polls a bit and then writes, so the bench does the same. Every
honoured clear in the ``overflow`` run follows a read that shows ``drained``
at 1, with the inputs quiet in between, and the refused ones follow reads
that show 0. The sampling edge is pinned by a held result that is taken at a
planned edge *T*. A clear or a read first sampled at *T* - 2 or *T* - 1 must be
refused or read 0, and one sampled at *T* or *T* + 1 must be honoured or read 1.
A start first sampled at *T* - 2 or *T* - 3 must run, and one at *T* - 4 or
*T* - 5 must be refused. The ``bist`` run starts a test after ``idle`` read 0,
which is refused, and after it read 1 with overflow set, which runs. While that test
runs it writes both clear bits of ``CONTROL``. The write must be ignored, so
``clear_refused`` and the sticky bits stay as they were. ``ID`` must read
0x544D, ``ENTRIES`` and version 0x02 at the start of every run and on every
background read. ``ENTRIES`` is taken from ``ID``, must lie between 24 and 40,
and every fill of a list then checks it.

Damaged register reads
----------------------

``make bench-faults`` runs ``scripts/bench_faults.py``, which shows that the
checks of ``drained``, ``idle`` and the version fail on RTL that gets them
wrong. For each case it copies ``rtl/`` into ``build/bench_faults``, applies
one text edit to the copy, builds the bench with the simulator and the
options that the sign-off command gives Verilator, and runs all twelve runs at
1.176 ns. It fails unless the
undamaged copy passes every run and each case fails at least one. The edits
are made to the copy only, and each must match its text exactly once, so a
case that no longer applies stops the script.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit of the copy
     - Runs that failed
   * - ``drained_stuck_0``, ``drained_stuck_1``
     - ``STATUS[4]`` tied to 0 or to 1
     - 12 and 6 of 12
   * - ``idle_stuck_0``, ``idle_stuck_1``
     - ``STATUS[5]`` tied to 0 or to 1
     - 12 and 9 of 12
   * - ``bits_swapped``
     - ``drained`` and ``idle`` exchanged
     - 8 of 12
   * - ``idle_from_command_idle``
     - ``STATUS[5]`` reads the clear's condition in place of the test start's
     - 8 of 12
   * - ``drained_one_cycle_late``
     - ``STATUS[4]`` as it stands in the ``reg_ack`` cycle, one edge late
     - 4 of 12 (``latency``, ``overflow``, ``reset``, ``random``)
   * - ``drained_one_cycle_early``
     - ``STATUS[4]`` from a register, one edge early
     - 4 of 12 (``latency``, ``overflow``, ``reset``, ``random``)
   * - ``version_01``
     - ``ID[7:0]`` reads 0x01
     - 12 of 12
   * - ``drained_without_result_queue``
     - the shared condition ignores the result queue and port, so the clear
       is also taken too early
     - 4 of 12 (``latency``, ``overflow``, ``bist``, ``random``)
   * - ``idle_without_payload_out``
     - the test start's condition ignores payload-out streams
     - 2 of 12 (``latency``, ``bist``)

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

The checks of ``STATUS.drained``, ``STATUS.idle`` and version 0x02 were run on
the RTL of commit ``9f00acc`` with the function checks of the sign-off command
in run r20: lock, design, bench, coverage and mutants at 1.176 ns, and lock,
design and bench at 1.000 ns. Both passed
the bench check, 15 of 15 items, and the twelve runs took 9.9 s and 8.6 s of
simulation. The figures follow the clock period:

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
     - Limit
   * - ``bench_payload_in_gbps``
     - 217.69
     - 256.0
     - goal at least 217; bench at least 217.0 and 255.2
   * - ``bench_payload_out_gbps``
     - 217.69
     - 256.0
     - as above
   * - ``bench_payload_out_chase_gbps``
     - 217.69
     - 256.0
     - as above
   * - ``bench_searches_per_cycle``
     - 2.0
     - 2.0
     - at least 2.0
   * - ``bench_header_latency_cycles``
     - 6
     - 6
     - at most 6
   * - ``bench_post_latency_cycles``
     - 6
     - 6
     - at most 6
   * - ``bench_bist_cycles``
     - 644
     - 644
     - at most 10,000

Coverage reached 100% of lines (742) and branches (290). The mutants check
caught 30 of 30 over all modules and 20 of 20 in the control logic, and
proved two more equivalent. The control draw held ``unit_idle`` with its list
levels stuck at 1, which the ``latency`` run's new cases caught. No mutant of
that draw lies in the new read terms of the register file (the ``ID`` and
``STATUS`` lines of its read multiplexer). Neither does one of the further
draws with ``--seed`` 1 to 14 (run r20), although seed 5 drew a term of the ``LEVELS`` line of
the same multiplexer. The damaged register reads above stand in for such
mutants. Those draws ran on earlier states of this bench, seeds 2 and 5 again
on the final one, and each passed both bars with survivors, 27 to 30 of 30
and 16 to 20 of 20. Two survivors were in the start's wait counter. The check
of the edge *E* + 3 then went into the ``bist`` run, and it catches the one of
seed 5 (``decide`` one edge late). The one of seed 2 changes ``wait_q`` only
while no start waits, so it changes no output, but the proof did not decide it
in time.

Over the twelve runs the bench read ``STATUS`` 1,372 times: ``drained`` read 1
in 434 and 0 in 938, ``idle`` read 1 in 192 and 0 in 1,180, and 2 reads were
undecided. 45 overflow clears were honoured and 5 refused, each as the model
predicted, and 2 clears written while a test ran were ignored. The RTL agreed
with the interface document in every judged read. The document did not say
at first whether a payload whose last beat has just been taken keeps ``idle``
at 0; the bench followed the specification's payload-in port register, in
which the beat stays for one edge, the RTL agreed, and the interface now says
so.

The whole sign-off of release 1.2 (run r22) ran the same bench on the RTL,
and in the gate-level check on the synthesized netlist and on the patched
layout's netlist from three random starts and from all ones, at both grades:
every run passed, with the figures above, and coverage and mutants as in run
r20. The records of both grades were written again, so the 1 GHz throughput
figures now read 256.0.

Earlier runs r17 (850 MHz) and r18 (1 GHz), on the RTL frozen at commit
``646fae6`` and the layout of commit ``938ddec``, passed the bench, gate-level,
coverage and mutants checks with the bench of release 1.1, whose throughput
figures counted at 850 MHz at both grades.

Each new check was seen to fail once. The ``chase`` run failed on the RTL
before the holding-buffer bypass (a lost cycle in the stretch whose first
receive is 4 edges late). Its held-beat case caught the surviving
``written_now`` mutant of that RTL (30 of 30 and 20 of 20 with it, against 29
of 30 without). The long-payload case of the ``payload`` run failed on the RTL
before the review fix (payload-out carried the old payload's beat). The macro
faults failed when the models left the fault out, when the expected macro
number was one too high and when the expected edge was one late. The checks
of ``drained``, ``idle`` and the version failed on each of the eleven damaged
register reads above, while the undamaged copy passed every run.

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
* The sign-off goals hold the throughput figures to 217 Gb/s at both grades.
  At 1 GHz the bench's own bound of 255.2 Gb/s is the one that binds, so a
  1 GHz run that fails it fails the bench check, not the goals.
* Where a command may have waited in its skid buffer, the model leaves
  ``drained`` undecided for a few edges and does not judge reads there. The
  runs print how many reads were undecided (one each in ``latency`` and
  ``payload`` in run r20). The directed case of commands waiting
  for a slot judges such a state from the case itself.
* The extra mutant draws left survivors outside this change, which have no
  better test yet: tag, mask and key bits of single list entries, the
  free-list priority term of posted entry 11, the post-insert select of the
  list controller, several eager-buffer terms (holding-place order, bypass
  compare, record count, idle term, a bank address bit, a reset), the
  payload-out issue, a result-queue write enable, the collar read and write
  enables of unexpected-list macro 1, a reset of the BIST controller, and in
  the register file the reset of ``seen_running_q`` (a reset during a test),
  one address bit of the ``LEVELS`` read, and the mismatch count cleared in
  the cycle of a mismatch.
* A clear written while a test runs is judged only as not refused. The test
  leaves the unit as after reset, so an honoured clear would look the same
  afterwards, and the interface document does not give ``STATUS.overflow``
  during a test.
* ``STATUS`` cannot be read while a start waits for its idle check, because
  the start holds the register port, so ``idle`` at edge *E* + 3 is judged
  only through the start's outcome.
* The simulator printed a count of a test task as it had been set before two
  nested loops whose body waits, ignoring the updates made inside them. The
  fault counts are kept in members and printed by a function for this
  reason. Other counts of the bench that are read after such loops have not
  been checked for this.
