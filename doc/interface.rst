Hunedoara-TMU interface
=======================

This document gives everything that can be seen at the ports and registers of
``tmu``. You can build a testbench or a driver from it alone. The internal
structure is described in the Hunedoara-TMU specification.

Clock and reset
---------------

Every port is synchronous to the rising edge of ``clk``. The block comes in
two speed grades of one layout, 850 MHz (period 1.176 ns) and 1 GHz (period
1.000 ns), with the same behaviour in cycles at the ports. There is no other
clock domain.

``rst_n`` is active low and synchronous. It is sampled at every rising edge.
If it is first sampled low at edge *e*, the unit is reset at edge *e+1* and at
every later edge up to and including *f*, the first edge that samples it
high again. A reset pulse of one cycle is enough.

Every ready output (``post_ready``, ``header_ready``, ``payload_in_ready``)
falls at edge *e* and stays low until edge *f+1*, so no port accepts a
transfer at edges *e+1* to *f+1*, while the logic behind it is being reset.
The earliest edge at which a transfer can be accepted after reset is *f+2*.
``result_valid``, ``payload_out_valid`` and ``reg_ack`` are low after edge
*e+1* until edge *f+1* at least. A transfer accepted at edge *e* or earlier is
discarded by the reset.

Reset discards every command, result and payload beat that the unit has
accepted and not yet delivered, empties both lists, frees every eager slot,
ends any payload stream, clears the overflow state, the sticky status bits,
the counters and the BIST results, and sets both sequence counts to 0. The
contents of the macros are not cleared.

Ports
-----

Each wide bus is a valid/ready channel. A transfer happens at a rising edge
where both valid and ready are high. The sender must hold valid and data
stable until the transfer happens. The unit's ready outputs come straight from
registers and never depend on the valid inputs of the same cycle. The unit's
valid outputs stay high with stable data until accepted.

.. list-table:: South edge, toward the message engine
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Budget outside the unit
     - Meaning
   * - ``post_valid``, ``post_data``
     - in
     - 1, 200
     - 530 ps
     - post command (receive posted by software)
   * - ``post_ready``
     - out
     - 1
     - 530 ps
     - the unit can take a post command
   * - ``header_valid``, ``header_data``
     - in
     - 1, 128
     - 530 ps
     - header of an arriving message
   * - ``header_ready``
     - out
     - 1
     - 530 ps
     - the unit can take a header
   * - ``payload_in_valid``, ``payload_in_data``, ``payload_in_last``
     - in
     - 1, 256, 1
     - 470 ps
     - eager payload beat; ``last`` marks the final beat of a payload
   * - ``payload_in_ready``
     - out
     - 1
     - 470 ps
     - the unit can take a payload beat
   * - ``result_valid``, ``result_data``
     - out
     - 1, 160
     - 590 ps
     - match result
   * - ``result_ready``
     - in
     - 1
     - 590 ps
     - the message engine takes the result
   * - ``payload_out_valid``, ``payload_out_data``, ``payload_out_last``
     - out
     - 1, 256, 1
     - 470 ps
     - eager payload beat for a result
   * - ``payload_out_ready``
     - in
     - 1
     - 470 ps
     - the message engine takes the beat

.. list-table:: West edge
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Budget outside the unit
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - clock
   * - ``rst_n``
     - in
     - 1
     - 650 ps
     - synchronous reset, active low
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - 650 ps
     - register request from the management block
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - 650 ps
     - register acknowledge and read data
   * - ``scan_en``
     - in
     - 1
     - 3 ns in shift mode
     - scan shift enable; low in functional and BIST operation
   * - ``scan_in``
     - in
     - 16
     - 3 ns in shift mode
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 3 ns in shift mode
     - scan chain outputs

Budgets are external delays, counted from the mean clock arrival at the port
registers, and hold in every mode. ``scan_en`` must be low whenever the unit
is used functionally.

Pin order
---------

The south edge carries, from west to east, the post, header, payload-in,
result and payload-out buses. Within each bus the data bits come LSB first,
then valid, then last where the bus has one, then ready. The file
``constraints/pin_order.txt`` holds this order, and the floorplan places the
pins from it. The order is fixed at RTL freeze and must not change after it.
The west edge carries ``clk`` near its middle, with ``rst_n``, the register
port and the scan ports on either side.

