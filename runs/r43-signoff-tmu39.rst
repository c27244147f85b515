r43: sign-off of tmu39 with --record
====================================

The layout of commit ``dba9e1e`` (``make DESIGN=tmu39 finish``, final DEF
sha256 beginning ``3d42e8e63ee2``, the layout of trial d in run r42), its
release views (``make DESIGN=tmu39 release``, commit ``c402d0f``) and the
sign-off command with ``--record`` at 850 MHz and then at 1 GHz, each with
14 threads. The project's checks ran on the same layout at commit
``dba9e1e`` (``make -k DESIGN=tmu39 check-floorplan utilization
backend-checks hold-buffers release-1.3-netlist``; ``equivalence-final`` and
``check-views`` ran within ``release``). All passed, the hold-buffer check
as open on its listed row.

.. code-block:: text

   SIGNOFF PASS tmu39: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS tmu39_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure equals trial d's sign-off in run r42, so the views add nothing
to the layout's timing or power. The worst setup path at SS is the same at
both grades, from ``result_ready`` into ``u_result_queue.count_q[3]``
(+233.5 ps at 850 MHz, +57.5 ps at 1 GHz); the worst hold path is the port
path of run r42 (+2.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - 850 MHz
     - 1 GHz
   * - setup at SS; hold at FF
     - +233.5 ps; +2.3 ps
     - +57.5 ps; +2.3 ps
   * - power at full load, TT; logic
     - 116.19 mW; 23.969 mW (goal 24.32)
     - 136.42 mW; 28.185 mW (goal 28.60)
   * - cell area (goal 9,207.7 um2)
     - 9,043.3 um2
     - same layout
   * - die area (goal 44,432 to 45,330 um2), aspect
     - 44,881 um2, 2.2
     - same layout
   * - static IR drop, VDD and VSS
     - 0.91%, 0.90%
     - 1.07%, 1.06%
   * - port registers from the mean (sign-off ``clocks``)
     - 34.8 ps
     - 34.8 ps
   * - bench, coverage, mutants, gate-level
     - 15 of 15; 733 of 733 lines, 278 of 278 branches; 30 of 30 and 20 of 20; 24 of 24
     - the same
   * - rebuilt views
     - 13 of 13 against ``release/1.6/``
     - 13 of 13

The project's checks on the layout:

.. code-block:: text

   PASS  starting utilization 52.08%, target 52.0% +- 0.5
   FIGURE clock_slow_latency_mean_ps 309.1
   FIGURE clock_slow_skew_ps 71.8
   FIGURE slvt_pct 0.91
   FIGURE macro_path_slack_ps 317.1      (850 MHz; 141.1 at 1 GHz)
   FIGURE scan_chain_spread_pct 0.46
   hold_buffers: scan          20, within the bar of 440
   hold_buffers: port         503, over the bar of 130
   hold_buffers: functional    13, within the bar of 417
   hold_buffers: total        536, within the bar of 1000
   tmu39_hold_buffers: OPEN, listed in signoff/pending

The record's 21 figures of each grade are committed in
``runs/signoff.csv``.
