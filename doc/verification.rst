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
       its own stream reaches it, with that payload in each slot that the
       fill gives (1 to 30 where the list keeps 31 messages)
   * - ``latency``
     - single commands without contention; prints the header and post
       latency. Then ``STATUS`` read along the way of single commands, as
       described under Drained and idle
   * - ``match``
     - matching order, wildcards and masks, every ordered pair of entries in
       both age matrices, back-to-back claims and misses into one free entry,
       and each tag mask bit of a receive and of a post, set and clear
   * - ``overflow``
     - each list full in turn, the overflow rules and clear, the 31-slot
       rule (above 31 entries; at 31 or fewer the full list returns the
       eager miss first, and that return is checked), the resend rule, and the counterexamples of the protocol
       models; every clear is written after a ``STATUS`` read, and is
       honoured after ``drained`` read 1 and refused after it read 0. Then a
       clear, and a read, first sampled at each edge from two before to one
       after the edge that takes the last result. Last, the three cases of
       software in overflow: both lists full, a return before the last clear
       and sustained arrivals (see Software in overflow)
   * - ``payload``
     - long, short, zero-length and over-length eager payloads, a long
       payload whose slot is freed and taken again while its extra beats
       arrive (finding BR-1), and the bank collision of finding DR-3. Then
       the register cases described under Register file: ``MISMATCH_COUNT``
       at 0x3FF beside its neighbours, a status clear against a short
       payload with a count standing, the unlisted addresses and read-only
       registers, and 65,539 mismatched payloads followed by a status clear
       against one more
   * - ``burst``
     - two results every cycle with ``result_ready`` low
   * - ``bist``
     - a start refused under traffic, with a header on the pins and with
       payload-out beats waiting, then a start when idle; a start after
       ``idle`` read 0 and one after it read 1 with overflow set, and a clear
       written while the test runs; starts first sampled two to five edges
       before the edge that takes the last result; a reset in the middle of
       a test; resets while a start waits for its idle check; writes of
       ``BIST_CONTROL`` with bit 0 low; then the macro faults below, which
       ``+test=bist_faults`` also runs alone
   * - ``bist_fault``
     - ``+sram_fault=[1]``: a fault in bank 1 and in macro 1 of each
       descriptor store; fail bits 1, 9 and 12 and no other
   * - ``parity``
     - a fault in one unexpected-list descriptor macro, seen as a parity
       error in results, then a reset that must clear ``STATUS.parity_error``
   * - ``reset``
     - ten resets in mid-traffic at every phase, with an access in the first
       cycle after each, then a reset with every other sticky bit set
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
as many slots as the unexpected list can keep with messages, 31 of them (every
slot but 30) from 31 entries up and the lowest slots below that, learns each
message's slot from its claim, and frees the slots that A and B are to take.
A slot between two messages is held during the fill by a matched header whose
long stream waits on ``payload_out_ready``. The run then sweeps the edge of
A's last beat over nine edges, with A at two lengths that end on the same
bank, because the holding place that a beat takes depends on the beats ahead
of it. This is done with B in each slot that the fill gives the case, and
every beat of B's stream is checked against the beat that arrived on
payload-in. From 31 entries up those are slots 1 to 30: slot 0 cannot hold B,
because A takes its slot first, and neither can slot 31, because the fill
leaves slot 30 free. At 24 entries they are 22 slots. The run counts the
cases that its planned slots give and fails with fewer, and it takes the
order in which free slots are handed out (lowest first) from what it sees,
failing if a payload lands in another slot than planned.

Software in overflow
--------------------

The ``overflow`` run ends with three cases of the software's sequence for
overflow: the two counterexamples of the message model that concern it, and
sustained arrivals. In all three the bench's software keeps one order on each
stream. It sends the commands returned before the last clear, oldest first,
and then its new ones, also while overflow is set. Commands returned since
the last clear wait for the next clear, and then go ahead of every command
that reached the software after them.

When the software sees the first return since the last clear or reset, it
notes the commands that it holds and has still to send. It goes on sending
those, in the order above, and holds back the commands that reach it later.
Once it has sent the noted commands, it takes every result, polls
``STATUS.drained`` until it reads 1 and writes the clear, which is then
honoured. The held-back commands follow the commands returned before that
clear. Software that clears only once it has nothing left to send never
clears under sustained traffic, as the third case shows. A plusarg switches
each case to a sequence that fails, and the case must then fail.

Both lists full
~~~~~~~~~~~~~~~

After a reset, posts of context 70 (sources 0 to ``ENTRIES`` - 1, tag 0x77,
mask 0xFFFF) fill the posted list and headers of context 71 (tag 0x66) fill
the unexpected list. From edge *A* on, a header and a post are offered in
every cycle. The header stream sends 12 headers of context 72 that match no
receive, then the headers of context 70 that match the held receives, then
12 headers of context 73. The post stream sends 12 posts of context 73, then
the posts of context 71 that match the held messages, then 12 posts of
context 72. Each command has a key of its own, and none is eager.

The first return is taken at edge *A* + 7, when seven groups have been
accepted. The 12 misses at the head of each stream must outnumber those
groups, and the case fails if they do not. The commands that would drain
each list stand behind them. Every command reaches the software at edge
*A*, so at the first return the software notes every command that it has not
sent. The first round returns 24 commands of each stream and drains both
lists, and the round after the clear inserts the returned misses and matches
them.

The case pairs every command as a matcher with unbounded lists would, in
the order in which the commands were first sent, and fails on a match result
that names any other pair. It fails unless both lists are empty and every
match is out within 2 (*G* + 24) + 200 edges of edge *A*, where *G* is the
number of groups from edge *A* (``ENTRIES`` + 24). Each group can give two
results, which leave at one a cycle, in the first round and in the round
after the clear, and the 200 edges cover the clear and the results in flight.

With ``+stop_at_first_return`` the software stops sending at the first return
it sees and, after each clear, sends the returned commands again before any
new one. Only the seven returned groups are then sent in every round, and
the case fails.

A return before the last clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the unexpected list full, header H1 is returned, and overflow is cleared
while software holds nothing else to send. Receive R, which H1 matches, is
then posted, the posted list is filled and one more post is returned, so
overflow is set again while H1 waits. The header stream sends H1 and then a
new header H2 of the same key. H1 must claim R and H2 must be returned.
With ``+new_ahead_of_returns`` the software sends only new commands while
overflow is set, so H2 goes first and claims R, and the case fails.

Sustained arrivals
~~~~~~~~~~~~~~~~~~

After a reset, posts of context 70 (sources 0 to ``ENTRIES`` - 1, tag 0x77,
mask 0xFFFF) fill the posted list. From edge *A* on, a header and a post reach
the software in every edge, and it offers at most one of each an edge, with
``result_ready`` high. The header stream brings ``ENTRIES`` headers that match
the held receives, then message *k* (context 80, source *k*, tag 7 *k*) for
*k* from 0. Every fourth message is eager, with a payload of one or two beats
that follows its header. The post stream brings one post of context 73, which
matches nothing, and then the receive of message *k* with the same key.
Headers arrive for 3,000 edges. The post stream ends with the receive of the
last message, ``ENTRIES`` - 1 edges earlier, so that every receive has its
message.

The post of context 73 is returned and sets overflow. In overflow every miss
is returned, so each group gives two results and the unit takes a group every
second edge while a group arrives every edge. Software that sends every
command it holds never runs out of commands, so it never clears, and no
message after the held receives is matched. With the sequence above the case
fails unless all of the following hold:

