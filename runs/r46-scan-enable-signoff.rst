r46: sign-off of the three products with scan_en timed in shift mode
=====================================================================

The shift constraints held ``scan_en`` at 1 by case analysis (the shared
``set_case_analysis $scan_enable [get_ports scan_en]``), so no path from the
pin was timed in any mode. From commit ``f28bdf6`` on, ``scan_en`` is data
in shift mode against its 3 ns budget (0 minimum), and only the functional
and BIST modes hold it. The layout stages keep the hold in their own shift
scene (commit ``454d088``, run r45), and the three layouts were rebuilt from
an empty build folder with the signed-off DEFs: ``81f0ff9a...`` (release
1.3), ``33fea2d3...`` (tmu32) and ``3d42e8e6...`` (tmu39).

Commands:

* tmu39 and tmu32, on the tree of commit ``fd02769``: ``make DESIGN=tmu39
  signoff-design SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` and the same for
  tmu32, after ``make DESIGN=... release`` wrote ``release/1.6.1/`` and
  ``release/1.5.1/``.
* Release 1.3.1, on the tree of commit ``05ed579``: ``make DESIGN=tmu
  views release``, then ``signoff run signoff/tmu_scan_eco.toml -j 4
  --record`` and the same for ``tmu_scan_eco_1ghz.toml`` side by side, and
  ``make -k DESIGN=tmu`` on the project checks of ``signoff-design``.
* The paths from ``scan_en``: ``make DESIGN=... scan-enable-paths
  PARASITICS=build/signoff/NAME/parasitics``, on the sign-off command's SPEF
  of each run.

Before
------

With the constraints of commit ``90f9c67``, on release 1.6's layout rebuilt
at that commit and the sign-off command's parasitics of a timing run there
(``signoff run signoff/tmu39.toml --only timing``), at SS, TT and FF alike::

    scan_enable_paths: setup, no timed path from scan_en
    scan_enable_paths: hold, no timed path from scan_en
    scan_enable_paths: FAIL: scan_en is timed for no setup or hold

``make scan-enable-paths-self-test`` gives the same lines at FF on each
product with shift constraints that hold the pin
(``tests/cases/shift_scan_enable_held.sdc``).

After
-----

Worst slacks of the paths from ``scan_en`` in shift mode on the sign-off
parasitics, setup and hold in ps (14,057 ends with 192 clock gates at 39
entries, 12,541 with 168 at 32):

.. list-table::
   :header-rows: 1

   * - Layout
     - SS
     - TT
     - FF
   * - release 1.6 (1.6.1)
     - +5189.2, +87.6
     - +5773.6, +54.6
     - +6098.5, +34.7
   * - release 1.5 (1.5.1)
     - +5047.1, +136.8
     - +5678.0, +86.1
     - +6030.4, +56.6
   * - release 1.3
     - +5065.4, +6.6
     - +5706.0, +3.4
     - +6065.8, **-2.1**
   * - release 1.3.1 (ECO)
     - +5070.7, +43.5
     - +5709.9, +28.0
     - +6068.7, +14.4

The worst setup path ends at a register 5 ns after the 3 ns budget. The
hold paths are the short ones: on release 1.6 the port buffer and two
inverters reach ``u_posted_list.gen_entry[37].key_q[25]/SE`` (+34.7 ps at
FF). On release 1.3 the port buffer ``rebuffer2`` drives some scan enables
directly::

    Endpoint: u_posted_list.gen_entry[14].mask_q[12]
      3.5  182.3 v scan_en (in)
     24.2  206.6 v rebuffer2/Y (BUFx3_ASAP7_75t_R)
      0.4  207.0 v u_posted_list.gen_entry[14].mask_q[12]/SE (SDFHx1_ASAP7_75t_R)
    197.5  197.5   clock network delay (propagated)
      8.0  205.5   clock uncertainty
      3.6  209.1   library hold time
     -2.1   slack (VIOLATED)

The ECO
-------

``flow/scan_enable_eco.tcl`` times shift mode at SS and FF on the flow's
extraction of release 1.3 (where the same end reads -0.6 ps), takes every
end from ``scan_en`` under an 8 ps margin, and puts one BUFx2 ahead of each
group on one driver::

    scan_enable_eco: u_posted_list.gen_entry[14].mask_q[12]/SE on net2, hold slack -0.6 ps
    scan_enable_eco: u_posted_list.gen_entry[11].mask_q[12]/SE on net2, hold slack 3.3 ps
    scan_enable_eco: scan_en_hold_014254 on net2 ahead of 2 scan enables
    scan_enable_eco: 1 delay buffers, 0 violations after the route

The same end then reads::

     22.9  205.2 v rebuffer2/Y (BUFx3_ASAP7_75t_R)
     22.5  227.8 v scan_en_hold_014254/Y (BUFx2_ASAP7_75t_R)
      8.0  213.5   library hold time
     14.4   slack (MET)

Sign-off
--------

Every configuration passes but tmu32's listed ``rtl`` rows, tried again
with signoff 1.6d and giving the same five points::

    SIGNOFF PASS tmu39: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tmu39_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tmu_scan_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS tmu_scan_eco_1ghz: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN tmu32 (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6.1, 850 MHz and 1 GHz
     - 1.3.1, 850 MHz and 1 GHz
     - 1.5.1, 850 MHz
   * - setup slack
     - +233.5, +57.5 ps
     - +223.3, +47.3 ps
     - +165.2 ps
   * - hold slack
     - +2.3 ps
     - +10.7 ps
     - +10.1 ps
   * - logic power
     - 23.97, 28.19 mW
     - 24.32, 28.60 mW
     - not a figure of its configuration
   * - cell area
     - 9,043.3 um2
     - 9,207.8 um2
     - 8,156 um2
   * - timed ends, before and after
     - 92,531 to 106,588
     - 106,588 (new record)
     - 83,225 to 95,766

Every other figure of 1.6.1 and 1.5.1 equals the record, and ``--record``
wrote only the timed ends for them. Release 1.3.1's figures are those of
release 1.3 (run r30) but for 0.1 um2 of cell area.

Project checks
--------------

Every project check passes, or is open on its listed row:

.. list-table::
   :header-rows: 1

   * - Product
     - Hold buffers (scan, port, functional, total)
     - Listed rows
   * - 1.6.1
     - 20, 503, 13, 536
     - ``tmu39_hold_buffers``
   * - 1.3.1
     - 71, 905, 1,324, 2,300
     - ``hold_buffers``, ``utilization``
   * - 1.5.1
     - 55, 1,230, 235, 1,520
     - none

``make scan-enable-paths`` and its self-test pass on each product (on the
flow's extraction within ``make signoff``, 15.6 ps worst hold at FF on
1.3.1), and the final netlist of 1.3.1 is equivalent to the RTL register by
register (``make DESIGN=tmu equivalence-final``).

Not run
-------

The release run with ``--release`` from a clean checkout was not made for
these releases. The bench cases of the overflow sequence (commit
``139be22`` and after) came in after these runs, so their bench, coverage,
mutant and gate-level checks ran with the bench before them.
