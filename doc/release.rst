Releases
========

Releases 1.6.1, 1.3.1 and 1.5.1
-------------------------------

Releases 1.6.1, 1.3.1 and 1.5.1 succeed releases 1.6 (``tmu39``), 1.3
(``tmu``) and 1.5 (``tmu32``) with shift constraints that time ``scan_en``
and timing models that carry its arcs. Earlier shift constraints held
``scan_en`` high by case analysis, so the path from the pin to the scan
enables of the flops and the test enables of the clock gates, which every
pattern uses between the last shift edge and the capture edge, was timed in
no mode, by the block or by the chip. Releases 1.6.1 and 1.5.1 keep the
layouts of 1.6 and 1.5, which meet the new check. Release 1.3's layout
missed hold at FF on two scan enables, so release 1.3.1 is that layout with
one delay buffer put in by an ECO. Take these releases in place of 1.6, 1.3
and 1.5.

What changed
~~~~~~~~~~~~

* ``tmu_shift.sdc`` times ``scan_en`` as data against its 3 ns budget, for
  setup and hold at every corner. The functional and BIST constraints still
  hold it at 0.
* The timing models are written with ``scan_en`` free, so each has setup and
  hold arcs from ``scan_en`` to ``clk``. Your functional and BIST modes hold
  the pin at 0, which turns them off. ``tmu_timing_model_check.txt`` compares
  the pin with the block too.
* Releases 1.6.1 and 1.5.1: every other view equals the earlier release's
  byte for byte, which ``make release`` checks against the earlier manifest.
  The final DEFs are those of releases 1.6 and 1.5 (sha256 beginning
  ``3d42e8e63ee2`` and ``33fea2d3e4f0``).
* Release 1.3.1: on release 1.3's routed database (final DEF sha256
  beginning ``81f0ff9a5249``), ``flow/scan_enable_eco.tcl`` finds the scan
  enables under an 8 ps hold margin in shift mode at FF, two flops of
  ``u_posted_list`` fed by the port buffer ``rebuffer2`` (-2.1 ps on the
  sign-off parasitics), and puts one BUFx2 ahead of them. No other cell moves,
  and only the two changed nets are routed again. The LEF, pin order, scan
  chains, spare list and functional and BIST constraints equal release
  1.3's. The sign-off configurations ``signoff/tmu_scan_eco.toml`` and
  ``signoff/tmu_scan_eco_1ghz.toml`` freeze release 1.3's logic, placement,
  clock tree, ports, pins, pin order, outline and the chip grid's M8, V8
  and M9.

The sequence that the message engine follows to leave overflow is corrected
for these releases and every earlier one, since the unit is unchanged. At
the first return since the last clear or reset, note the commands that you
hold and have still to send, send only those, then take every result and
write the clear once ``STATUS.drained`` reads 1. Commands that reach you
later follow the commands returned before that clear. The earlier sequence,
which cleared only once nothing was left to send, never clears under
sustained traffic (interface document, Full lists and overflow; Design
review, RV-9). No view changes with it.

The layout stages keep ``scan_en`` held in the shift scene that they repair
(``constraints/shift_layout.sdc``), so that they rebuild the released
layouts. With the pin free there, the flow moved every layout, and tmu32's
functional hold buffers rose from 235 to 743, over their bar (run r45).

What is delivered
~~~~~~~~~~~~~~~~~

The views in ``release/1.6.1/``, ``release/1.3.1/`` and ``release/1.5.1/``,
each with its manifest. The views that differ from the earlier release are:

.. list-table::
   :header-rows: 1

   * - View
     - 1.6.1, bytes and sha256 (first 16 digits)
     - 1.3.1
     - 1.5.1
   * - ``tmu_shift.sdc``
     - 508,501, ea13ca880c42571c
     - 524,195, 3996492f999ffa51
     - 517,469, 52fd0c03182fec73
   * - ``tmu_slow.lib``
     - 2,824,486, 2b7866154387b5ff
     - 2,823,051, a30568759e3ad55b
     - 2,867,565, a1334201da02d9f8
   * - ``tmu_typical.lib``
     - 2,907,722, 4773a98c6679882c
     - 2,793,487, 9ee30f7785676030
     - 2,897,908, 0d897a928e6d94f5
   * - ``tmu_fast.lib``
     - 2,843,023, 59e456d306e73cc8
     - 2,830,884, caa848ef969e6416
     - 2,871,344, 02f8ad0e85fb4be2
   * - ``tmu_timing_model_check.txt``
     - 10,104, 997b42c6897c2fad
     - 10,024, 7c3c629244b594ca
     - 9,865, a95919e928bb1e74
   * - ``tmu.gds.gz``
     - as release 1.6
     - 14,073,316, 4fa09fc93c3d254a
     - as release 1.5
   * - ``tmu.v.gz``, ``tmu_lvs.v.gz``
     - as release 1.6
     - 848,049, 3889109ce4cff203 and 1,260,266, 60a8eecaf9bc681a
     - as release 1.5

The SPEF files of release 1.3.1 are listed in its manifest.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off with ``--record`` (run r46): SIGNOFF PASS for releases 1.6.1
  and 1.3.1 at both grades, and SIGNOFF OPEN for release 1.5.1 on its two
  listed ``rtl`` rows. Release 1.3.1's configurations pass the ``frozen``
  check against release 1.3's layout.
* The release run from a clean checkout of commit ``3e0d82e`` (run r47),
  with the bench of the three overflow cases: SIGNOFF PASS with
  ``--release`` for releases 1.6.1 and 1.3.1 at both grades, the same final
  DEFs and figures as run r46, and SIGNOFF FAIL for release 1.5.1 on its two
  listed ``rtl`` rows alone, which ``--release`` does not let stay open.