* The first return is taken by edge *A* + 8, and each clear follows its first
  return within 76 edges.
* The software never holds more than 220 commands, counting those that have
  arrived and are not yet sent and those returned and waiting.
* Every match result names the pair that a matcher with unbounded lists makes
  in the order of first sending.
* Every message is matched within 132 edges of the last arrival. The posted
  list then holds only the post of context 73, and the unexpected list is
  empty.

The bounds follow from the case, and none depends on ``ENTRIES``. The bench
drives a quarter period after the edge, so the post that arrives at edge *A*
is sampled at *A* + 1. Its return is taken at *A* + 8, behind its group's
header match. At that step at most 10 groups have arrived, and the software
notes them. They are accepted at one every second edge or faster, and the
last of their results is taken by edge *A* + 26. The software then waits
three times for 16 quiet edges, twice while results still come in and once
before it reads ``STATUS``, and a step of one edge follows each wait. The
read and the write of the clear take 7 edges (``REG_ACK_LIMIT`` + 3), so the
clear comes by edge *A* + 84, which is 76 edges after the first return.

Until the bench has read four registers after the clear, which takes at most
24 edges, the software holds at most what has reached it, two commands for
each of 110 edges, 220 in all. From then on it sends a group every edge while
a group arrives, so neither stream's share grows. When arrivals end, the
header stream holds at most 110 commands and sends them at one an edge, and
22 edges cover the last results and payloads (``RESULT_EDGES`` + 16), which
gives 132 edges.

With ``+clear_when_nothing_left`` the software keeps the earlier sequence. It
sends every command that it holds, those that reached it after the first
return included, and clears only when it has nothing left to send. It never
gets there, so the case fails at the clear bound with "no clear within 76
edges of the first return while commands kept arriving". The software then
stops sending, the commands on the pins go on with their payloads, and the run
goes on to its end.

Runs
~~~~

You can repeat a switched run with the bench that the sign-off command
built, from the line in its ``run.test=overflow.log.cmd`` with the plusarg
added. The switched runs below were made that way, and their logs are kept
beside the sign-off logs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/tmu.toml --only lock,design,bench -j 4 --out
       build/bench39`` (39 entries)
     - ``BENCH PASS``, with these lines of the three cases:

       * "both lists empty and 102 matches in MPI order by edge A + 245
         (bound 374), 1 clears, 48 returns, first return seen after 7
         groups"
       * "R claimed by H1, which was returned before the last clear"
       * "1 clears at A + 77, 69 edges after the first return at A + 8
         (bound 76 edges); 3000 of 3000 messages matched in MPI order by
         edge A + 3093 (bound A + 3131); 9 returns; peak of 185 commands
         held (bound 220)"
   * - the same bench with ``+test=overflow +clear_when_nothing_left``, log
       ``build/bench39/overflow_clear_when_nothing_left.log``
     - "no clear within 76 edges of the first return while commands kept
       arriving: 121 commands held, 39 of 3000 messages matched", then
       ``BENCH FAIL: 1 errors in overflow``
   * - the same bench with ``+test=overflow +stop_at_first_return``, log
       ``build/bench39/overflow_stop_at_first_return.log``
     - the same line as with ``build/bench35`` below, after clears at edges
       *A* + 73, 165, 257 and 349, then ``BENCH FAIL: 1 errors in overflow``
   * - the same bench with ``+test=overflow +new_ahead_of_returns``, log
       ``build/bench39/overflow_new_ahead_of_returns.log``
     - "R claimed by the header sent after H1 was returned, out of MPI
       order", then ``BENCH FAIL: 1 errors in overflow``
   * - ``make bench-size-24``, ``make bench-size-32`` and ``make
       bench-size-40`` (out folders ``build/bench-sizes/24``, ``32`` and
       ``40``)
     - ``BENCH PASS`` in every run. Both lists full gives 72, 88 and 104
       matches by edge *A* + 215, 231 and 247 after one clear. Sustained
       arrivals gives the same line as at 39 entries
   * - each of those benches with ``+test=overflow
       +clear_when_nothing_left``, log ``overflow_clear_when_nothing_left.log``
       in its out folder
     - "no clear within 76 edges of the first return while commands kept
       arriving", with 136, 128 and 120 commands held and 24, 32 and 40 of
       3000 messages matched, then ``BENCH FAIL: 1 errors in overflow``
   * - ``signoff run signoff/tmu.toml --only lock,design,bench -j 4 --out
       build/bench35`` (39 entries), before the case of sustained arrivals
     - both lists empty and 102 matches in MPI order by edge *A* + 245
       (bound 374), after one clear; R claimed by H1; ``BENCH PASS``
   * - the same bench with ``+test=overflow +stop_at_first_return``
     - "no progress with both lists full: 403 edges from edge A, 0 of 102
       matches out, lists hold 39 posted and 39 unexpected, 4 clears, 57
       returns"; ``BENCH FAIL``
   * - the same bench with ``+test=overflow +new_ahead_of_returns``
     - "R claimed by the header sent after H1 was returned, out of MPI
       order"; ``BENCH FAIL``
   * - ``signoff run signoff/tmu39.toml --only gatesim -j 4`` on release
       1.6's final netlist
     - 24 of 24 gate-level runs, with the same two lines as on the RTL in
       each ``overflow`` run
   * - ``signoff run signoff/tmu32.toml --only gatesim -j 4`` on tmu32's
       final netlist
     - 24 of 24, with 88 matches by edge *A* + 231 (bound 360) and R
       claimed by H1

Each of the four clears of the switched run follows 14 returns, seven of
each stream. Both cases pass at 24, 32 and 40 entries as well (runs
``build/bench35_32``, ``build/bench-sizes/24`` and ``build/bench-sizes/40``),
and each switched run fails there in the same way. With both cases in the bench,
``signoff run signoff/tmu.toml --only lock,design,bench,coverage,mutants -j 4
--out build/function35`` reached 733 of 733 lines and 278 of 278 branches, and
the mutants check caught 30 of 30 over all modules (2 more proved
equivalent) and 20 of 20 in the control logic, as before the cases.

Sustained arrivals gives the same line at every size, since none of its
steps or bounds depends on ``ENTRIES``. Its clear comes at edge *A* + 77 and
its count of held commands peaks at 185, within the bounds of *A* + 84 and
220. The ``overflow`` run now takes 9,805 edges at 39 entries. With all
three cases in the bench, ``signoff run signoff/tmu.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/function39`` reached 733
of 733 lines and 278 of 278 branches, and the mutants check caught 30 of 30
over all modules (2 more proved equivalent) and 20 of 20 in the control
logic. The gate-level runs in the table were made before sustained arrivals
was added. The release run r47, from a clean checkout of commit ``3e0d82e``,
repeats the bench (15 of 15) and the gate-level runs (24 of 24) with all
three cases on every configuration of the three products.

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

Register file
-------------

Every register read is judged, whether a test asks for it or it is a
background read. A test judges its own reads of ``ID``, ``STATUS`` and
``BIST_STATUS``, because it learns ``ENTRIES`` from ``ID`` and follows the
clears and the test runs. Every other read is judged against the model as it
stood after the edge that first sampled the request:

