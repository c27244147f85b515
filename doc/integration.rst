Integration notes
=================

These notes are for the owner of the NIC's message engine and for chip
integration. They cover what you need to place, connect and time ``tmu``. The
ports, formats and registers are given in the Hunedoara-TMU interface
document.

Block
-----

``tmu`` is one flat hard block with two instances on the chip, one for each
port. Its outline is 318.384 um by 144.720 um (46,077 um2, 2.2 times as wide
as tall), fixed at RTL freeze. Place it with its south edge facing the
message engine, since every wide bus leaves on that edge. Signals use M1 to
M7. The block's grid reaches M8 and M9, where the chip's grid joins it. Leave
M8 and M9 over the block to the chip's grid.

Pins
----

Every wide bus is on the south edge, on M5, in the order of the file
``constraints/pin_order.txt``: post, header, payload in, result and payload
out, from west to east, each bus LSB first, then its valid, last and ready
(1,012 pins at a pitch near 0.28 um). The message engine's pins must follow
the same order, so that the buses run straight across the channel between
the two blocks. The clock, reset, register port and scan pins are on the west
edge, on M4 (110 pins), with ``clk`` near the middle. The order is frozen
with the RTL and checked on the final layout and on the abstract.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, each
1.6 um wide, a ``VDD`` and a ``VSS`` strap every 10.8 um on each layer (M8
east to west, M9 south to north). Drop the chip grid's vias onto the M9
straps, or onto the M8 straps where your M8 grid is aligned with them. At
full load release 1.3 draws 116.5 mW at 850 MHz and 136.8 mW at 1 GHz at the
typical corner, about 166 and 195 mA on each rail at 0.7 V, with the activity
of the bench's workload run and the specification's macro figures, the 1 GHz
one scaled with the clock (run r30; release 1.2 drew 121.1 and 134.4 mW).
With the supply fed at the M9 straps the block's own static drop is 1.17% on
``VDD`` and 1.15% on ``VSS`` at 850 MHz, and 1.38% and 1.34% at 1 GHz, at the
descriptor macros (run r31). The chip's drop adds to this, so the chip grid
must stay within what is left of the 3% budget.

Clock and reset
---------------

``clk`` is the only clock: 850 MHz or 1 GHz in functional and BIST
operation, by speed grade, and 100 MHz in scan shift. The block was closed with 35 ps of setup and 8 ps of hold
uncertainty and a 5% on-chip variation derate (10% on the memory macros).
The insertion delay from ``clk`` to the registers and the skew between them
are, on the release 1.3 layout (project clock check, run r30):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Mean
     - Skew
   * - SS
     - 330.4 to 442.8 ps
     - 375.2 ps
     - 112.4 ps
   * - TT
     - 227.4 to 301.1 ps
     - 258.5 ps
     - 73.7 ps
   * - FF
     - 169.4 to 229.1 ps
     - 193.4 ps
     - 59.7 ps

Release 1.3's tree is new: its mean is 55.7 ps later than release 1.2's at
SS, 35.3 ps at TT and 24.4 ps at FF (release 1.2: 319.5, 223.2 and 169.0 ps),
and the input port registers stand ahead of the mean on average. The
registers at the ports lie within 44.7 ps (SS), 37.1 ps (TT) and 34.9 ps
(FF) of the mean arrival. Balance the message engine's clock to the mean
insertion delay, since the port budgets below count from it.

``rst_n`` is synchronous and active low. While it is low every ready output
is low and no result, payload beat or register answer leaves the block; the
exact edges are in the interface document (Clock and reset). Drive it from a
register on ``clk``.

Timing
------

The block is timed at 850 MHz (1.176 ns) and at 1 GHz (1.000 ns) at the slow
corner with these external delays, the same at both grades, counted from the
mean clock arrival at the block's registers. Your side must meet them with
the same reference.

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
``result_ready``, which drives the load enables of the result output
registers, and ``payload_out_ready``, which steps the pointers and counts of
the payload-out buffer. Every output comes straight from a register except
``payload_out_data`` and ``payload_out_last``, which come from the head entry
of that four-entry buffer through a one-hot select.

