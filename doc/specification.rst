Hunedoara-TMU specification
===========================

Hunedoara-TMU is the MPI tag-matching unit of an HPC NIC. The NIC has two
200 Gb/s ports and one unit per port. The unit keeps the posted-receive list
and the unexpected-message list in MPI's non-overtaking order, holds the
descriptors of their entries, and buffers eager payloads until a receive
claims them. It is one flat block, top module ``tmu``, in the ASAP7 kit,
clocked at 850 MHz at the slow corner (SS, 0.63 V, 100 C), with memory BIST
and scan. The same layout also meets a faster speed grade of 1 GHz at that
corner, with the same port budgets in picoseconds.

What is seen at the ports and registers, including every field of the post
command, header and result, is given in the Hunedoara-TMU interface
document. This document covers the structure behind it, the floorplan and
the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``tmu``
     - top: port registers, skid buffers, unit wiring
   * - ``tmu_list_ctrl``
     - orders the header and post of one cycle, decides match, insert or
       return, reserves result places, drives the result queue
   * - ``tmu_posted_list``
     - ``ENTRIES`` posted receives: key, source wildcard and tag mask in
       flops, compare against the header key
   * - ``tmu_unexpected_list``
     - ``ENTRIES`` unexpected messages: key and eager slot in flops, compare
       against the post key with the post's wildcard and mask
   * - ``tmu_age_matrix``
     - one a list: pairwise older-than flops and the oldest-hit select
   * - ``tmu_free_list``
     - allocators for list entries (stage 2) and for the 32 eager slots
       (stage 1)
   * - ``tmu_desc_store``
     - one a list: three 32x46 two-port macros, 128 descriptor bits, an
       8-bit sequence count and two parity bits an entry
   * - ``tmu_eager_buffer``
     - eight 64x256 single-port macros, payload-in write stream, holding
       buffer, bank arbiter
   * - ``tmu_payload_out``
     - payload-out streams in result order, four-beat output buffer
   * - ``tmu_result_queue``
     - 12-entry result FIFO with two writes a cycle, and the result port
   * - ``tmu_regs``
     - register port and register file; ``STATUS.drained`` and
       ``STATUS.idle`` read the clear's and the test start's own conditions
   * - ``tmu_mbist``
     - March C- controller for all 14 macros at once
   * - ``tmu_sram_collar_64x256``, ``tmu_rf_collar_64x64``,
       ``tmu_rf_collar_32x46``
     - one a macro: functional or BIST inputs, read compare, sticky fail
       flag, macro disabled while ``scan_en`` is high
   * - ``tmu_sram_64x256``, ``tmu_rf_32x46``, ``tmu_rf_64x64``,
       ``tmu_clock_gate``
     - wrappers of the macros and the clock gate cell

The RTL above the wrappers names no library cell.

Search pipeline
---------------

A header and a post can enter the search in every cycle. Both lists are
searched in the same stage, and the header of a cycle counts as older than
the post of that cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Header path (the post path is its mirror image)
   * - 0
     - port register; a transfer is accepted on ``header_valid`` and
       ``header_ready``; a two-entry skid buffer behind the register lets the
       registered ready run at full rate
   * - 1
     - the header leaves the skid buffer when a result place is reserved and,
       for an eager header, a slot and a payload-owner place are free; the key
       is copied into one register for each group of eight entries; the
       sequence count is assigned
   * - 2
     - compare, hit vector, oldest-hit select, pair check against the post of
       the same cycle, free-entry select from the registered valid bits, then
       invalidation of the claimed entry or insertion into the other list
   * - 3
     - descriptor read of the claimed entry and descriptor write of an
       inserted one, issued to the macros
   * - 4
     - descriptor read data, parity check, result formatted into the result
       queue, payload-out stream queued
   * - 5
     - result on the port from the queue's output register

Compare, oldest-hit select and invalidation close in stage 2, so a command in
the next cycle never sees a claimed entry. An insert writes the key flops, the
valid bit and the age row at the end of stage 2, so a search in the next
cycle sees it. Its descriptor is written in stage 3, one cycle before the
earliest read of that entry, which is the stage 3 of a command searched one
cycle later.

The free entry is chosen in stage 2 by a priority encoder on the registered
valid bits, beside the compare. It therefore reflects the insert or claim of
the cycle before: a claim in stage 2 frees its entry for the next cycle's
insert, and two misses in consecutive cycles never take one entry.

A header is accepted at the edge that ends stage 0 and its result is on the
port five edges later, against the six cycles allowed. A post is the same.

Pair check
~~~~~~~~~~

When the header of a cycle misses the posted list, the post of that cycle
finds no unexpected entry, and the unit is not in overflow, the post is
compared with that header. A match gives one ``PAIR_MATCH`` result and
inserts neither command. The compare uses the same rule as the list, with
the post's wildcard and mask, and runs beside the list compare.

Oldest hit
~~~~~~~~~~

Entry *i* is the oldest hit when it hits and no older entry hits::

   oldest[i] = hit[i] & ~|{ hit[j] & older[j][i] }   over all j