.. list-table::
   :header-rows: 1

   * - Register
     - Check
   * - ``CONTROL``, ``BIST_CONTROL`` and every unlisted address
     - reads 0
   * - ``LEVELS``
     - bits 31:24 read 0 and each field is in range. Where ``drained``
       stood at 1, the posted and unexpected counts equal the model's lists,
       and the slot count lies between the eager messages in the unexpected
       list and that number plus the payload-out streams still due, since a
       slot is freed before its stream has left
   * - ``MISMATCH_COUNT``
     - at most the mismatches that the model counts, with a dropped payload
       counted as possible; at least the certain ones, from four edges after
       the last payload-in beat on. Both bounds saturate at 0xFFFF

The interface does not give the edge at which a mismatch is counted. The four
edges are the bench's own margin, so a design that counts later than that
fails the bench without breaking the interface.

Outside reset, ``reg_rdata`` must also read 0 in every cycle that is not the
``reg_ack`` cycle of a read, the ``reg_ack`` cycles of writes included, as
the interface gives it. The cycles after the edges that reset the unit (*e* +
1 to *f*) are left out, because there the RTL can drive the data of a read
whose ``reg_ack`` the reset has removed, which the interface allows. A probe of the
bench's runs, not kept in the bench, found this once in the ``reset`` run,
with ``LEVELS`` data (0x0004020A) in the cycle after edge *e* + 1 of a reset
in the middle of traffic.

The ``payload`` run ends with four cases:

* ``MISMATCH_COUNT`` beside its neighbours. 1,023 eager headers and posts
  pair off, with payloads one beat too long and one beat too short in turn,
  so that the count reads 0x3FF and every read-data bit from 0 to 9 carries
  a 1. The count is then read at 0x05 and at the eight addresses that differ
  from it in one bit (0x01, 0x04, 0x07, 0x0D, 0x15, 0x25, 0x45 and 0x85).
  ``MISMATCH_COUNT`` must read 0x3FF before and after those reads,
  ``STATUS`` and ``BIST_STATUS`` must read as the model has them, and the
  unlisted addresses must read 0. Synthesis splits the read multiplexer into
  bit slices with an address compare each, so a compare that answers at the
  wrong address shows only in a read whose slice carries a 1.
* A status clear against a short payload. Three eager headers and posts
  first pair off with mismatched payloads and are not cleared, so the count
  stands at 3. A receive is then posted and a two-beat eager header claims
  it, and its one-beat payload is taken exactly *d* edges before the edge
  *E* that first samples a write of ``CONTROL.clear_status``, for *d* from
  -4 to 6. The interface leaves the order of a write and a transfer of one
  cycle free, so afterwards ``MISMATCH_COUNT`` must read 0 or 1,
  ``STATUS.payload_mismatch`` must read the same, and both must read 1 when
  the beat was taken after the edge that ends the write's ``reg_ack`` cycle.
  A count that adds the mismatch of the clear's cycle to its old value reads
  4 and fails. The run notes the largest *d* whose mismatch is still counted
  after the clear, which is the offset where the two meet in one cycle. On
  the current RTL that is *d* = 1.
* The unlisted addresses. The 36 addresses above 0x06 that differ from a
  listed address in one bit are read, written with all ones and read again,
  while the posted list is full, six eager messages hold slots, overflow is
  set, ``MISMATCH_COUNT`` is not 0 and ``BIST_STATUS.refused`` is set. The
  lists are then drained and the 36 writes repeated on an idle unit with
  overflow still set, where a write taken as a test start would run. Every
  register must read as before. Between the two, ``ID``, ``STATUS``,
  ``BIST_STATUS``, ``MISMATCH_COUNT`` and ``LEVELS`` are written with all
  ones while none of them reads 0. The writes must be ignored, and their
  ``reg_ack`` cycles carry ``reg_rdata`` of 0.
* A long count. 32,768 eager headers and posts pair off, with payloads one
  beat too long and one beat too short in turn, so that each payload bus
  carries three beats for two mismatches (about 49,000 cycles).
  ``MISMATCH_COUNT`` must then read 0x8000. Another 32,767 pairs take it to
  0xFFFF, which it must read, and four more must leave it at 0xFFFF, with
  ``STATUS.payload_mismatch`` still set. The status clear is then written
  against one more short payload at the offset that the sweep noted, so
  that the clear and the mismatch meet in one cycle with the count at
  0xFFFF. The count and the sticky bit must again read 0 or 1 together, and
  the clear that follows must return the count to 0. Background reads at 1%
  of the cycles are judged along the way. The count takes about 98,000
  cycles in all.

The ``bist`` run checks the readies around every start. A start first sampled
at edge *E* lowers them after *E* + 2, so every ready output must be low in
the cycle after *E* + 2, and for a start that runs, until the last read that
shows ``running``. The run also starts a test, resets the unit for one cycle
about 200 cycles into it, and requires ``STATUS`` and ``BIST_STATUS`` to read
as after reset. A held receive then makes the next start refused, which sets
``BIST_STATUS.refused``. After the lists are drained, a test runs with both
clear bits written while it runs. Its readies must stay low and the write
must be ignored, so ``refused`` stays set. Later, on an idle unit with
``done`` set, ``BIST_CONTROL`` is written with 0, 0x2 and 0xFFFFFFFE. No test
may start: ``header_ready`` and ``post_ready`` must stay high from the edge
that first samples each write to eight edges after its ``reg_ack``,
``BIST_STATUS`` and ``STATUS`` must read as before, and after a further 650
cycles every register must still read as expected.

A reset can also land while a start waits for its idle check, which lasts
from edge *E* + 1 to *E* + 4. For a start first sampled at edge *E*, the run
applies a reset of one cycle first sampled at *E* + 1, *E* + 2 and *E* + 3 in
turn, so that it acts inside the wait. The management block is taken to be
reset with the unit, so ``reg_req`` falls with ``rst_n`` and the start is
withdrawn. A header, a post and a ``STATUS`` read are offered from the cycle
that ends the reset, as in the ``reset`` run. No ``reg_ack`` may come for the
withdrawn start, the header and the post must be taken at the second edge
after the one that ends the reset, ``STATUS`` must read 0x30 and
``BIST_STATUS`` 0, and both must read so again after the two entries are
claimed. Traffic and a test that runs follow the three resets.

Reset must clear every sticky bit. Near its end the ``reset`` run fills the
posted list and sends one more post, which sets overflow, and then claims one
receive with a one-beat header whose payload has two beats. A start is then
refused because receives are held, and an overflow clear first sampled two
edges before a held result is taken is refused. ``STATUS`` must then read
overflow, ``payload_mismatch`` and ``clear_refused`` as 1, with
``BIST_STATUS.refused`` set and ``MISMATCH_COUNT`` above 0. After a reset of
one cycle, ``STATUS`` must read 0x30 and ``BIST_STATUS``, ``MISMATCH_COUNT``
and ``LEVELS`` must read 0. The ``parity`` run ends the same way with
``STATUS.parity_error`` set, since only a descriptor fault can set it.

Matching masks
--------------

For each of the 16 tag bits, the ``match`` run posts two receives of one
context and tag, one with mask 0xFFFF and one with that bit alone clear, and
then sends a header for each whose tag differs from the receive's in that bit
alone. The first header must miss and be inserted, and the second must claim
its receive. The same is then done on the unexpected list, with two headers
held and two posts that carry the masks. Entries of earlier bits stay held,
while the lists have room for the next bit, two posted and three
unexpected entries, so the bits land on different entries. Where a list
lacks that room, both are drained before the bit.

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
     - 12 and 7 of 12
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
     - 5 of 12 (``latency``, ``overflow``, ``bist``, ``reset``, ``random``)
   * - ``drained_one_cycle_early``
     - ``STATUS[4]`` from a register, one edge early
     - 4 of 12 (``latency``, ``overflow``, ``reset``, ``random``)
   * - ``version_01``
     - ``ID[7:0]`` reads 0x01
     - 12 of 12
   * - ``drained_without_result_queue``
     - the shared condition ignores the result queue and port, so the clear
       is also taken too early
     - 5 of 12 (``latency``, ``overflow``, ``bist``, ``reset``, ``random``)
   * - ``idle_without_payload_out``
     - the test start's condition ignores payload-out streams
     - 2 of 12 (``latency``, ``bist``)

