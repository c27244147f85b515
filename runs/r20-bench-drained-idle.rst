r20: bench of release 1.2's register change
===========================================

The bench and reference model were extended for ``STATUS.drained``,
``STATUS.idle`` and version 0x02, and the Gb/s figures now count at the
period the bench runs at (commit ``a1c8121``, on the RTL of ``9f00acc``). The
sign-off command ran its function checks on that bench:

.. code-block:: text

   signoff run signoff/tmu.toml --only lock,design,bench,coverage,mutants -j 6
   tmu lock      pass  2 of 2 items passed
   tmu design    pass  14 of 14 items passed
   tmu bench     pass  15 of 15 items passed, 44 s
   tmu coverage  pass  3 of 3 items passed
        lines : 100 % (at least 90), 742 of 742 covered
        branches : 100 % (at least 90), 290 of 290 covered
   tmu mutants   pass  2 of 2 items passed, 164 s
        all : 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
        control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   signoff run signoff/tmu_1ghz.toml --only lock,design,bench -j 6
   tmu_1ghz bench  pass  15 of 15 items passed, 40 s

The lines are the checks, items and texts of each run's ``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - payload in, payload out, chase (Gb/s)
     - 217.69, 217.69, 217.69
     - 256.0, 256.0, 256.0
   * - searches a cycle
     - 2.0
     - 2.0
   * - header and post latency (cycles)
     - 6 and 6
     - 6 and 6
   * - BIST (cycles)
     - 644
     - 644

Release 1.1's bench printed 217.6 Gb/s at both grades, because it counted at
850 MHz whatever the period. The twelve runs took 9.9 s of simulation at
850 MHz and 8.6 s at 1 GHz.

The control draw of the mutants check held ``unit_idle``'s list levels stuck
at 1, which the new ``latency`` cases caught. No mutant of the default draw
lies in the new read terms of the register file. Draws with ``--seed`` 1 to
14, each with an output folder of its own, reached none either; seed 5 came
closest, with a term of the ``LEVELS`` line of the same multiplexer. Those
draws passed both bars with survivors (27 to 30 of 30, 16 to 20 of 20), most
of them outside this change, listed in the verification document. A survivor
of seed 5 in the test start's wait counter (``decide`` one edge late) led to
the check of the start's edge *E* + 3 in the ``bist`` run, which catches it
when seed 5 is run again on the final bench. The draw stopped at seed 15 for
time.

In place of mutants on the new terms, ``make bench-faults`` runs the bench on
eleven damaged copies of the register reads, built with the simulator:

.. code-block:: text

   bench_faults: drained_stuck_0                caught by 12 runs, first +test=workload
   bench_faults: drained_stuck_1                caught by 6 runs, first +test=workload
   bench_faults: idle_stuck_0                   caught by 12 runs, first +test=workload
   bench_faults: idle_stuck_1                   caught by 9 runs, first +test=workload
   bench_faults: bits_swapped                   caught by 8 runs, first +test=chase
   bench_faults: idle_from_command_idle         caught by 8 runs, first +test=chase
   bench_faults: drained_one_cycle_late         caught by 4 runs, first +test=latency
   bench_faults: drained_one_cycle_early        caught by 4 runs, first +test=latency
   bench_faults: version_01                     caught by 12 runs, first +test=workload
   bench_faults: drained_without_result_queue   caught by 4 runs, first +test=latency
   bench_faults: idle_without_payload_out       caught by 2 runs, first +test=latency
   bench_faults: PASS

The undamaged copy passed all twelve runs; the whole script took 3 min 42 s
at four jobs. An earlier build of the same cases with Verilator itself failed
3 runs, not 4, for ``drained_one_cycle_early``; the random start states of
the two builds differ.

Over the twelve runs the bench read ``STATUS`` 1,372 times, and 2 reads fell
where the model leaves ``drained`` undecided. 45 overflow clears were honoured
and 5 refused, each as the model predicted. Every judged read agreed with the
interface document. The document did not say that a payload's last beat keeps
``idle`` at 0 for one edge; it does now.

Not run here: the gate-level check and the whole sign-off, which run r22
gives.