On the insert of entry *i*, ``older[j][i]`` is set for every valid *j* and
``older[i][j]`` is cleared. Only the upper triangle is stored,
``ENTRIES*(ENTRIES-1)/2`` flops a list (496 at 32); the lower triangle is its
complement. Freeing an entry needs no update, since a free entry never hits.

Result queue and reservations
-----------------------------

Each command can give at most one result. A command leaves its skid buffer
for stage 1 only when a place in the 12-entry result queue is reserved for
it. The reservation count is the queue's occupancy plus the commands in
stages 1 to 4. A command that is inserted, or pairs with the other command of
its cycle, gives its reservation back at stage 4; the others write their
result there. The queue takes two writes a cycle.

Both ports move together: a header and a post leave their skid buffers in the
same cycle only when two places are free, and a lone command needs one. With
12 places and five stages of commands in flight, traffic that averages one
result a cycle runs at full rate. The result port is a two-register output:
``result_ready`` drives the load enable of the output register directly, and a
prefetch register behind it keeps the queue's read off that path.

Full lists and overflow
-----------------------

A full list never stalls its input, since only the other stream could drain
it. A miss into a full list, or an eager miss while 31 slots are owned by
unexpected entries, is returned and sets the sticky overflow bit. While it is
set, every miss of either stream is returned and nothing is inserted, and the
pair check is off, because a command inserted or paired after a returned one
could otherwise be claimed ahead of it. Matches against entries already held
stay correct, since every held entry is older than the first returned
command and none of them matched it.

The overflow clear is refused while any command or result is in flight, so
that a returned command can never be overtaken by one that the unit accepted
before software saw the return. The software sequence is given in the
interface document.

Eager slots and payloads
------------------------

32 slots of 512 bytes hold 16 beats of 256 bits each. Beat *i* of slot *s*
is stored in bank ``(s + i) mod 8`` at row ``2s + (i div 8)``, so a stream
walks all eight banks in turn and a write stream and a read stream can run
together.

An eager header takes a slot in stage 1. Unexpected entries may keep at most
31 slots, so at least one slot is always owned by a header in flight or a
payload-out stream. Those slots are freed by the payload-out streams, which
depend only on ``payload_out_ready``, so a header never waits for software.

Each eager header that owns a payload pushes an owner record (slot, beat
count, or drop for a length over 512) into a 32-entry payload-owner queue in
stage 1. The write stream takes the records in order. Every stored beat moves
from the port register into a two-beat holding buffer and is written to its
bank from there. Each bank takes at most one access a cycle. The read stream
has priority, and the held beats follow by age, so a held beat waits while
its bank is being read or is taken by an older beat. The bank accesses of the
next cycle are decided one cycle ahead and held in registers for each bank,
so that every macro input comes from a register through one mux and the
collar. Up to two banks are written in one cycle.

``payload_in_ready`` is registered and is high only while at most one beat
waits. Because the ready is registered, one more beat can arrive after the
second holding place fills (a last beat, a one-beat payload and the next
payload's first beat all on the bank that the read stream holds for three
cycles). Such a beat stays in the port register, which then takes no new
beat, so no beat is ever lost. When the two streams meet in a bank, the
writes settle one cycle behind the reads and pass one beat a cycle.

For the read stream, a beat is available once it has left the port register,
whether it is already in its bank or still waits in the holding buffer. The
slot being written exposes how many of its beats have left the port register,
so a read stream can follow a write stream into the same slot and read a beat
in the cycle after that beat enters the holding buffer. A slot counts as
written once its last owned beat has left the port register, or at an early
``payload_in_last``. From then on only the written flag counts, because the
slot can be read, freed and taken by a new payload while the extra beats of a
payload longer than its header says are still being dropped.

Such a read can find its beat still held. A held beat is never written in a
cycle in which its bank is read, so a beat that is held when its own read
reaches the bank is still held in the next cycle, when the read data is used.
The eager buffer compares the row and bank of each read with the holding
places when it registers the bank accesses, and in the cycle after the bank
read it returns the matching held beat in place of the macro's output (a
bypass). The compare and its four flops (two for each holding place) sit
beside the bank decision, and the held beat joins the read data mux as two
more inputs, so the macro inputs and the collar are unchanged.

The payload-out stream of a result is queued in stage 4 in result order. It
reads beat *i* of its slot only after beat *i* has left the port register.
Read data goes into a four-beat output buffer, whose head entry drives the
port through a one-hot select, and ``payload_out_valid`` is high while the
buffer holds a beat. The read decision is registered and the macro has one
cycle of read latency, so four beats in flight cover the loop from a taken
beat to its refill. ``payload_out_ready`` reaches only the head pointer, the
count and the count of beats in flight, never a data register's enable,
because it arrives 470 ps into the cycle. ``payload_out_last`` is low while
``payload_out_valid`` is low. With ``payload_out_ready`` held high, payload-out
carries one beat a cycle while it follows the write stream, from its first
beat on. The slot is freed in the cycle after its last beat has been read from
the macro or the holding buffer.

The chase figure of the bench counts payload-out beats, at 256 bits a beat
and 850 MHz, over the eight stretches of its chase run, each from its first
beat out to its last beat out. In each stretch payload-in carries a beat
every cycle, ``payload_out_ready`` stays high, and every read trails its
write by a fixed 8 to 15 cycles at the ports.

