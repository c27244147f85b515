r10: sign-off at 39 entries, recorded
=====================================

The RTL frozen at commit ``3ab81d9`` (39 entries, holding-buffer bypass and
the long-payload fix) was taken through the committed flow from synthesis to
GDS (``make finish``, about 8 minutes on 8 threads), its views were built and
packed (``make release``, 4 minutes), and the whole sign-off command ran on
the layout of commit ``fa7df5e`` with ``--record`` (``signoff run
signoff/tmu.toml -j 12 --record``, 18 minutes), with the project's target
checks beside it (``make check-floorplan utilization backend-checks``).

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        11 of 11 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=48033 die_area_um2=46077 core_area_um2=43605 cell_area_um2=9943.2
            power_mw=121.25 setup_slack_ns=0.099886 hold_slack_ns=0.007969 die_aspect=2.2
            bench_payload_out_chase_gbps=217.6
   SIGNOFF PASS tmu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout stages, from their logs: placement with 450 spare cells in 90
groups; clock tree with setup +71.9 ps and hold +10.0 ps; global route with
23 gcell edges over the adjusted capacity by 25 tracks, all with free tracks,
and 23 edges by 23 tracks after repair; no violation after the first detailed
route; the ECO stage found setup +109.8 ps and hold +6.4 ps on the routed
parasitics, above its 5 ps margins, and changed nothing (its change list is
empty).

.. list-table:: Before (r07, 32 entries) and after
   :header-rows: 1

   * - Figure
     - r07
     - r10
   * - cells after synthesis
     - 43,537
     - 48,033
   * - die
     - 306.504 x 139.320 um
     - 318.384 x 144.720 um (46,077 um2)
   * - setup slack, every mode and corner
     - +139.7 ps
     - +99.9 ps
   * - hold slack, every mode and corner
     - +9.5 ps
     - +8.0 ps
   * - static IR drop, VDD and VSS
     - 1.64%, 1.26%
     - 1.17%, 1.15%
   * - power
     - 113.2 mW
     - 121.3 mW
   * - standard-cell area
     - 8,856 um2
     - 9,943 um2

.. list-table:: Target checks of the project
   :header-rows: 1

   * - Check
     - Figure
   * - starting utilization at the floorplan
     - 51.84% (52% +- 0.5); 53.65% at placement and 54.93% after routing,
       with taps 0.36, port buffers 0.18, scan buffers 0.08, repair 0.91,
       clock tree 0.39, hold buffers 1.01 and spares 0.10 points
   * - SLVT share
     - 0.44% of cells
   * - setup slack on macro paths, func, SS
     - +208.6 ps
   * - scan chains
     - 16 of 864 to 866 flops (0.23% apart); shift simulation of every chain
       on the final netlist, 1,796 cycles, no error
   * - south and west pin order
     - as in ``constraints/pin_order.txt``
   * - unknown control outputs after reset
     - none, on the RTL and on the final netlist
   * - views
     - 8 of 8 view checks; the simulation netlist equal to the RTL

