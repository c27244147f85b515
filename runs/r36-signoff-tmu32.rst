r36: sign-off of tmu32's layout
===============================

The layout of commit ``bd73ad5`` (``make DESIGN=tmu32 finish``, the same final
DEF as trial b of run r35, sha256 beginning ``33fea2d3e4f0``), its views
(``make DESIGN=tmu32 views``), the project's checks (``make -k DESIGN=tmu32
check-floorplan utilization backend-checks hold-buffers equivalence-final
check-views``, all passed) and the sign-off command with ``--record`` on every
check, at 10 cores beside the views. Commit ``73cfa7a`` holds the recorded
figures.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 301 s
   PASS  lvs          7 of 7 items passed, 415 s
   PASS  slack        54 of 54 items passed, 704 s
   OPEN  bench        14 of 15 items passed, 746 s
   PASS  ir           2 of 2 items passed, 1388 s
   OPEN  gatesim      22 of 24 items passed, 1560 s
   FAIL  rtl          4 of 6 items passed, 1626 s
           fail outputs: 1 of 455 outputs differ from the RTL: payload_out_last
           fail registers: 4 of 12355 registers' next states differ from the RTL: u_payload_out.buffer_last[0], u_payload_out.buffer_last[1], u_payload_out.buffer_last[2], u_payload_out.buffer_last[3]
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  clocks       15 of 15 items passed, 1814 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF FAIL tmu32 (not signed off): 23 passed; failed: rtl; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items are the ``match`` run at 32 entries and what it stops (run
r33). The ``rtl`` check's two failing items name the four output-buffer
``last`` flags of the payload-out stream and the output that they drive. The
final netlist was read at those registers: each ``buffer_last[k]`` takes
``D = INV(u_payload_out.return_last/QN)``, the value that ``return_last``
holds, under the clock gate ``u_payload_out.gen_buffer[k].u_gate`` that its
256 ``buffer_data[k]`` bits share and that the check passes for them, and
``return_last`` takes ``read_last`` the same way; the RTL has
``buffer_last[k] <= return_last``. The project's equivalence (``make
DESIGN=tmu32 equivalence-final``) proves the same netlist equal to the RTL
register by register, the gate-level runs of the bench pass but for
``match``, and the same RTL at 39 entries passes the check (run r31). The
two items are listed as a fault of the check (``tool:``), with the
project's equivalence standing in; the cause inside the check was not looked
into.

.. list-table::
   :header-rows: 1

   * - Figure
     - tmu32 (r36)
     - Release 1.3 at 850 MHz (r30)
   * - setup at SS, every mode; hold at FF
     - +165.2 ps; +10.1 ps
     - +223.3 ps; +10.7 ps
   * - power at full load, TT, workload activity
     - 109.3 mW, 23.09 mW of it logic
     - 116.5 mW, 24.32 mW logic
   * - macro power at full load (specification)
     - 38 mW
     - 44 mW
   * - cell area, synthesized cells
     - 8,155.8 um2, 38,559
     - 9,207.7 um2, 42,967
   * - static IR drop, VDD and VSS
     - 1.50%, 1.21%
     - 1.17%, 1.15%
   * - insertion delay at SS, skew
     - 285.1 ps, 54.4 ps
     - 375.1 ps, 112.4 ps
   * - port registers from the mean
     - 27.6 ps
     - 38.9 ps
   * - hold buffers (scan, port, functional)
     - 1,520 (55, 1,230, 235)
     - 2,300 (71, 905, 1,324)
   * - macro-path setup slack, collars in
     - +257.6 ps
     - +307.3 ps
   * - SLVT share
     - 0.35%
     - 1.96%
   * - DRC, LVS
     - 0, pass
     - 0, pass

The clock report at three corners (``make DESIGN=tmu32 check-clock``):

.. code-block:: text

   FIGURE clock_slow_latency_mean_ps 285.6
   FIGURE clock_slow_skew_ps 55.2
   FIGURE clock_slow_port_deviation_ps 29.3
   FIGURE clock_typical_latency_mean_ps 205.9
   FIGURE clock_typical_skew_ps 39.9
   FIGURE clock_typical_port_deviation_ps 24.4
   FIGURE clock_fast_latency_mean_ps 161.3
   FIGURE clock_fast_skew_ps 34.0
   FIGURE clock_fast_port_deviation_ps 21.3

The IR map's worst places are the descriptor macros' pins, where the
specification's 1 mW a macro is drawn at the pin edge of the column at x
111.3 um: 0.6895 V at posted macro 0 (y 126.6 um), 0.6904 V at posted macro
1 and 0.6906 V at unexpected macro 2 on VDD; 8.5 mV at posted macro 2 on VSS.
Release 1.3's worst places are its descriptor macros too (0.6918 V).

Power by unit and kind against release 1.3 (``make power-table``, TT, the
workload's activity; the totals leave out the macros' full-load figures that
the sign-off command adds):

.. code-block:: text

   kind                  r30/1.3 mW  r36/tmu32 mW   change mW
   flip-flops                 9.215         8.648      -0.567   13837 and 12345 cells
   clock gates                0.078         0.091      +0.014   192 and 168 cells
   gates                      6.455         6.604      +0.149   29075 and 26074 cells
   clock tree buffers         4.069         4.006      -0.063   1409 and 1014 cells
   hold buffers               0.650         0.453      -0.197   2300 and 1520 cells
   other cells                3.853         3.284      -0.569   112904 and 99282 cells
   macros                    48.218        48.226      +0.008   14 and 14 cells
   power_table: logic, macros aside, r30/1.3: 24.319 mW
   power_table: logic, macros aside, r36/tmu32: 23.087 mW

By unit, the key stores and age matrices of both lists drew 0.49 mW less,
the hold buffers 0.20 mW less and the layout's other cells 0.58 mW less;
the LVT clock tree, with 1,014 cells against 1,409, drew about the same.

The ten worst setup paths at SS and the five worst hold paths at FF in the
functional mode, from the final stage's own report on the extracted
parasitics (its worst setup figure, +162.8 ps, lies 2.4 ps under the sign-off
run's):

.. code-block:: text

   setup  162.8 ps  result_ready                 -> u_result_queue.count_q[3]
   setup  168.2 ps  result_ready                 -> u_result_queue.read_pointer_q[9]
   setup  168.6 ps  result_ready                 -> u_result_queue.read_pointer_q[8]
   setup  168.9 ps  result_ready                 -> u_result_queue.read_pointer_q[5]
   setup  169.0 ps  result_ready                 -> u_result_queue.read_pointer_q[7]
   setup  169.1 ps  result_ready                 -> u_result_queue.read_pointer_q[6]
   setup  169.3 ps  result_ready                 -> u_result_queue.read_pointer_q[3]
   setup  169.9 ps  result_ready                 -> u_result_queue.read_pointer_q[0]
   setup  170.2 ps  result_ready                 -> u_result_queue.read_pointer_q[4]
   setup  170.7 ps  result_ready                 -> u_result_queue.prefetch_data_q[153]
   hold    11.4 ps  reg_addr[3]                  -> u_regs.addr_q[3]
   hold    12.8 ps  reg_addr[7]                  -> u_regs.addr_q[7]
   hold    12.9 ps  reg_addr[4]                  -> u_regs.addr_q[4]
   hold    12.9 ps  reg_addr[5]                  -> u_regs.addr_q[5]
   hold    12.9 ps  reg_addr[6]                  -> u_regs.addr_q[6]

Every one of them starts at a port: ``result_ready`` arrives 590 ps into the
cycle and steps the result queue's pointers and count, and the register
port's address bits have a minimum input delay of 0 against the mean clock.
