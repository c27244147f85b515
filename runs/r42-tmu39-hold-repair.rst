r42: tmu39, hold repair of the ends that miss
=============================================

Trial a of run r41 carried 1,399 hold buffers, of which only 16 of the
343 on register paths were needed on the routed layout. Both hold repairs
of the flow, after the tree and at the ECO stage, also lengthened ends that
already met the 4 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 6 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   1.045 |   0.000 | u_regs.addr_q\[3\]/D
    final |     170 |     483 |            0 |    +0.2% |  11.541 |   0.000 | u_post_skid.entry_q\[1\]\[136\]/SI

Trial d changes two things for tmu39 alone, in
``flow/settings_tmu39.tcl``:

- ``hold_repair_missed_only``: both repairs mend only the ends under the
  margin. The router needs an option of its own for this, which its hook
  in ``tools/`` gives.
- ``recover_hold_buffers``: before its repair, the ECO stage takes out each
  hold buffer whose path keeps the margin and a 2 ps guard in every mode at
  both corners without it, on the routed parasitics, the most spare first
  and with timing updated after each. It took out 238 of 752.

Release 1.3 and tmu32 keep both settings off. A first try of the removal
alone, with the repair still lengthening met ends, took out 360 buffers
and the repair put 833 back (1,389 in all), so the two go together.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial a (r41)
     - trial d
   * - hold buffers after the tree stage
     - 916 at the routing stage
     - 741
   * - ECO stage: taken out, inserted
     - 0, 483
     - 238, 22
   * - hold buffers: scan, port, functional, all
     - 53, 1,003, 343, 1,399
     - 20, 503, 13, 536
   * - hold at FF, sign-off
     - +11.2 ps
     - +2.3 ps
   * - setup at SS, 850 MHz and 1 GHz
     - +230.8 and +54.8 ps
     - +233.5 and +57.5 ps
   * - logic power, 850 MHz and 1 GHz
     - 24.288 and 28.559 mW
     - 23.969 and 28.185 mW
   * - cell area
     - 9,111.8 um2
     - 9,043.3 um2
   * - mean insertion delay and skew at SS
     - 308.6 and 72.2 ps
     - 309.1 and 71.8 ps

Both sign-off runs of trial d pass every check but ``rebuilt`` and
``record``, as in r41. The worst hold path at sign-off is a port path:

.. code-block:: text

   Startpoint: post_data[159] (input port clocked by clk)
   Endpoint: post_port_data_q[152] (rising edge-triggered flip-flop clocked by clk)
    0.1660 ^ u_posted_list.gen_entry[34].key_q[26]/CLK (SDFHx1_ASAP7_75t_R)
    0.1868   data arrival time
    0.1776 ^ post_port_data_q[152]/CLK (SDFHx1_ASAP7_75t_R)
    0.1845   data required time
    0.0023   slack (MET)

The ECO stage, which repairs every end under 4 ps on the routed
parasitics, left this one alone; the sign-off extraction gives it 2.3 ps. The bar of 130 behind input ports is
still missed. Each port register without a buffer needs its clock about
16 ps ahead of the mean arrival at FF (run r28); this one stands 11.6 ps
after the reference register.

Trial e: the port branches aimed earlier
----------------------------------------

Trial e kept trial d and aimed the port branches 8 ps earlier at SS and 6
ps at FF (aims of -36 and -20 ps from the mean, branches later than -14 ps
moved), through a trial settings file with the same 8 threads. The
branches barely moved:

.. code-block:: text

   trial d: cts: port register groups from -40.7 to +4.1 ps of the late SS mean, -21.4 to +20.9 ps of the early FF mean
   trial e: cts: port register groups from -39.8 to +3.5 ps of the late SS mean, -23.4 to +20.6 ps of the early FF mean

It gave 454 hold buffers behind input ports, 27 functional and 24 on scan
links (505 in all), with the skew at SS up from 71.8 to 80.5 ps. The
latest groups are those whose branch is fed over a long wire: on trial d's
layout leaf 163, for example, stands 10.6 ps ahead of the mean at SS and 8.5 ps after it at
FF, since the wire's delay does not shrink with the cells' at FF, and no
feed within reach clocks them earlier at both corners. The branches that
the aims can move stand near the 42 ps bound at SS already, so the bar of
130 is out of reach this way. Trial e was not signed off, and trial d is
kept. Its first ``make hold-buffers`` stopped in the grouping of the
functional buffers: the walk from the input ports met an output that drives
nothing, which the timer gives as a NULL net. The walk now skips such
outputs, which leaves every other layout's results as they were.