* The paths from ``scan_en`` at SS, TT and FF (``make scan-enable-paths``
  on the sign-off parasitics): worst hold +34.7 ps (1.6.1), +56.6 ps
  (1.5.1) and +14.4 ps (1.3.1, -2.1 ps before the ECO), all at FF.
* ``make release`` for each, which holds the views of 1.6.1 and 1.5.1 to
  the earlier release, and the ``rebuilt`` check of the sign-off runs
  against ``release/1.6.1/``, ``release/1.3.1/`` and ``release/1.5.1/``.
* Timing models against the routed block (``tmu_timing_model_check.txt``),
  with ``scan_en`` compared on both sides.

Known limitations
~~~~~~~~~~~~~~~~~

Those of releases 1.6, 1.3 and 1.5, and:

* The layout stages do not repair the paths from ``scan_en``, because they
  hold the pin in their shift scene to rebuild the signed-off layouts.
  Sign-off times the paths on every layout, and a new layout must be held to
  it there.

Release 1.6
-----------

Release 1.6 is ``tmu39``: release 1.3's netlist on an outline of its own,
314.226 by 142.830 um, sized for the specification's 52% starting
utilization (52.08%). Release 1.3 keeps release 1.0's outline for the
drop-in and starts at 50.69%, the one target of the specification that it
misses; release 1.6 meets it. The function, ports, pin order, register map,
``ID`` and port budgets are release 1.3's, and it is signed off at 850 MHz
and 1 GHz from one layout. Releases 1.3 and 1.5 stay as they were
released, and ``make signoff`` builds and signs off all three products.

What changed
~~~~~~~~~~~~

* The outline, computed from the synthesized netlist and fixed before the
  first placement, and with it the pin places (integration notes, The
  39-entry product on its own outline). The pins keep their order.
* The clock tree follows tmu32's plan: LVT clock cells and gates, the
  builder's leaves, late gates fed from higher in the tree, port registers
  on branches of their own. The mean insertion delay at SS falls from
  375.1 to 309.1 ps, and the skew from 112.4 to 71.8 ps.
* Both hold repairs mend only the ends that miss the 4 ps margin, and the
  ECO stage first takes out the hold buffers that the routed paths do not
  need (run r42). The layout carries 536 hold buffers where release 1.3 has
  2,300; 13 of them are functional where release 1.3 has 1,324.
* Logic power falls from 24.32 to 23.97 mW at 850 MHz and from 28.60 to
  28.19 mW at 1 GHz, and the cell area from 9,207.7 to 9,043.3 um2 (run r42;
  both are goals of the configurations).

The layout is built by ``make DESIGN=tmu39 finish`` in ``build/tmu39/``
(final DEF sha256 beginning ``3d42e8e63ee2``); the views in ``release/1.6/``
come from commit ``dba9e1e``. Run r42 gives the trial's sign-off figures,
run r43 the sign-off with ``--record`` and run r44 the release run from a
clean checkout.

What is delivered
~~~~~~~~~~~~~~~~~

The views of release 1.3, with constraints for the functional, BIST and
shift modes at 850 MHz and the functional and BIST modes at 1 GHz. The text
views are in ``release/1.6/``; the GDS, the two netlists and the SPEF are
gzip files in the build folder, listed with their sizes and sha256 in
``release/1.6/MANIFEST``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256 (first 16 digits)
   * - ``tmu.gds.gz``
     - 14,063,883
     - 483c1639ea3ffa99
   * - ``tmu.v.gz`` (simulation netlist)
     - 825,219
     - 8324a66f4afcb0fd
   * - ``tmu_lvs.v.gz`` (LVS netlist)
     - 1,219,673
     - 6a59fcf3e45398b6
   * - ``tmu.lef``
     - 183,924
     - da6fbd284c3bd616
   * - ``tmu_slow.lib``, ``tmu_typical.lib``, ``tmu_fast.lib``
     - 2,822,415, 2,905,771, 2,841,141
     - 040587722ee56426, 39fde2ace124217b, 049b90ea07572527
   * - ``tmu_slow.spef.gz``, ``tmu_typical.spef.gz``, ``tmu_fast.spef.gz``
     - about 30.6 MB each
     - see the manifest
   * - ``tmu_func.sdc``, ``tmu_bist.sdc``, ``tmu_shift.sdc``
     - 509,862, 509,863, 508,543
     - 22c2bfcb5f5af8b2, 7aa2fee6154480d8, d61937d4998ba6f7
   * - ``tmu_func_1ghz.sdc``, ``tmu_bist_1ghz.sdc``
     - 509,865, 509,866
     - b40a0d22424b81ed, 8bda171b536ec783
   * - ``tmu_pin_order.txt``
     - 779
     - 776e1e2e316a4d4a
   * - ``tmu_scan_chains.txt``, ``tmu_spares.txt``
     - 585,596, 29,753
     - df4cd073958257cc, 5cfda2de7c13a8b6
   * - ``tmu_timing_model_check.txt``
     - 9,799
     - 88e93f77fe1bbc79

The pin order file equals release 1.3's. The LEF has the new outline and
pin places. The timing models are written from the 1 GHz functional
constraints; the 850 MHz ones give the second set, which shows that the
period does not enter the arcs.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* GDS: DRC and LVS by the sign-off command at both grades (runs r43, r44).
* Abstract, pin order, SDC: ``make DESIGN=tmu39 check-views``, 10 of 10.
* Netlists: the final netlist is proved equal to the RTL by ``make
  DESIGN=tmu39 equivalence-final`` (register by register) and by the
  sign-off command's ``equiv`` and ``rtl`` checks.