Descriptor store
----------------

Each list has three two-port macros side by side, 138 bits an entry:
the 128-bit descriptor in bits 127:0, the 8-bit sequence count of the
inserting command in bits 135:128, and two even-parity bits, bit 136 over bits
67:0 and bit 137 over bits 135:68. A write and a read can happen in the same
cycle. Up to 32 entries the macros are 32x46 two-port macros. From 33 to 40
entries, and so in this design at 39, they are 64x64 two-port macros, of which
bits 63:46 are unused, standing in two columns of three, one column a list.

Clock, reset and modes
----------------------

There is one clock, ``clk``, with no other domain. Its period is 1.176 ns in
the 850 MHz grade and 1.000 ns in the 1 GHz grade. One layout serves both:
the flow closes it with the 1 GHz constraints, and each grade is signed off
with its own. Hold does not depend on the period, and every setup path has
176 ps more at 850 MHz, so the 1 GHz constraints cover both.

``rst_n`` is registered at the west edge and fanned out to the flops that
hold control state. Flops that only hold data (keys, descriptors in flight,
payload) have no reset. The reset rules seen at the ports are in the
interface document.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Entered by
     - Timed paths
   * - ``func``
     - 1.176 ns or 1.000 ns
     - leaving reset
     - functional; ``scan_en`` held at 0
   * - ``bist``
     - 1.176 ns or 1.000 ns
     - ``BIST_CONTROL.start`` when idle
     - BIST controller through the collars to the macros and compare logic
   * - ``shift``
     - 10 ns, same pin
     - ``scan_en`` high
     - scan chains, the capture paths, and ``scan_en`` as data to every scan
       enable and clock gate test enable

The BIST start check lowers every ready first, then waits two cycles for
transfers that were under way, so that a header or beat accepted in the cycle
of the write is seen by the idle check. March C- (10 operations an address)
runs on all 14 macros at once; the 64x256 macros take 640 cycles, so the test
ends under 700 cycles after the write.

Every flop is a scan flop, in 16 chains within 5% of each other in length,
with ``scan_in[15:0]`` and ``scan_out[15:0]`` on the west edge. The chains
are first stitched by location after global placement. Once the clock tree is
built, they are built again from its leaves: the leaves are walked depth
first, always to the nearest subtree, and the walk is cut into 16 chains of
equal length, so that a leaf is split only where a cut falls in it. A link
inside a leaf needs no hold buffer, because the common clock path takes the
derates off both ends. The leaves of a chain are ordered by the hold slack
predicted for each link between them (the launch leaf's early arrival, the
capture leaf's late arrival and the pessimism given back at their branch
point), so that links go to a sibling leaf, and from a later-clocked leaf to
an earlier one, where they can. Each chain still ends on a register with a
reset. The scan ports stand in the RTL, with the outputs tied low until
stitching. Clock gates take ``scan_en`` on their test enable. Collars hold
every macro's chip and write enables low while ``scan_en`` is high.

Clock gating
~~~~~~~~~~~~

Data registers that load in few cycles take their clock through
``tmu_clock_gate``, the wrapper of the kit's integrated clock gate. A gated
register has no hold path of its own: it takes its data at every edge of its
gated clock, so the gate's enable is exactly the register's load condition,
and a register with two sources has a multiplexer in front of it. The age
matrix is the one exception. Gating changes no register name, no reset value
and no cycle at any port. None of the gated registers has a reset.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Gates
     - Enable of a gate
   * - ``key_q`` and the other entry fields of ``u_posted_list`` and
       ``u_unexpected_list``
     - 2,535 and 2,262
     - 39 a list
     - the entry is the free entry and ``write`` is high
   * - ``entry_q[0]`` of ``u_header_skid`` and ``u_post_skid``
     - 131 and 196
     - 1 a buffer
     - an arrival while the buffer is empty, or a pop while it is not
   * - ``entry_q[1]`` of ``u_header_skid`` and ``u_post_skid``
     - 131 and 196
     - 1 a buffer
     - no pop while one entry is stored, or a pop while two are
   * - ``u_result_queue.store_q``
     - 1,600
     - 10, one a place
     - the first write at the write pointer, or the second write at the place
       after it
   * - ``u_payload_out.buffer_data`` and ``buffer_last``
     - 1,028
     - 4, one an entry
     - a returned beat while the entry is the tail
   * - ``u_payload_out.stream_queue``
     - 288
     - 32, one a place
     - the first push at the tail, or the second push at the place it lands on
   * - ``u_eager_buffer.held_data``, ``held_bank``, ``held_slot``,
       ``held_index``
     - 546
     - 2, one a place
     - the port beat moves into that place of the holding buffer
   * - ``u_eager_buffer.owner_queue``
     - 320
     - 32, one a place
     - an owner push at the tail
   * - ``older_q`` of ``u_posted_age`` and ``u_unexpected_age``
     - 741 a list
     - 15 a list
     - any entry of either group of the block is written

A relation of the age matrix loads when either of its two entries is
written, so a gate for every flop would cost more than it saves. The entries
are taken in groups of eight, as the key copies are, and the relations
between two groups (or within one) form a block with a gate of its own. At
39 entries there are five groups and 15 blocks a list, and since only one
entry is written in a cycle, at most five gates of a list open. A gate also
opens for the other entries of its groups, so every ``older_q`` keeps its own
load condition under the gated clock.

