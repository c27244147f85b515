Integration notes
=================

These notes are for the owner of the NIC's message engine and for chip
integration. They cover what you need to place, connect and time ``tmu``. The
ports, formats and registers are given in the Hunedoara-TMU interface
document.

Block
-----

``tmu`` is one flat hard block with two instances on the chip, one for each
port. Its outline is a rectangle 2.2 times as wide as tall, long side south,
and is fixed at RTL freeze. Signals use M1 to M7. The block's grid reaches M8
and M9, where the chip's grid joins it, and its supply pins ``VDD`` and
``VSS`` are on M9. Leave M8 and M9 over the block to the chip's grid.

Pins
----

Every wide bus is on the south edge, in the order of the file
``constraints/pin_order.txt``: post, header, payload in, result and payload
out, from west to east, each bus LSB first, then its valid, last and ready.
The message engine's pins must follow the same order, so that the buses run
straight across the channel between the two blocks. The clock, reset,
register port and scan pins are on the west edge, with ``clk`` near the
middle.

Timing
------

The block is timed at 850 MHz (1.176 ns) at the slow corner with these
external delays, counted from the mean clock arrival at the block's port
registers. Your side must meet them with the same reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, each way
   * - ``post_*``, ``header_*``
     - 530 ps
   * - ``payload_in_*``, ``payload_out_*``
     - 470 ps
   * - ``result_*``
     - 590 ps
   * - ``reg_*``, ``rst_n``
     - 650 ps
   * - ``scan_*``
     - 3 ns in shift mode

Every input of the block goes straight into a register except
``result_ready`` and ``payload_out_ready``, which drive the load enables of
the output registers inside the block. Every output comes straight from a
register.

The block uses one clock. Scan shifts at 100 MHz on the same pin with
``scan_en`` high; hold ``scan_en`` low in functional operation and during
memory BIST.

Behaviour that the message engine must keep
-------------------------------------------

* Never make ``result_ready`` or ``payload_out_ready`` wait for a header or
  post to be accepted. Eager slots are freed only by payload-out streams, and
  a header can wait for a slot.
* Send each eager payload after its header, in header order, ending each
  payload with ``payload_in_last``.
* To leave overflow, follow the sequence in the interface document: stop the
  commands, take every result, clear, then send the returned commands of each
  stream before its new ones.
* Start memory BIST only through the register port. The unit refuses a start
  while it holds any traffic.

Views
-----

``make views`` writes the hand-off views of the final layout to
``build/tmu/views/``: the GDS, the LEF abstract, the gate netlist and the pin
order, a Liberty timing model and the SPEF of the slow, typical and fast
corners, and the SDC of each mode. The abstract blocks M1 to M7 over the
whole block and has the supply pins on M9. The timing models leave out the
on-chip variation derate, which your constraints must add, and the driving
cell that the block's own constraints set on its inputs.

The block's grid has supply straps on M8 across the whole block, 1.6 um wide,
a VDD and a VSS strap every 10.8 um, which the abstract does not show. Align
the chip's M8 grid with them, or treat them as blockages.
