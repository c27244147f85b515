r21: metal-only patch of release 1.1 for release 1.2
====================================================

``make release-1.1-layout`` rebuilt release 1.1's layout from commit
``28510fe`` in ``build/release-1.1/`` in about 10 minutes, and its final DEF
had the signed-off sha256 (``cd471618ab21...``, check OK). ``make patch
views``, at commit ``64383b3``, then applied ``flow/patch_1.2.txt`` to it and
wrote the views; no later commit changes an input of either stage, and the
views of ``b8f4577`` were the same byte for byte.

.. code-block:: text

   patch: 25 connections in flow/patch_1.2.txt
   patch: 6 spare cells, all free and every pin of each connected
   patch: 19 nets change their pins
   patch: 0 routing violations
   patch: 0 cells added, removed, moved or resized
   patch: 0 signal nets without wires
   patch: patched paths, 1 GHz, setup at SS, worst slack 217.6
   patch: patched paths, 850 MHz, setup at SS, worst slack 393.6
   patch: patched paths, hold at FF, worst slack 58.8
   patch: 319.49 s wall, 9958376 KB peak

Global routing took 0.9 s and detailed routing 1.7 s; most of the stage's
time goes to reading the kit, the GDS merge and timing five modes at three
corners. An earlier run of the same stage beside other jobs took 357 s, and a
trial on an idle machine 133 s.

The spares
----------

The read data register ``u_regs.rdata_q`` takes the selected read data in
the cycle of a read request, so the change needs no new flip-flop. Four of
its D inputs were moved onto spare outputs. Groups 63 and 71 are the nearest
to those registers (x 81.8 to 85.9 um, y 94.2 to 101.8 um).

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - Function
     - New net, length
   * - ``spare_63_NOR2x1``
     - 88.992, 81.000
     - read of ``STATUS``: NOR of the inverted read request and the inverted
       ``STATUS`` select
     - ``eco_status_read``, 18.7 um
   * - ``spare_71_AO22x1``
     - 90.072, 98.550
     - ``rdata_q[4]``: old data, or ``command_idle`` on a read of ``STATUS``
     - ``eco_rdata_4``, 6.0 um
   * - ``spare_63_AO22x1``
     - 90.126, 81.270
     - ``rdata_q[5]``: old data, or ``unit_idle`` on a read of ``STATUS``
     - ``eco_rdata_5``, 23.2 um
   * - ``spare_71_NOR2x1``
     - 89.262, 98.550
     - ``rdata_q[0]``: old data, forced low on a read of ``ID``
     - ``eco_rdata_0``, 10.6 um
   * - ``spare_71_INVx2``
     - 89.586, 98.550
     - inverted old data of ``rdata_q[1]``
     - ``eco_rdata_1_n``, 0.8 um
   * - ``spare_71_NAND2x1``
     - 88.884, 98.550
     - ``rdata_q[1]``: old data, forced high on a read of ``ID``
     - ``eco_rdata_1``, 10.5 um

The other 13 nets whose pins changed are the old D nets of the four
registers, the nets that now also feed a spare (the read request, the two
selects, ``command_idle`` and ``unit_idle``), and the tie nets of groups 63
and 71, which lost their loads. ``tmu_spares.txt`` of release 1.2 lists the
534 spares that remain free.

Changed paths
-------------

Worst path through the patch to each patched register, from the stage's
reports on the extracted routes (``patch_setup_1ghz.txt``,
``patch_setup_850.txt``, ``patch_hold.txt``):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup at SS, 1 GHz (ps)
     - Setup at SS, 850 MHz (ps)
     - Hold at FF (ps)
   * - ``rdata_q[5]``, from ``u_payload_out.queue_head[2]`` through
       ``unit_idle``
     - +217.6
     - +393.6
     - +81.6
   * - ``rdata_q[4]``
     - +281.2
     - +457.2
     - +64.2
   * - ``rdata_q[0]``
     - +299.6
     - +475.6
     - +58.8
   * - ``rdata_q[1]``
     - +388.6
     - +564.6
     - +61.2

Hold needed no repair, so no spare buffer was used.

Whole layout
------------

The stage's own timing of the patched layout, every mode at every corner,
equals that of release 1.1's finish stage within 0.1 ps: setup +47.9 ps at 1 GHz and +223.9 ps at
850 MHz at SS, hold +12.2 ps at FF.