* Timing models: timed against the routed block by ``make DESIGN=tmu39
  views`` (``tmu_timing_model_check.txt``; largest difference -12.73 ps, on
  the hold of ``payload_out_data[177]`` at SS, where the model is
  pessimistic).
* Every view in ``release/1.6/`` equals the one that ``make views`` built in
  the sign-off runs (the ``rebuilt`` check, 13 of 13).

Known limitations
~~~~~~~~~~~~~~~~~

* 503 hold buffers sit behind the input ports, against the project's bar
  of 130 (``tmu39_hold_buffers`` in the pending list). A port register needs
  its clock about 16 ps ahead of the mean at FF to go without one; three
  attempts are in runs r41 and r42. The bars of 1,000 in all, 440 on scan
  links and 417 functional are met.
* The worst hold slack at sign-off is +2.3 ps, on a port path, where
  release 1.3 has +10.7 ps: the repair no longer pads ends that meet the
  margin.
* Every product names its top cell ``tmu``; a chip that holds more than one
  must rename all but one when it is assembled.
* The macros' power is the specification's full-load figure, 4 mW a 64x256
  macro, and 2 mW taken for a 64x64 macro, scaled with the clock at 1 GHz;
  the power and IR figures are estimates on it.

Release 1.5
-----------

Release 1.5 is ``tmu32`` again, on release 1.4's layout, with the testbench
that judges it. Release 1.4 left the bench's ``match`` run failing at 32
entries by a fault of the bench, and with it the coverage, mutant and
gate-level checks; release 1.5 fixes the bench, judges all of them at 32
entries, and traces the ``rtl`` check's report on release 1.4's netlist to
its cause. The RTL, the flow and the layout are release 1.4's; the views
are built again from commit ``c28840f`` and equal release 1.4's byte for
byte. Release 1.3 stays as it was released.

What changed in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench (commit ``16c7295``) now judges every size of the accepted range.
Its tag-mask phase keeps room for three unexpected entries a tag bit, which
the post half of a bit takes before its claim, and drains both lists
before a bit that would not fit. Run at 24 and 40 entries, the old bench
showed more assumptions of 39 or 32 entries: fills of 31 unexpected eager
messages, slot plans built on such a fill, and a time bound that held only
for the payload lengths drawn at 39 entries. Below 32 entries the list is
full before the 31-slot limit acts, so those phases now fill as many
messages as the list can keep and check the full list's return there.
Every run passes at 24, 32, 39 and 40 entries (run r39), and at 39 entries
the runs send the same commands as before. Coverage and mutants did not
fall at 39 entries.

The rtl check's report
~~~~~~~~~~~~~~~~~~~~~~

The sign-off ``rtl`` check reports ``u_payload_out.buffer_last[0]`` to
``[3]`` and ``payload_out_last`` as differing from the RTL on tmu32's
netlist (runs r36, r37). ``buffer_last`` is an unpacked array of single
bits; the check's read of the RTL flattens it with element 0 at bit 3,
while synthesis names element ``k`` ``buffer_last[k]``. The five points are
what comparing element 3 with the netlist's ``buffer_last[0]``, and 2 with
1, gives: with ``return_valid`` set, ``buffer_tail`` at 0001 and
``return_last`` at 1, RTL and netlist both write element 0, and the check
reports a difference. The netlist draws these registers as release 1.3's
does, and the project's register-by-register proof finds it equal to the
RTL (run r38). On release 1.3's layout the check proves every point; on
tmu32's it leaves ten points of ``u_result_queue.store_q`` undecided and its
ABC stage gives no counterexample, but its outputs do not show which of its
stages pairs the array by name (run r40). The netlist and the flow are not
changed; the item stays listed as a fault of the check.

What is delivered
~~~~~~~~~~~~~~~~~