The column is from ``make bench-faults`` on the final bench (commit
``845e6d1``, output folder ``build/bench_faults``, 372 s), which caught all
eleven cases with the undamaged copy passing every run. The bench of commit
``85aa207`` (run at ``a7c296c``, 404 s) gave the same counts. Against the
bench of commit ``2be1633`` (393 s), ``drained_one_cycle_late`` now also fails the
``bist`` run, at the ``STATUS`` read offered in the cycle that ends a reset
while a start waits (``STATUS.drained read 0 for edge 6113, expected 1``).
``drained_stuck_1`` fails 7 runs, one more than on the bench of run r20.
``drained_without_result_queue`` failed 4 runs on the bench of commit
``dd89f0c``, and since commit ``2be1633`` also fails the ``reset`` run, whose
overflow clear with a result held on the port is then honoured.

The register file checks are not part of ``make bench-faults``. Each was
seen to fail once on a copy of ``rtl/`` with one edit, built and run as that
script does, on the bench of the commit in the last column. The copies of
commit ``dd89f0c`` were run in folders under ``build/``, those of ``2be1633``
in ``build/failonce/NAME`` and those marked *B* in ``build/fail_once``.
Bench *B* is that of commit ``1048e78`` with the reset while a start waits
and ``MISMATCH_COUNT`` beside its neighbours as commit ``85aa207`` adds them,
without the checks of commit ``2be1633``. It was a commit of its own that
the history does not keep. On those two benches the undamaged copy
passed every run. The two copies of commit ``845e6d1`` ran the ``payload``
run alone, in ``build/failonce/NAME``, beside an undamaged copy that passed
it. The table gives the first error of the run that shows the check.

.. list-table::
   :header-rows: 1

   * - Check
     - Edit of the copy
     - First error
     - Bench
   * - ``LEVELS`` against the model
     - posted and unexpected counts exchanged in the read
     - ``match``: ``LEVELS read 00000027 for edge 1045, expected 002700``;
       also ``chase``, ``overflow``, ``payload``, ``bist`` and ``random``
     - ``dd89f0c``
   * - unlisted addresses read 0
     - ``LEVELS`` also decoded at 0x26
     - ``payload``: ``read of address 26 gave 001f1f27, expected 0``
     - ``dd89f0c``
   * - unlisted writes ignored, every register holding something
     - ``CONTROL`` decoded from address bits 3:0 alone
     - ``payload``: ``STATUS read 00000010, expected overflow 1``
     - ``dd89f0c``
   * - unlisted writes ignored, unit idle
     - ``BIST_CONTROL`` decoded from address bits 3:0 alone
     - ``payload``: ``STATUS read 00000032, expected overflow 1``, after a
       test started by the write to 0x13
     - ``dd89f0c``
   * - ``MISMATCH_COUNT`` lower bound
     - the count read shifted right by one
     - ``payload``: ``MISMATCH_COUNT read 1, at least 3 expected``
     - ``dd89f0c``
   * - clear and mismatch in one cycle
     - the clear's constant 0x0000 replaced by 0x0002
     - ``payload``: ``MISMATCH_COUNT read 00000003, at most 1 expected``,
       then the case's own error at *d* = 1
     - ``dd89f0c``
   * - count and sticky bit together
     - ``payload_mismatch`` not set by a mismatch in the clear's cycle
     - ``payload``: ``clear of the status with a mismatch -1 edges after it:
       MISMATCH_COUNT 1, payload_mismatch 0``
     - ``dd89f0c``
   * - a mismatch after ``reg_ack`` counts
     - the sticky bits and count cleared six cycles late
     - ``payload``: ``a mismatch taken after the clear's reg_ack was not
       counted``
     - ``dd89f0c``
   * - ``MISMATCH_COUNT`` at 0x8000
     - bit 15 of the count read as 0
     - ``payload``: ``MISMATCH_COUNT read 0, at least 32768 expected``
     - ``dd89f0c``
   * - readies low while a start waits
     - ``hold`` without the wait term (``testing_q`` alone)
     - ``bist``: ``a ready output was high while the start first sampled at
       edge 122 waited``; also ``payload``, ``bist_fault``, ``parity``
     - ``dd89f0c``
   * - reset in the middle of a test
     - ``seen_running_q`` left out of the reset
     - ``bist``: ``a ready output was high while BIST ran``, then
       ``BIST_STATUS read 00010000 after the start, expected 00050000``
     - ``dd89f0c``
   * - ``MISMATCH_COUNT`` at 0xFFFF
     - the saturation compare against 0xFFFB (``count_stops_fffb``)
     - ``payload``: ``MISMATCH_COUNT read 65531, at least 65535 expected``
     - ``2be1633``
   * - ``MISMATCH_COUNT`` past 0xFFFF
     - the saturation term removed, so the count wraps (``count_wraps``)
     - ``payload``: ``MISMATCH_COUNT read 3, at least 65535 expected``
     - ``2be1633``
   * - ``reg_rdata`` outside a read's ``reg_ack``
     - read data loaded for writes too (``rdata_on_write_ack``)
     - ``payload``: ``reg_rdata read 544d2702 outside a read's reg_ack cycle
       (reg_ack 1, write waiting)``
     - ``2be1633``
   * - ``BIST_CONTROL`` with bit 0 low
     - the start term without ``wdata_q[0]`` (``start_without_bit0``)
     - ``bist``: ``header_ready or post_ready low after edge 7033, after a
       write of 00000000 to BIST_CONTROL``
     - ``2be1633``
   * - sticky bits cleared by reset
     - ``clear_refused_q`` left out of the reset
       (``clear_refused_kept_in_reset``)
     - ``reset``: ``STATUS after a reset with every sticky bit set read
       00000034, expected 00000030``
     - ``2be1633``
   * - ``parity_error`` cleared by reset
     - ``parity_q`` left out of the reset (``parity_kept_in_reset``)
     - ``parity``: ``STATUS after a reset with parity_error set read
       00000038, expected 00000030``
     - ``2be1633``
   * - a receive's mask bits
     - bit 12 of the posted list's insert mask tied to 0
       (``posted_mask_bit12_lost``)
     - ``match``: ``result 6492 (HEADER_MATCH, command_seq 114): command_seq
       is 113``
     - ``2be1633``
   * - a post's mask bits
     - bit 12 of the unexpected list's search mask tied to 0
       (``post_mask_bit12_lost``)
     - ``match``: ``result 6493 (POST_MATCH, command_seq 117): command_seq
       is 116``
     - ``2be1633``
   * - reset while a start waits
     - ``quiesce_q`` left out of the reset, so the wait outlives the reset
     - ``bist``: ``STATUS.drained read 0 for edge 6113, expected 1``. The
       waiting start's ``reg_ack`` answered the first read after reset, a
       test ran, the header and the post were taken 647 edges late, and
       ``BIST_STATUS`` read 00010000
     - *B*
   * - ``MISMATCH_COUNT`` beside its neighbours
     - bits 13:6 of the count read at 0x85 in place of 0x05
     - ``payload``: ``MISMATCH_COUNT read 63, at least 1023 expected``, then
       ``read of address 85 gave 000003c0, expected 0``
     - *B*
   * - clear and mismatch in one cycle with a count standing
     - the clear left out of the count's next value, so the mismatch adds
       to the old count (``count_keeps_old_value``)
     - ``payload``: ``MISMATCH_COUNT read 00000004, at most 1 expected``,
       then the case's own error at *d* = 1 from a count of 3, and again
       from 65535 (count 0, ``payload_mismatch`` 1)
     - ``845e6d1``
   * - clear and mismatch in one cycle at 0xFFFF
     - the clear left out of the saturation term
       (``saturation_ignores_clear``)
     - ``payload``: ``clear of the status from a count of 65535 with a
       mismatch -1 edges after it: MISMATCH_COUNT 0, payload_mismatch 1``
     - ``845e6d1``

