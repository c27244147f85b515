r16: scan chain order after the tree
====================================

The chain order of run r14 grouped each chain's flops by clock leaf and put
the leaves in the order of their mean place in the old chain. On the layout
of run r15 (commit ``646fae6``) the project's scan check failed:

.. code-block:: text

   MISS: chain 14 is broken after 421 flops
   MISS: 443 scan flops are in no chain, e.g. u_eager_buffer.bank_source[6][0]
   check_scan: FAIL

The chain was not broken. Setup repair had put the link from
``u_eager_buffer.read_select[5]`` to
``u_unexpected_list.gen_entry[27].key_q[13]`` behind ``CKINVDCx20`` and three
``INVx`` cells, four inversions in all, and the check followed only
inverters whose names begin with ``INV``. A review of the change showed it;
the check now follows ``CKINV`` and ``CKBUF`` cells too, with a self-test case
of a ``CKINVDC`` pair inside a link that must pass, and it passes on that
layout. The reordering script had the same blind spot and now stops with an
error unless every chain reaches its own scan output and the chains hold
every scan flop.

The failure did show a real weakness of that order. A leaf's flops lie on
both halves of a band, so the mean place put leaves from far apart next to
each other: 98 mm of scan links, 500 of them over 50 um and up to 277 um
long, which setup repair then buffered. Two orders were tried, each starting
from the scan input port of the chain:

* by distance: go each time to the nearest leaf centre, taking a leaf's flops
  nearest first (commit ``0b40345``);
* by distance and clock arrival: as before, plus 4 um for each ps by which
  the fast corner clocks the next leaf later than the last (commit
  ``7015f60``, trial g7).

.. list-table::
   :header-rows: 1

   * - Order
     - Scan wire
     - Links over 50 um
     - Scan hold buffers
     - All hold buffers
     - Setup, hold (ps)
   * - by mean place (r15, g5)
     - 98.1 mm
     - 500
     - 595
     - 2,545
     - +63.5, +16.0
   * - by distance
     - 33.9 mm
     - 39
     - 1,061
     - 2,999
     - +40.8, +12.1
   * - by distance and arrival (g7)
     - 34.9 mm
     - 47
     - 910
     - 2,873
     - +61.8, +11.3

Setup and hold are the flow's final figures at SS and FF. The last order was
kept, for a third of the scan wire at the cost of 315 more scan hold buffers
than the first. Every order keeps 1,386 to 1,561 links between leaves. In
g7, 836 of the 1,561 links between leaves carry a hold buffer, but only 134
enter a leaf that the fast corner clocks more than 2 ps later. The others
see the 5% derates of their two unshared leaf branches, which a link inside
one leaf does not, since the common clock path removes them there. Building
each chain from whole leaves, rather than from a band of flops, would cut the
links between leaves by about half; it was not tried, because it changes the
chains' members and their ends.

The same review found that the reordering removed the buffers that
placement had put on the 16 ``scan_in`` ports, since the first link started
at the port's own net; it now starts at the first flop's old scan-input net.
Hold is repaired only after the tree and in the ECO stage, so the ECO stage
now stops when the routed parasitics are missing instead of going on.
