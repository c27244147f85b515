r02: first placement at 32 entries
==================================

The netlist of r01 was placed on the first floorplan (308.3 x 140.1 um die,
53.41% utilization at first placement) with scan flops swapped in and 16
chains of 763 to 764 flops stitched by location (``make place``).

.. code-block:: text

   func   worst slack max 53.6   tns max 0.0
   bist   worst slack max 61.1   tns max 0.0

Before that, placement was timed in mode ``func`` alone, and the BIST paths
from ``u_mbist.bist_pattern`` to the write data of all 14 macros came out at
-619 ps in mode ``bist``, behind a chain of 15 buffers that no step repaired.
The placement script now lifts the case analysis on the BIST select while it
places and repairs, so both modes are optimized together, and it reports each
mode apart.

The worst paths went into and out of the macros:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Path
     - Cause
   * - +53.6
     - ``u_eager_buffer.held_bank`` to bank 7 ``wd_in``
     - 17 gates of bank select, then four buffers to 256 data muxes
   * - +61.1
     - ``u_eager_buffer.held_slot`` to ``u_payload_out.queue_count``
     - slot match across two units, then a 6-bit ripple add
   * - +70.3
     - ``result_ready`` to ``u_result_queue.count_q``
     - 590 ps outside, then seven gates and an add

The first path leaves too little for the 40 ps that the specification
requires on every macro path after routing. The eager buffer now decides each
bank's write one cycle ahead and keeps it in registers for each bank, and
payload-out reads a registered copy of the write progress. At placement the
macro write path went from +188.7 ps to +504.3 ps at 32 entries, and the
second path was gone.