The copy with read data on writes passed every run before the writes of the
read-only registers were added, because every writable register and every
unlisted address reads 0, so the check alone could not see the survivor. A
copy with the clock of the posted list's age matrix inverted passed all
twelve runs on bench *B* (see Known weaknesses).

Without the model's change to result places (see Results), the ``payload``
run failed at its first overflow clear after the case of payload-out held back
at random, because the model could no longer decide ``drained``.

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

Register file on the final bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of commit ``845e6d1`` holds every register file check above, with
the RTL as released in 1.2. It differs from the bench of commit ``85aa207``
only in the status clear against a short payload, which now starts from a
count of 3, and in the clear after the long count, which now meets a
mismatch at 0xFFFF.

The function checks ran at commit ``845e6d1`` as ``signoff run
signoff/tmu.toml --only lock,design,bench,coverage -j 4 --out build/fn850``
and ``signoff run signoff/tmu_1ghz.toml --only lock,design,bench -j 4 --out
build/fn1g``. Every item passed (the bench 15 of 15 at each grade), coverage
reached 742 of 742 lines and 290 of 290 branches, and every figure is as in
the table of release 1.2: 217.69 Gb/s at 850 MHz and 256.0 Gb/s at 1 GHz on
both payload buses and in the chase, 2.0 searches a cycle, a latency of 6
cycles for headers and posts, and BIST in 644 cycles. The bench check took
125 s and 66 s, and the twelve runs 19.9 s of simulation at 850 MHz and
17.8 s at 1 GHz. The ``payload`` run is now 127,664 edges long, 606 more than
on commit ``85aa207``, and the ``bist`` run 73,264. The gate-level check and
the default draw over the whole design were not run on this bench here,
because the release run of the sign-off command includes both.

The register file draws ran as ``signoff run signoff/tmu_regs_mutants.toml
--only mutants --seed N -j 4 --out build/mutants-regs/N`` (``-j 3`` for
the draws at commit ``1557c45``), and ``make mutants-regs`` drew with no
seed and with seeds 1 to 3 (``build/mutants-regs/default`` and ``1`` to
``3``, 500 s in all). The last column gives the commit at which each draw ran. Commits
``a7c296c`` and ``1557c45`` hold the bench of commit ``85aa207``, and the RTL
is the same throughout, so each seed draws the same mutants on every bench.
Every draw passed both bars (85% over all modules and 70% in the control
logic).

.. list-table::
   :header-rows: 1

   * - Register file draw
     - All modules
     - Control logic
     - Survivors left
     - Commit
   * - no seed
     - 29 of 30 (1 more proved equivalent)
     - 19 of 20 (3 more proved equivalent)
     - a ``LEVELS`` compare with ``addr_q[6]`` stuck at 1, and
       ``bist_running`` stuck at 1 in the set term of ``seen_running_q``
     - ``845e6d1``
   * - seed 1
     - 30 of 30
     - 20 of 20
     - none
     - ``845e6d1``
   * - seed 2
     - 28 of 30
     - 20 of 20 (2 more proved equivalent)
     - ``testing_q`` stuck at 1 in the set term of ``seen_running_q``, and
       ``bist_write`` stuck at 1 at ``u_posted_desc``
     - ``845e6d1``
   * - seed 3
     - 29 of 30
     - 20 of 20
     - the ``LEVELS`` compare with ``addr_q[5]`` inverted
     - ``845e6d1``
   * - seed 4
     - 29 of 30
     - 20 of 20
     - ``bist_running`` stuck at 1 in the set term of ``seen_running_q``
     - ``a7c296c``
   * - seed 5
     - 29 of 30
     - 20 of 20
     - the ``LEVELS`` compare with ``addr_q[6]`` inverted
     - ``a7c296c``
   * - seed 6
     - 30 of 30 (1 more proved equivalent)
     - 19 of 20
     - ``bist_running`` stuck at 1 in the set term of ``seen_running_q``
     - ``a7c296c``
   * - seed 7
     - 30 of 30
     - 20 of 20
     - none
     - ``a7c296c``
   * - seed 8
     - 29 of 30 (1 more proved equivalent)
     - 20 of 20
     - the clock of the posted list's age matrix inverted
     - ``a7c296c``
   * - seed 9
     - 30 of 30
     - 20 of 20 (1 more proved equivalent)
     - none
     - ``a7c296c``
   * - seed 10
     - 30 of 30
     - 20 of 20
     - none
     - ``1557c45``
   * - seed 11
     - 29 of 30
     - 20 of 20 (1 more proved equivalent)
     - the ``LEVELS`` compare with bit 0 of its constant inverted
     - ``1557c45``
   * - seed 12
     - 29 of 30
     - 20 of 20
     - the clock of the posted list's age matrix inverted
     - ``1557c45``
   * - seed 13
     - 30 of 30
     - 20 of 20
     - none
     - ``1557c45``
   * - seed 14
     - 30 of 30 (2 more proved equivalent), against 29 of 30 at
       ``1557c45``
     - 20 of 20
     - none
     - ``845e6d1``
   * - seed 15
     - 30 of 30
     - 20 of 20
     - none
     - ``1557c45``
   * - seed 16
     - 29 of 30 (1 more proved equivalent), against 28 of 30 at
       ``1557c45``
     - 19 of 20 (1 more proved equivalent)
     - ``unexpected_valid[7]`` stuck at 1 at ``u_unexpected_age``, and
       ``bist_running`` inverted in the set term of ``seen_running_q``
     - ``845e6d1``
   * - seed 17
     - 30 of 30 (1 more proved equivalent)
     - 20 of 20 (2 more proved equivalent)
     - none
     - ``1557c45``
   * - seed 18
     - 28 of 30
     - 20 of 20
     - ``posted_valid[5]`` stuck at 1 at ``u_posted_age``, and
       ``bist_running`` stuck at 1 in the set term of ``seen_running_q``
     - ``1557c45``
   * - seed 19
     - 30 of 30
     - 20 of 20
     - none
     - ``1557c45``