Data formats
------------

Key and match rule
~~~~~~~~~~~~~~~~~~

The 48-bit key is ``{context[15:0], source[15:0], tag[15:0]}``, in bits 47:0
of both the header and the post command.

A posted receive R matches header H when all three hold:

* ``R.context == H.context``
* ``R.wildcard == 1`` or ``R.source == H.source``
* ``((R.tag ^ H.tag) & R.mask) == 0``

An unexpected message U matches post P under the same rule, with P's wildcard
and mask: ``U.context == P.context``, ``P.wildcard == 1`` or
``U.source == P.source``, and ``((U.tag ^ P.tag) & P.mask) == 0``.

Post command (``post_data``, 200 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - tag
     - MPI tag
   * - 31:16
     - source
     - source rank
   * - 47:32
     - context
     - communicator context
   * - 63:48
     - mask
     - tag mask; a tag bit is compared only where its mask bit is 1
   * - 64
     - wildcard
     - 1: any source matches
   * - 71:65
     - reserved
     - ignored
   * - 199:72
     - descriptor
     - 128-bit receive descriptor, returned in results

Header (``header_data``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - key
     - as above
   * - 57:48
     - length
     - payload length in bytes
   * - 58
     - eager
     - 1: the payload follows on the payload-in bus
   * - 127:59
     - rest
     - not interpreted by the unit

The whole 128-bit header is the descriptor of an unexpected message, and is
returned in results as it was received.

Result (``result_data``, 160 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:0
     - descriptor
     - see the table of kinds
   * - 130:128
     - kind
     - see the table of kinds
   * - 136:131
     - index
     - list entry that was claimed, 0 to ``ENTRIES`` - 1 (0 to 38 here); 0
       for other kinds
   * - 141:137
     - slot
     - eager slot of the payload-out stream; 0 when ``eager`` is 0
   * - 142
     - eager
     - 1: a payload-out stream belongs to this result
   * - 143
     - parity_error
     - the descriptor read from a macro failed its parity check
   * - 151:144
     - command_seq
     - sequence count of the command that produced the result
   * - 159:152
     - entry_seq
     - sequence count of the command whose entry was claimed; 0 for returns

Every accepted header and every accepted post gets a sequence count: the
header count and the post count are separate 8-bit counts that start at 0
after reset and increase by one, modulo 256, with each accepted command of
their stream. They let the message engine tie each result to the commands
that made it.

.. list-table:: Result kinds
   :header-rows: 1

   * - Kind
     - Name
     - Cause
     - Descriptor
     - command_seq, entry_seq
   * - 0
     - ``HEADER_MATCH``
     - a header claimed a posted receive
     - the receive's descriptor
     - header's, post's
   * - 1
     - ``POST_MATCH``
     - a post claimed an unexpected message
     - the message's header
     - post's, header's
   * - 2
     - ``PAIR_MATCH``
     - a post claimed the header of the same cycle
     - the header
     - post's, header's
   * - 3
     - ``HEADER_FULL``
     - a header missed and could not be inserted
     - the header
     - header's, 0
   * - 4
     - ``POST_FULL``
     - a post missed and could not be inserted
     - the post's descriptor
     - post's, 0
   * - 5
     - ``HEADER_LENGTH``
     - an eager header with a length of 0 or over 512
     - the header
     - header's, 0
   * - 6, 7
     -
     - not used
     -
     -

A header that misses the posted list and is inserted into the unexpected list
gives no result, and neither does a post that is inserted into the posted
list. Every other header and post gives exactly one result, except that a
``PAIR_MATCH`` stands for both the header and the post. The ``index`` of a
``PAIR_MATCH`` is 0.

A header with ``eager`` = 1 and a length of 1 to 512 bytes owns an eager slot
from the cycle in which it enters the search until the last beat of its
payload-out stream has been read from the buffer, which can be a few cycles
before that beat leaves the port. Its
result has ``eager`` = 1 and ``slot`` set. That result is the header's own
(``HEADER_MATCH``, ``PAIR_MATCH``, ``HEADER_FULL``), or, if the header is
inserted, the ``POST_MATCH`` that claims it later.

Operation
---------

Search order
~~~~~~~~~~~~

Commands are searched in the order in which they are accepted at the ports.
Headers keep their order among themselves, and posts likewise. A command
never enters the search ahead of a command of the other stream that was
accepted at an earlier edge. A header and a post accepted at the same edge
are ordered header first, and they always enter the search together, in one
cycle; such a pair waits until two result places are free. While one command
waits (for a result place, an eager slot or the payloads of earlier eager
headers), every command accepted after it waits too. The unit keeps MPI's
non-overtaking rule in this order:

* A header claims the oldest posted receive that matches it.
* A post claims the oldest unexpected message that matches it.
* When a header and a post accepted at the same edge both match nothing in
  the lists, the post is compared with that header. If they match, the post
  claims the header (``PAIR_MATCH``), unless the unit is in overflow.
* A header that matches nothing is inserted at the young end of the
  unexpected list. A post that matches nothing is inserted at the young end of
  the posted list.

An entry that has been claimed can never be claimed again, and an inserted
entry is seen by every command that enters the search after it.

Each list holds ``ENTRIES`` entries (39 in this design). Each result is on
the port (``result_valid`` high) at most five edges after the edge that
accepted its command, when the result port is not held back, no other result
is waiting and no command accepted at that edge or earlier waits to enter the
search.

Full lists and overflow
~~~~~~~~~~~~~~~~~~~~~~~

A command that matches nothing while the list it must go into is full is
returned: ``HEADER_FULL`` or ``POST_FULL``. The same happens to an eager
header that matches nothing while 31 eager slots are already owned by
unexpected messages. A full list never stops its input.

The first such return sets the overflow state (``STATUS.overflow``). While
overflow is set:

* every header or post that matches no held entry is returned
  (``HEADER_FULL`` or ``POST_FULL``), and nothing is inserted;
* the pair check is off, so a header and a post of the same cycle that would
  match each other are both returned, header first;
* commands that match held entries go on being matched as usual.

Overflow is cleared by writing 1 to ``CONTROL.clear_overflow``. The unit
honours the write only when it holds no command in flight and no result:
nothing in the post and header port registers or skid buffers, none in the
search pipeline, and the result queue and result port empty. Payload streams
do not block the clear. Otherwise the write sets
``STATUS.clear_refused`` and changes nothing else. When the same write sets
``CONTROL.clear_status``, the sticky bits are cleared first and the refusal is
then recorded, so ``STATUS.clear_refused`` reads 1 after the write. The clear
acts for every command that is accepted after the write's ``reg_ack``.

The overflow state is a register. A return sets it at the end of the search
cycle, and it acts from the next one; the other command of the same cycle is
handled as without overflow. This is safe because the header goes first and a
post that matched the returned header would have paired with it. A pair match
wins over a return for a full list or for the slot limit, since a paired
header is never inserted. Whether a list is full, and how many slots are kept,
is taken from the state at the start of the cycle: a claim in that cycle makes
room only for later cycles. A header returned with ``HEADER_LENGTH`` is not
searched, takes no part in the pair check, never sets overflow, and is
returned with ``HEADER_LENGTH`` during overflow too.

Software keeps one order on each stream: it first sends again, oldest first,
the commands returned before the last clear, and then its new commands. It
keeps to that order while overflow is set too, where each command claims a
held entry or is returned behind the earlier returns. Commands returned since
the last clear wait for the next clear.

When software sees the first return since the last clear or reset, it notes
the commands that it holds and has still to send. It goes on sending those,
in this order, and holds back the commands that reach it later. Once it has
sent the noted commands, it takes every result, polls ``STATUS.drained`` until
it reads 1 and writes the clear, which is then honoured (see Drained and
idle). The held-back commands follow the commands returned before that clear.
New commands of the other stream may go ahead of a stream's returned
commands, and must be allowed to, since with a full list the posts that drain
it can stand behind the returned headers.

Three other sequences fail. Software that stops sending at the first return
makes no progress when both lists are full, because the commands that drain
each list then stand behind their own stream's returned commands. Software
that sends new commands ahead of commands returned before the last clear
breaks MPI order, because a new command can then claim an entry inserted
after that clear which an older returned command matches. Software that
clears only once it has nothing left to send never clears under sustained
traffic. In overflow every miss is returned and the result port takes one
result a cycle, so the unit then takes at most one command a cycle, and
software that receives commands faster than that never runs out of them.

A command that is sent again is a new command with a new sequence count. A
header and a post first accepted at one edge may be sent again at different
edges, and then give ``POST_MATCH`` where they gave ``PAIR_MATCH`` before.

Eager payloads
~~~~~~~~~~~~~~

An eager header with a length of 1 to 512 bytes owns ``ceil(length/32)``
payload beats. It takes an eager slot when it enters the search, and waits
(``header_ready`` low while the skid buffer behind it fills) only while all 32
slots are owned, or while 32 eager headers that have entered the search,
headers over 512 bytes included, still wait for their payloads to begin. The
oldest of them is not counted while no payload is under way. A payload is
under way from the edge that accepts its first beat until its last beat has
left the payload-in port register. An eager header with a length over 512
owns one payload but no slot, and waits only while 32 eager headers wait for
their payloads as above. That payload is taken and dropped. An eager header
with length 0 owns no payload. Both of these are returned with
``HEADER_LENGTH``.

Payloads on the payload-in bus belong to the eager headers that own one, in
the order in which those headers were accepted. ``payload_in_last`` ends each
payload. ``payload_in_ready`` is low while no accepted header owns the next
payload, so a payload may not start before its header has been accepted; its
header may, however, still be waiting behind ``header_ready``, in which case
the payload waits too.

The unit stores exactly the header's beat count. Beats after that count, up to
``payload_in_last``, are taken and dropped. If ``payload_in_last`` comes
early, the missing beats are treated as written with undefined data. Either
mismatch sets ``STATUS.payload_mismatch`` and counts in ``MISMATCH_COUNT``.
The dropped payload of a header over 512 bytes is no mismatch, whatever its
length.

Each result with ``eager`` = 1 has one payload-out stream of exactly the
header's beat count, with ``payload_out_last`` on its final beat. Streams leave
in the order of their results. A stream may start before or after its result
is taken, and never ahead of an earlier result's stream. A beat is sent only
after it has arrived on the payload-in bus (or been treated as written).

Throughput
~~~~~~~~~~

With all readies high, the unit takes one header and one post in every
cycle, provided that the traffic averages at most one result per cycle. The
payload buses each carry one beat per cycle (217.6 Gb/s at 850 MHz, 256 Gb/s
at 1 GHz). The message engine
must not make ``result_ready`` or ``payload_out_ready`` wait for a header or
post to be accepted.

The result queue holds 12 results. A command enters the search only when a
place in the queue is reserved for its result; when too few places are free,
the command waits behind its ready. No result is ever lost.

Register port
-------------

The management block raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds all four until it sees ``reg_ack`` high. It then
lowers ``reg_req`` for at least one cycle before the next request. The unit
answers each request with ``reg_ack`` high for exactly one cycle, at most four
cycles after the edge that first samples ``reg_req`` high. A read returns the
register as it stands after the edge that first samples ``reg_req`` high, and
its ``reg_ack`` follows one cycle later. ``reg_rdata`` is valid in the cycle
of a read's ``reg_ack``, and it reads 0 in every other cycle, a write's
``reg_ack`` cycle included. The one exception is the cycle after edge *e+1*
of a reset, in which ``reg_rdata`` can carry the data of a read that the
reset cut short. A write takes effect by the edge that ends the ``reg_ack``
cycle. The unit takes a new request only after it has sampled ``reg_req``
low. A request that is still held when a reset ends is taken as a new
request, first sampled at edge *f+1*. Reads of unlisted addresses return 0,
and writes to them or to read-only fields are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - [31:16] 0x544D, [15:8] ``ENTRIES``, [7:0] version 0x02
   * - 0x01
     - ``STATUS``
     - read
     - [0] overflow, [1] payload_mismatch, [2] clear_refused,
       [3] parity_error, [4] drained, [5] idle; bits 1 to 3 are sticky
   * - 0x02
     - ``CONTROL``
     - write, reads 0
     - [0] clear_overflow, [1] clear_status (clears the sticky bits of
       ``STATUS`` and ``BIST_STATUS.refused``, and ``MISMATCH_COUNT``)
   * - 0x03
     - ``BIST_CONTROL``
     - write, reads 0
     - [0] start
   * - 0x04
     - ``BIST_STATUS``
     - read
     - [13:0] fail, one bit a macro; [16] done; [17] running; [18] refused
       (sticky)
   * - 0x05
     - ``MISMATCH_COUNT``
     - read
     - [15:0] payload length mismatches, saturating at 0xFFFF
   * - 0x06
     - ``LEVELS``
     - read
     - [7:0] posted entries held, [15:8] unexpected entries held,
       [23:16] eager slots owned

Bits that no field occupies read 0. ``STATUS.parity_error`` is set by every
result whose ``parity_error`` bit is set.

Drained and idle
~~~~~~~~~~~~~~~~

``STATUS.drained`` and ``STATUS.idle`` let software learn, without a write and
without a sticky refusal, whether a clear or a test start would be honoured.
Neither is sticky, and neither changes any state.

* ``drained`` is 1 when the unit holds no command in flight and no result:
  nothing in the post and header port registers or skid buffers, none in the
  search pipeline, and the result queue and result port empty. This is the
  condition that a write of ``CONTROL.clear_overflow`` takes (see Overflow).
  Payload streams do not clear it.
* ``idle`` is 1 when the unit is idle as a test start requires: ``drained``,
  both lists empty, no eager slot owned, and no payload expected or streaming
  (see Memory BIST). A payload-in beat counts as streaming until it has left
  the payload-in port register, so ``idle`` reads 0 after the edge that takes
  a payload's last beat, dropped payloads included, and can read 1 from the
  next edge on.

A read of ``STATUS`` lines up with a clear or a test start as follows.

* A write of ``CONTROL.clear_overflow`` whose ``reg_req`` is first sampled at
  edge *E* takes ``drained`` as it stands after edge *E*. A read first sampled
  at the same edge therefore reads exactly the condition that such a clear
  would take: the clear is honoured if ``drained`` reads 1, and refused if it
  reads 0.
* A write of ``BIST_CONTROL.start`` whose ``reg_req`` is first sampled at edge
  *E* lowers the readies after edge *E* + 2 and takes ``idle`` as it stands
  after edge *E* + 3. A command or beat accepted at edge *E* + 1 or *E* + 2,
  or a transfer that ends during the wait, can change the answer in either
  direction.
* Software reads and writes in separate requests, and ``reg_req`` must be
  sampled low between them, so a command can still arrive between the read
  and the write. ``drained`` or ``idle`` read as 1 promises nothing about the
  next write unless the command and payload inputs are kept quiet from the
  read until that write has been answered. ``drained`` read as 0 says that a
  clear sampled at the same edge would have been refused. ``idle`` read as 0
  says that the unit was busy at the read; a start may still be honoured if
  the traffic ends during its wait.

While a test runs, both bits read 1: the test starts only on an idle unit, and
every ready output stays low until it ends. Register writes are ignored then,
so a clear written during the test is neither honoured nor refused, although
``drained`` reads 1. When the test has ended, the unit is as after reset,
except for the BIST results, the sticky status bits and ``MISMATCH_COUNT``,
and both bits read 1 until a command or payload is accepted. A start that is
refused leaves the unit as it was, and both bits then follow the traffic. After
reset, both read 1.

Macro numbers in ``BIST_STATUS.fail``: 0 to 7 are the payload banks 0 to 7,
8 to 10 the posted list's descriptor macros 0 to 2, and 11 to 13 the
unexpected list's descriptor macros 0 to 2.

Memory BIST
-----------

Writing 1 to ``BIST_CONTROL.start`` asks for a March C- test of all 14 macros.
The unit lowers every ready output at once, waits for the transfers already
under way, and then checks that it is idle: both lists empty, no eager slot
owned, no payload expected or streaming, no result in the queue or on the
port, and no command waiting behind a ready or in the search pipeline. If it
is not idle, it sets ``BIST_STATUS.refused``, raises the readies again and
changes nothing else; no accepted command, result or beat is lost. If it is
idle, the test runs.

While the test runs, ``BIST_STATUS.running`` is 1, every ready output is low,
register reads work, and register writes are ignored. The test ends within
10,000 cycles of the write's ``reg_ack`` (642 in this design, as counted
below). Then ``done`` is 1, each ``fail`` bit tells whether its macro failed,
and the unit is as after reset, except that the BIST results, the sticky
status bits and ``MISMATCH_COUNT`` are kept. ``header_ready`` and
``post_ready`` rise at edge 644 of the count below, two edges after ``done``,
so the first command after the test can be accepted at edge 645. A new start
clears ``done`` and ``fail``. The macros' contents are not kept.

Fail bit timing
~~~~~~~~~~~~~~~

Edges are counted from the edge that ends the start write's ``reg_ack``
cycle, which is edge 0. At edge 0 ``running`` rises and ``done`` falls, and
at edge 1 every ``fail`` bit is cleared. The test then performs one March
operation a cycle on all 14 macros at once, in the order of the table: the 64
writes of element 0, two operations an address (a read, then a write) in
elements 1 to 4, and one read an address in element 5. A read of address *a*
that returns a wrong value sets its macro's ``fail`` bit at the edge given in
the table. The bit rises at the first read that sees the fault and stays set
until the next start or reset. ``running`` falls and ``done`` rises at edge
642, the edge at which a fault seen by the last read of element 5 sets its
bit.

.. list-table:: Edge at which a read of address *a* sets ``fail``
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Edge
   * - 0
     - up
     - w0
     - none
   * - 1
     - up
     - r0, w1
     - 67 + 2\ *a*
   * - 2
     - up
     - r1, w0
     - 195 + 2\ *a*
   * - 3
     - down
     - r0, w1
     - 449 - 2\ *a*
   * - 4
     - down
     - r1, w0
     - 577 - 2\ *a*
   * - 5
     - up
     - r0
     - 579 + *a*

A bit stuck at 1, whether in the cell, on the read port or on the write port,
is seen in element 1, and one stuck at 0 in element 2. A coupling fault is
seen at the victim's address, at the first read after the aggressor's write
has changed the victim.

A bit that rises at edge *E* is seen by every read of ``BIST_STATUS`` first
sampled at edge *E* or later, and by none sampled earlier (see Register port).
Because ``reg_req`` must be sampled low between requests, the first read after
the start is sampled at edge 2 at the earliest, so no read sees a ``fail`` bit
of the previous test.

With 32-word descriptor macros (``ENTRIES`` of 32 or less), those macros skip
addresses 32 to 63, and the edges of addresses 0 to 31 are as above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A header and a post accepted at one edge could both claim entries
     - Both claim; two results, header's first in the queue
   * - A header and a post accepted at one edge match each other, nothing
       older matches either
     - ``PAIR_MATCH``; returned separately if the unit is in overflow
   * - A post matches an older unexpected message and the header accepted
       at its edge
     - The post claims the older message; the header is inserted or returned
   * - Two headers in consecutive cycles match the same posted receive
     - The first claims it; the second sees it gone
   * - A header accepted one edge before a post that matches it, nothing
       older matching either
     - The header is inserted, and the post claims it (``POST_MATCH``)
   * - An insert and a search in the next cycle
     - The search sees the inserted entry
   * - A claim frees the last full entry, and a miss follows in the next cycle
     - The miss is inserted into the freed entry
   * - Two misses in consecutive cycles and one free entry
     - The first is inserted, the second is returned and sets overflow
   * - Overflow clear written while a command or result is in flight
     - Refused, ``STATUS.clear_refused`` set
   * - BIST start written while the unit is busy
     - Refused, ``BIST_STATUS.refused`` set, traffic unharmed
   * - A register write and a command in one cycle
     - The order is free: the write affects commands accepted after its
       ``reg_ack``, and may or may not affect those accepted before
   * - Read and write streams on one payload bank
     - The read goes first; the beat waits, and both streams keep one beat per
       cycle on average
