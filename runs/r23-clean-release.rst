r23: release 1.2 from a clean checkout
======================================

A fresh clone of commit ``a7c296c``, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release``. It rebuilt release 1.1's layout from its
release commit ``28510fe``, applied the patch of ``flow/patch_1.2.txt``, wrote
the views, synthesized the RTL and started the sign-off command's release run
of the 850 MHz configuration and then the 1 GHz one.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - release 1.1's layout (floorplan to finish)
     - final DEF sha256 equals the signed-off one (``cd471618ab21``)
     - 8 min; route 181 s, finish 212 s
   * - patch stage
     - final DEF sha256 ``83a3896e172dd294``, equal to that of ``make patch``
       in the working checkout the same day
     - 643 s wall, beside other jobs (319 s in run r21)
   * - views, one session a corner
     - every view equals ``release/1.2/MANIFEST`` in size and sha256 (of
       the contents, for the compressed ones)
     - 24 to 43 s a corner
   * - release run, 850 MHz
     - SIGNOFF PASS
     - 39 min at 12 cores
   * - release run, 1 GHz
     - stopped after 9 minutes, with the 10 checks ended by then passed
       (among them rebuilt, design, bench, placement and electrical)
     -

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 8 s
   PASS  frozen       8 of 8 items passed, 527 s
   PASS  bench        15 of 15 items passed, 348 s
   PASS  gatesim      24 of 24 items passed, 1403 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  drc          3 of 3 items passed, 2239 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults

Every figure of the 850 MHz run equals run r22's: setup +224.6 ps and hold
+12.1 ps, port skew 47.0 ps, 121.1 mW (leakage 1.82 mW), IR drop 1.17%, DRC 0,
cells 0 added, removed, resized or moved with 19 nets rerouted. The record
check compared 22 figures with ``runs/signoff.csv``.

The views of the clean checkout equal those that ``release/1.2/MANIFEST``
lists, the GDS (100,070,362 bytes) and the three SPEF files included. Release
1.2's known limitation that these were not known to repeat from a clean
checkout is closed by this run.

The 1 GHz run was stopped after nine minutes, because the bench gained two
further register cases (commit ``845e6d1``, for the survivors of the register
draws with seeds 14 and 16) and the release run had to cover the final bench.
Run r24 is the release run of both grades on that bench, in the same checkout.

CI (``.ci/run``) on a clean clone of commit ``a7c296c`` with an empty home
passed in 12 min 25 s (``2 passed, 0 failed``): the function checks in 297 s
and the flow from the RTL through placement, with its checks and the early
sign-off, in 448 s.