Scan shifts at 100 MHz on ``clk`` with ``scan_en`` high; hold ``scan_en``
low in functional operation and during memory BIST. In scan mode ``scan_en``
is data, since every pattern switches it between the last shift edge and the
capture edge. Its 3 ns budget holds for both switches: it must reach the pin
at most 3 ns after the mean clock arrival at the registers and, for hold, not
before that arrival. Inside the block it drives a buffer tree to the scan
enable of every flop and the test enable of every clock gate. From releases
1.3.1, 1.5.1 and 1.6.1 on, ``tmu_shift.sdc`` times ``scan_en`` as data, and
the timing models carry its setup and hold arcs to ``clk``, so time the pin
in your shift mode. Your functional and BIST constraints hold it at 0, which
turns those arcs off. Earlier releases hold ``scan_en`` high in
``tmu_shift.sdc`` and give it no arc, so nothing times it there.

Register port
-------------

The register port on the west edge is a request and acknowledge handshake
from the management block, with the address map in the interface document
(Register port). ``ID`` at 0x00 reads 0x544D2702 (39 entries; version 0x02
from release 1.2 on, 0x01 before). Memory BIST
starts with a write of 1 to ``BIST_CONTROL`` (0x03), is refused while the
unit holds any traffic, and ends within 700 cycles (644 in the bench);
``BIST_STATUS`` (0x04) then shows ``done`` and one fail bit for each of the 14
macros: bits 0 to 7 for the payload banks, 8 to 10 for the posted list's
descriptor macros and 11 to 13 for the unexpected list's.


Behaviour that the message engine must keep
-------------------------------------------

* Never make ``result_ready`` or ``payload_out_ready`` wait for a header or
  post to be accepted. Eager slots are freed only by payload-out streams, and
  a header can wait for a slot.
* Send each eager payload after its header, in header order, ending each
  payload with ``payload_in_last``.
* Keep one order on each stream, in overflow too: first the commands returned
  before the last clear, oldest first, then the new ones. Commands returned
  since the last clear wait for the next clear. At the first return since
  the last clear or reset, note the commands that you hold and have still to
  send, send only those and hold back the ones that reach you later. Then take
  every result and write the clear, after which the held-back commands
  follow the returned ones (interface document, Full lists and overflow).
  Stopping at the first return makes no progress when both lists are full,
  and a clear that waits until nothing is left to send never comes under
  sustained traffic. From release 1.2 on, ``STATUS.drained`` (bit 4)
  reads 1 once a clear would be honoured, so the clear need not be tried and
  ``STATUS.clear_refused`` need not be cleared with ``CONTROL.clear_status``,
  which would also clear the error record.
* Start memory BIST only through the register port. The unit refuses a start
  while it holds any traffic. From release 1.2 on, ``STATUS.idle`` (bit 5)
  reads 1 when a start would find the unit idle, provided no command or
  payload is accepted between the read and the start's wait (interface
  document, Drained and idle).

Views
-----

``make views`` writes the hand-off views of the final layout to
``build/tmu/views/``, and ``make release`` checks them and packs them into
``build/tmu/release/``. The small text views and a manifest are kept in the
repository in a folder of each release (``release/1.0/`` and on), which later
releases leave as it is. The GDS, the netlists and the SPEF are delivered
compressed and appear in the manifest with their size and sha256 only.
Releases 1.6.1, 1.3.1 and 1.5.1 supersede 1.6, 1.3 and 1.5 with the shift
constraints and timing models that time ``scan_en`` (Timing), so
take their folders where this document names the earlier ones. For release
1.3.1 the views come from ``build/tmu-scan-eco/``, release 1.3's layout with
one delay buffer on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``tmu.gds``
     - Layout merged with the kit's cell layouts, with fill, top cell ``tmu``.
       The memory macros are empty cells, because the kit has no layout of
       them.
   * - ``tmu.lef``
     - Abstract: outline, signal pins, supply pins and obstructions
   * - ``tmu.v``
     - Simulation netlist, without taps, fill, decaps, spare cells or supplies
   * - ``tmu_lvs.v``
     - LVS netlist, with every cell of the layout and the ``VDD`` and ``VSS``
       connections
   * - ``tmu_slow.lib``, ``tmu_typical.lib``, ``tmu_fast.lib``
     - Timing model of the functional mode at SS, TT and FF, for both speed
       grades
   * - ``tmu_slow.spef``, ``tmu_typical.spef``, ``tmu_fast.spef``
     - Extracted parasitics
   * - ``tmu_func.sdc``, ``tmu_bist.sdc``, ``tmu_shift.sdc``
     - Constraints of each mode, functional and BIST at 850 MHz, shift at
       100 MHz with ``scan_en`` timed as data
   * - ``tmu_func_1ghz.sdc``, ``tmu_bist_1ghz.sdc``
     - Constraints of the functional and BIST modes at 1 GHz
   * - ``tmu_pin_order.txt``
     - Pin order, a copy of ``constraints/pin_order.txt``
   * - ``tmu_scan_chains.txt``
     - Order of every scan chain
   * - ``tmu_timing_model_check.txt``
     - Timing models compared with the routed block

