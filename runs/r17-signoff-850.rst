r17: sign-off of the 850 MHz grade
==================================

``signoff run signoff/tmu.toml -j 7 --record --out build/signoff-r17`` at
commit ``28510fe``, on the layout that the committed flow builds from commit
``938ddec`` on (the RTL of ``646fae6``), ran beside run r18 and took 33
minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  rebuilt      13 of 13 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tmu: 30 passed; not applicable: antenna, levels, faults, record

Figures: setup +224.6 ps at SS, hold +12.1 ps at FF (+34.3 ps at SS), power
121.1 mW (leakage 1.82 mW, memory macros 92.2 mW), static IR drop 1.17% on
VDD and 1.14% on VSS, bench figures as in release 1.0 (217.6, 217.6 and 217.6
Gb/s, 2.0 searches a cycle, latency 6 and 6, BIST 644 cycles), mutants 100%
and 100%. The frozen check held ports, pin shapes, pin order and outline to
release 1.0's final DEF; the views compared equal to ``release/1.1``.

The project's own checks (``make check-floorplan utilization backend-checks
hold-buffers``) passed on the same layout: starting utilization 51.96% at the
floorplan, 16 chains of 864 to 866 flops traced and shifted through in the
four-state simulator, SLVT 0.47%, the pin order, macro-path slack +268.5 ps at
850 MHz and +92.5 ps at 1 GHz, the clock tree below, and no unknown control
output after reset in the RTL or the final netlist.

Ten worst setup paths in ``func`` at SS, and the five worst hold paths at FF
(``scripts/report_paths.tcl`` on the final layout):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Levels (buffers)
     - What limits it
   * - +225.7
     - ``result_ready``
     - ``u_result_queue.prefetch_data_q[130]/D``
     - 8 (2)
     - ready fanout after 590 ps outside
   * - +228.2
     - ``u_posted_list.search_key_q[0][28]/QN``
     - ``u_posted_list.valid_q[34]/D``
     - 16 (2)
     - compare, select and invalidate in one cycle
   * - +232.5
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[36]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +233.1
     - ``u_unexpected_list.search_key_q[2][13]/QN``
     - ``u_unexpected_list.valid_q[20]/D``
     - 16 (0)
     - compare, select and invalidate in one cycle
   * - +233.4
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[25]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +233.6
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[37]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +233.6
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[28]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +233.7
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[24]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +233.7
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[38]/D``
     - 17 (0)
     - compare, select and invalidate in one cycle
   * - +233.8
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

At 850 MHz every setup path has 176 ps more than at 1 GHz, so the order is the
1 GHz grade's (run r18). The hold paths are scan links without logic between
two flops of different clock leaves.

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

The IR map's worst places are at the descriptor macros, which carry the 2 mW
taken for each 64x64 macro: VDD at 0.6918 V (1.17%) at posted-list macro 2
(x 106.4, y 67.4 um), VSS at 8.0 mV (1.14%) at posted-list macro 0 (x 106.4,
y 127.9 um), as in release 1.0.

What to try next: build each scan chain from whole clock leaves, which would
halve the links between leaves and most of the 879 scan hold buffers; clock
the input port registers no later than the mean, which would remove most of
the 1,300 port hold buffers within the port-skew bound.
