r15: ready off the wide load enables
====================================

After run r14 the worst setup paths at 1 GHz all ran from
``payload_out_ready`` to the load enables of the 256-bit payload output
register (g1, the flow's final timing at SS):

.. code-block:: text

   path     18.7 ps  11 levels (6 buffers)  payload_out_ready -> u_payload_out.payload_out_data[132]/D
   path     18.9 ps  11 levels (6 buffers)  payload_out_ready -> u_payload_out.payload_out_data[140]/D
   path     19.4 ps  12 levels (7 buffers)  payload_out_ready -> u_payload_out.payload_out_data[208]/D

The ready input arrives 470 ps after the mean clock arrival and then has to
reach 256 enables through a buffer tree of six to eight levels. The cause lies
in the RTL, so two changes were tried, each cycle-exact at the ports, with the
flow of run r14 (g3).

*g4: payload out and result queue.* The payload output register and its
three-entry prefetch buffer became one four-entry buffer whose head entry
drives the port through a one-hot select, and the result queue's output and
prefetch registers became a select over its twelve places. Placement missed
by 62.6 ps, on the result side: the twelve-way select now lies on the output
path, which has 375 ps after its 590 ps budget and the uncertainty.

.. code-block:: text

   Startpoint: u_result_queue.store_q[3][89]   Endpoint: result_data[89]   -62.6   slack (VIOLATED)
   Startpoint: u_result_queue.store_q[0][38]   Endpoint: result_data[38]   -26.3   slack (VIOLATED)

The run was stopped in the clock tree stage, and the result queue kept its
registers.

*g5: payload out alone.* The four-way select leaves the payload output path
short, and ready reaches only the head pointer, the count and the beats in
flight. The worst paths now start at ``rst_n`` and ``result_ready``:

.. code-block:: text

   path     64.0 ps   6 levels (1 buffers)  rst_n -> u_eager_buffer.port_load/D
   path     67.7 ps   7 levels (2 buffers)  result_ready -> u_result_queue.prefetch_data_q[137]/D
   path     77.0 ps   8 levels (0 buffers)  result_ready -> u_result_queue.count_q[3]/D

.. list-table::
   :header-rows: 1

   * - Build
     - Cells after synthesis
     - Placed WNS (ps)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers (scan, port, functional)
     - SLVT
   * - g3
     - 48,033
     - +8.8
     - +28.9
     - +12.1
     - 2,222 (453, 1,473, 296)
     - not counted
   * - g4
     - 49,493
     - -62.6
     - stopped
     - stopped
     - \-
     - \-
   * - g5
     - 48,151
     - +10.6
     - +63.5
     - +16.0
     - 2,545 (595, 1,541, 409)
     - 0.97%

The locked bench passed on the changed RTL (12 of 12 runs at 1.176 ns and at
1.000 ns, figures unchanged), with coverage at 100% and mutants 30 of 30 and
20 of 20. The new payload-out module was compared with the old one at its
ports from reset. The equivalence tool, in its reset mode, proved the two
equal at a data width of 2 bits, and gave no answer at 256 bits after 895 s;
the data bits are identical slices under the same controls, which is how the
narrow proof stands for the wide one. A co-simulation of the two, outside
the repository, compared every output in every cycle over 20 seeds of
10 million cycles with changing ready and write rates and resets in
mid-traffic, and passed; it failed on a copy that did not hold last low
while valid is low. Neither harness is kept in the repository. The protocol models still run
(``make model``): both passed, with 2,225,707 and 860,997 states in 49 s and
98 s, and each of the six fault switches was caught. Setup
and hold are the flow's own final report. The g5 layout is the one that the
committed flow built at commit ``646fae6``; the chain order changed after it
(run r16), and the sign-off runs are on the layout that followed.