Clock tree, from ``scripts/check_clock.tcl`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
     - Port registers from their mean (ps)
   * - SS
     - 314.9 to 387.4, mean 329.8
     - 72.5
     - 41.9
   * - TT
     - 217.3 to 274.1, mean 230.3
     - 56.8
     - 29.0
   * - FF
     - 162.3 to 210.2, mean 174.3
     - 47.9
     - 24.2

Worst setup paths in ``func`` at SS, from ``scripts/report_paths.tcl`` on the
final layout and the flow's own extraction. Sign-off's worst setup slack is
+99.9 ps, on the second path below; its extraction differs by about 1 ps.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Levels
     - What limits it
   * - +98.8
     - ``payload_out_ready``
     - ``u_payload_out.buffer_count[1]``
     - 11 (3 buffers)
     - 470 ps outside; the ready selects the prefetch count's next value
   * - +100.2
     - ``rst_n``
     - ``u_eager_buffer.payload_in_ready``
     - 7 (2 buffers)
     - 650 ps outside; the reset joins the ready's next-value logic
   * - +110.6
     - ``rst_n``
     - ``u_eager_buffer.port_load``
     - 7 (2 buffers)
     - the same
   * - +143.5
     - ``payload_out_ready``
     - ``u_payload_out.payload_out_data[172]``
     - 10 (5 buffers)
     - fanout of the ready to the 256 load enables
   * - +144.7
     - ``payload_out_ready``
     - ``u_payload_out.payload_out_data[125]``
     - 10 (5 buffers)
     - the same
   * - +149.4
     - ``payload_out_ready``
     - ``u_payload_out.payload_out_data[118]``
     - 10 (6 buffers)
     - the same
   * - +150.1
     - ``payload_out_ready``
     - ``u_payload_out.buffer_count[0]``
     - 11 (3 buffers)
     - as the first
   * - +153.4
     - ``result_ready``
     - ``u_result_queue.prefetch_data_q[63]``
     - 7 (3 buffers)
     - 590 ps outside; fanout of the ready to the result prefetch
   * - +157.1
     - ``result_ready``
     - ``u_result_queue.prefetch_data_q[18]``
     - 7 (3 buffers)
     - the same
   * - +157.7
     - ``payload_out_ready``
     - ``u_payload_out.payload_out_data[19]``
     - 9 (4 buffers)
     - fanout of the ready

Worst hold paths at FF (in ``func``; each is a scan connection, a flop's QN
straight to the next flop's scan input):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Levels
   * - +8.6
     - ``u_unexpected_list.search_mask_q[0][3]``
     - ``u_unexpected_list.gen_entry[0].key_q[3]`` (SI)
     - 0
   * - +10.3
     - ``u_unexpected_list.gen_entry[26].beats_m1_q[1]``
     - ``u_unexpected_list.gen_entry[30].eager_q`` (SI)
     - 0
   * - +10.4
     - ``u_unexpected_list.gen_entry[38].key_q[37]``
     - ``u_unexpected_list.gen_entry[7].key_q[46]`` (SI)
     - 0
   * - +10.5
     - ``u_posted_list.gen_entry[20].key_q[28]``
     - ``u_posted_list.gen_entry[16].key_q[28]`` (SI)
     - 0
   * - +10.6
     - ``u_unexpected_list.gen_entry[16].beats_m1_q[1]``
     - ``u_unexpected_list.gen_entry[3].slot_q[0]`` (SI)
     - 0

These are limited by the skew between neighbouring flops of a chain against
the 8 ps hold uncertainty; the hold repair of the routing stage pads them to
its 8 ps margin.

The IR map's worst places (sign-off's ``ir`` reports) are all at the
descriptor macros, which carry the 2 mW taken for each 64x64 macro: VDD at
0.6918 V (1.17%) at posted-list macro 2 (x 106.4, y 67.4 um), then posted
macros 0 and 1 and unexpected macros 2 and 0; VSS at 8.0 mV (1.15%) at posted
macro 0 (x 106.4, y 127.9 um), then posted macro 2. The payload array and the
match engine stay under 1%.

What would give more margin next: move the payload-out ready's fanout to a
duplicated register of the ready per bus quarter (the worst setup paths are
all the two ready inputs fanning out to 256 or more load enables after their
outside budget); place the read-data multiplexers by fence between the
channels, which would shorten the crossing wires and leave routing room
(run r09); and add M5 straps over the descriptor columns' collars, where the
drop peaks.

Not judged by this run: antenna rules (the kit has none); the levels check
(no hardened block inside); faults (none listed). The timing of paths through
the macros rests on their typical-only views with a 10% derate, so those
figures are estimates. LVS ran on the layout's own netlist, as the sign-off
command does; the LVS netlist of the views was not run through LVS.
