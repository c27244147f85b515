r45: the three layouts rebuilt with scan_en free in the layout's shift scene
============================================================================

Commit ``f28bdf6`` made ``scan_en`` data in shift mode, in the sign-off and
delivered constraints and also in the shift scene that the layout stages
repair. ``make -j3 signoff SIGNOFF_JOBS=5`` rebuilt the three products from
an empty build folder. The run was stopped once tmu32's sign-off and project
checks had ended, because every layout had moved.

What changed
------------

The netlist stayed release 1.3's bit for bit, and the floorplan and placed
DEFs equalled those of a build of commit ``90f9c67`` (tmu39: placement
sha256 ``b0507a04...`` in both). The clock tree stage was the first to
differ. Its hold repair now saw the shift scene's paths from ``scan_en`` and
the registers behind clock gates, which the held pin had left untimed:

.. list-table::
   :header-rows: 1

   * - tmu39, clock tree stage
     - ``90f9c67``
     - ``f28bdf6``
   * - first hold repair, ends and buffers
     - 2 and 2
     - 7 and 7
   * - main hold repair, ends and buffers
     - 452 and 739
     - 485 and 858
   * - shift mode setup WNS at SS
     - 6404.9 ps
     - 5688.3 ps (a ``scan_en`` path)

Every final DEF then differed from the signed-off one:

.. list-table::
   :header-rows: 1

   * - Product
     - Signed off
     - r45
   * - release 1.3 (``tmu``)
     - ``81f0ff9a...``
     - ``6b3223dd...``
   * - release 1.5 (``tmu32``)
     - ``33fea2d3...``
     - ``96c44582...``
   * - release 1.6 (``tmu39``)
     - ``3d42e8e6...``
     - ``81dc10f5...``

Results on the moved layouts
----------------------------

tmu32's sign-off ended in SIGNOFF FAIL on ``rebuilt`` (views against
``release/1.5/``, as expected) and on ``record``::

    fail setup_slack_ns: 0.10717, recorded as 0.16521 (within 0.0235)
    fail timed_endpoints: 95766, recorded as 83225 (within 1.66e+03)

Its project checks failed on the hold buffers, which rose from 235
functional and 1,520 in all to::

    hold_buffers: functional   743, over the bar of 417
    hold_buffers: total       2123, within the bar of 2299

On release 1.3's moved layout the clock tree stage's repair hung a second
buffer and a clock gate's test enable on the ``scan_en`` port net, and the
sign-off ``electrical`` check failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

On the signed-off layout of release 1.3 the port drives one buffer alone
(``rebuffer2``, BUFx3).

Decision
--------

A new layout costs each product its signed-off figures, and tmu32's
functional hold buffers went over their bar. The paths from ``scan_en`` do
not need the layout's repair: on release 1.6's signed-off layout, timed with
the new shift constraints on the sign-off command's parasitics, the worst
hold slack from ``scan_en`` is +34.7 ps at FF (run r46). The layout stages
therefore keep ``scan_en`` held in their shift scene
(``constraints/shift_layout.sdc``, commit ``454d088``) and rebuild the
signed-off DEFs, while sign-off and the delivered constraints time the pin.

Not checked
-----------

The sign-off runs of tmu39 and release 1.3 on the moved layouts were stopped
before their verdicts. tmu32's sign-off ``rtl`` check proved every point on
its moved layout (6 of 6), where it leaves five points on the signed-off
one; that layout is not kept, so the listed rows stand.
