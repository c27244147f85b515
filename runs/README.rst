Runs
====

Each row is a run that decided something. WNS and TNS are the worst setup figures,
at the SS corner in mode ``func`` with ideal clocks up to placement and over
every mode and corner with parasitics after routing, hold is
the worst hold slack, cells the synthesized count, overflow the global-routing overflow, and area the
standard-cell area with scan flops (macros are 13,062 um2 at 32 entries and 13,853 um2 at 39).
A dash means that the stage did not produce the figure or that the run did
not read it. From r14 on, WNS is at 1 GHz unless the row says 850 MHz, and the
trial rows give the flow's own final timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - ENTRIES
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - synthesis
     - 32
     - 46,923
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,806
     - `r01 <r01-first-synthesis.rst>`_
   * - r02
     - placement
     - 32
     - 46,923
     - +53.6
     - 0
     - -5.3
     - \-
     - \-
     - 8,551
     - `r02 <r02-first-placement.rst>`_
   * - r03
     - synthesis, sweep
     - 32 to 40
     - 43,560 to 48,781
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r03 <r03-entries.rst>`_
   * - r04
     - placement
     - 39
     - 48,050
     - +112.3
     - 0
     - -6.4
     - \-
     - \-
     - 8,762
     - `r04 <r04-placement-39.rst>`_
   * - r05
     - sign-off
     - 39
     - 47,939
     - +139.3
     - 0
     - +9.1
     - 0
     - 0
     - 9,863
     - `r05 <r05-signoff-39.rst>`_
   * - r06
     - sign-off
     - 32
     - 43,537
     - +118.0
     - 0
     - +12.8
     - 0
     - 0
     - 8,919
     - `r06 <r06-signoff-32.rst>`_
   * - r07
     - sign-off pass
     - 32
     - 43,537
     - +139.7
     - 0
     - +9.5
     - 0
     - 0
     - 8,856
     - `r07 <r07-signoff-pass.rst>`_
   * - r08
     - synthesis, sweep
     - 38 to 40
     - 47,503 to 49,047
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r08 <r08-entries-final.rst>`_
   * - r09
     - global route, trials
     - 39
     - 48,042
     - \-
     - \-
     - \-
     - 115 to 12 edges
     - \-
     - \-
     - `r09 <r09-floorplan-routing.rst>`_
   * - r10
     - sign-off pass, recorded
     - 39
     - 48,033
     - +99.9
     - 0
     - +8.0
     - 23 edges, free tracks
     - 0
     - 9,943
     - `r10 <r10-signoff-39.rst>`_
   * - r11
     - sign-off pass, compared
     - 39
     - 48,033
     - +99.9
     - 0
     - +8.0
     - 23 edges, free tracks
     - 0
     - 9,943
     - `r11 <r11-signoff-plain.rst>`_
   * - r12
     - release run, pass
     - 39
     - 48,033
     - +99.9
     - 0
     - +8.0
     - 23 edges, free tracks
     - 0
     - 9,943
     - `r12 <r12-release.rst>`_
   * - r13
     - clean checkout, sign-off pass
     - 39
     - 48,033
     - +99.9
     - 0
     - +8.0
     - 23 edges, free tracks
     - 0
     - 9,943
     - `r13 <r13-clean-checkout.rst>`_
   * - r14
     - GDS, 1 GHz flow trials g1 to g3
     - 39
     - 48,033
     - +28.9
     - 0
     - +12.1
     - \-
     - \-
     - \-
     - `r14 <r14-1ghz-hold.rst>`_
   * - r15
     - placement (g4) and GDS (g5), RTL trials
     - 39
     - 49,493 and 48,151
     - -62.6 placed (g4), +63.5 (g5)
     - 0 (g5)
     - +16.0 (g5)
     - \-
     - \-
     - \-
     - `r15 <r15-payload-out-buffer.rst>`_
   * - r16
     - GDS, chain order trials
     - 39
     - 48,151
     - +61.8
     - 0
     - +11.3
     - \-
     - \-
     - \-
     - `r16 <r16-scan-order.rst>`_
   * - r17
     - sign-off pass, 850 MHz
     - 39
     - 48,137
     - +224.6 (850 MHz)
     - 0
     - +12.1
     - 28 edges, free tracks
     - 0
     - 9,801
     - `r17 <r17-signoff-850.rst>`_
   * - r18
     - sign-off pass, 1 GHz
     - 39
     - 48,137
     - +48.6
     - 0
     - +12.1
     - 28 edges, free tracks
     - 0
     - 9,801
     - `r18 <r18-signoff-1ghz.rst>`_
   * - r19
     - clean checkout, release run of both grades
     - 39
     - 48,137
     - +224.6 (850 MHz), +48.6
     - 0
     - +12.1
     - 28 edges, free tracks
     - 0
     - 9,801
     - `r19 <r19-clean-release.rst>`_
   * - r20
     - bench of release 1.2's register change (function checks)
     - 39
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r20 <r20-bench-drained-idle.rst>`_
   * - r21
     - metal-only patch of release 1.1's routed layout
     - 39
     - \-
     - +223.9 (850 MHz), +47.9
     - 0
     - +12.2
     - \-
     - 0
     - 9,801
     - `r21 <r21-metal-patch.rst>`_
   * - r22
     - sign-off of release 1.2, both grades
     - 39
     - 48,128
     - +224.6 (850 MHz), +48.6
     - 0
     - +12.1
     - \-
     - 0
     - 9,801
     - `r22 <r22-signoff-1.2.rst>`_
   * - r23
     - release 1.2 from a clean checkout, views equal to the manifest, 850 MHz release run
     - 39
     - 48,128
     - +224.6 (850 MHz)
     - 0
     - +12.1
     - \-
     - 0
     - 9,801
     - `r23 <r23-clean-release.rst>`_
   * - r24
     - release run of release 1.2, both grades, final bench
     - 39
     - 48,128
     - +224.6 (850 MHz), +48.6
     - 0
     - +12.1
     - \-
     - 0
     - 9,801
     - `r24 <r24-release-1.2.rst>`_
   * - r25
     - new layout with the clock gates at release 1.0's outline, sign-off of power, slack and electrical
     - 39
     - 42,981
     - +40.7 (after the tree)
     - 0
     - \-
     - \-
     - \-
     - \-
     - `r25 <r25-clock-gates.rst>`_
   * - r26
     - scan chains from whole clock leaves, final layout
     - 39
     - 42,967
     - +41.1
     - 0
     - +14.8
     - \-
     - \-
     - \-
     - `r26 <r26-scan-leaves.rst>`_
   * - r27
     - clock tree plan, final layout
     - 39
     - 42,967
     - +50.8
     - 0
     - +12.5
     - \-
     - \-
     - \-
     - `r27 <r27-clock-tree-plan.rst>`_
   * - r28
     - trials on r27's placement: hold margins, macro clocks, clock gates, port registers
     - 39
     - 42,967
     - +27.6 (trial b)
     - 0
     - +9.2 (trial b)
     - \-
     - \-
     - \-
     - `r28 <r28-hold-trials.rst>`_
   * - r29
     - trials for the port registers' bound, release layout's tree (trial k)
     - 39
     - 42,967
     - +48.9 (trial k)
     - 0
     - +11.7 (trial k)
     - \-
     - \-
     - \-
     - `r29 <r29-port-bound.rst>`_
   * - r30
     - release 1.3's layout, sign-off of both grades with --record, project checks
     - 39
     - 42,967
     - +223.3 (850 MHz), +47.3
     - 0
     - +10.7
     - \-
     - 0
     - 9,208
     - `r30 <r30-signoff-1.3.rst>`_
   * - r31
     - release run of release 1.3, both grades, from a clean checkout
     - 39
     - 42,967
     - +223.3 (850 MHz), +47.3
     - 0
     - +10.7
     - \-
     - 0
     - 9,208
     - `r31 <r31-release-1.3.rst>`_
   * - r32
     - release 1.3's final layout, hold buffers grouped by launch and capture
     - 39
     - 42,967
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r32 <r32-hold-groups-1.3.rst>`_
   * - r33
     - tmu32: synthesis, floorplan, placement (850 MHz), bench
     - 32
     - 38,573
     - +79.9 (850 MHz)
     - 0
     - \-
     - \-
     - \-
     - 7,380
     - `r33 <r33-tmu32-synthesis.rst>`_
   * - r34
     - tmu32: clock tree trials
     - 32
     - 38,573
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r34 <r34-tmu32-clock-tree.rst>`_
   * - r35
     - tmu32: routed layouts with the port registers ahead of the mean (b) and at it (m)
     - 32
     - 38,573
     - +162.8 (b), +160.1 (m), 850 MHz
     - 0
     - +11.4 (b), +11.1 (m)
     - \-
     - \-
     - \-
     - `r35 <r35-tmu32-port-offset.rst>`_
   * - r36
     - tmu32: sign-off with --record, project checks
     - 32
     - 38,559
     - +165.2 (850 MHz)
     - 0
     - +10.1
     - \-
     - 0
     - 8,156
     - `r36 <r36-signoff-tmu32.rst>`_
   * - r37
     - release run of releases 1.4 and 1.3 from a clean checkout
     - 32 and 39
     - 38,559 and 42,967
     - +165.2 (tmu32), +223.3 and +47.3 (1.3)
     - 0
     - +10.1, +10.7
     - \-
     - 0
     - 8,156 and 9,208
     - `r37 <r37-release-1.4.rst>`_
   * - r38
     - the ``rtl`` check's report on tmu32 traced (no run; r37's outputs read)
     - 32
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r38 <r38-rtl-check-tmu32.rst>`_
   * - r39
     - bench on the RTL at 24, 32, 39 and 40 entries, before and after its fix
     - 24 to 40
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `r39 <r39-bench-sizes.rst>`_
   * - r40
     - release run of releases 1.5 and 1.3 from a clean checkout
     - 32 and 39
     - 38,559 and 42,967
     - +165.2 (tmu32), +223.3 and +47.3 (1.3)
     - 0
     - +10.1, +10.7
     - \-
     - 0
     - 8,156 and 9,208
     - `r40 <r40-release-1.5.rst>`_
   * - r41
     - tmu39, first layout on its own outline: sign-off at both grades
     - 39
     - 42,967
     - +230.8 (850 MHz), +54.8
     - 0
     - +11.2
     - \-
     - 0
     - 9,112
     - `r41 <r41-tmu39-first-layout.rst>`_
   * - r42
     - tmu39, hold repair of the missed ends: sign-off at both grades
     - 39
     - 42,967
     - +233.5 (850 MHz), +57.5
     - 0
     - +2.3
     - \-
     - 0
     - 9,043
     - `r42 <r42-tmu39-hold-repair.rst>`_
   * - r43
     - tmu39: sign-off with --record at both grades, project checks
     - 39
     - 42,967
     - +233.5 (850 MHz), +57.5
     - 0
     - +2.3
     - \-
     - 0
     - 9,043
     - `r43 <r43-signoff-tmu39.rst>`_
   * - r44
     - release run of releases 1.6, 1.5 and 1.3 from a clean checkout
     - 39, 32 and 39
     - 42,967, 38,559 and 42,967
     - +233.5 (850 MHz) and +57.5 (1.6); +165.2 (tmu32, 850 MHz); +223.3 (850 MHz) and +47.3 (1.3)
     - 0
     - +2.3, +10.1, +10.7
     - \-
     - 0
     - 9,043, 8,156 and 9,208
     - `r44 <r44-release-1.6.rst>`_
   * - r45
     - the three layouts rebuilt with scan_en free in the layout's shift scene; stopped
     - 39, 32 and 39
     - 42,967, 38,559 and 42,967
     - +107.2 (tmu32, 850 MHz)
     - 0
     - +12.8 (tmu32)
     - \-
     - \-
     - 8,187 (tmu32)
     - `r45 <r45-scan-enable-layouts.rst>`_
   * - r46
     - sign-off with --record of releases 1.6.1, 1.5.1 and 1.3.1 (ECO), scan_en timed
     - 39, 32 and 39
     - 42,967, 38,559 and 42,967
     - +233.5 (850 MHz) and +57.5 (1.6.1); +165.2 (1.5.1, 850 MHz); +223.3 (850 MHz) and +47.3 (1.3.1)
     - 0
     - +2.3, +10.1, +10.7
     - \-
     - 0
     - 9,043, 8,156 and 9,208
     - `r46 <r46-scan-enable-signoff.rst>`_
   * - r47
     - message model and overflow run with the bounded way out of overflow; release run of releases 1.6.1, 1.5.1 and 1.3.1 from a clean checkout
     - 39, 32 and 39
     - 42,967, 38,559 and 42,967
     - +233.5 (850 MHz) and +57.5 (1.6.1); +165.2 (1.5.1, 850 MHz); +223.3 (850 MHz) and +47.3 (1.3.1)
     - 0
     - +2.3, +10.1, +10.7
     - \-
     - 0
     - 9,043, 8,156 and 9,208
     - `r47 <r47-overflow-clear-bound.rst>`_