The views of release 1.4, unchanged: ``release/1.5/`` holds the same text
views, and its manifest lists the same files, sizes and sha256 as
``release/1.4/MANIFEST`` (the GDS ``ecd4e9c8062a528d``, the simulation
netlist ``b153c8005f82b2d9``, the LEF ``77b7198e8f3109da`` and the rest as
in release 1.4's table below). ``make DESIGN=tmu32 release`` fails unless
every view equals release 1.4's, and the ``rebuilt`` check of the sign-off
runs holds the views to ``release/1.5/``.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.4, but for its first two:

* The sign-off runs of tmu32 end in SIGNOFF FAIL on the ``rtl`` check alone,
  listed as a fault of the check (``tmu32:rtl:outputs`` and
  ``tmu32:rtl:registers``); ``make DESIGN=tmu32 equivalence-final`` stands
  in (runs r38, r40). On release 1.3's layout the same check proves every
  point; on tmu32's it leaves ten points of ``u_result_queue.store_q``
  undecided (run r40).
* Coverage, mutants and the gate-level runs are judged at 32 and 39 entries,
  and the bench alone at 24 and 40.

Release 1.4
-----------

Release 1.4 of Hunedoara-TMU is ``tmu32``, a derivative of release 1.3 at the
size that the requirements plan: 32 entries a list, its descriptors in six
32x46 two-port macros, on an outline of its own (302.940 by 137.700 um,
2.2 times as wide as tall, starting utilization 51.93%). Its function is
release 1.3's at 32 entries, with the same ports, pin order, register map
and version; ``ID`` reads 0x544D2002. It is signed off at 850 MHz at the
slow corner (SS, 0.63 V, 100 C) only. Release 1.3 stays as it was released,
and ``make signoff`` still builds and signs it off.

The RTL freeze is commit ``a78e1b1``, which takes the entries from the
``TMU_ENTRIES`` define of the design file and leaves release 1.3's netlist
unchanged. The layout is built by ``make DESIGN=tmu32 finish`` in
``build/tmu32/``; the views in ``release/1.4/`` come from the layout of
commit ``bd73ad5`` (final DEF sha256 beginning ``33fea2d3e4f0``). Run r36
gives the sign-off figures and run r37 the release run from a clean
checkout.

What is delivered
~~~~~~~~~~~~~~~~~

The views of release 1.3, with constraints for the functional, BIST and
shift modes at 850 MHz. The text views are in ``release/1.4/``; the GDS, the
two netlists and the SPEF are gzip files in the build folder, listed with
their sizes and sha256 in ``release/1.4/MANIFEST``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256 (first 16 digits)
   * - ``tmu.gds.gz``
     - 12,930,502
     - ecd4e9c8062a528d
   * - ``tmu.v.gz`` (simulation netlist)
     - 742,750
     - b153c8005f82b2d9
   * - ``tmu_lvs.v.gz`` (LVS netlist)
     - 1,101,481
     - cae678c4d8419c91
   * - ``tmu.lef``
     - 183,730
     - 77b7198e8f3109da
   * - ``tmu_slow.lib``, ``tmu_typical.lib``, ``tmu_fast.lib``
     - 2,865,477, 2,895,863, 2,869,451
     - da187d49c281bdbd, a3f36ddabf4ec11c, a04543c364062ed1
   * - ``tmu_slow.spef.gz``, ``tmu_typical.spef.gz``, ``tmu_fast.spef.gz``
     - about 28.6 MB each
     - see the manifest
   * - ``tmu_func.sdc``, ``tmu_bist.sdc``, ``tmu_shift.sdc``
     - 518,830, 518,831, 517,511
     - 2c7d3b8fa06166ca, 8868c484ff9a8406, 11812f75b0d0cc74
   * - ``tmu_pin_order.txt``
     - 779
     - 776e1e2e316a4d4a
   * - ``tmu_scan_chains.txt``, ``tmu_spares.txt``
     - 512,551, 22,817
     - 75eaae3fed75ece5, 96dd0e15923d869d
   * - ``tmu_timing_model_check.txt``
     - 9,406
     - 9416f27d79b14771

The pin order file equals release 1.3's. The LEF has the new outline and pin
places (integration notes, The 32-entry derivative). The timing models are
written from the 850 MHz constraints; the 1 GHz ones give the second set,
which shows that the period does not enter the arcs.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* GDS: DRC and LVS by the sign-off command (run r36).
* Abstract, pin order, SDC: ``make DESIGN=tmu32 check-views``, 10 of 10.
* Netlists: the final netlist is proved equal to the RTL at 32 entries by
  ``make DESIGN=tmu32 equivalence-final`` (equivalent, register by register)
  and by the sign-off command's ``equiv`` check against the synthesized
  netlist.
* Timing models: timed against the routed block by ``make DESIGN=tmu32
  views`` (``tmu_timing_model_check.txt``; largest difference 5.80 ps, on
  the hold of ``payload_out_ready`` at SS).
* Every view in ``release/1.4/`` equals the one that ``make views`` built in
  the sign-off runs (the ``rebuilt`` check).

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.3 that concern the function hold. Added:

* Release 1.4 is not signed off. The sign-off run gives SIGNOFF FAIL on
  the ``rtl`` check and leaves the bench, coverage, mutant and gate-level
  checks open; under ``--release`` the open items fail too (runs r36, r37).
* The bench's ``match`` run fails at 32 entries by a fault of its own, not
  of the design (run r33): its tag-mask phase keeps two free entries a list
  where its post half takes three from the unexpected list, so the
  sixteenth tag bit finds that list full and the bench reports its case as
  not reached. The bench is locked. The coverage and mutant checks and the
  gate-level runs of ``match`` cannot pass while it fails; at 32 entries the
  other eleven runs pass on the RTL and on both netlists, and coverage and
  mutants are judged at 39 entries only.
* The sign-off command's ``rtl`` check reports ``u_payload_out.buffer_last``
  and ``payload_out_last`` as differing from the RTL, where the final
  netlist, read at those registers, has what the RTL has, the project's
  register-by-register equivalence passes and the same RTL at 39 entries
  passes the check. It is listed as a fault of the check (run r36).
* The layout carries 1,520 hold buffers: 1,230 behind the input ports, 55 on
  scan links and 235 on functional paths (release 1.2's 417 and release
  1.3's 2,300 are the bars that it meets).
* Both products name their top cell ``tmu``; a chip that holds both must
  rename one when it is assembled.
* The macros' power is the specification's full-load figure, 1 mW a 32x46
  macro and 4 mW a 64x256 macro; the power and IR figures are estimates on
  it.

Release 1.3
-----------

Release 1.3 of Hunedoara-TMU is a new layout of release 1.2's function, at
the same ports, pin shapes, south pin order and outline, with the chip
grid's M8, V8 and M9 unchanged, which the sign-off command's frozen check
holds against release 1.2's final layout at both grades. It drops in where
release 1.2 sits. Its RTL gates the clocks of the data registers that load
in few cycles (specification, Clock gating), and its clock tree follows a
plan of its own (specification, Clock tree); the two lower the logic power
and the cell area. The register port reads version 0x02 and every register
as release 1.2 has them. The two speed grades are those of release 1.2:
850 MHz and 1 GHz at the slow corner (SS, 0.63 V, 100 C).

The RTL is frozen at commit ``765ddee``; the final netlist is proved against
release 1.2's RTL (freeze ``9f00acc``) by the sign-off command's ``rtl``
check (``make equivalence-release-1.2``), register by register with the
clock gates as enables. The layout is built by ``make finish`` in
``build/tmu/`` from commit ``aee2032``; the flow repeats it byte for byte
(runs r29 and r30). The views in ``release/1.3/`` were written from that
layout (``release/1.3/MANIFEST``). Run r30 gives the sign-off figures of
both grades and run r31 the release run from a clean checkout.

What is delivered
~~~~~~~~~~~~~~~~~

The same views as release 1.2. The text views are in ``release/1.3/``; the
GDS, the two netlists and the SPEF are gzip files in the build folder, listed
with their sizes and sha256 in ``release/1.3/MANIFEST``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256 (first 16 digits)
   * - ``tmu.gds.gz``
     - 14,073,571
     - a814636017f8f751
   * - ``tmu.v.gz`` (simulation netlist)
     - 847,971
     - 38bd24bd7771d7e7
   * - ``tmu_lvs.v.gz`` (LVS netlist)
     - 1,260,202
     - 39a967d9cddee7f9
   * - ``tmu.lef``
     - 183,950
     - ad4ca17a8ea57b0d
   * - ``tmu_slow.lib``, ``tmu_typical.lib``, ``tmu_fast.lib``
     - 2,820,823, 2,791,328, 2,828,790
     - 854067ef634ad2c2, 200646e5de087497, e23219b0a9fe14ca
   * - ``tmu_slow.spef.gz``, ``tmu_typical.spef.gz``, ``tmu_fast.spef.gz``
     - about 30.3 MB each
     - see the manifest
   * - ``tmu_func.sdc``, ``tmu_bist.sdc``, ``tmu_shift.sdc`` (850 MHz and shift)
     - 525,556, 525,557, 524,237
     - 65ba9c1024f3b1aa, 8610c610d0460ea3, 868d1e16182d6e50
   * - ``tmu_func_1ghz.sdc``, ``tmu_bist_1ghz.sdc`` (1 GHz)
     - 525,559, 525,560
     - 4070f9174ebd6425, 0de81a9b83344384
   * - ``tmu_pin_order.txt``
     - 779
     - 776e1e2e316a4d4a
   * - ``tmu_scan_chains.txt``, ``tmu_spares.txt``
     - 585,592, 29,762
     - 6244e51c77ab5d63, a8b9ea606ef89b89
   * - ``tmu_timing_model_check.txt``
     - 9,565
     - 96bb89683d586095

Against release 1.2, compared file by file on the two releases' folders:

* The LEF and the pin order equal release 1.2's byte for byte.
* The SDC views differ only in the register that each input and output
  budget names as the mean arrival's reference pin
  (``u_posted_age.gen_row[17].gen_column[29].older_q/CLK``), which the new
  tree puts at the mean.
* The Liberty models are those of a new layout: their delays, checks and
  area differ from release 1.2's (the area by 592.9 um2), and each corner has
  about 155 attributes that one release has and the other lacks, such as the
  grouping of the payload output pins (``scripts/compare_liberty.py`` on the
  two folders).
* The scan chains are new: 16 chains built from whole clock leaves, so the
  chain order differs from release 1.2's. Each chain still ends on a
  register with a reset, and the ports are the same.
* ``tmu_spares.txt`` lists the spare cells of the new layout, all free.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

As in release 1.2, on the new layout:

* GDS: DRC and LVS by the sign-off command at both grades (run r31).
* Abstract, pin order, SDC: ``make check-views``, 10 of 10 checks passed.
* Netlists: the final netlist is proved equal to the RTL by ``make
  equivalence-final`` (equivalent, register by register) and to release
  1.2's RTL by the sign-off command's ``rtl`` check.
* Timing models: timed against the routed block by ``make views``
  (``tmu_timing_model_check.txt``).
* Every view in ``release/1.3/`` equals the one that ``make views`` built in
  the sign-off runs (the ``rebuilt`` check, runs r30 and r31).

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.2 hold, except the one of its patch. Added:

* The layout has 2,300 hold buffers, over the bar of 1,000: 905
  behind the input ports (bar 130), 71 on scan links (bar 440). A port
  register would have to be clocked about 16 ps ahead of the mean arrival at
  FF to need none, which the 50 ps bound at SS does not leave room for (runs
  r28 and r29, specification, Clock tree).
* The starting utilization is 50.69%, below the band of 51.5 to 52.5%: the
  outline is release 1.0's, and the clock gates took logic out (run r25).
* The input port registers stand ahead of the mean on average, not each of
  them: from -39.4 to +25.6 ps at SS and from -22.4 to +34.4 ps at FF.
* The 1 GHz grade counts the macros' 850 MHz full-load power scaled with the
  clock (108.2 mW against 100.4 mW in release 1.2), so its power and IR
  figures err high; its logic power is measured as at 850 MHz.
* The tree's skew over all registers is 112.4 ps at SS (release 1.2: 66.0
  ps): the gated subtrees and the port registers' own branches stand apart
  from the register tree. Only the registers on port paths are bounded, and
  they stand within 38.9 ps of the mean (sign-off, run r30).
* The functional hold buffers rose from release 1.2's 417 to 1,324, and the
  hold-buffer check's groups by launch and capture give the cause (run r32,
  at FF on the routed layout). 713 of them lie between the input port
  registers and the gated registers that these feed: gated registers are
  clocked 8.8 ps after the ungated ones on average and the port registers
  1.4 ps before them, which with the 5% derates asks 38.2 ps of data delay
  of such a pair. Pairs of gated registers, and ungated registers feeding
  gated ones, take 224 more. The 316 buffers at macro inputs were added
  against the clock tree stage's estimate, which clocked the macros after
  their registers; routed, the macros are clocked 12 to 45 ps ahead, and
  these buffers are not needed.

