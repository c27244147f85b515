r04: placement at 39 entries
============================

The floorplan was derived again for 39 entries: a die of 318.384 x
144.720 um (2.2:1), 53.39% utilization at first placement, the descriptor
macros in two columns of three whose pin edges face a shared 10.8 um collar
channel, west of the payload array. ``make ci-flow`` ran synthesis, floorplan,
placement, the floorplan check, the equivalence check and the early sign-off
in 2 min 49 s, all passing.

.. code-block:: text

   func    worst slack max 112.3   tns max 0.0
   bist    worst slack max 112.3   tns max 0.0
   shift   worst slack max 8936    tns max 0.0
   hold (ideal clocks)  -6.4

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
   * - +112.3
     - ``result_ready`` to ``u_result_queue.count_q``: 590 ps outside,
       eight levels, a three-stage add
   * - +121.2
     - ``u_eager_buffer.queue_count`` to ``u_free_list.owned_count_q``:
       15 levels, then a five-stage ripple add
   * - +152.9
     - ``u_unexpected_list.search_key_q`` to ``valid_q``: the stage-2
       search, ten levels and seven buffers
   * - +197
     - worst path out of a macro
   * - +437
     - worst path into a macro

16 scan chains of 867 to 868 flops. SLVT is 1.09% of cells. Six maximum-slew
misses of up to 7 ps remain for the clock-tree stage's repair. A trial global
route had 91 gcell edges one track over, all at the mouths of the two western
payload channels.

Not run here: clock tree, routing, parasitics, hold with a real clock.
