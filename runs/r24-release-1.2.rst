r24: release run of release 1.2 at both grades
==============================================

The checkout of run r23 was brought to commit ``b501f6e``, whose changes
since ``a7c296c`` are in the bench (``tb/tmu_tb.sv``), the change file
``eco/release-1.2.diff`` and the verification document, and ran ``make
signoff SIGNOFF_FLAGS=--release`` again. Release 1.1's layout, the patch, the
views and the synthesis found their content stamps current, so the layout
signed off is the one that run r23 built from an empty build folder; the
check of release 1.1's final DEF passed again. The sign-off command then ran
the release run of the 850 MHz and the 1 GHz configuration, one after the
other at 12 cores, and ``make signoff`` ran the project's own checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 7 s
   PASS  frozen       8 of 8 items passed, 384 s
   PASS  bench        15 of 15 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  gatesim      24 of 24 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1794 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       8 of 8 items passed, 446 s
   PASS  bench        15 of 15 items passed, 405 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu_1ghz: 31 passed; not applicable: antenna, levels, faults

Both release runs passed with nothing open (``signoff/pending`` is empty).
Not applicable at both grades: antenna (the kit has no rules), levels and
faults. The record check compared 22 figures of each grade with
``runs/signoff.csv`` (runs r22), and every figure of the 850 MHz run equals
that of run r23 except the bench's simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - setup at SS, every mode
     - +224.6 ps
     - +48.6 ps
   * - hold at FF
     - +12.1 ps
     - +12.1 ps
   * - port skew
     - 47.0 ps
     - 47.0 ps
   * - power at TT, workload activity (leakage)
     - 121.1 mW (1.82 mW)
     - 134.4 mW (1.82 mW)
   * - static IR drop
     - 1.17%
     - 1.32%
   * - DRC, LVS
     - 0, 0 shorts and 0 of 62,005 nets open
     - 0, 0 shorts and 0 of 62,005 nets open
   * - frozen check: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 19
     - 0, 0, 0, 0; 19
   * - coverage, lines and branches
     - 742 of 742, 290 of 290
     - the same
   * - mutants, all and control
     - 30 of 30 (2 more proved equivalent), 20 of 20
     - the same
   * - bench: payload in, out, chase; latency; BIST
     - 217.69 Gb/s each; 6 and 6; 644
     - 256.0 Gb/s each; 6 and 6; 644

The whole ``make signoff`` took 66 min 21 s and ended with status 0. The
project's checks that it runs after the sign-off command all passed on the
same layout: ``make eco-sources`` (release 1.1's sources with
``eco/release-1.2.diff`` equal ``rtl/`` and ``tb/``), the floorplan check,
starting utilization 51.96%, the scan check (16 chains of 864 to 866 flops),
SLVT 0.47%, the pin order, macro-path slack of +91.4 ps at 1 GHz and
+267.4 ps at 850 MHz, the clock check at three corners, the shift simulation
through every chain (1,796 cycles, 0 errors), no unknown control output after
reset, the hold buffers by kind (2,596: 879 scan, 1,300 port, 417 functional),
and ``make equivalence-patch`` (both steps equivalent).

CI (``.ci/run``) on a clean clone of ``b501f6e`` with an empty home passed in
25 min 26 s beside this run, at a lower priority (``2 passed, 0 failed``).
The function checks took 729 s, 432 s more than on ``a7c296c`` (run r23),
most of it in the mutants check (614 s), whose runs repeat the longer
``payload`` run.
CI on a clean clone of ``638a939``, the commit that records this run, passed
alone in 10 min 52 s (``2 passed, 0 failed``).