Every mutant that survived one of these draws on an earlier bench is now
caught, except the survivors left in the table above. The run is the one
that the draw's ``mutants.csv`` names, and the error is the first of its
log:

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Run
     - First error
   * - ``rdata_q[15]`` stuck at 0 (seed 1)
     - ``payload``
     - ``MISMATCH_COUNT read 0, at least 32768 expected``, after the long
       count
   * - ``addr_q[0]`` stuck at 1 in a ``MISMATCH_COUNT`` compare (seed 2)
     - ``payload``
     - ``BIST_STATUS read 00004000, expected 00000000``. The compare also
       answers at 0x04, and a background read of the long count sees bit 14
   * - bit 10 of the clear's constant in the count (seed 2)
     - ``payload``
     - ``MISMATCH_COUNT read 00000401, at most 1 expected``, in the status
       clear against a short payload
   * - ``quiesce_q`` stuck at 0 in ``hold`` (seed 2)
     - ``parity``
     - ``a ready output was high while the start first sampled at edge 44
       waited``
   * - ``seen_running_q`` without its reset (seed 3)
     - ``bist``
     - ``a ready output was high while BIST ran``, in the reset in the
       middle of a test
   * - bit 2 of the constant 0xFFFF inverted in the saturation compare
       (seed 4)
     - ``payload``
     - ``MISMATCH_COUNT read 65531, at least 65535 expected``
   * - ``!write_q`` stuck at 1 in the read data register (seed 4)
     - ``payload``
     - ``reg_rdata read 544d2702 outside a read's reg_ack cycle (reg_ack 1,
       write waiting)``, at the write of all ones to ``ID``
   * - ``posted_insert_mask[12]`` stuck at 0 at the posted list (seed 6)
     - ``match``
     - ``result 6492 (HEADER_MATCH, command_seq 114): command_seq is 113``.
       The header whose tag differs in bit 12 claims the receive with mask
       0xFFFF, where a miss is due
   * - ``wdata_q[0]`` stuck at 1 in the start term (seed 6)
     - ``bist``
     - ``header_ready or post_ready low after edge 8258, after a write of
       00000000 to BIST_CONTROL``
   * - ``clear_status`` stuck at 1 in the saturation term (seed 7)
     - ``payload``
     - ``MISMATCH_COUNT read 3, at least 65535 expected``
   * - ``addr_q[7]`` stuck at 1 in a ``MISMATCH_COUNT`` compare
       (``rtl/tmu_regs.sv`` line 119, seed 8)
     - ``payload``
     - ``MISMATCH_COUNT read 63, at least 1023 expected``, with the count at
       0x3FF
   * - ``quiesce_q`` without its reset (``rtl/tmu_regs.sv`` line 135,
       seed 8)
     - ``bist``
     - ``STATUS.drained read 0 for edge 6146, expected 1``, at the first
       reset while a start waits
   * - ``clear_refused_q`` without its reset (seed 9)
     - ``reset``
     - ``STATUS after a reset with every sticky bit set read 00000034,
       expected 00000030``
   * - the saturation compare with 0xFFFF stuck at 1 (seed 9)
     - ``payload``
     - ``MISMATCH_COUNT read 3, at least 65535 expected``
   * - ``clear_status`` stuck at 0 in the saturation term
       (``rtl/tmu_regs.sv`` line 219, seed 14)
     - ``payload``
     - ``clear of the status from a count of 65535 with a mismatch -1 edges
       after it: MISMATCH_COUNT 0, payload_mismatch 1``
   * - ``clear_status`` stuck at 0 as the select of the count's next value
       (``rtl/tmu_regs.sv`` line 220, seed 16)
     - ``payload``
     - ``MISMATCH_COUNT read 00000004, at most 1 expected``, at *d* = 1 from
       a count of 3, and again from 65535

The ``addr_q[7]`` mutant of seed 8 was caught on two benches by different
reads. Synthesis gives the read data a compare for each of the slices 5:0,
13:6 and 15:14, and this one selects bits 13:6, which then read 0 at 0x05 and
carry the count at 0x85. Bits 13:6 are 0 at 0x8000, and the lower bound is
not applied while payload-in carries a beat every few cycles, so the long
count of commit ``dd89f0c`` did not see it. On the bench of commit
``2be1633`` the read at 0xFFFF caught it. The case beside the neighbours
comes earlier in the ``payload`` run and puts bits 9:6 at 1, so on the final
bench it catches the mutant first, as it did on bench *B*.

Seed 17 drew a mutant of the ``STATUS`` read term that carries ``drained``
and ``idle``, and the ``parity`` run caught it. No other list that was
checked (no seed, seeds 1 to 3 and 10 to 19) holds a mutant of that term. Its
line in ``build/mutants-regs/17/mutants/mutants.csv`` of
commit ``1557c45`` reads::

   20,all,caught,"test=parity,sram_fault=u_unexpected_desc.gen_macro_64x64_2_","rtl/tmu_regs.sv:110: the case match for 'read_data[5:0] = {unit_idle, command_idle, parity_q, clear_refused_q, mismatch_q, overflow};' inverted, in the logic of u_regs.read_data"

The survivors that are left change no port:

* The ``LEVELS`` compares (no seed, seeds 3, 5 and 11). Synthesis splits the
  read multiplexer by bit slices, and in each mutated netlist the compare
  selects only bits 15:14 of the read data, which carry bits 7:6 of the
  unexpected level. For those two bits alone the compare answers at 0x46 or
  0x26 in place of 0x06, or never (``addr_q[6]`` stuck at 1). Seed 11
  inverts bit 0 of the compare's constant (``rtl/tmu_regs.sv`` line 122).
  In its netlist (``build/mutants-regs/11/mutants/mutated.v`` of commit
  ``1557c45``, signal ``_036_``) the compare that selects
  ``unexpected_level[7:6]`` then answers at 0x07. The level counts
  the entries held, at most ``ENTRIES`` (39 here, 40 at most), so both bits
  are always 0 and every read is unchanged. The proof cannot see the bound
  because the list controller is cut out.
* The set terms of ``seen_running_q`` (no seed, seeds 2, 4, 6, 16 and 18).
  ``testing_q`` and ``bist_start`` rise at the same edge, the BIST controller
  raises ``running`` one edge later and lowers it when the test ends, and
  ``testing_q`` falls one edge after that. ``running`` is therefore never high
  while ``testing_q`` is low, so ``testing_q`` stuck at 1 changes nothing.
  ``bist_running`` stuck at 1 sets ``seen_running_q`` at the edge at which
  ``running`` rises rather than one edge later. The term feeds only the OR
  that sets ``seen_running_q``, next to the flop's own value, and
  ``running`` is high from that edge on, so the term that ends the test
  still waits for it to fall. ``bist_running`` inverted in that term (seed
  16) sets ``seen_running_q`` at the same edge, *D* + 1, where *D* is the
  edge that raises ``testing_q`` and ``bist_start``. At *D* + 1
  ``running`` is still low, and the BIST controller raises it at that
  same edge, because ``bist_start`` is high and no test is running. From
  *D* + 2 until the test ends ``running`` is high, so the end term
  (``testing_q`` and ``seen_running_q`` with ``running`` low) waits as
  before. At the edge where the end term fires, the inverted set term is
  true as well, but the end term's assignment comes later in the same block
  and clears the flop, and ``testing_q`` is low from then on.
* ``bist_write`` stuck at 1 at the posted list's descriptor store (seed 2).
  The collars take ``bist_write`` only while ``bist_active`` is high, so the
  mutant adds one write to every read step of the test, at the address being
  read, of the pattern that the read expects. In a fault-free macro the cell
  already holds that pattern, and the macro model returns the old word when
  the address being read is written. With any one fault of the kinds that
  the bench places, a cell that differs from the pattern is reported by the
  read in the same cycle, and that cell is never the aggressor of a coupling
  fault.
* The clock of the posted list's age matrix inverted (seeds 8 and 12). The matrix
  stores half a cycle early exactly what the next rising edge would, and the
  relations that differ in that half cycle belong to the free entry being
  written, which no claim uses. Known weaknesses gives the argument in full.
  Only timing sign-off would see this mutant.
