r39: the testbench at 24, 32, 39 and 40 entries
================================================

Run r33 left tmu32's ``match`` run failing by a fault of the testbench: its
tag-mask phase kept room for two entries of each list before each tag bit,
but the post half of a bit takes three from the unexpected list (the header
that the receive half leaves unmatched and its own two headers) before a
claim frees one. At 32 entries the sixteenth bit found the list full, its
second header was returned as HEADER_FULL, and the run stopped with its
scenario not reached.

To find other faults of that kind, the unchanged bench (commit ``d1c3724``)
was run on the RTL at both ends of the accepted range with ``make
bench-size-24`` and ``make bench-size-40``:

.. code-block:: text

   tmu_24  FAIL  bench  10 of 15 items passed
     fail run/test=chase: scenario not reached: held beat in slot 1, ... every payload in its planned slot
     fail run/test=latency: [313] latency: length error
     fail run/test=match: [965] match: DR-4: back-to-back misses into the last free unexpected entry
     fail run/test=overflow: [41] overflow: DR-1: unexpected list full, then a header, a post and a header of one key
     fail run/test=payload: bank meeting probe: slots do not give the case
   tmu_40  PASS  bench  15 of 15 items passed

Diagnosis
---------

Every failure at 24 entries was the bench's, and the reference model agreed
with the RTL in each. Besides the tag-mask room, the bench assumed 31
unexpected eager messages in several places. Below 32 entries the list is
full before the 31-slot limit acts, so the full list returns the eager miss
and no fill can reach 31 messages:

* ``overflow``: DR-2, the phase with every slot owned, and six protocol
  cases filled 31 messages and expected a return by the slot limit. Their
  return checks also counted any return earlier in the run.
* ``latency``: the phase with commands waiting for a slot held 30 messages
  and three more headers; at 32 entries one header was returned, unseen by
  the phase.
* ``payload`` and ``chase``: the bank-meeting case of DR-3 and the held-beat
  cases planned their slots on a fill of 31 messages, and the chase run
  asked for at least 30 held-beat cases.
* ``overflow``: the DR-2 bound of 400 cycles held only for the payload
  lengths drawn at 39 entries; at 33 entries 108 beats took 405 cycles.

Fix
---

Commit ``16c7295`` changes the bench alone. The tag-mask phase drains both
lists before a bit unless two posted and three unexpected entries are free.
The fills take as many messages as the list can keep, 31 from 31 entries
up, and check the return by the slot limit above 31 entries and by the full
list at 31 and below; each return check counts from its phase's start. The
bank-meeting and held-beat cases plan their slots on that fill, holding the
slots between messages with matched headers whose streams wait on
``payload_out_ready``, and the chase run requires every case that its
planned slots give. The DR-2 bound is 8 cycles an eager header, one a beat
and 40. The waiting-command phase now requires that nothing was returned,
and the phase with every slot owned requires a pair left waiting with no
result out. At 39 entries the twelve runs send the same commands as before;
only phase lines differ.

Result
------

``make bench-sizes`` on commit ``0eda7b6`` (the bench of ``16c7295``), one
size after another, each with four runs at a time:

.. list-table::
   :header-rows: 1

   * - Entries
     - Descriptor macros
     - Runs passed
     - Bench check (s)
     - Held-beat cases
     - DR-2: returned headers, beats, cycles
   * - 24
     - 32x46
     - 12 of 12
     - 64.2
     - 22
     - 40, 91, 116
   * - 32
     - 32x46
     - 12 of 12
     - 69.7
     - 30
     - 40, 81, 378
   * - 39
     - 64x64
     - 12 of 12
     - 63.0
     - 30
     - 40, 80, 377
   * - 40
     - 64x64
     - 12 of 12
     - 67.2
     - 30
     - 40, 78, 375

Every bench figure is the same at the four sizes: 217.69 Gb/s in, out and
chasing, 2.0 searches a cycle, latency 6 and 6, BIST in 644 cycles. At 32
entries the ``bist`` run now times the fail bit of a 32x46 collar
(descriptor macro 10: set at edge 257 and 67 as specified). No RTL failure
was found at any size, so nothing is listed.

Coverage and mutants at 32 and 39 entries, and the gate-level runs, are
judged by the sign-off runs of run r40.

Not run: coverage, mutants and the gate-level runs at 24 and 40 entries.
