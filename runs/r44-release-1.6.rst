r44: release run of releases 1.6, 1.5 and 1.3 from a clean checkout
====================================================================

A clean checkout of commit ``2e149c0``, with an empty build folder, ran
``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` with an empty
home (80 minutes, 15:13 to 16:34, sign-off command 1.6d): the three
products from synthesis to GDS with their views, release 1.1's layout
rebuilt from its commit and patched into release 1.2's, the sign-off
command with ``--release`` on each of the five configurations, each
product's project checks, and release 1.3's ``rtl`` check against release
1.2's RTL. The make ends with exit status 2, on tmu32's ``rtl`` check
alone, as in run r40; every other item passes or is open on its listed row.

.. code-block:: text

   build/release-1.1/tmu/final.def: OK
   build/release-1.2/tmu/final.def: OK
   SIGNOFF FAIL tmu32 (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tmu39: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmu39_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tmu_1ghz: 31 passed; not applicable: antenna, levels, faults
   tmu39_hold_buffers: OPEN, listed in signoff/pending: 503 hold buffers behind input ports ...
   utilization: OPEN, listed in signoff/pending: 50.69% at the floorplan ...
   hold_buffers: OPEN, listed in signoff/pending: 2,300 hold buffers ...
   signoff: open, listed in signoff/pending: utilization hold_buffers tmu32:rtl:outputs tmu32:rtl:registers tmu39_hold_buffers
   tmu32 failed
   signoff: failed

The three final DEFs equal the signed-off ones:

.. list-table::
   :header-rows: 1

   * - Product
     - final DEF sha256
     - as in
   * - tmu39 (release 1.6)
     - ``3d42e8e63ee23d68f803e83095b5e88e393be822f54b24de0abe4ca2865a8dba``
     - runs r42, r43
   * - tmu (release 1.3)
     - ``81f0ff9a5249a6b45bb5c42555858d00add587ada1bd071ac6d0d49a51c9c7ae``
     - runs r30, r31, r37, r40
   * - tmu32 (releases 1.4 and 1.5)
     - ``33fea2d3e4f07c1577645de0f85d44725dd670aef5a4afd04de1066c0f1dea3e``
     - runs r36, r37, r40

tmu39 (release 1.6)
-------------------

Both grades pass with the release bars, the locked limits included
(``lock`` 2 of 2 at 850 MHz). Every view equals ``release/1.6/``
(``rebuilt``, 13 of 13), the goals pass (13 of 13: die area, logic power
and cell area among them), and every recorded figure lies within the record
of run r43 (``record``, 23 of 23). The figures equal run r43's:

.. code-block:: text

   tmu39       period 1.176 ns  setup +233.51 ps  hold +2.29 ps  logic 23.969 mW  power 116.19 mW
   tmu39_1ghz  period 1.000 ns  setup  +57.51 ps  hold +2.29 ps  logic 28.185 mW  power 136.42 mW
   both        cells 42,967 after synthesis  cell area 9,043.3 um2  die 44,881 um2, aspect 2.2
   both        bench 15 of 15, coverage 3 of 3, mutants 2 of 2, gate-level 24 of 24, rtl 6 of 6, drc 3 of 3, lvs 7 of 7

The project's checks, on the same layout:

.. code-block:: text

   PASS  die aspect                   314.226 x 142.830 um, 2.2000
   PASS  starting utilization 52.08%, target 52.0% +- 0.5
   PASS  scan chain balance           lengths 864 to 866
   FIGURE clock_slow_latency_mean_ps 309.1
   FIGURE clock_slow_skew_ps 71.8
   FIGURE clock_typical_latency_mean_ps 224.8
   FIGURE clock_fast_latency_mean_ps 177.4
   SCAN SHIFT PASS: 14915 bits compared
   hold_buffers: scan          20, within the bar of 440
   hold_buffers: port         503, over the bar of 130
   hold_buffers: functional    13, within the bar of 417
   hold_buffers: total        536, within the bar of 1000
   tmu39_hold_buffers: OPEN, listed in signoff/pending
   build/tmu39/synth/tmu.v: OK          (release 1.3's netlist, make release-1.3-netlist)
   Verdict: EQUIVALENT                  (final netlist against the RTL, register by register)

The SLVT, macro-path slack, pin order, four-state reset (RTL and netlist)
and floorplan checks pass as well.

Release 1.3 and tmu32
---------------------

Release 1.3 passes at both grades as in run r40: frozen 7 of 7 against
release 1.2's rebuilt layout, rebuilt 13 of 13, record 23 of 23 (setup
+223.3 ps at 850 MHz and +47.3 ps at 1 GHz, hold +10.7 ps, logic power
24.319 and 28.595 mW). Its project checks pass but for the listed rows
``utilization`` (50.69%) and ``hold_buffers`` (905 behind ports, 71 on scan
links, 2,300 in all), unchanged; its final netlist passes the ``rtl`` check
against release 1.2's RTL (6 of 6).

tmu32 (release 1.5) passes every check but ``rtl``, as in run r40: rebuilt
11 of 11, record 22 of 22 (setup +165.2 ps, hold +10.1 ps). The ``rtl``
check reports the same five points (``payload_out_last`` and
``u_payload_out.buffer_last[0]`` to ``[3]``), each on its listed row
``tmu32:rtl:outputs`` and ``tmu32:rtl:registers``, with the same command
version as run r40, and its ``points.txt`` again leaves the ten points
``u_result_queue.store_q[0..9][136]`` undecided; ``make DESIGN=tmu32
equivalence-final`` again gives
EQUIVALENT register by register. Its project checks pass, the hold-buffer
check against tmu32's own bars (55 scan, 1,230 port, 235 functional, 1,520
in all).

What this run does not cover
----------------------------

Release 1.6's sign-off with ``--record`` is run r43; this run judges the
same layout against that record with ``--release``, since the command
takes the two flags in separate runs. The drc check samples 96 of the die's
480 windows (its default draw), and the ``lvs`` check traces metal to the
cells' pins with no device extraction, as the notes of each check say.
