r14: closing at 1 GHz, and the hold buffers
===========================================

The flow was switched to the 1 GHz constraints (``func_1ghz.sdc`` and
``bist_1ghz.sdc``) and run three times to GDS on the RTL of release 1.0, in
build folders ``g1``, ``g2`` and ``g3``, each time with one more change at the
cause of the hold buffers. ``scripts/hold_buffers.tcl`` sorts each buffer named
``hold*`` by the paths through it: scan when every path ends at a scan input,
port when an input port starts one of them, functional otherwise.

Release 1.0 at 1 GHz
--------------------

Timed at 1 GHz without any change, the layout of release 1.0 missed by
77.2 ps, with a total of -1,256.6 ps. Every one of the worst paths starts at a
port:

.. code-block:: text

   path    -77.2 ps  11 levels (3 buffers)  payload_out_ready -> u_payload_out.buffer_count[1]
   path    -75.8 ps   7 levels (2 buffers)  rst_n -> u_eager_buffer.payload_in_ready
   path    -32.5 ps  10 levels (5 buffers)  payload_out_ready -> u_payload_out.payload_out_data[172]
   path    -22.6 ps   7 levels (3 buffers)  result_ready -> u_result_queue.prefetch_data_q[63]
   path    -13.5 ps  17 levels (1 buffers)  u_posted_list.search_key_q[4][3] -> u_posted_list.valid_q[28]

On the worst path, three hold buffers (``hold15142`` to ``hold15144``) take
133 ps at SS. Its 5,161 hold buffers were 2,732 on scan links, 2,125 behind
input ports and 304 on functional paths.

Causes and fixes
----------------

*Scan links.* The chains were stitched by location before the tree existed,
so 7,043 links joined flops on different leaves of the tree, and each such
link at the fast corner is a flop-to-flop path with the leaves' skew and no
logic. After the tree, ``flow/scan_restitch.tcl`` now orders each chain by
leaf, keeping its flops and its last flop: 1,386 links between leaves remain,
and the scan hold buffers fell to 373.

*Hold repair against setup.* Hold repair now keeps the setup margin of every
path that it touches (``-setup_margin``), so it no longer puts its buffers on
a shared segment of a port path that is late.

*Port budgets on routed wires.* The port budgets count from the register that
the constraints pick as nearest the mean clock arrival. Routing and the ECO
read the constraints at the start, before any wire was known. They now read
them again once the clock wires are estimated (routing) or extracted (ECO).
The last hold repair of routing then added 954 buffers instead of 1,720 (g2).

*Hold on global-route estimates.* Twelve sampled input-port paths that
routing had padded ended with 31 to 84 ps of hold slack after extraction, far
over the 8 ps margin. Most of ten paths padded after the tree ended 15 to
22 ps over the slack read there, so that estimate errs too, but less. Hold is
therefore repaired after the tree and in the ECO stage on the extracted
routes, and no longer at global route (g3). The ECO stage added or resized
1,041 cells and rerouted 1,967 nets, with no routing violation.

Results
-------

Timing from the flow's own final report (``finish.log``), at SS for setup
and FF for hold, over all modes.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Scan
     - Port
     - Functional
   * - release 1.0
     - none, timed at 1 GHz
     - -77.2
     - +8.0
     - 5,161
     - 2,732
     - 2,125
     - 304
   * - g1
     - 1 GHz flow, chains by leaf, setup margin in hold repair
     - +27.6
     - +8.7
     - 3,017
     - 373
     - 2,198
     - 446
   * - g2
     - constraints read again on routed clock wires
     - +36.2
     - +5.7
     - 2,404
     - 359
     - 1,622
     - 423
   * - g3
     - hold repaired after the tree and in the ECO only
     - +28.9
     - +12.1
     - 2,222
     - 453
     - 1,473
     - 296

The sign-off command's timing checks on g1 (``--only slack,clocks,electrical,
sdc,constrained,exceptions`` with the 1 GHz configuration) passed, with
setup +21.3 ps and hold +11.6 ps. The cells of g1 were 56,535 RVT, 2,259 LVT
and 1,028 SLVT (1.72% SLVT), against 60,661, 942 and 271 in release 1.0.

The port buffers that remain have a cause that these changes do not touch.
The port registers sit on leaves that the tree clocks about 25 ps after the
mean arrival at the fast corner (``u_eager_buffer.port_data[5]``: 184.7 ps
against a reference of 159.5 ps), and the minimum input delay is 0, so each
input needs that much delay besides the hold time and the 8 ps uncertainty.
Pulling the port registers' leaves earlier in the tree would remove most of
them, within the sign-off command's bound on port-register skew. It was not
tried.

Not run on g2 and g3: the sign-off command. The 1 GHz worst paths of g1 were
payload_out_ready to the 256 load enables of the payload output register;
run r15 takes them off in the RTL.