Abstract
~~~~~~~~

The signal pins sit on the block edge, on M5 along the south edge and on M4
along the west edge. M1 to M7 are blocked over the whole outline. The pins
``VDD`` and ``VSS`` hold every strap of the block's grid above the signal
layers: the M8 straps run east to west and the M9 straps south to north, each
1.6 um wide, with a ``VDD`` and a ``VSS`` strap every 10.8 um on each layer.
Connect the chip's grid to them on M9, or on M8 where your grid is aligned
with them. Because the straps are pins, the chip router will not put another
net on them.

Timing model
~~~~~~~~~~~~

Each corner's model is written in a layout session of its own, because with
several corners loaded the fast model got the slow clock-to-output delay. It
describes the functional mode. The clock pin carries the insertion delay to
the registers (minimum and maximum clock tree path), every input that reaches
a register carries setup and hold arcs, and every output carries its
clock-to-output arcs. The reserved inputs ``post_data[71:65]`` and
``reg_wdata[31:2]`` reach no register and have no arcs. ``scan_en`` has setup and hold arcs to
``clk`` (releases 1.3.1, 1.5.1 and 1.6.1 on), because the models are written
with the pin free of the functional mode's hold. Keep it at 0 in your
functional constraints. In the functional mode ``scan_in`` has hold arcs
only and ``scan_out`` has no setup arc.

The models are written from the functional constraints of the 1 GHz grade
(``constraints/func_1ghz.sdc``) without ``set_driving_cell``, so add the
driver of your side in your constraints.
Note that the setup and hold arcs of the inputs already include the block's
on-chip variation derate (5% on cells and nets, 10% on the memory macros),
while the clock-to-output and clock tree arcs are plain delays. Apply the
same cell delay derate of 5% in your constraints, so that these arcs get it
too.

The models were compared with the block's own timing at each corner. The
open timer timed the simulation netlist with its parasitics and, separately,
the model in a wrapper, both with the functional constraints and every port
delay counted from the clock edge at ``clk``. The port slacks of the two must
agree, and a model slack more than 2 ps above the block's fails the check.
On the release 1.1 layout the figures were as follows, in ps (model less
block):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, lowest
     - Hold, lowest
     - Median
   * - SS
     - -0.45 (``payload_out_ready``)
     - -14.75 (``payload_out_ready``)
     - -0.09 setup, -0.39 hold
   * - TT
     - -0.42
     - -6.94
     - -0.05 setup, -0.13 hold
   * - FF
     - -0.28
     - -2.64
     - -0.04 setup, -0.11 hold

The model was never more than 0.26 ps optimistic, and the sample ports of
each bus are listed in ``tmu_timing_model_check.txt``. Without the derates on
the block, its input slacks were 21 to 43 ps better than the model's at SS,
which is how the derate in the input arcs was found. These comparison slacks
are not the block's sign-off figures, which count the port delays from the
mean clock arrival at the registers.