Release 1.2
-----------

Release 1.2 of Hunedoara-TMU is release 1.1 with one functional change made
in metal only: ``STATUS.drained`` (bit 4) and ``STATUS.idle`` (bit 5) tell
software whether a clear of overflow or a BIST start would be honoured, and
``ID`` reads version 0x02 (interface document, Register port). Six spare cells
of release 1.1's layout make the change (``flow/patch_1.2.txt``). Every cell,
fill cell and tap keeps its master and place, the ports, pins, pin order and
outline are release 1.1's and so release 1.0's, and the chip grid's M8, V8 and
M9 are unchanged, which the sign-off command's frozen check holds against
release 1.1's final layout at both grades. The two speed grades are those of
release 1.1: 850 MHz and 1 GHz at the slow corner (SS, 0.63 V, 100 C).

The RTL is frozen at commit ``9f00acc``. The layout is built by ``make
patch``: ``make release-1.1-layout`` rebuilds release 1.1's layout from its
release commit ``28510fe`` (its final DEF must equal the signed-off one,
sha256 beginning ``cd471618ab21``), and the patch stage applies the patch to
it. The views in ``release/1.2/`` were written from that layout at commit
``b8f4577`` (``release/1.2/MANIFEST``). Run r20 gives the bench of the
change, run r21 the patch and run r22 the sign-off of both grades. Run r23
rebuilt the layout and the views from a clean checkout, with every view equal
to the manifest, and run r24 is the release run of both grades on the final
bench.

