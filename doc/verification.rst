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
     - long, short, zero-length and over-length eager payloads, and the bank
       collision of finding DR-3
   * - ``burst``
     - two results every cycle with ``result_ready`` low
   * - ``bist``
     - a start refused under traffic, with a header on the pins and with
       payload-out beats waiting, then a start when idle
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
carries a beat in every cycle of its window gives 217.6 Gb/s.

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

Results
-------

At commit ``c139310`` the bench check passed all 15 items (run
``build/signoff-fb``), with these figures:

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

Coverage and mutants ran at the same commit (run ``build/ci/function``):
100% of lines and branches, and the mutants check passed with one survivor.
The protocol models are described in the specification.

With the ``chase`` run added, on the RTL of commit ``bbc19c5`` at 39 entries,
the bench check passed (run ``build/final-bench``) with the figures above
unchanged and ``bench_payload_out_chase_gbps`` at 217.33, from 2,455 beats
over 2,458 cycles. The goal for that figure (at least 217) is judged by the
whole sign-off, which was not run, and neither were the gate-level runs.
Coverage passed with every line and branch reached (run ``build/coverage``).
The mutants check drew the same 50 mutants before and after the change:

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Survivors
   * - before the ``chase`` run (``build/mutants``)
     - 29 of 30
     - 20 of 20
     - ``written_now`` of slot 29
   * - with the ``chase`` run (``build/mutants-final``)
     - 30 of 30
     - 20 of 20
     - none

Two further mutants of the draw were proved to change no output.

Known weaknesses
----------------

* The drawn ``written_now`` mutant of the earlier RTL removed the second
  holding place's term for slot 29 only, because the loop over slots is
  unrolled before the draw. The held-beat case of the ``chase`` run caught
  it (run ``build/mutants-final``, 30 of 30 and 20 of 20) and fails in every
  one of slots 1 to 30 on a copy of that RTL with the term removed for all
  slots. Slots 0 and 31 are not reached by that case. The holding-buffer
  bypass then removed ``written_now`` from the RTL; the case stays in.
* The 32-entry draw also left ``test_row`` inverted in the 32x46 collar of
  unexpected-list macro 1. From a reading of the collar it changes only the
  cycle at which a fail bit rises during the test, which the interface
  leaves open, but that has not been proved, and the 39-entry draw does not
  contain it.
* The sign-off command takes at most twelve bench runs, so both seeds of
  the ``random`` run share one run to make room for ``chase``.
* Only one fault is injected into the macros at a time, and always on bit 0
  at address 5, so the BIST compare of the other bits rests on the March
  algorithm's all-zero and all-one backgrounds.