The design has 192 gates. Their test enable is ``scan_en``, which holds every
gate open while the chains shift. In scan capture ``scan_en`` is low, so each
gate opens on the enable that its logic forms from the shifted state. The
BIST controller writes and checks the macros through the collars alone, so no
gated register carries test data, and the gates keep their functional
enables while the test runs.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Gate
   * - functional
     - 0
     - open in the cycles its enable is high
   * - BIST
     - 0
     - as in the functional mode
   * - scan shift
     - 1
     - always open
   * - scan capture
     - 0
     - open where the enable formed from the shifted state is high

Clock tree
~~~~~~~~~~

The tree is planned, not left to the tree builder's defaults, for three ends:
the input port registers clocked ahead of the mean arrival, so that the
minimum input delay of 0 needs no hold buffer; scan chains that cross between
clock leaves as seldom as possible; and leaf buffers and clock gates that
draw no more than their loads need. It is built in this order.

#. The input port registers, found by a walk from every input but ``clk``
   and ``scan_en`` through combinational cells, are taken off the clock,
   and so are the 14 macros' clock pins. A register behind a clock gate is
   never taken off: its clock is the gate's.
#. The tree builder builds the register tree from BUFx4, BUFx6f, BUFx8 and
   BUFx12, with a BUFx12 at the root and the gates as sinks. Clock wires are
   priced as M5, where the trunks run. Every buffer above the leaves then
   becomes a BUFx12: a smaller cell on a long upper net makes its whole
   subtree late.
#. Each clock gate that stands more than 3 um from the centre of its
   registers is moved there, so that the wire it drives, which toggles only
   when the gate is open, is short, and the free-running wire above it
   carries the distance.
#. Each macro gets a BUFx12 of its own, 4 um off its pin edge, fed from the
   net three levels above the nearest register leaf. A macro input needs
   about 50 ps of hold, and its data come from registers beside it, so the
   macro is clocked ahead of them.
#. Each leaf buffer is given the smallest of the four cells that keeps the
   slew at its clock pins within 60 ps at SS (the limit is 60 ps at TT,
   where slews run about a third lower) and its arrival within 5 ps of the
   built tree's. The tree is then evened out with a skew bound of 50 ps.
#. The port registers are grouped by place, at most 8 within 12 um to a
   BUFx12 leaf, and at most 8 leaves within 40 um to a BUFx12 branch buffer
   fed from the net two levels above the nearest register leaf, so that the
   branch has as many levels as the tree but lighter nets. In up to three
   rounds, each branch outside the window of -40 to -8 ps from the mean is
   moved to the feed within 80 um that brings it nearest to -28 ps at SS and
   -14 ps at FF, or its buffer is sized. The tree is then evened out again
   under the branches' load.
#. A register on a port path may stand at most 50 ps from the mean at 1 GHz,
   and the gated output registers of the payload stream are such registers.
   In up to three rounds, a port leaf more than 42 ps ahead of the mean at
   SS gets a BUFx4 in front of it, and a clock gate whose registers come
   more than 42 ps after the mean is sized up, ICGx1 to ICGx4.
#. The scan chains are built again from the leaves (Clock, reset and
   modes).
#. Setup is repaired with a margin of 15 ps and hold with 4 ps, in every
   mode at SS and FF. The ECO stage repairs hold again to 4 ps on the routed
   parasitics, which the sign-off run repeats within a few tenths of a ps.

What it gives on the release layout (run r30, the same as trial k of run
r29), from the routed parasitics, over the 13,837 registers and each
register's mean of early and late arrival, as the port budgets count them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
     - Input port registers from the mean
     - Output port registers from the mean
   * - SS
     - 330.4 to 442.8 ps, mean 375.1
     - 112.4 ps
     - -39.4 to +25.6 ps, average -12.5
     - -38.9 to +27.5 ps, average +18.3
   * - TT
     - 227.4 to 301.1 ps, mean 258.5
     - 73.7 ps
     - -26.9 to +32.1 ps, average -10.0
     - -25.2 to +33.7 ps, average +24.2
   * - FF
     - 169.4 to 229.1 ps, mean 193.4
     - 59.7 ps
     - -22.4 to +34.4 ps, average -8.1
     - -19.3 to +35.7 ps, average +26.6

The 1,169 leaf buffers are 361 BUFx4, 453 BUFx6f, 127 BUFx8 and 228 BUFx12,
where release 1.2 had 303, all BUFx12. The 192 gates drive 9 to 270 registers each, 55.8 on average; each
stands 1.3 um from the centre of its registers on average and 15.5 um at
most, and 972 clock buffers lie below them. The port paths keep their setup
at 1 GHz: at SS the worst setup slack is +40.5 ps from the inputs and
+106.3 ps to the outputs.