Ten worst setup paths in ``func`` at SS at 1 GHz, by
``scripts/report_paths.tcl`` in the place-and-route tool (levels with
buffers in parentheses). At 850 MHz the same paths come first, each 176.0 ps
better.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Levels
   * - +49.9
     - ``result_ready``
     - ``u_result_queue.prefetch_data_q[130]/D``
     - 8 (2)
   * - +51.6
     - ``u_posted_list.search_key_q[0][28]/QN``
     - ``u_posted_list.valid_q[34]/D``
     - 16 (2)
   * - +53.0
     - ``u_regs.rdata_q[2]/QN``
     - ``reg_rdata[2]``
     - 3 (1)
   * - +54.9
     - ``result_ready``
     - ``u_result_queue.prefetch_data_q[141]/D``
     - 7 (2)
   * - +55.0
     - ``result_ready``
     - ``u_result_queue.prefetch_data_q[138]/D``
     - 7 (2)
   * - +55.4
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[36]/D``
     - 17 (0)
   * - +55.7
     - ``u_unexpected_list.search_key_q[2][13]/QN``
     - ``u_unexpected_list.valid_q[20]/D``
     - 16 (0)
   * - +55.8
     - ``u_regs.rdata_q[5]/QN``
     - ``reg_rdata[5]``
     - 3 (1)
   * - +56.3
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[25]/D``
     - 17 (0)
   * - +56.5
     - ``u_unexpected_list.search_key_q[0][14]/QN``
     - ``u_unexpected_list.valid_q[37]/D``
     - 17 (0)

The same script in OpenROAD lists exactly run r18's ten paths (+49.7 ps
first), without the two ``reg_rdata`` outputs. Their output paths start at
registers whose outputs the patch did not touch.

Five worst hold paths at FF, the same at both grades and in both tools, all
scan links without logic repaired to the 8 ps margin, as in run r18:

.. code-block:: text

   path     12.2 ps   0 levels (0 buffers)  u_regs.rdata_q[9]/QN -> u_unexpected_age.gen_row[0].gen_column[12].older_q/SI
   path     15.3 ps   0 levels (0 buffers)  u_mbist.bist_pattern/QN -> u_mbist.bist_expect/SI
   path     15.3 ps   0 levels (0 buffers)  u_payload_out.buffer_data[3][9]/QN -> u_payload_out.buffer_data[3][18]/SI
   path     15.4 ps   0 levels (0 buffers)  u_header_skid.entry_q[0][129]/QN -> u_header_skid.entry_q[0][128]/SI
   path     15.9 ps   0 levels (0 buffers)  u_list_ctrl.header2_seq_q[4]/QN -> u_list_ctrl.post4_seq_q[2]/SI

Proofs and checks
-----------------

* ``make equivalence-patch``: the RTL against its synthesis (11.0 s) and the
  synthesis against the patched netlist, register by register (2.8 s), both
  ``EQUIVALENT``.
* ``make equivalence-patch-self-test``: with ``spare_63_AO22x1`` B2 on
  ``command_idle`` in place of ``unit_idle``, the first step stays
  equivalent and the second ends ``INCONCLUSIVE (exit 2)`` with ``points
  that differ ... (1): u_regs.rdata_q[5]$_DFF_P_:data`` and the spare named
  as the suspect. The tool found no run from the start state that shows the
  difference, so it gives no ``NOT EQUIVALENT``.
* ``make patch-self-test``: seven damaged patches each stopped the stage with
  the expected message (a pin left on its tie, a scan input moved, a
  register input moved onto an existing net, a pin named twice, two drivers
  on a new net, an unknown instance, a spare driving an existing net).
* The sign-off command's ``frozen``, ``equiv`` and ``rtl`` checks on the
  patched layout, each run alone with an output folder of its own: frozen 8
  of 8 (base layers, ports, pins, pin order, outline, M8, V8, M9; cells
  added, removed, resized and moved 0, nets rerouted 19), rtl 6 of 6 in
  80 s, equiv 6 of 6 in 196 s.
* The project's checks on the patched layout (``make release-floorplan
  release-utilization hold-buffers backend-checks backend-self-test``):
  every one passed. Starting utilization 51.96%, final 54.60% of the core
  with every cell but fill, as in release 1.1; 2,596 hold buffers (879 scan,
  1,300 port, 417 functional); SLVT 0.47%; macro-path slack +91.4 ps at
  1 GHz and +267.4 ps at 850 MHz; clock skew 65.9, 52.2 and 44.2 ps at SS, TT
  and FF; 16 chains of 864 to 866 flops, shifted through in simulation with
  0 errors over 14,915 bits; no unknown control output after reset in the
  RTL and the netlist.
* Views: ``make check-views`` 10 of 10, ``check-views-self-test`` 14 of 14,
  ``equivalence-views`` both steps ``EQUIVALENT``.

What failed on the way
----------------------

* The first trial stopped at ``[ERROR ODB-0370] Attempt to disconnect term A
  of dont_touch instance spare_63_NOR2x1``: the spares are kept from
  optimization. The stage now clears that for the spares it uses and their
  tie nets.
* The first trial timed the port paths before reading the parasitics, so
  their budgets counted from the ideal tree (hold 9.6 ps on
  ``post_data[108]``); the stage now constrains every mode again after the
  parasitics, as the finish stage does.
* The views left every spare out of the simulation netlist, so the first
  views of the patched layout had ``eco_rdata_1`` undriven and the
  equivalence of the views refused it. Only free spares are left out now.

IR drop, power, DRC and LVS come from the sign-off runs of run r22.
