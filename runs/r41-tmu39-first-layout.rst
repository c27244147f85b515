r41: tmu39, release 1.3's netlist on an outline of its own
==========================================================

Release 1.3's netlist (``make release-1.3-netlist``, sha256 beginning
``748a4c936fb4``) was laid out on a new outline with tmu32's clock tree plan
and signed off at both grades, as trial a of the 39-entry product ``tmu39``.
The flow ran with 8 threads (``make DESIGN=tmu39 finish``), and the two
sign-off runs side by side with 7 each, on a copy of the layout.

The outline
-----------

The floorplan stage reports the area that the outline is sized from:

.. code-block:: text

   floorplan: cells with scan flops 8248.8 um2 (13837 flops), macros 13853.3 um2
   floorplan: die 314.226 x 142.830 um, core 308.826 x 137.430 um, 42442.0 um2 for 42504.1 um2 at 52%, starting utilization 52.08%

At 52%, 22,102.1 um2 of cells and macros need a core of 42,504 um2. With
the 2.7 um margin, 529 rows and 5,819 sites give a die of 314.226 by
142.830 um, 2.2000 times as wide as tall, and a starting utilization of
52.08%, inside the floorplan check's band of 51.5 to 52.5%. The next row up
gives 51.87%. The die is 44,880.9 um2, and the configurations hold it
within 1% as a goal. The macros keep release 1.3's arrangement: the payload
array spans x 133.87 to 311.28 um with its rows at y 35.37 and 93.15 um, and
the two descriptor columns stand at x 98.23 and 117.40 um.

Results
-------

.. code-block:: text

   SIGNOFF FAIL tmu39 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL tmu39_1ghz (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` and ``record`` fail because no release 1.6 views and no
recorded figures existed yet. Every other check passed at both grades, the
``rtl`` check among them (6 of 6).

.. list-table::
   :header-rows: 1

   * - Figure
     - tmu39, trial a
     - Release 1.3 (r30)
   * - setup at SS, 850 MHz and 1 GHz; hold at FF
     - +230.8 and +54.8 ps; +11.2 ps
     - +223.3 and +47.3 ps; +10.7 ps
   * - logic power, 850 MHz and 1 GHz
     - 24.288 and 28.559 mW
     - 24.32 and 28.60 mW
   * - cell area
     - 9,111.8 um2
     - 9,207.7 um2
   * - static IR drop at 850 MHz, VDD and VSS
     - 0.91%, 0.90%
     - 1.17%, 1.15%
   * - mean insertion delay and skew at SS (project check)
     - 308.6 ps, 72.2 ps
     - 375.1 ps, 112.4 ps
   * - hold buffers: scan, port, functional, all
     - 53, 1,003, 343, 1,399
     - 71, 905, 1,324, 2,300

tmu32's plan brought the mean insertion delay under 320 ps and the
functional hold buffers under 417 on the larger netlist too. The bars of
130 behind input ports and 1,000 in all were missed.

Where the hold buffers come from
--------------------------------

``make DESIGN=tmu39 hold-buffers`` times each functional buffer's register
pairs on the routed layout at FF:

.. code-block:: text

   hold_buffers: group launch   capture  buffers  pairs   skew deviation derated  slack unbuffered needed
   hold_buffers: group gated    ungated      170    152    9.9       4.4    26.2   21.1       13.4      0
   hold_buffers: group port     gated        135    345   21.5      13.1    39.2   19.3       13.4      0
   hold_buffers: group ungated  ungated       27     19   13.6       3.2    33.2   23.1        4.1     14
   hold_buffers: group port     ungated       11      9   22.0       0.5    36.1   25.3       11.4      2

Only 16 of the 343 functional buffers are needed on the routed layout. The
ECO stage's log shows why the rest are there: its hold repair found 6 ends
under the 4 ps margin and inserted 483 buffers, which took the worst hold
slack from 1.0 to 11.5 ps. The router's repair lengthens ends that already
meet the margin unless it is told otherwise, and the tree stage's repair
does the same on placement estimates. Run r42 takes this up.