The plan does not reach its first end. The port registers still stand on
both sides of the mean, and a port register needs about 16 ps ahead of it
at FF before its input needs no hold buffer: the launch side of the input's
minimum delay is a register at the mean, timed with the early derate, the
port register with the late one, and no common path is given back between
them, so the 5% derates on about 190 ps of clock, the 8 ps of hold
uncertainty and the flop's hold time outweigh the input buffer. A tree of
their own clocks the port registers within 5 ps of each other, but 3 to 4
times as far ahead at SS as at FF, so 16 ps at FF would put them beyond the
50 ps that a port register may stand from the mean at 1 GHz (run r28). The
port paths therefore keep hold buffers, which the pending list of the
sign-off carries with their count.

Floorplan
---------

The die is a rectangle 2.2 times as wide as tall, long side south. Its size
is set by the starting utilization of 52%: the synthesized standard-cell
area, with every flop counted as its scan version, plus the macro area, over
the core area, at the floorplan stage. The utilization is low because the key
broadcast and the compare trees need routing room. The floorplan script
derives the outline from the synthesized netlist, and the outline is frozen
at RTL freeze. At 39 entries the synthesized cells with scan flops take
8,751 um2 and the macros 13,853 um2 (eight 33.25 x 46.8 um and six 8.36 x
28 um), which gives a core of 43,605 um2, 312.984 um by 139.320 um, inside a
die of 318.384 um by 144.720 um, at a starting utilization of 51.84%. Taps,
port buffers, scan-enable buffers, spare cells, the clock tree and timing
repair are added later and are reported apart at each stage: 53.65% at the
first placement and 54.93% after routing (run r10).

Release 1.3 keeps this outline, so that it drops in where the earlier
releases sit. Its clock gates take the load-enable multiplexers out of the
gated registers: synthesis gives 42,967 cells (run r30), and the starting utilization
falls to 50.69%, below the band of 51.5 to 52.5% (run r25). The design is not
padded to fill the core, and the figure is listed as open.

The south edge carries about 1,010 pins at a pitch near 0.28 um, in the order
of the interface document. The west edge carries the clock near its middle,
the reset, the register port and scan.

The eight payload macros stand in a 4 x 2 array in the north-east, in
mirrored pairs whose pin edges face a shared vertical channel 19.116 um wide,
which holds both collars. The two rows stand 10.8 um apart, and the gap
between them is kept free of cells as a routing corridor, because over the
macros only M6 runs east and west for the read and write buses that cross
the array between its two channels. Each pair is placed so that its pin
edges fall into global-routing cells that lie mostly outside the macros. The
payload write and read registers and the bank arbiter sit in the south-east
strip beneath the array, between the payload-in and payload-out pins. The match engine (both key stores, both age matrices, the free lists
and the list controller) takes the south-west strip above the post and header
pins, since its one-cycle search cannot afford distance, and the payload path
can take pipeline stages. The six descriptor macros stand in two columns of
three, one a list, between the match engine and the payload array, with their
pin edges facing a shared 10.8 um channel that opens south toward the result
pins. The BIST controller and the register
block sit near the west edge, and each collar sits at its macro's pins.

Signals use M1 to M7; the router keeps to M2 and up, and M1 holds only the
cells' pins. M8 and M9 carry the chip's grid, which the block's grid reaches,
with the supply pins on M9. Static IR drop is computed with 4 mW for each
64x256 macro and 2 mW for each 64x64 macro, and must stay within 3% on each
rail. The 64x64 figure is taken, not given: it is twice the 1 mW given for the
32x46 macro and above the 1.0 to 1.4 mW that scaling either given macro by
word width yields, so the analysis errs high.

The grid runs the cell rails on M1 and M2, straps on M5 every 5.4 um, M6
every 5.4 um, M7 every 10.8 um, and M8 and M9 every 10.8 um, each a VDD and
VSS pair. The narrow descriptor macros get M5 straps of their own every
1.08 um: with the core pitch alone, one strap of each net crossed their
column and the drop there was 5.1%. The payload macros join the core's M5
straps through their M4 pins.

The 32-entry derivative
-----------------------

``tmu32`` is the same RTL at 32 entries a list, the size that the
requirements plan, on an outline of its own. Its design file sets
``TMU_ENTRIES`` to 32; the top module stays ``tmu``, and its ports,
registers, version and every rule at the ports are release 1.3's. The
descriptors sit in six 32x46 two-port macros (6.08 by 16.8 um), three a
list, with the 138-bit entry laid over them as at 39 entries; the payload
macros are the same eight 64x256. The derivative is signed off at 850 MHz
against its own limits, which carry the same clock, modes and port budgets.
Its layout is closed with the 850 MHz constraints, since no faster grade is
asked of it.

Outline and pins
~~~~~~~~~~~~~~~~

Synthesis at 32 entries gives 38,573 cells, 12,345 of them registers (run
r33). With every flop counted as its scan version the cells take 7,379.7
um2, and the macros 13,061.7 um2, so a starting utilization of 52% asks a
core of 39,310 um2. A die of 5,610 sites by 510 rows, 302.940 by 137.700 um
and 2.200 times as wide as tall, leaves a core of 5,510 sites by 490 rows
(297.540 by 132.300 um) inside the 2.7 um margin of the other layouts, at a
starting utilization of 51.93%. The outline is fixed at the
derivative's RTL freeze (commit ``a78e1b1``).

