r40: release run of release 1.5 and release 1.3 from a clean checkout
=====================================================================

A clean checkout of commit ``9f696a3``, with the lock beside it and an
empty build folder, ran ``make -j2 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` (46 minutes, sign-off command 1.6d): both products from
synthesis to GDS with their views, release 1.2's layout rebuilt from release
1.1's commit and patched, the sign-off command with ``--release`` on each
configuration, and each product's project checks. The bench is the one of
commit ``16c7295``; commits after ``9f696a3`` change documents, records
and the pending list's text only.

.. code-block:: text

   build/release-1.1/tmu/final.def: OK
   build/release-1.2/tmu/final.def: OK
   SIGNOFF FAIL tmu32 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmu_1ghz: 31 passed; not applicable: antenna, levels, faults
   build/tmu/synth/tmu.v: OK
   utilization: OPEN, listed in signoff/pending: ...
   hold_buffers: OPEN, listed in signoff/pending: ...
   signoff: open, listed in signoff/pending: utilization hold_buffers tmu32:rtl:outputs tmu32:rtl:registers
   tmu32 failed
   signoff: failed

tmu32 (release 1.5)
-------------------

The layout is release 1.4's again: final DEF sha256
``33fea2d3e4f07c15...``, as in runs r36 and r37. Every view equals
``release/1.5/`` (``rebuilt``, 11 of 11), and every recorded figure lies
within the record of run r36 (``record``, 22 of 22; setup +165.2 ps and
hold +10.1 ps at 850 MHz, 38,559 cells, 8,155.8 um2 of cells). The checks
that release 1.4 left open now pass at 32 entries:

.. code-block:: text

   PASS  bench        15 of 15 items passed        (12 runs, workload to random)
   PASS  coverage     3 of 3 items passed
         lines     100 % (at least 90), 735 of 735 covered
         branches  100 % (at least 90), 278 of 278 covered
   PASS  mutants      2 of 2 items passed
         all       100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
         control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed        (12 runs on the synthesized and on the final netlist,
                                                    each from seed1, seed2, seed3 and ones)
   FAIL  rtl          4 of 6 items passed
         fail outputs: 1 of 455 outputs differ from the RTL: payload_out_last [open: tool: ...]
         fail registers: 4 of 12355 registers' next states differ from the RTL:
              u_payload_out.buffer_last[0] to [3] [open: tool: ...]

The bench's figures are unchanged: 217.69 Gb/s in and out, 2 searches a
cycle, 6 cycles of header and post latency, 644 cycles of BIST. The
project's checks all pass: floorplan, starting utilization 51.93%, scan
(16 chains of 771 to 773), SLVT, pin order, macro-path slack, the clock at
three corners, scan shift (13,431 bits), four-state reset on RTL and
netlist, hold buffers, and the final netlist equivalent to the RTL register
by register (``make DESIGN=tmu32 equivalence-final``).

The ``rtl`` check gives the five points of runs r36 and r37, which run r38
traced to its pairing of ``buffer_last``. Its outputs on the two layouts of
this run differ as follows; the check's description says that a point it
leaves undecided rests on random runs.

.. list-table::
   :header-rows: 1

   * - Output of the ``rtl`` check
     - release 1.3 (39 entries)
     - tmu32 (32 entries)
   * - ``points.txt``
     - empty: every point proved
     - five points ``differs``; ten ``undecided``
       (``u_result_queue.store_q[0..9][136]``)
   * - registers item
     - 14,461 of 14,461 proved
     - 4 of 12,355 differ
   * - ABC stage: miter, conflict limit
     - 64,925 bytes, ``-C 3000``
     - 1,233,439 bytes, ``-C 100``
   * - ``abc.cases``
     - ``# DONE`` (no counterexample)
     - ``# DONE`` (no counterexample)

So on release 1.3's layout the check proves every point of the same RTL,
while on tmu32's it leaves ten points undecided and reports the five
``buffer_last`` points with no counterexample from its ABC stage. Which of
its stages pairs the array's elements by name could not be read from its
outputs; the rows ``tmu32:rtl:outputs`` and ``tmu32:rtl:registers`` say
what it misjudges and stay open.

A trial of the rtl check alone with ``patience = 4`` in a scratch
configuration (not committed) ran its ABC stage with the same ``-C 100``,
and was stopped there.

Release 1.3
-----------

Release 1.3 passes at both grades with the changed bench: the frozen check
against release 1.2's rebuilt layout (7 of 7), every view equal to
``release/1.3/`` (13 of 13), every figure within the record of run r30
(23 of 23; setup +223.3 ps at 850 MHz and +47.3 ps at 1 GHz, hold
+10.7 ps), its final DEF again the one of runs r30, r31 and r37 (sha256
``81f0ff9a5249a6b4...``), and its synthesized netlist release 1.3's
(``make release-1.3-netlist``). At 39 entries the bench passes 15 of 15
items at both grades, coverage is 733 of 733 lines and 278 of 278 branches,
mutants 30 of 30 (2 proved equivalent) and 20 of 20, the gate-level runs 24
of 24, and the ``rtl`` check 6 of 6; these equal the figures of the bench
before its change. The project's checks pass but for the two rows
``utilization`` and ``hold_buffers``, which are unchanged, and the rtl
check of the new layout against release 1.2's RTL passes (6 of 6).

CI
--

``.ci/run`` with an empty home, on a clean checkout of the same commit
``9f696a3``, passed 4 of 4 targets in 214 s: ``function`` and
``function-tmu32`` side by side (110 s each; at 32 entries the bench 15 of
15, coverage 3 of 3 and mutants 2 of 2 items, with no listed miss), then
``ci-flow`` and ``ci-flow-tmu32`` side by side (103 s).