* A valid bit stuck at 1 at the ``valid`` input of an age matrix
  (``unexpected_valid[7]``, ``rtl/tmu.sv`` line 372, seed 16, and
  ``posted_valid[5]``, line 334, seed 18). The matrix reads ``valid[k]``
  only at an edge that rewrites the relations of another entry *m*, the
  list's free entry, to set the relation between *m* and *k*. While *k* is
  valid the stuck bit equals the true one. While *k* is free the relation
  comes out as *k* older than *m*, but ``oldest`` reads it only where
  ``hit[k]`` is 1, and a free entry never hits, because the list gates each
  hit with its valid bit. An entry is inserted only at an edge that also
  rewrites all of its own relations, since an insert needs ``write``
  (``header2_valid_q`` or ``post2_valid_q``) and the same ``free_select``
  bit, and that rewrite reads only the valid bits of the other entries.
  Every relation that the stuck bit spoiled is therefore replaced before
  *k* can hit.

``make bench-faults`` ran last at commit ``845e6d1`` and caught all eleven
of its cases, with the counts of the table under Damaged register reads.

Earlier benches
~~~~~~~~~~~~~~~

The register file checks went in on four benches before the final one, each
run with the RTL as released in 1.2. The draws on them used the commands of
the final bench, into ``build/mutants-regs/SEED`` of that commit, and passed
both bars. The figures give the mutants caught over all modules, then in the
control logic:

.. list-table::
   :header-rows: 1

   * - Register file draw
     - Commit ``dd89f0c``
     - Commit ``2be1633``
   * - no seed, seeds 1 to 3
     - as on the final bench
     - as on the final bench
   * - seed 4
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - seed 5
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - seed 6
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - seed 7
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - seed 8
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - seed 9
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20

On the bench of commit ``2be1633`` the seed 8 draw still left the age matrix
clock and ``quiesce_q`` without its reset. On bench *B*, which adds the
resets while a start waits and ``MISMATCH_COUNT`` beside its neighbours to the
bench of commit ``1048e78`` (that of ``dd89f0c``), the seed 8 draw caught
29 of 30 and 20 of 20 (``build/mutants-regs/8``), against 28 of 30 and 19 of
20 on ``1048e78`` (``build/mutants-regs/8-before``), leaving the age matrix
clock alone. Draws on bench *B* with no seed and seeds 1 to 3 gave the figures of the
final bench. The default draw over the whole design, ``signoff run
signoff/tmu.toml --only mutants -j 4 --out build/mut850``, caught 30 of 30
and 20 of 20 and proved two more equivalent on each of the three benches.

The function checks ran on each bench as ``signoff run signoff/tmu.toml
--only lock,design,bench,coverage -j 4 --out build/fn850`` and ``signoff run
signoff/tmu_1ghz.toml --only lock,design,bench -j 4 --out build/fn1g``. Every
item passed, with coverage at 742 of 742 lines and 290 of 290 branches and
every figure as in release 1.2. The runs of commit ``85aa207`` went into
``build/fn850m`` and ``build/fn1gm``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Bench check, 850 MHz and 1 GHz
     - Simulation of the twelve runs
     - ``payload`` run
   * - commit ``dd89f0c``
     - 116 s and 67 s
     - 14.3 s and 14.3 s
     - 76,080 edges
   * - commit ``2be1633``
     - 131 s and 89 s
     - 22.0 s and 24.3 s
     - 125,375 edges
   * - bench *B*
     - 130 s and 84 s
     - 20.5 s and 20.0 s
     - 77,763 edges
   * - commit ``85aa207``, run at ``a7c296c``
     - 150 s and 119 s
     - 16.7 s and 15.8 s
     - 127,058 edges

Run r20 took 9.9 s and 8.6 s of simulation. Most of the rise after it is the
load of other jobs on the machine, since the unchanged ``chase`` run went from
6.6 s on commit ``dd89f0c`` to 9.8 s and 10.2 s on the two later benches.
The ``bist`` run grew from 71,263 to 72,493 edges with the resets while a
start waits.

On the bench of commit ``2be1633`` the gate-level check ran as ``signoff
run signoff/tmu.toml --only gatesim -j 4 --out build/gatesim850``, after
``make synth``, with the release 1.2 layout netlist. It passed all 24 items,
every run on both netlists from three random starts and from all ones, in
887 s, against 751 s for the same check on the bench of commit ``dd89f0c``.
The ``payload`` run took 24 to 33 s on the synthesized netlist and 74 to
82 s on the layout netlist, against 13 to 14 s and 46 to 48 s before. The
check was not run on bench *B*.

The reference model changed at commit ``dd89f0c``. An insert that waits behind
an eager header is held until the result places allow it, and the model
counted every released insert as holding a place until it was forgotten,
which only happens in order. Once the released inserts behind a held header
filled the result places, the header could never be released, and the model
left ``drained`` undecided for the rest of the run. This happened in the
``payload`` run's case of payload-out held back at random, and went unseen
because the run ended there. A released insert now holds its place only
while it is in the search pipeline, since the specification has an inserted
command give its reservation back at stage 4.

Release 1.2
~~~~~~~~~~~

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

Release 1.3
~~~~~~~~~~~

The bench is release 1.2's, unchanged and locked. Release 1.3 changes the
RTL only by clock gates (commit ``765ddee``), so the same runs judge the
same function at every port. In the sign-off runs of run r30 on the RTL of
that freeze, the bench check passed 15 of 15 items at both grades, with the
figures of release 1.2 above: 217.69 Gb/s each way and in the chase at 850
MHz and 256.0 Gb/s at 1 GHz, 2.0 searches a cycle, latency 6 and 6, BIST in
644 cycles.

The function checks of CI on commit ``e2b480e`` (``.ci/run`` with an empty
home, passed in 874 s): coverage reached 100% of lines (733) and branches
(278) of the gated RTL; the mutants check caught 30 of 30 over all modules
(2 more proved equivalent) and 20 of 20 in the control logic. Two mutants
of that draw lie on the clock gates: the test enable of an age-matrix gate
stuck at 1 (caught by the ``parity`` run) and the enable of an age-matrix
gate stuck at 0 (caught by the ``match`` run). Each gate takes over its
register's load enable and the hold path is gone, so a mutant of the enable
is seen at the register, not masked by a second enable.

The gate-level check of the release run r31 ran the bench on the
synthesized netlist and on the final netlist from three random starts and
from all ones, 24 of 24 items at 850 MHz. The final netlist is also proved
equal to release 1.2's RTL by the sign-off command's ``rtl`` check (run
r30, 6 of 6 items), register by register with the gates as enables. The
project's own proof of the final netlist against the RTL (``make
equivalence-final``) is shown failing on a copy of the netlist with two
registers' inputs swapped (``make equivalence-final-self-test``).

Release 1.5
~~~~~~~~~~~

The bench of commit ``16c7295`` judges every size of the accepted range.
The bench of release 1.2 assumed room for two entries of each list before
each tag bit and, in several phases, 31 unexpected eager messages, which a
list of 31 entries or fewer cannot hold because it is full before the
31-slot limit acts. At 32 entries the ``match`` run stopped on the first
(run r33), and at 24 entries five runs failed on both (run r39). The fixed
bench drains the lists before a tag bit that would not fit, fills as many
messages as the list can keep, checks the full list's return of an eager
miss where the slot limit cannot act, and plans the bank-meeting and
held-beat slots on that fill. Every run passes on the RTL at 24, 32, 39 and
40 entries with the same figures (run r39). At 39 entries the runs send the
same commands as before.