The pins keep the order, layers and edges of release 1.3 and are spread
over the shorter edges in the same way, 5 um clear of the corners:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - From, to (um)
   * - ``post_*``
     - south
     - x 5.00 to 63.23
   * - ``header_*``
     - south
     - x 63.52 to 100.91
   * - ``payload_in_*``
     - south
     - x 101.20 to 175.93
   * - ``result_*``
     - south
     - x 176.22 to 222.88
   * - ``payload_out_*``
     - south
     - x 223.16 to 297.90
   * - ``scan_*``, ``rst_n``, ``clk``, ``reg_*``
     - west
     - y 5.00 to 132.68 (``clk`` at 57.71)

Floorplan
~~~~~~~~~

The floorplan script places the macros by query and by the rules below, so
the same script gives each product its own arrangement.

The eight payload macros keep their 4 x 2 array in the north-east, x 122.5
to 299.9 um, because the payload-in, result and payload-out pins lie beneath
it (x 101 to 298 um) and every bank takes the write stream and gives the read
stream. The banks, their pin density and so the 19.116 um channels and the
10.8 um corridor are those of release 1.3. The strip beneath the array, 27.5
um high, holds the payload write and read registers and the bank arbiter,
between the payload-in and payload-out pins that they serve.

The six 32x46 macros are short enough to stand in one column (111.6 um with
their halos, in a core 132.3 um high), at x 108.3 um between the match
engine and the payload array, flush with the north core edge, the posted
list's three above the unexpected list's. All their pins are on the west
edge, facing the match engine, which writes a descriptor in stage 3; the
read data pins lie at the south end of that edge, so the read data run down
the west face of the column to the result path. The parity check, the
result format and the result queue are left to the placer, which puts them
between the column's foot and the result pins. These read paths are macro
paths, held to the 40 ps setup target by the project's macro-path check. At
39 entries two columns with a shared collar channel were needed; one column
leaves the match engine about 16 um more of the core's width. The column
gets the M5 straps of its own every 1.08 um that the descriptor macros have
at 39 entries.

The match engine (both key stores, both age matrices, the free lists and the
list controller) takes the south-west, above the post and header pins that
feed it, because its one-cycle search cannot afford distance while the
payload path can take pipeline stages. The BIST controller and the register
block sit near the west edge with the register port.

.. image:: layout_tmu32.png
   :alt: tmu32's routed layout, run r36

The routed layout (run r36): the payload array in the north-east, the
column of six descriptor macros west of it, the match engine in the west
and the buses along the south edge. Against release 1.3's layout (the
README's picture), the descriptor macros take one narrow column in place of
two, and the payload array and its corridor are the same.

Clock tree
~~~~~~~~~~

The tree follows release 1.3's plan, with these changes, each from a run on
the derivative's placement.

* Release 1.3's registers stood 375.1 ps after the clock pin at SS on
  average (run r30); this tree aims at 320 ps, release 1.2's figure on a
  wider block. Its buffers and gates are LVT cells (BUFx4 to BUFx12,
  ICGx1 to ICGx4), about a fifth faster than the RVT ones, and the leaves
  keep the cells that the tree builder gave them (run r34).
* The groups of release 1.3's hold buffers (run r32) put most functional
  buffers between port registers and the gated registers that they feed, as
  the gated registers stood after their ungated neighbours. Each gate whose
  registers stand more than 8 ps after the ungated registers' mean at SS is
  moved up the tree to the buffer, within 60 um, whose arrival makes up the
  difference nearest, where that is at least 2 ps nearer than where it is;
  buffers left without loads are removed (``flow/clock_gates.tcl``).
* The port registers' offset from the mean is chosen by the hold buffers in
  all. Both were laid out to the routed ECO: on branches of their own, ahead
  of the mean as in release 1.3, took 1,520 (scan 55, port 1,230,
  functional 235), and left on the register tree at the mean 1,584 (31,
  1,288, 265) (run r35). The branches are kept.
* The layout is closed with the 850 MHz constraints and the same setup
  margin of 15 ps, so the 176 ps that the 1 GHz constraints left every path
  of release 1.3 at 850 MHz is not built in. The macro paths' 40 ps is
  judged on the final layout by the macro-path check.

The scan chains are built from whole clock leaves as in release 1.3, and
the hold repair margins are the same.

On the final layout (runs r35 and r36) the registers stand 285.1 ps after
the clock pin at SS on average, with 54.4 ps of skew (TT 205.9 and 39.9 ps,
FF 161.3 and 34.0 ps), the registers at the ports within 27.6 ps of the
mean, and the gated registers 1.9 ps after the ungated ones on average at SS
(-23.0 to +21.7 ps by gate). The layout has 1,520 hold buffers, 235 of them
functional. The pairs from port registers into gated registers need 23.6 ps
of data delay with the derates, where release 1.3's needed 38.2, and take
142 buffers where release 1.3's took 713.

The 39-entry product on its own outline
---------------------------------------

``tmu39`` is release 1.3's netlist, synthesized at the default 39 entries
bit for bit, laid out on an outline sized for the starting utilization
that the specification sets. Release 1.3 keeps release 1.0's outline so
that it drops in where release 1.2 sits, and its starting utilization is
50.69%; ``tmu39`` is for floorplans that are not bound to that outline. Its
function, ports, pin order, registers and port budgets are release 1.3's,
and it is signed off at 850 MHz and 1 GHz from one layout, closed with the
1 GHz constraints as release 1.3 was.