What is delivered
~~~~~~~~~~~~~~~~~

The same views as release 1.1. The text views are in ``release/1.2/``; the
GDS, the two netlists and the SPEF are gzip files in the build folder, listed
with their sizes and sha256 in ``release/1.2/MANIFEST``.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - sha256 (first 16 digits)
   * - ``tmu.gds.gz``
     - 14,841,340
     - 84878c470280ddbd
   * - ``tmu.v.gz`` (simulation netlist)
     - 949,577
     - 1ee844303cd3d361
   * - ``tmu_lvs.v.gz`` (LVS netlist)
     - 1,366,577
     - d00d1a394e4a9142
   * - ``tmu.lef``
     - 183,950
     - ad4ca17a8ea57b0d
   * - ``tmu_slow.lib``, ``tmu_typical.lib``, ``tmu_fast.lib``
     - 2,844,320, 2,784,288, 2,831,621
     - 02ecc70187643cbd, 968a700a7b580f3d, 6f5d356cd5ec82b1
   * - ``tmu_slow.spef.gz``, ``tmu_typical.spef.gz``, ``tmu_fast.spef.gz``
     - about 31.2 MB each
     - see the manifest
   * - ``tmu_func.sdc``, ``tmu_bist.sdc``, ``tmu_shift.sdc`` (850 MHz and shift)
     - 532,282, 532,283, 530,963
     - 19368f1c787cc397, 5b64a61c0ad888d1, b016cc28ffbbb2f0
   * - ``tmu_func_1ghz.sdc``, ``tmu_bist_1ghz.sdc`` (1 GHz)
     - 532,285, 532,286
     - 7434fe4382bf9ea6, b4ba4f818b7a2c14
   * - ``tmu_pin_order.txt``
     - 779
     - 776e1e2e316a4d4a
   * - ``tmu_scan_chains.txt``, ``tmu_spares.txt``
     - 585,596, 29,503
     - 077cd4860d8cc06a, af6066494fa7bf4b
   * - ``tmu_timing_model_check.txt``
     - 9,490
     - 6325864b1ec79e31