Two checks were added and each was seen to fail on a bench changed back
to the old case, in a scratch folder at 32 entries: the ``latency`` run's
check that the three waiting headers are inserted ("scenario not reached:
waiting commands inserted" with 30 messages held), and the ``overflow``
run's check that a pair waits for a slot with no result out ("scenario not
reached: a pair waits for a slot with no result out" with no pair beyond
the free slots).

In the release run r40 (clean checkout of commit ``9f696a3``, sign-off
command with ``--release``) the bench passed 15 of 15 items at 32 entries
and at 39 entries at both grades. At 32 entries coverage reached 735 of 735
lines and 278 of 278 branches, the mutants check caught 30 of 30 over all
modules (2 more proved equivalent) and 20 of 20 in the control logic, and
the gate-level check passed 24 of 24 (every run on the synthesized and the
final netlist, from three random starts and from all ones). At 39 entries
the figures equal those of the bench before its change (run r31): 733 of
733 lines, 278 of 278 branches, 30 of 30 (2 more proved equivalent) and 20
of 20 mutants, and 24 of 24 gate-level items at 850 MHz and at 1 GHz.

Release 1.6's layout of the 39-entry netlist, signed off with ``--record``
in run r43 at both grades, passed the bench 15 of 15, coverage 733 of 733
lines and 278 of 278 branches, 30 of 30 mutants (2 more proved equivalent)
and 20 of 20 in the control logic, and 24 of 24 gate-level items at 850 MHz
and at 1 GHz, the same figures as release 1.3's.

Known weaknesses
----------------

* Each command of the both-lists-full and sustained-arrival cases has a key
  of its own, so there the pairing check can only catch a match with the
  wrong key or a second match. Order among commands of one key in overflow
  is judged by the case of a return before the last clear alone, and in the
  message model.
* The drawn ``written_now`` mutant of the earlier RTL removed the second
  holding place's term for slot 29 only, because the loop over slots is
  unrolled before the draw. The held-beat case of the ``chase`` run caught
  it (run ``build/mutants-final``, 30 of 30 and 20 of 20) and fails in every
  one of slots 1 to 30 on a copy of that RTL with the term removed for all
  slots. Slots 0 and 31 are not reached by that case. The holding-buffer
  bypass then removed ``written_now`` from the RTL; the case stays in.
* The 32-entry draw left ``test_row`` inverted in the 32x46 collar of
  unexpected-list macro 1. The interface now gives the edge at which each
  fail bit rises, and the ``bist`` run checks it. At 39 entries the 32x46
  collar is not built, so only tmu32's runs reach it: at 32 entries the
  ``bist`` run times the fail bit of descriptor macro 10, a 32x46 collar,
  at the specified edges (run r39).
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
  enables of unexpected-list macro 1 and a reset of the BIST controller.
  Their register file survivors (the reset of ``seen_running_q``, one address
  bit of the ``LEVELS`` read, and the count cleared in the cycle of a
  mismatch) now meet the reset in the middle of a test, the ``LEVELS`` check
  and the status clear against a short payload, but those draws were not run
  again.
* An overflow clear written while a test runs is judged only as not
  refused. The test leaves the unit as after reset, so an honoured clear
  would look the same afterwards, and the interface document does not give
  ``STATUS.overflow`` during a test. A status clear written then is judged,
  because ``BIST_STATUS.refused`` must survive it.
* The lower bound on ``MISMATCH_COUNT`` rests on the bench's own margin of
  four edges after the last payload-in beat, because the interface gives no
  edge at which a mismatch is counted. While payload-in carries a beat every
  few edges, as in the long count, the bound is therefore never applied, and
  only the reads at 0x8000, 0xFFFF and after the saturation judge the count
  there.
* The model counts the payload of a header over 512 bytes as a possible
  mismatch, although the interface says that it is none, so a design that
  counted it would stay within the bench's upper bound.
* The readies of a refused start are judged only in the cycle after edge
  *E* + 2, because the interface does not say when they rise again.
* ``LEVELS`` is judged exactly only where ``drained`` stood at 1, and its slot
  count only within the range that the streams still due allow. Unlisted
  addresses other than the 36 next to the listed ones are reached only by
  random background reads.
* The argument for the ``bist_write`` survivor rests on the macro model,
  which returns the old word when the address being read is written, and on
  one fault at a time. A macro that returns the new word, or a fault that any
  write triggers, would make the extra writes visible, and the bench has
  neither.
* The clock of the posted list's age matrix inverted (``rtl/tmu.sv`` line
  334, a survivor of the register file draws with seeds 8 and 12) changes no
  port in the bench's zero-delay simulation, whatever the order of posts,
  frees and headers. Every input of the matrix (the valid bits, the free entry, the
  write enable and the hit vector) comes from registers of the rising edge,
  with no path from an input port, so the falling edge stores exactly what
  the next rising edge would, half a cycle early. In that half cycle only
  the relations of the entry being written differ, and that entry is the
  lowest free one, so its hit bit is 0 and ``oldest`` does not use them.
  ``oldest`` feeds only registers (the valid bits and the stage 3 claim), so
  every claim is the same, also for two matching posts inserted in
  consecutive cycles, a free followed at once by an insert, and a header
  that searches in the cycle after either. Only timing sign-off would see
  it, as paths of half a period into and out of the matrix.
* The status clear from 0xFFFF runs at the one offset that the sweep notes,
  not at its neighbours, because each further case would need another
  65,535 mismatched payloads (about 98,000 cycles). The offset is the
  largest *d* whose mismatch the clear left counted. On a design that let
  the clear win when the two meet in one cycle, that offset would be one
  edge before the meeting, and the case from 0xFFFF would then not meet the
  mismatch in one cycle.
* The long count of the ``payload`` run adds about 98,000 cycles to every
  gate-level run. It lengthened the gate-level check from 751 s to 887 s
  (runs ``build/gatesim850`` above).
* ``reg_rdata`` is not judged in the cycles after the edges that reset the
  unit, where the RTL can drive the data of a read whose ``reg_ack`` the
  reset removed, which the interface allows in the cycle after edge *e+1*.
  The bench does not narrow that window to the one cycle.
* The mask cases place each tag bit on the entry that the free list hands
  out next, so each bit is tried on one entry of each list. Tag, key and
  mask bits of other single entries are reached only by other traffic.
* A register request still held when a reset ends is taken as a new
  request, first sampled at edge *f+1* (interface document, Register port).
  The ``reset`` run holds reads through the reset, and the unit answers them
  after it. The resets while a start waits withdraw the start instead, so a
  start held through a reset, which the unit takes as a new request and then
  runs on the idle unit, is not run.
* The eight addresses beside ``MISMATCH_COUNT`` are read only with the count
  at 0x3FF, where bits 10 to 15 are 0. A compare of a read slice that holds
  only bits above 9 (bits 15:14 in the synthesis of the seed 8 draw) and
  also answered at one of those addresses would therefore be seen only by
  the random background reads of the long count.
* ``STATUS`` cannot be read while a start waits for its idle check, because
  the start holds the register port, so ``idle`` at edge *E* + 3 is judged
  only through the start's outcome.
* The simulator printed a count of a test task as it had been set before two
  nested loops whose body waits, ignoring the updates made inside them. The
  fault counts are kept in members and printed by a function for this
  reason. Other counts of the bench that are read after such loops have not
  been checked for this.