Outline and pins
~~~~~~~~~~~~~~~~

With every flop counted as its scan version the cells take 8,248.8 um2 and
the macros 13,853.3 um2, so 52% asks a core of 42,504 um2. A die of 5,819
sites by 529 rows, 314.226 by 142.830 um and 2.2000 times as wide as tall,
leaves a core of 5,719 sites by 509 rows (308.826 by 137.430 um) inside the
2.7 um margin, at a starting utilization of 52.08% (run r41). One row more
gives 51.87%. The outline was fixed before the first placement.

The pins keep release 1.3's order, layers and edges and are spread over the
shorter edges in the same way, 5 um clear of the corners:

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - From, to (um)
   * - ``post_*``
     - south
     - x 5.00 to 65.48
   * - ``header_*``
     - south
     - x 65.77 to 104.60
   * - ``payload_in_*``
     - south
     - x 104.89 to 182.51
   * - ``result_*``
     - south
     - x 182.80 to 231.28
   * - ``payload_out_*``
     - south
     - x 231.56 to 309.18
   * - ``scan_*``, ``rst_n``, ``clk``, ``reg_*``
     - west
     - y 5.00 to 137.82 (``clk`` at 59.82)

Floorplan
~~~~~~~~~

The floorplan script gives the same arrangement as release 1.3's on the
smaller core: the payload array in the north-east from x 133.9 to 311.3 um
with its rows at y 35.4 and 93.2 um, above the payload and result pins; the
two descriptor columns west of it at x 98.2 and 117.4 um, between the array
and the match engine; the match engine in the south-west above the post
and header pins. The core is 4.2 um narrower and 1.9 um lower than release
1.3's, 1,163 um2 less.

.. image:: layout_tmu39.png
   :alt: tmu39's routed layout, run r42

Clock tree and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is tmu32's plan (LVT clock cells and gates, the builder's leaves,
late gates fed from higher in the tree, port registers on branches of
their own). On the larger netlist it puts the registers 309.1 ps after the
clock pin at SS on average, with 71.8 ps of skew (TT 224.8 and 52.4 ps, FF
177.4 and 45.4 ps), and the port registers within 31.9 ps of the mean.

Both hold repairs, after the tree and at the ECO stage, mend only the ends
that miss the 4 ps margin, and before its repair the ECO stage takes out
each hold buffer that the routed paths do not need, keeping the margin and
a 2 ps guard in every mode at both corners without it. With the repair
that also lengthened ends that met the margin, the layout carried 1,399
hold buffers, 343 of them on register paths, of which 16 were needed on
the routed layout (run r41). It now carries 536: 503 behind input ports, 20
on scan links and 13 functional (run r42). The 503 are listed against the
bar of 130: each port register needs its clock about 16 ps ahead of the
mean at FF to go without one.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - cells
     - about 48,000; 48,047 after synthesis at 39 entries in release 1.0,
       42,967 in release 1.3, 38,573 at 32 entries (tmu32)
   * - flops
     - 13,834 in release 1.0, so 16 chains of 864 to 866; 12,345 in tmu32,
       16 chains of 771 to 773
   * - clock gates
     - 192 in release 1.3, 168 in tmu32 (fewer entries and age blocks)
   * - spare cells
     - about 1% of the cells: 90 groups of NAND2, NOR2, INV, BUF and AO22,
       each with a tie cell (540 cells); 69 groups (414 cells) in tmu32
   * - setup slack on every functional macro path, collars in
     - 40 ps at SS
   * - SLVT
     - at most 32% of cells
   * - static IR drop
     - at most 3% a rail
   * - header to result, post to result
     - at most 6 cycles without contention (5 by design)
   * - BIST
     - at most 10,000 cycles from the start write (under 700 by design)
   * - throughput
     - a header and a post searched every cycle, 256 bits in and 256 out
       every cycle (217.6 Gb/s each way)

Protocol models
---------------

Two Murphi models check the matching protocol at the smallest size at which
requests collide: two entries a list, two eager slots (so unexpected entries
keep at most one) and two key values. The message model also reaches both
lists full with more returned commands in each stream than the command
groups in flight between the ports and the search, of which it keeps one.
``make model`` runs them with Rumur, outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - What it holds
     - What it leaves out
   * - ``model/tmu_messages.m``
     - headers and posts against both lists, overflow and its clear, eager
       slots and the 31-slot rule, and the message engine's sequence for
       overflow, beside an ideal in-order matcher; a message that a state
       does not expect is an error. A run starts from empty lists and sends
       three headers and three posts, or starts with receives of one key
       and plain messages of the other filling both lists and sends four
       plain headers and four posts without wildcard. The commands of a run
       reach the message engine one at a time, at any point, overflow
       included
     - sequence counts, tag masks (the source wildcard stands for them),
       payloads over one beat, length mismatches, zero-length eager
       headers, reset, BIST and stage timing. The message engine takes
       every result before it sends again, and in a run from full lists
       it sends a header and a post together while both streams have one
   * - ``model/tmu_stage2.m``
     - the stage-2 pipeline cycle by cycle: both lists with valid bits, age
       matrices and descriptor stores, stages 1 to 4, four result places,
       slots, overflow and the clear, with the stage-1 stall as the only
       stall. A run sends three headers and three posts, with one resend a
       stream
     - tag masks, length errors, the payload buses (a stream may end in any
       cycle), port registers and skid buffers, sequence counts past 255,
       reset, BIST, and commands that reach the message engine after it has
       cleared overflow, since it sends its whole run first