The LEF, the SDC files, the pin order and the scan chain order equal release
1.1's byte for byte. The Liberty models have the same arcs as release 1.1's, with values at
most 0.44 ps apart, on ``reg_rdata[0]``'s clock-to-output arc at SS
(``scripts/compare_liberty.py`` on the two releases' folders). ``tmu_spares.txt`` lists the 534
spares that are still free; it names the six in use, and run r21 gives their
groups and places. The simulation netlist keeps the spares in use and leaves
out the free ones.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

As in release 1.1, on the patched layout:

* GDS: DRC and LVS by the sign-off command at both grades (runs r22 and r24).
* Abstract, pin order, SDC: ``make check-views``, 10 of 10 checks passed.
* Netlists: the LVS netlist equals the routed DEF cell by cell and pin by
  pin, supplies included (167,204 cells, 590,871 instance pins and 1,124
  ports). The simulation netlist is proved equal to the RTL by ``make
  equivalence-views``, both steps equivalent.
* Timing models: timed against the routed block, never more than 0.26 ps
  optimistic and at most 14.75 ps pessimistic (hold of ``payload_out_ready``
  at the slow corner), as in release 1.1.
* ``make check-views-self-test``: 14 of 14 damaged copies caught.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.1 hold, except that the bench now gives its throughput at
the period it runs at. Added:

* The patch names nets of release 1.1's netlist, so it applies to that layout
  alone. A new layout of the RTL (``make finish``) does not need it.
* The proof of the project's own equivalence step does not end ``NOT
  EQUIVALENT`` on a damaged patch: on a patch with one input on the wrong
  net it ends ``INCONCLUSIVE`` and names the register that differs (run r21).
  Either ends the step as a failure.

Release 1.1
-----------

Release 1.1 of Hunedoara-TMU is the block ``tmu`` at 39 entries a list in
two speed grades of one layout: 850 MHz and 1 GHz at the slow corner (SS,
0.63 V, 100 C). It drops in where release 1.0 sits, with the same ports,
outline (318.384 x 144.720 um), pin names, layers and places and the same
south pin order, which the sign-off command's frozen check holds against
release 1.0's final layout at both grades. The RTL is frozen at commit
``646fae6``. The layout is the one that the flow of commit ``938ddec`` builds,
and its views are kept in ``release/1.1/`` by commit ``28510fe``, which changes
nothing else. It signed off in runs r17 (850 MHz) and r18 (1 GHz), both with
``--record``, and in run r19, the release run of both grades by ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout.

What is delivered
~~~~~~~~~~~~~~~~~

``make release`` rebuilds every view, checks them and writes them to
``build/tmu/release/``, and copies the text views and the manifest to
``release/1.1/``. Both sign-off configurations compare each kept view with
the one just built. The GDS, the two netlists and the SPEF are delivered as
gzip files from the build folder and are not kept in the repository, because
the requirements leave committed netlists, GDS and SPEF out of the project.
The manifest lists every file with its size and sha256.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256 (first 16 digits)
   * - ``tmu.gds.gz``
     - 14,839,121
     - 1c050c0a4872ce6a
   * - ``tmu.v.gz`` (simulation netlist)
     - 949,328
     - 326e638aac6eebfb
   * - ``tmu_lvs.v.gz`` (LVS netlist)
     - 1,366,407
     - 6534e2c3a91fe265
   * - ``tmu.lef``
     - 183,950
     - ad4ca17a8ea57b0d
   * - ``tmu_slow.lib``, ``tmu_typical.lib``, ``tmu_fast.lib``
     - 2,844,314, 2,784,174, 2,831,508
     - 8624acf28dba8477, d165917b33964b03, 0f0794c9178ddcd7
   * - ``tmu_slow.spef.gz``, ``tmu_typical.spef.gz``, ``tmu_fast.spef.gz``
     - about 31.2 MB each
     - see the manifest
   * - ``tmu_func.sdc``, ``tmu_bist.sdc``, ``tmu_shift.sdc`` (850 MHz and shift)
     - 532,282, 532,283, 530,963
     - 19368f1c787cc397, 5b64a61c0ad888d1, b016cc28ffbbb2f0
   * - ``tmu_func_1ghz.sdc``, ``tmu_bist_1ghz.sdc`` (1 GHz)
     - 532,285, 532,286
     - 7434fe4382bf9ea6, b4ba4f818b7a2c14
   * - ``tmu_pin_order.txt``
     - 779
     - 776e1e2e316a4d4a
   * - ``tmu_scan_chains.txt``, ``tmu_spares.txt``
     - 585,596, 29,686
     - 077cd4860d8cc06a, 0fccb6b885bb4e32
   * - ``tmu_timing_model_check.txt``
     - 9,490
     - 63be4214a766e5d4

Use the 1 GHz SDC files for the 1 GHz grade and the others for the 850 MHz
grade; the shift constraints serve both. The Liberty models are written from
the 1 GHz functional constraints. Models written from the 850 MHz ones were
compared table by table and differed by at most 0.01 ps, since the period
does not enter the arcs. Register and flop names in the netlists, the SDC
files and the chain list are the RTL's, without the endings (such as
``$_DFF_P_``) that synthesis gave them in release 1.0.

Source of the views
~~~~~~~~~~~~~~~~~~~

The manifest says that the views were packed at commit ``938ddec`` with
uncommitted changes. ``make release`` writes this when a tracked file outside
``release/`` differs from the commit as the manifest is written. Which files
differed, and how, was not recorded, and the repository holds no trace of it,
so the changes cannot be named. The commits that followed, up to the RTL
change of ``9f00acc``, touched documents, the layout picture, the run table and
the equivalence recipe and its scripts, none of which enters the layout or the
views.

The views still match the committed flow. Run r19 built the block from a
clean clone of ``e26b98b``, which differs from ``938ddec`` only in documents,
the layout picture, the run table and ``release/1.1/``. Its final DEF equals
the signed-off one byte for byte (sha256 beginning ``cd471618ab21``), and the
sign-off command's rebuilt check found the 13 text views in ``release/1.1/``
to match those just built (13 of 13 items). That check does not cover the
compressed views. Of those, the GDS inside ``tmu.gds.gz`` has the sha256 of the
final GDS built beside the signed-off DEF (beginning ``8f96a115d057e019``). The
netlists and SPEF inside the others were not compared with a rebuild.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* GDS: DRC and LVS by the sign-off command at both grades (runs r17 to r19);
  top cell ``tmu`` (``make check-views``).
* Abstract: pins equal the DEF's and the GDS labels in name, layer and place,
  the M8 and M9 metal of the GDS equals the supply pins, and the south and
  west pins follow the frozen order (``make check-views``).
* Netlists: the ports of both equal the RTL's. The LVS netlist equals the
  routed DEF cell by cell and pin by pin, supplies included (167,204 cells,
  590,865 instance pins and 1,124 ports on this layout). No register name
  carries a synthesis ending (all ``make check-views``). The simulation
  netlist is proved equal to the RTL by ``make equivalence-views``, in two
  steps, RTL to synthesized netlist and synthesized netlist to the views'
  netlist, both equivalent on this layout.
* Timing models: their ports equal the RTL's, and each corner's model was
  timed against the routed block (``tmu_timing_model_check.txt``): never more
  than 0.26 ps optimistic, at most 14.75 ps pessimistic (hold of
  ``payload_out_ready`` at the slow corner).
* SDC: every value written out and nothing sourced (``make check-views``).
* Each check of ``make check-views`` fails on a damaged copy of the views
  (``make check-views-self-test``: 14 of 14 caught on this layout).

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0 below hold too, except that the LVS netlist is now
checked against the layout (though still not by an LVS tool), and these are
added:

* The 1 GHz power and IR figures take the memory macros' full-load power as
  the specification gives it, which is for 850 MHz. Their switching power at
  1 GHz may be up to 18% higher. The 1 GHz limits are held equal to the
  specification's except the period.