The clock period does not enter the arcs, so one model of each corner serves
both speed grades. Each build of the views also writes a model of every corner
from the 850 MHz constraints, in a session of its own, and compares every
table value of the two. Where one model samples a table at other slew or load
points, both tables are read at the points of both. A value may differ by
0.5 ps or 1%, as much as the sign-off command allows a rebuilt Liberty view.
On the layout of release 1.0 the two sets were equal at SS and TT. At FF one
value, a minimum pulse width of the clock pin, differed by 0.01 ps, the last
digit written, as it also does between two builds of the same model.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SDC is the mode's constraints as the timer holds them on the final
layout, with every value written out, so it sources nothing. The port delays
count from the register clock pin that was nearest the mean clock arrival of
this layout at the slow corner (``-reference_pin``). The files time the block
alone. The kit's extraction rules have one corner, so the three SPEF files
are extracted with the same rules. They are not identical, because a few
hundred coupling capacitances come out in another order or split from one
extraction to the next (868 lines on the layout of run r07), and for the same
reason their checksums in the manifest do not repeat from build to build.

Netlists
~~~~~~~~

The simulation netlist leaves out taps, fill, decaps and spare cells (every
instance named ``spare_*``), and the LVS netlist keeps them all with their
supply connections. ``make equivalence-views`` proves the simulation netlist
equal to the RTL, with ``scan_en`` held at 0 and the scan outputs left out, in
two steps: the RTL equal to the synthesized netlist, and that netlist equal to
the simulation netlist register by register.

Checks
~~~~~~

``make check-views`` checks the views against each other, and ``make
check-views-self-test`` shows that each check fails on a damaged copy of the
views. On the release 1.1 layout every check passed (10 of 10), and every
damaged copy was caught (14 of 14). On the release 1.0 layout the register
name check fails, because the names of its 13,834 flops still end in the tags
that synthesis appends; the release 1.1 flow gives the registers their RTL
names at the floorplan.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Damaged copy that fails it
   * - GDS top cell
     - the GDS has one top cell, ``tmu``
     - top cell renamed
   * - LEF against DEF
     - every pin has the same name, layer and rectangle in both, and the
       outline equals the die
     - ``post_data[0]`` moved 0.216 um east in the LEF
   * - LEF against GDS
     - every GDS label names a LEF pin and lies on its shape, whose pin shape
       the GDS holds on the same layer
     - the same moved pin
   * - Grid layers
     - the metal of the GDS on every layer above the obstructions equals the
       LEF's supply pins there
     - the M8 straps left out of the supply pins
   * - Pin order
     - the LEF's south and west pins follow ``constraints/pin_order.txt``
     - ``post_data[0]`` and ``post_data[1]`` exchanged
   * - Liberty ports
     - each model has exactly the ports of ``rtl/tmu.sv``
     - ``post_ready`` renamed in one model
   * - Netlist ports
     - the simulation netlist has exactly the RTL's ports, and the LVS
       netlist those and ``VDD`` and ``VSS``
     - ``reg_ack`` renamed
   * - SDC alone
     - no SDC sources a file or calls a procedure of the sign-off
       installation
     - a ``source`` line added
   * - LVS netlist
     - every cell of the DEF is in the LVS netlist with the same master,
       every instance pin and port is on the same net on both sides (nets are
       matched by the pins that they join, so names may differ), and every
       supply pin is on ``VDD`` or ``VSS`` as its LEF use says
     - the ``D`` and ``SI`` nets of one scan flop exchanged, one buffer left
       out, the ``VDD`` pin of one NAND2 on ``VSS``, one connection left
       unclosed, the file missing
   * - Register names
     - no cell of either netlist, no object of an SDC and no flop of
       ``tmu_scan_chains.txt`` carries a synthesis tag (a ``$`` in its name,
       as in ``$_DFF_P_``)
     - the tags stripped from every view, which must then pass, and one flop
       of the scan chain list tagged again

A whole sign-off run also compares every committed text view of the release
with the one that ``make views`` has just built.

Scan
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``, of
863 to 866 flops (release 1.3 layout; release 1.2 had 864 to 866). Release
1.3 builds them again from the clock tree's leaves, so their order differs
from release 1.2's. They shift at 100 MHz on ``clk`` with ``scan_en``
high; hold ``scan_en`` low otherwise. ``tmu_scan_chains.txt`` lists each
chain's flops from the one that ``scan_in`` feeds to the one that drives
``scan_out``, and says which chains deliver the complement of the bit shifted
in. The collars hold every macro disabled while ``scan_en`` is high.