Both check ownership (an entry claimed once, a slot owned once), data (the
descriptor of each result, and in the stage-2 model the sequence counts),
order (against the ideal matcher) and deadlock. The message model checks
progress with the liveness property "every command settles". From every
state the run must be able to end with every command sent, matched or held,
and none returned. A run whose ideal matcher leaves more unmatched commands
than the lists keep is excused, because no sequence can place them. The
message model also stops with an error on any command sent while overflow is
set beyond those that the engine held at the first return, so the clear
comes after a bounded number of sends whatever arrives later. Neither model
found a fault in the unit as specified.

The message engine of both models follows one order. Each stream sends its
commands returned before the last clear, oldest first, and then its new
ones, also while overflow is set, where each claims a held entry or is
returned. Commands returned since the last clear wait for the next clear. At
the first return since the last clear the engine notes the commands that it
holds and has still to send, sends only those and holds back later arrivals,
and then writes the clear. The stage-2 model's engine holds its whole run
from the start and may write the clear once it has sent every new command of
it, its returned commands sent again or not. Each part of the order is
needed. An engine that stops at the first return makes no progress with both
lists full, because the commands that drain each list stand behind its own
returns. An engine that sends only new commands while overflow is set breaks
MPI order once a command has waited through a clear, because an entry
inserted after that clear can match it. An engine that clears only once it
holds nothing to send never clears while commands keep arriving, because in
overflow the unit takes at most one command a cycle.

Each model also carries fault switches that ``make model`` turns on one at a
time, and each is caught: the pair check left on during overflow, the clear
honoured while busy, an overflow state that is not sticky, no 31-slot limit
(deadlock) and the free entry chosen from stage-1 valid bits. Three more
switch the message engine to a sequence that fails:

* ``FAULT_STOP_AT_FIRST_RETURN`` stops sending at the first return, a
  livelock with both lists full;
* ``FAULT_NEW_AHEAD_OF_RETURNS`` sends new commands ahead of commands
  returned before the last clear, so a header claims a receive posted after
  the clear ahead of an older returned header;
* ``FAULT_CLEAR_WHEN_NOTHING_LEFT`` clears only once it holds nothing to
  send, so a header that reached the engine after the first return is sent
  while overflow is set.

Each of these counterexamples is a directed case of the testbench.

The figures of ``make model THREADS=4`` (run r47):

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Seconds
     - Result
   * - ``tmu_messages``
     - 1,712,830
     - 155
     - no error
   * - ``tmu_stage2``
     - 663,657
     - 145
     - no error
   * - ``tmu_messages`` with ``FAULT_PAIR_IN_OVERFLOW``
     - 47,075
     - 3
     - match differs from the ideal matcher
   * - ``tmu_messages`` with ``FAULT_CLEAR_IN_FLIGHT``
     - 73,066
     - 5
     - match differs from the ideal matcher
   * - ``tmu_messages`` with ``FAULT_OVERFLOW_NOT_STICKY``
     - 47,075
     - 3
     - match differs from the ideal matcher
   * - ``tmu_messages`` with ``FAULT_NO_SLOT_RULE``
     - 1,367,372
     - 193
     - liveness property "every command settles" violated
   * - ``tmu_messages`` with ``FAULT_STOP_AT_FIRST_RETURN``
     - 399,494
     - 62
     - liveness property "every command settles" violated
   * - ``tmu_messages`` with ``FAULT_NEW_AHEAD_OF_RETURNS``
     - 685,347
     - 48
     - match differs from the ideal matcher
   * - ``tmu_messages`` with ``FAULT_CLEAR_WHEN_NOTHING_LEFT``
     - 1,056
     - 0
     - command sent in overflow past those held at the first return
   * - ``tmu_stage2`` with ``FAULT_PAIR_IN_OVERFLOW``
     - 107,564
     - 7
     - match differs from the ideal matcher
   * - ``tmu_stage2`` with ``FAULT_FREE_FROM_STAGE1``
     - 1,844
     - 0
     - insert into a held entry

The fault runs use one thread, so each stops on the shortest
counterexample, and the times depend on the other load of the machine.

Writing the models settled the rules now in the interface document: the
overflow state acts from the cycle after the return, a pair wins over a
return, full lists are judged on the state at the start of the cycle,
length-error headers are not searched, payload streams do not block the
clear, and returned commands are sent again before new commands of their own
stream only. The stricter rule, all returned commands before any new command,
can livelock with a full list, because the posts that would drain it stand
behind the returned headers. The per-stream rule avoids that only while the
message engine goes on sending in overflow, in the order given above, since
with both lists full the commands that drain each list stand behind their
own stream's returned commands. The engine clears once it has sent what it
held at the first return, because under sustained traffic it would otherwise
never run out of commands to send.
