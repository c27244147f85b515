r34: tmu32's clock tree, cells and leaves
=========================================

Release 1.3's plan and cells, laid out on the derivative's first placement
(1 GHz constraints), left the registers far later than the 320 ps that the
derivative aims at. The clock report (``scripts/port_clock.tcl`` at SS on the
clock tree stage's estimate, which read 421.7 ps for release 1.3's tree where
its routed parasitics read 375.1) gave:

.. code-block:: text

   port_clock: 12345 registers, insertion delay 388.7 to 483.0 ps, mean 431.6 ps, skew 94.3 ps
   port_clock: clock gates' registers against the ungated ones, -42.9 to +28.4 ps, average -8.1 ps, 3 more than 20 ps late

The paths showed where the time goes: the root and the first two levels took
213 ps at SS, with slews of 63 to 130 ps on the long upper nets, and the
tree builder reported its own latency as 355.0 to 390.7 ps before any step of
the plan. The gated registers did not stand after the ungated ones here.

Two trials on the placement closed at 850 MHz, with the scripts of commit
``64171b2`` (LVT clock buffers and gates) and a trial settings file each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean at SS, evened out
     - Gates fed from higher
     - At the end of the stage
   * - a
     - LVT cells, leaves sized for their loads
     - 329.9 ps (227.7 to 356.0)
     - 22; the tree then reached 411.5 ps, and 31 gates were sized up
     - port groups up to +59.5 ps of the mean; stopped
   * - b
     - LVT cells, the builder's leaf cells kept
     - 323.4 ps (225.5 to 349.9)
     - none: 43 gates stood more than 8 ps late, none by a level's worth
     - 322.3 ps mean, 65.2 ps skew (clock report, estimate)

The tree builder's latency fell from 355.0 to 390.7 ps to 277.2 to 303.0 ps
with the LVT cells. In trial a, the gates that moved up hung long wires on
upper nets, which slowed the branches around them; the gate feeds are only
taken where a whole level fits, which in trial b was nowhere. Trial b was
kept (commit ``bd73ad5``) and laid out to the end in run r35.

Figures are the stage's own report (``cts: tree ...`` lines, late SS arrival
with derates) unless the clock report is named.