Spare cells
-----------

For metal-only changes the block holds 450 spare cells in 90 groups spread
over the standard-cell area, each group a NAND2x1, a NOR2x1, an INVx2, a
BUFx2 and an AO22x1 (the kit has no multiplexer cell, so AO22 with the
group's inverter serves as one), with every input on the group's own TIELOx1
cell. They are named ``spare_N_CELL`` and are kept from optimization.
``tmu_spares.txt`` gives every spare cell's group, cell and place.

The 32-entry derivative
-----------------------

Release 1.4 is ``tmu32``, the same unit at 32 entries a list, on an outline of
its own. It is a second product beside release 1.3, not a replacement, and
is signed off at 850 MHz only. Everything above holds for it except what
this table gives.

.. list-table::
   :header-rows: 1

   * - Item
     - tmu32 (release 1.4)
     - tmu (release 1.3)
   * - Top cell
     - ``tmu``
     - ``tmu``
   * - Entries a list, ``ID`` register
     - 32, 0x544D2002
     - 39, 0x544D2702
   * - Outline
     - 302.940 by 137.700 um (41,714.8 um2)
     - 318.384 by 144.720 um (46,077 um2)
   * - Descriptor macros
     - six fakeregfile_32x46, 1 mW each at full load
     - six fakeregfile_64x64, 2 mW each (taken, see the specification)
   * - Payload macros
     - eight fakeram7_64x256, 4 mW each
     - the same
   * - Macro power at full load
     - 38 mW
     - 44 mW
   * - Speed grades
     - 850 MHz
     - 850 MHz and 1 GHz
   * - Views
     - ``release/1.4/``, constraints for func, bist and shift
     - ``release/1.3/``, also func_1ghz and bist_1ghz

Both products name their top cell ``tmu``, so a chip that holds both must
rename one of them when it is assembled (its GDS cell, LEF macro, Liberty
cell and netlist module together).

The pins keep the order, layers and edges of release 1.3 and are spread
over the narrower edges in the same way, 5 um clear of the corners, so each
bus starts and ends at other places:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - tmu32 (um)
     - tmu (um)
   * - ``post_*``
     - south, M5
     - x 5.00 to 63.23
     - x 5.00 to 66.30
   * - ``header_*``
     - south, M5
     - x 63.52 to 100.91
     - x 66.64 to 105.95
   * - ``payload_in_*``
     - south, M5
     - x 101.20 to 175.93
     - x 106.28 to 184.96
   * - ``result_*``
     - south, M5
     - x 176.22 to 222.88
     - x 185.24 to 234.35
   * - ``payload_out_*``
     - south, M5
     - x 223.16 to 297.90
     - x 234.68 to 313.36
   * - ``scan_*``, ``rst_n``, ``reg_*``
     - west, M4
     - y 5.00 to 132.68
     - y 5.00 to 139.69
   * - ``clk``
     - west, M4
     - y 57.71
     - y 60.59

tmu32's clock tree is built from LVT cells. On its final layout (run r35,
trial b, the layout of release 1.4) the registers stand 285.5 ps after
``clk`` at SS on average (257.0 to 312.2 ps, skew 55.2 ps), 205.9 ps at TT
(skew 39.9 ps) and 161.3 ps at FF (skew 34.0 ps), and the registers at the
ports within 28.5 ps of the mean. Balance the message engine's clock to that
mean, since the port budgets count from it.

The 39-entry product on its own outline
---------------------------------------

Release 1.6 is ``tmu39``: release 1.3's netlist, the same function at 39
entries a list, laid out on an outline sized for the specification's 52%
starting utilization. Take it where the floorplan is not bound to release
1.3's outline; release 1.3 stays the drop-in for a place that holds release
1.0's outline. It is signed off at 850 MHz and 1 GHz from one layout.