* The GDS and SPEF checksums do not repeat from build to build, so a clean
  checkout gives other ones for those files; the text views compare equal.
* The bench's throughput figures count at 850 MHz at either period, so at
  1 GHz the README gives the throughput from beats a cycle.

Release 1.0
-----------

``release/1.0/`` is kept as it was delivered. ``make release-1.0-layout``
rebuilds its layout from its commit ``fa7df5e`` in ``build/release-1.0/``
(six minutes on this machine); its DEF equals the one that was signed
off (sha256 beginning ``ce05a2e29f34dcde``), and both sign-off configurations
of release 1.1 use it as the start of their frozen check. To rebuild its
views, check out ``fa7df5e`` and run ``make release`` there.

Release 1.0 of Hunedoara-TMU is the block ``tmu`` at 39 entries a list, from
the RTL frozen at commit ``3ab81d9`` and the layout that the committed flow
builds (its stage hashes are the same from commit ``9629d97`` on). The views
were built at commit ``3883b74``. It signed off in runs r10 (with
``--record``, at commit ``fa7df5e``) and r11 (a plain whole run at commit
``e15a1c9``, whose record check compared against r10), and the sign-off
command's release run (r12) passed with nothing open.

What was delivered
~~~~~~~~~~~~~~~~~~

``make release`` rebuilds every view from a clean checkout, checks them and
writes them to ``build/tmu/release/``. The text views and the manifest are
kept in ``release/1.0/``, and a whole sign-off run compares each kept view
with the one just built. The GDS, the netlists and the SPEF are delivered as
gzip files from the build folder. They are not kept in the repository, because
the requirements leave committed netlists, GDS and SPEF out of the project.
The manifest lists every file with its size and sha256, and for a compressed
file also those of its contents.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - sha256 (first 16 digits)
   * - ``tmu.gds.gz``
     - 15,014,978
     - acc7569ab82331e6
   * - ``tmu.v.gz`` (simulation netlist)
     - 977,492
     - 52a5ba8a9c425431
   * - ``tmu_lvs.v.gz`` (LVS netlist)
     - 1,397,519
     - b7465e2111e4b60f
   * - ``tmu.lef``
     - 183,950
     - ad4ca17a8ea57b0d
   * - ``tmu_slow.lib``, ``tmu_typical.lib``, ``tmu_fast.lib``
     - 2,823,662, 2,782,384, 2,832,028
     - 0dcaae9ba152b64d, e6530a052cb45be4, f756c860e355dc43
   * - ``tmu_slow.spef.gz``, ``tmu_typical.spef.gz``, ``tmu_fast.spef.gz``
     - about 31.8 MB each
     - see the manifest
   * - ``tmu_func.sdc``, ``tmu_bist.sdc``, ``tmu_shift.sdc``
     - 556,922, 556,923, 555,592
     - 2a0a84cc4be746b7, defa9d9a7e8c26fb, 4e86a61f148b5a89
   * - ``tmu_pin_order.txt``
     - 779
     - 776e1e2e316a4d4a
   * - ``tmu_scan_chains.txt``, ``tmu_spares.txt``
     - 710,171, 29,693
     - 1053e8a66dc512bb, 195584175f6907de
   * - ``tmu_timing_model_check.txt``
     - 9,017
     - 3766457463c8e8d0

The integration notes describe each view and what the chip must still do.

How each view was checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* GDS: DRC and LVS by the sign-off command on the layout (run r10 and r11);
  top cell ``tmu`` (``make check-views``).
* Abstract: pins equal the DEF's and the GDS labels in name, layer and place,
  the M8 and M9 metal of the GDS equals the supply pins, and the south and
  west pins follow the frozen order (``make check-views``).
* Netlists: the ports of both equal the RTL's (``make check-views``), and the
  simulation netlist is proved equal to the RTL (``make equivalence-views``,
  equivalent). The layout's own netlist passed sign-off's gate-level bench,
  equivalence and LVS.
* Timing models: their ports equal the RTL's, and each corner's model was
  timed against the routed block (``tmu_timing_model_check.txt``): never more
  than 0.26 ps optimistic, at most 5.8 ps pessimistic.
* SDC: every value written out and nothing sourced (``make check-views``);
  the sign-off run compares the kept copies with those just built.
* Each check of ``make check-views`` fails on a damaged copy of the views
  (``make check-views-self-test``, on the layout of run r10).

Known limitations
~~~~~~~~~~~~~~~~~

* The memory macros have a typical timing view only, so every path through
  them is timed with that view and a 10% derate at every corner. Their slack
  figures are estimates.
* The macros have no layout in the kit. The GDS holds them as empty cells,
  and DRC and LVS take them as their LEF pins.
* The kit has no antenna rules, so no antenna check ran.
* The kit's DRC deck ran on 96 of the die's 480 windows, as the sign-off
  command chose them, and 77,871 markers of 13 rules that stock blocks also
  break were not judged.
* The power figure for IR analysis of the 64x64 macro (2 mW) is taken, not
  given, and errs high (the specification, Floorplan).
* The timing models carry the block's on-chip variation derate in their
  input setup and hold arcs only. Apply a 5% cell derate to the rest. The
  models leave out exceptions with ``-through`` or ``-to`` (the scan-out setup
  exception of the functional mode), so they may be tight there.
* The three SPEF files are extracted with the same rules, since the kit has
  one extraction corner, and their coupling lines come out in a different
  order from run to run, so their checksums do not repeat.
* The LVS netlist was not run through an LVS of its own.
* Static IR drop was computed for the block alone, fed at its M9 straps. The
  chip's drop adds to it.
