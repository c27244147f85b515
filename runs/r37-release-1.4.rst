r37: release run of release 1.4 and release 1.3 from a clean checkout
=====================================================================

A clean checkout of commit ``5a4b3da``, with the lock beside it and an empty
build folder, ran ``make -j2 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8`` (2 hours): both products from synthesis to GDS with their
views, release 1.2's layout rebuilt from release 1.1's commit and patched,
the sign-off command with ``--release`` on each configuration, and each
product's project checks. Later commits change documents and records only.

.. code-block:: text

   build/release-1.1/tmu/final.def: OK
   build/release-1.2/tmu/final.def: OK
   SIGNOFF FAIL tmu32 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, rtl; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS tmu: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS tmu_1ghz: 31 passed; not applicable: antenna, levels, faults
   build/tmu/synth/tmu.v: OK
   utilization: OPEN, listed in signoff/pending: ...
   hold_buffers: OPEN, listed in signoff/pending: ...
   signoff: open, listed in signoff/pending: utilization hold_buffers tmu32:bench:run/test=match tmu32:coverage tmu32:mutants tmu32:gatesim:*test=match* tmu32:rtl:outputs tmu32:rtl:registers
   signoff: failed
   tmu32 failed

Release 1.3 passes at both grades: the frozen check against release 1.2's
rebuilt layout (7 of 7), every view equal to ``release/1.3/`` (13 of 13),
every figure within the record of run r30 (23 of 23), its final DEF again
the one of runs r30 and r31 (sha256 beginning ``81f0ff9a5249``), its
synthesized netlist release 1.3's (``make release-1.3-netlist``), and the
project's checks passing but for its two listed rows.

Release 1.4's layout is the one of run r36 (final DEF sha256 beginning
``33fea2d3e4f0``). Every view equals ``release/1.4/`` (11 of 11), every
figure lies within the record of run r36 (22 of 22), and the project's
checks all pass (floorplan, utilization 51.93%, scan, SLVT 0.35%, pin order,
macro-path slack +257.6 ps, clock at three corners, scan shift, four-state
reset, 1,520 hold buffers with 235 functional, and the final netlist
equivalent to the RTL register by register). Under ``--release`` an open
item fails, so the sign-off verdict is SIGNOFF FAIL on exactly the items
that the pending list carries: the ``match`` run at 32 entries and the
coverage, mutant and gate-level checks that it stops (run r33), and the
``rtl`` check's report on ``u_payload_out.buffer_last`` (run r36), whose
two items came out as in run r36.

CI (``.ci/run`` with an empty home, on a clean checkout of commit
``5065548``) passed 4 of 4 targets in 16 min 33 s: ``function``, ``ci-flow``,
``function-tmu32`` (126 s) and ``ci-flow-tmu32`` (285 s).
