r16: scan chain order after the tree
====================================

The chain order of run r14 grouped each chain's flops by clock leaf and put
the leaves in the order of their mean place in the old chain. On the layout
of run r15 (commit ``646fae6``) the project's scan check failed:

.. code-block:: text

   MISS: chain 14 is broken after 421 flops
   MISS: 443 scan flops are in no chain, e.g. u_eager_buffer.bank_source[6][0]
   check_scan: FAIL

A leaf's flops lie on both halves of a band, so the mean place put leaves
from far apart next to each other. The chains had 98 mm of links, up to
277 um long, and setup repair had moved the scan input of
``u_unexpected_list.gen_entry[27].key_q[13]`` behind an inverter
(``CKINVDCx20``) on the net of ``u_eager_buffer.read_select[5]``. The scan
input then took that flop's true output, and the check, which follows buffers
and inverters named ``INV`` only, found the chain broken there. The sign-off
command's checks hold ``scan_en`` low and do not see it.

Two orders were tried, each from the scan input port of the chain:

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
     - Scan check
     - Scan hold buffers
     - All hold buffers
     - Setup, hold (ps)
   * - by mean place (r15, g5)
     - 98.1 mm
     - about 500
     - FAIL
     - 595
     - 2,545
     - +63.5, +16.0
   * - by distance
     - 33.9 mm
     - 39
     - PASS
     - 1,061
     - 2,999
     - +40.8, +12.1
   * - by distance and arrival
     - 34.9 mm
     - 47
     - PASS
     - 910
     - 2,873
     - +61.8, +11.3

Setup and hold are the flow's final figures at SS and FF. Every order keeps
1,386 to 1,561 links between leaves. In g7, 836 of the 1,561 links between
leaves carry a hold buffer, but only 134 enter a leaf that the fast corner
clocks more than 2 ps later. The others see the 5% derates of their two
unshared leaf branches, which the check of a link inside one leaf does not,
since the common path removes them there. Building each chain from whole
leaves, rather than from a band of flops, would cut the links between leaves
by about half; it was not tried, because it changes the chains' members and
their ends.

The scan check's failure here came from a real change of the chain, not from
the check. It does stop at any inverter cell whose name does not begin with
``INV``, so it would also fail on a chain that such a cell inverts twice.
