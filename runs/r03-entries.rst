r03: choice of ENTRIES
======================

``ENTRIES`` is set within 24 to 40 to come nearest the 48,000 cells of the
requirements. After the timing fixes of r02 and a smaller BIST compare in the
collars, the RTL was synthesized at each size (``make synth ENTRIES=N
BUILD=build/entriesN``).

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Registers
     - Descriptor macro
   * - 32
     - 43,560
     - 12,387
     - 32x46
   * - 36
     - 45,929
     - 13,276
     - 64x64
   * - 38
     - 47,612
     - 13,676
     - 64x64
   * - 39
     - 48,050
     - 13,879
     - 64x64
   * - 40
     - 48,781
     - 14,084
     - 64x64

39 entries come nearest, 50 cells over, and the design was taken to a
whole sign-off run at 39 (run r05). From 33 entries up the descriptors sit in
64x64 two-port macros of 8.36 x 28 um; six of them stacked would stand 168 um
tall in a core about 140 um tall, so they stood in two columns of three, as
design review finding DR-9 requires.

Run r05 then showed that the power and IR checks cannot run at 39 entries:
the specification's limits give the power of the 32x46 descriptor macro, the
sign-off command requires each macro that they name to be in the layout, and
they give no figure for the 64x64 macro. The requirements also place the
descriptors in six 32x46 macros and allow the 64x64 macro only as the
consequence of 40 entries. ``ENTRIES`` is therefore 32, the nearest size
that the 32x46 macros hold: 43,551 cells, 9% under the 48,000 estimate. No
function was added to make up the difference.

The counts move with the RTL: the same sweep before the collar fix gave
46,923 at 32 and 48,325 at 36.
