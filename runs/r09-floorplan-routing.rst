r09: payload array opened for routing
=====================================

The first trial global route at 39 entries (``flow/trial_route.tcl`` on the
clock-tree database of the floorplan of r04) reported 115 gcell edges over
their adjusted capacity by 116 tracks, all with free tracks.
``scripts/congestion_summary.py`` grouped them in two places, each at a pin
edge of one of the two middle payload banks (x 183 to 194 um and 259 to
270 um) over the whole height of both payload rows, plus vertical edges at
the south mouths of the two bottom channels.

.. code-block:: text

   congestion: 112 gcell edges over, 116 tracks in all
   congestion: x  259.2 to  270.0, y   75.6 to   86.4 um, horizontal, 12 tracks
   congestion: x  259.2 to  270.0, y   64.8 to   75.6 um, horizontal, 11 tracks
   congestion: x  183.6 to  194.4, y   64.8 to   75.6 um, horizontal, 10 tracks

The nets on those edges are the read data of every bank on its way to the
payload-out multiplexers and the prefetch registers, which the placer had put
below the middle banks and in the south end of the east channel. Over a
macro only M6 runs east and west (the macros block M1 to M4), about seven
tracks a gcell, so the crossing wires overflowed there. One bank's pins had
also fallen into a gcell that lay almost wholly over its macro.

Each change was judged by a trial global route of a placement (``place.odb``,
before the clock tree, so its slack figures are not comparable):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over
     - Placed WNS (ps)
   * - fp1
     - channels 16.2 to 19.116 um, pairs moved so each pin edge lies in a
       mostly free gcell
     - 110
     - +116.0
   * - fp2
     - fp1 and a 10.8 um corridor between the payload rows, kept free of
       cells
     - 76
     - +106.9
   * - fp3
     - fp2 and the channels held to 40% cell density while placing
     - 96
     - +106.9
   * - fp4
     - fp2 and a second corridor below the bottom row
     - 62
     - +61.3
   * - fp2, M6 at 0.10
     - fp2, with global routing keeping 10% of M6 in place of 15%
     - 12
     - +106.9
   * - fp4, M6 at 0.10
     - fp4, the same
     - 14
     - +61.3

The channel density limit pushed the multiplexers to the channel mouths and
made it worse, and the second corridor cost 45 ps of placed slack for little
gain, so both were dropped. A channel of 21.384 um with the rest of fp2 gave
40 edges, so 19.116 um stays. The flow took fp2 with M6 at 0.10. On the
clock-tree database of that flow the trial route had 17 edges one track over
(21 tracks), all with free tracks, 9 of them vertical at the mouth of the
east bottom channel, and a setup slack of +64.7 ps and hold of +2.1 ps before
repair on the global routes. The routing stage then left no violation after
its first detailed route, with setup +80.0 ps and hold +5.4 ps after
extraction (``make finish`` on the RTL of commit ``81f71ec``, before the
long-payload fix; the final run is r10).

Not done: a fence for the read-data multiplexers, which would cut the wires
that cross the array, and a trial of every combination.
