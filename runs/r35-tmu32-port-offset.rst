r35: tmu32, port registers ahead of the mean or at it
=====================================================

Trial b of run r34 was laid out to the routed ECO and the final layout twice:
with the input port registers on branches of their own aimed ahead of the
mean, as in release 1.3 (b), and with the port registers left on the
register tree at the mean (m). Both used 8 threads from the same placement,
with the scripts of commit ``64171b2`` and a trial settings file each
(``FLOW_TRIAL_SETTINGS``); commit ``bd73ad5`` puts trial b's settings into
tmu32's own, and ``make DESIGN=tmu32 finish`` there gives trial b's final
DEF (sha256 beginning ``33fea2d3e4f0``).
Hold buffers are counted by ``scripts/hold_buffers.tcl`` on each final
layout, clock figures by ``scripts/port_clock.tcl`` on its routed parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - b, ahead
     - m, at the mean
   * - hold buffers (scan, port, functional)
     - 1,520 (55, 1,230, 235)
     - 1,584 (31, 1,288, 265)
   * - insertion delay at SS, mean and skew
     - 285.5 ps, 55.2 ps
     - 274.0 ps, 67.4 ps
   * - skew at TT and FF
     - 39.9 ps, 34.0 ps
     - 59.4 ps, 55.8 ps
   * - input port registers from the mean at SS
     - -28.5 to +23.9 ps, average -8.2
     - -21.6 to +31.5 ps, average -6.6
   * - output port registers from the mean at SS
     - -15.8 to +15.9 ps, average +6.5
     - -23.6 to +36.9 ps, average +26.4
   * - gated registers against the ungated ones at SS
     - -23.0 to +21.7 ps, average +1.9
     - -14.2 to +40.0 ps, average +3.2
   * - setup WNS at SS (850 MHz), hold WNS at FF
     - +162.8 ps, +11.4 ps
     - +160.1 ps, +11.1 ps

Functional hold buffers by launch and capture at FF (trial b):

.. code-block:: text

   hold_buffers: group launch   capture  buffers  pairs   skew deviation derated  slack unbuffered needed
   hold_buffers: group port     gated        142    187    7.3       4.1    23.6   20.2       11.8      0
   hold_buffers: group gated    ungated       73     73   10.4       1.4    26.0   25.8       17.0      0
   hold_buffers: group ungated  ungated        8      8    0.3       2.8    19.5   26.5       15.2      0
   hold_buffers: group gated    macro          8     36  -15.1      10.0    -2.6   54.5       44.7      0
   hold_buffers: group ungated  macro          4     34   -7.1       1.2     5.4   45.1       33.9      0

Trial b has fewer hold buffers in all and an even tree at every corner, and
was kept. Against release 1.3 (run r32), the gated registers now stand with
the ungated ones, so the pairs from port registers into gated registers
need 23.6 ps of data delay with derates instead of 38.2, and take 142
buffers instead of 713; the macro inputs take 12 instead of 316.
