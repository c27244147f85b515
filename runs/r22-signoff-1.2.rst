r22: sign-off of release 1.2 at both grades
===========================================

``signoff run signoff/tmu.toml -j 7 --record --out build/signoff-r22-850``
and ``signoff run signoff/tmu_1ghz.toml -j 7 --record --out
build/signoff-r22-1ghz``, side by side at commit ``31d6886``, on the layout
of ``make patch`` (run r21) and the synthesis of the RTL of ``9f00acc``. Each
took about 41 minutes.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 258 s
   PASS  bench        15 of 15 items passed, 526 s
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        15 of 15 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS tmu_1ghz: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
     - Release 1.1 (r17, r18)
   * - setup at SS, every mode
     - +224.6 ps
     - +48.6 ps
     - +224.6, +48.6 ps
   * - hold at FF
     - +12.1 ps
     - +12.1 ps
     - +12.1 ps
   * - port skew
     - 47.0 ps
     - 47.0 ps
     - 47.0 ps
   * - power at TT, workload activity
     - 121.1 mW
     - 134.4 mW
     - 121.1, 134.4 mW
   * - leakage, memory macros
     - 1.82, 92.2 mW
     - 1.82, 100.4 mW
     - the same
   * - static IR drop, VDD and VSS
     - 1.17%, 1.14%
     - 1.32%, 1.28%
     - the same
   * - DRC
     - 0 violations
     - 0 violations
     - 0
   * - LVS (traced metal)
     - 0 shorts, 0 of 62,005 nets open
     - the same
     - 0, 0
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 19
     - the same
     - \-
   * - synthesized cells
     - 48,128
     - 48,128
     - 48,137
   * - payload in, out, chase
     - 217.69 Gb/s
     - 256.0 Gb/s
     - 217.6 Gb/s at both
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The frozen check held the base layers (every cell and fill cell in its
place), the ports, pin shapes, pin order and outline, and the wires and vias
of M8, V8 and M9 to release 1.1's final DEF, which ``make
release-1.1-layout`` had rebuilt and checked. The change's own goals (no cell
added, removed, resized or moved) passed, and the 19 rerouted nets are those
whose pins the patch changed. The bench and the gate-level runs passed on the
synthesized and the patched netlist from three random starts and from all
ones, at 1.176 ns and at 1.000 ns. ``equiv`` compared the patched netlist with
the synthesis of the new RTL, and ``rtl`` with the RTL itself. The views
compared equal to ``release/1.2`` (rebuilt, 13 of 13).

The IR drop's worst places are the posted list's descriptor macros 2 (VDD)
and 0 (VSS), as in release 1.1. The synthesized count is that of the new
RTL's own synthesis, 9 cells below release 1.1's; the layout keeps release
1.1's cells. DRC ran on 96 of the die's 480 windows and left out 77,695
markers in 13 rules that stock blocks break too; LVS has no device deck for
this kit and traces the metal to the cells' pins. The records of both grades
in ``runs/signoff.csv`` were written again by these runs; the 1 GHz
throughput figures now read 256.0.

The project's checks on the same layout are in run r21.