What stays as in release 1.3: the top cell ``tmu``, the ports, the south
and west pin order (``tmu_pin_order.txt`` is equal byte for byte), the pin
layers, the port budgets in picoseconds at both grades, the register map,
``ID`` (0x544D2702), the function at every port, the macros and their
full-load power, and the supply pins on M8 and M9.

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - tmu39 (release 1.6)
     - tmu (release 1.3)
   * - Outline
     - 314.226 by 142.830 um (44,880.9 um2), 2.2000 to 1
     - 318.384 by 144.720 um (46,077 um2)
   * - Starting utilization
     - 52.08%
     - 50.69%
   * - Mean clock insertion at SS, TT, FF (skew)
     - 309.1 (71.8), 224.8 (52.4), 177.4 (45.4) ps
     - 375.1 (112.4) ps at SS
   * - Port registers from the mean, at SS
     - within 31.9 ps
     - within 38.9 ps
   * - Power at full load, TT, 850 MHz and 1 GHz
     - 116.19 and 136.42 mW; logic 23.97 and 28.19 mW
     - 116.5 and 136.8 mW; logic 24.32 and 28.60 mW
   * - Static IR drop, VDD and VSS, 850 MHz
     - 0.91% and 0.90%
     - 1.17% and 1.15%
   * - Hold buffers (scan, port, functional)
     - 536 (20, 503, 13)
     - 2,300 (71, 905, 1,324)
   * - Views
     - ``release/1.6/``
     - ``release/1.3/``

The power, IR and hold figures are run r42's on the released layout; the
clock figures are the project's clock check on it.

The pins keep their order and are spread over the shorter edges in the same
way, 5 um clear of the corners, so each bus starts and ends a little further
west:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - tmu39 (um)
     - tmu (um)
   * - ``post_*``
     - south, M5
     - x 5.00 to 65.48
     - x 5.00 to 66.30
   * - ``header_*``
     - south, M5
     - x 65.77 to 104.60
     - x 66.64 to 105.95
   * - ``payload_in_*``
     - south, M5
     - x 104.89 to 182.51
     - x 106.28 to 184.96
   * - ``result_*``
     - south, M5
     - x 182.80 to 231.28
     - x 185.24 to 234.35
   * - ``payload_out_*``
     - south, M5
     - x 231.56 to 309.18
     - x 234.68 to 313.36
   * - ``scan_*``, ``rst_n``, ``reg_*``
     - west, M4
     - y 5.00 to 137.82
     - y 5.00 to 139.69
   * - ``clk``
     - west, M4
     - y 59.82
     - y 60.59

The abstract (``tmu.lef``) has the new outline, pin places and obstructions.
The timing models are written from the 1 GHz functional constraints, as
release 1.3's, and their arcs count from the clock edge at ``clk``. The
tree is 66 ps faster at SS on average than release 1.3's, so the worst arcs
move by 53 to 57 ps at SS, 24 to 27 ps at TT and 7 to 13 ps at FF:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Worst model slack, release 1.6 (ps)
     - Release 1.3 (ps)
   * - slow, setup
     - -201.34
     - -258.21
   * - slow, hold
     - -267.62
     - -320.45
   * - typical, setup
     - -51.24
     - -78.16
   * - typical, hold
     - -197.33
     - -221.44
   * - fast, setup
     - +33.03
     - +19.70
   * - fast, hold
     - -158.18
     - -164.66

These are the model slacks of ``tmu_timing_model_check.txt`` with every
port delay counted from the clock edge at ``clk``, not sign-off figures.
Balance the message engine's clock to the new mean insertion delay, since
the port budgets count from it. The largest difference between model and
routed block is -12.73 ps at SS on the hold of ``payload_out_data[177]``,
where the model is pessimistic.

What integration must still do
------------------------------

* Connect the chip's M8 and M9 grid to the block's straps and check the
  drop of chip and block together against the 3% budget.
* Time the block with its Liberty models and your constraints, adding the 5%
  cell derate to the clock-to-output and clock tree arcs, and balance the
  message engine's clock to the mean insertion delay.
* Run the chip's DRC and LVS with the block's GDS and LVS netlist. The
  memory macros are empty cells in the GDS; their layout comes from the
  memory supplier.
* Provide the scan ports at the chip level, or tie ``scan_en`` low and leave
  ``scan_in`` driven, and run the chip's ATPG.
* Drive ``rst_n`` from a register on ``clk``.
