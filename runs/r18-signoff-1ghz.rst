r18: sign-off of the 1 GHz grade
================================

``signoff run signoff/tmu_1ghz.toml -j 7 --record --out build/signoff-r18``
at commit ``28510fe``, on the same layout as run r17, beside it, 33 minutes.
The bench ran at 1.000 ns.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu_1ghz: 30 passed; not applicable: antenna, levels, faults, record

Figures: setup +48.6 ps at SS, hold +12.1 ps at FF, power 134.4 mW (leakage
1.82 mW, memory macros 100.4 mW), static IR drop 1.32% on VDD and 1.28% on
VSS, mutants 100% and 100%. The bench printed 217.6, 217.6 and 217.6 Gb/s,
2.0 searches a cycle, latency 6 and 6 and BIST 644 cycles. Its throughput
figures count at 850 MHz, so they stand for 1.0 beat a cycle each way, which
is 256 Gb/s at 1 GHz. The frozen check passed as in run r17.

An earlier pair of runs on the layout of ``d88c0a7`` failed only the clocks
check, at both grades:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.063638 ns (at most 0.05), u_eager_buffer.port_data[187]/CLK at 0.3832, mean 0.3196; 61 of 2007 port registers over

The macros' clock buffers loaded the tree nets that fed them after the tree
was built; ``repair_clock_tree`` now evens the tree out after them (commit
``938ddec``), and the port skew is 47.0 ps.

Ten worst setup paths in ``func`` at SS, and the five worst hold paths at FF:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Levels (buffers)
     - What limits it
   * - +49.7
     - ``result_ready``
     - ``u_result_queue.prefetch_data_q[130]/D``
     - 8 (2)
     - ready fanout after 590 ps outside
   * - +52.2
     - ``u_posted_list.search_key_q[0][28]/QN``
     - ``u_posted_list.valid_q[34]/D``
     - 16 (2)
     - compare, select and invalidate in one cycle
   * - +56.5
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[36]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +57.1
     - ``u_unexpected_list.search_key_q[2][13]/QN``
     - ``u_unexpected_list.valid_q[20]/D``
     - 16 (0)
     - compare, select and invalidate in one cycle
   * - +57.4
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[25]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +57.6
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[37]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +57.6
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[28]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +57.7
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[24]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +57.7
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[38]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +57.8
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[35]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Levels (buffers)
     - What limits it
   * - +12.2
     - ``u_regs.rdata_q[9]/QN``
     - ``u_unexpected_age.gen_row[0].gen_column[12].older_q/SI``
     - 0 (0)
     - scan link without logic, repaired to the 8 ps margin
   * - +15.3
     - ``u_mbist.bist_pattern/QN``
     - ``u_mbist.bist_expect/SI``
     - 0 (0)
     - scan link without logic, repaired to the 8 ps margin
   * - +15.3
     - ``u_payload_out.buffer_data[3][9]/QN``
     - ``u_payload_out.buffer_data[3][18]/SI``
     - 0 (0)
     - scan link without logic, repaired to the 8 ps margin
   * - +15.4
     - ``u_header_skid.entry_q[0][129]/QN``
     - ``u_header_skid.entry_q[0][128]/SI``
     - 0 (0)
     - scan link without logic, repaired to the 8 ps margin
   * - +15.9
     - ``u_list_ctrl.header2_seq_q[4]/QN``
     - ``u_list_ctrl.post4_seq_q[2]/SI``
     - 0 (0)
     - scan link without logic, repaired to the 8 ps margin

The worst path runs from ``result_ready``, which arrives 590 ps into the
cycle and drives the load enables of the result output and prefetch
registers; a select in their place failed at placement (run r15). The other
nine are the match engine's search: key compare, oldest-hit select and
invalidation of the matched entry in one cycle, 16 and 17 levels, the risk
that the specification names. The macro paths have +92.5 ps
(``scripts/check_macro_slack.tcl``).

Clock tree (project clock check):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Mean
     - Skew
     - Port registers from their mean
   * - SS
     - 305.0 to 371.0 ps
     - 319.5 ps
     - 66.0 ps
     - 39.1 ps
   * - TT
     - 210.9 to 262.9 ps
     - 223.2 ps
     - 52.0 ps
     - 29.2 ps
   * - FF
     - 158.1 to 202.2 ps
     - 169.0 ps
     - 44.1 ps
     - 24.0 ps

The sign-off command reads the port registers' skew against the mean of all
registers: 47.0 ps at SS, against 58.8 ps allowed at 850 MHz and 50 ps at
1 GHz.

Cells (project SLVT check on the final netlist): 57,435 RVT, 1,615 LVT and
279 SLVT (0.47% SLVT), against 60,661, 942 and 271 in release 1.0. The LVT and
SLVT cells are those that timing repair swapped in on failing paths; no step
sets a threshold for the whole block. Hold buffers: 2,596 (879 scan, 1,300
port, 417 functional).

The IR map's worst places are the same descriptor macros as in run r17: VDD
at 0.6908 V (1.32%) at posted-list macro 2, VSS at 9.0 mV (1.28%) at
posted-list macro 0.

Power is 13.3 mW above the 850 MHz grade's: the cells' switching and internal
power and the macros' Liberty power follow the clock, leakage does not. The
1 GHz figures take the macros' full-load figures of the specification, which
are given for 850 MHz, so the macros' part is an estimate that may be low by
up to 18%.

What to try next: a shallower search (a precomputed match vector per entry
pair, or the key compare split across the stage before) if a faster grade is
wanted; a registered ``result_ready`` in front of a two-entry output stage,
if the bench allows the extra cycle of ready latency; the scan and port hold
items of run r17.
