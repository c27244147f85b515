Design review
=============

The plan of Hunedoara-TMU was reviewed before design work began, from the
requirements and the plan alone. Each finding below was shown with a failing
case. The specification carries every fix. The last column names the bench
run (``+test=NAME`` of the testbench), model or flow run that covers the
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the unexpected list full, header H1 (key K) is returned, post P1
       (K) is then inserted, and header H2 (K) claims P1, which belongs to H1.
       The mirror case with the posted list full fails alike.
     - serious
     - One sticky overflow state. While it is set every miss of either stream
       is returned and nothing is inserted. Matches go on. The clear acts only
       when nothing is in flight.
     - ``overflow`` run (both cases, checked against the reference model);
       message model
   * - DR-2
     - 31 eager headers with no receive posted own 31 slots, and header 32
       waits for the last slot, so every later header waits for software.
     - serious
     - A header waits only while all 32 slots are owned. Unexpected entries
       keep at most 31. A further eager miss is returned.
     - ``overflow`` run; deadlock freedom in the message model
   * - DR-3
     - A payload's last beat waits on bank 7 behind the read stream while the
       next payload's first beat also maps to bank 7, and a single holding
       register loses a beat.
     - serious
     - Two-beat holding buffer, one access a bank a cycle,
       ``payload_in_ready`` high only while at most one beat waits.
     - ``payload`` run; unit test of the eager buffer at every stream
       offset; assertion in the eager buffer that no bank takes two accesses
       in a cycle
   * - DR-4
     - A free entry chosen in stage 1 ignores the insert or claim in stage 2:
       two back-to-back misses take one entry, or a miss after the last
       claim is returned ``full``.
     - serious
     - The free entry is chosen in stage 2 from the registered valid bits.
       The descriptor is written in stage 3.
     - ``match`` run; stage-2 model
   * - DR-5
     - Registered ready inputs halve the result and payload-out ports.
     - serious
     - ``result_ready`` and ``payload_out_ready`` drive the output
       registers' load enables, with a prefetch register behind each.
     - ``workload`` figures ``payload_out_gbps`` and
       ``searches_per_cycle``; ``burst`` and ``random`` runs
   * - DR-6
     - Two results a cycle (each header and post hits an older entry) exceed
       the one result port.
     - serious
     - The search rate is stated for traffic of at most one result a cycle
       on average. A 12-entry result queue takes two a cycle and commands
       reserve their result place before stage 1.
     - ``workload``; ``burst`` run
   * - DR-7
     - A ``payload_in_last`` that disagrees with the header's length writes
       into another slot or leaves payload-out waiting.
     - serious
     - The header's length sets the beat count. Extra beats are dropped and
       missing ones count as written. A sticky bit and a counter record it.
     - ``payload`` run (long, short and zero-length payloads)
   * - DR-8
     - BIST started during traffic hangs or drops held entries.
     - serious
     - The start is honoured only when the unit is idle, and otherwise sets
       ``refused``.
     - ``bist`` run
   * - DR-9
     - At ``ENTRIES`` = 40 six 64x64 macros stacked are 168 um tall, against
       a core about 131 um tall.
     - serious
     - At 40 they stand in two columns of three and the outline is derived
       again.
     - runs r04 and r05, which placed and routed 39 entries in two
       columns; the floorplan check holds both arrangements (``ENTRIES`` is
       32 now, run r03)
   * - DR-10
     - The flop estimate left out the result queue.
     - minor
     - The flops are counted at synthesis: 12,387 at 32 entries, so
       chains of 774, well above the 9,000 estimated.
     - runs r01 and r04
   * - DR-11
     - The BIST cycle budget left out the drain.
     - minor
     - The count starts at the start write, which is honoured only when idle.
     - ``bist`` figure ``bist_cycles``

Second review
-------------

A second reading of the plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A result did not say which header or post made it, so the message
       engine could not tie a rendezvous header to the receive it claimed.
     - serious
     - Every result carries the 8-bit sequence counts of its command and of
       the command that inserted the claimed entry.
     - every bench run checks both counts on every result
   * - SR-2
     - With overflow set, a header and a post of one cycle paired although an
       older returned header should have had the post.
     - serious
     - The pair check is off while overflow is set, and both commands are
       returned, header first.
     - ``overflow`` run; both models, whose fault switch shows the case
   * - SR-3
     - Seven double hits with ``result_ready`` low give 14 results for 12
       places.
     - serious
     - A result place is reserved when a command enters stage 1.
     - ``burst`` run
   * - SR-4
     - An overflow clear while a returned header is still in the queue lets a
       later post be claimed ahead of it.
     - serious
     - The clear is refused while any command or result is in flight, and
       the interface document gives the software sequence.
     - ``overflow`` run; message model, whose fault switch shows the case
   * - SR-5
     - A BIST start checked in the cycle a header is accepted, or while
       payload-out beats wait in the output registers, loses them.
     - serious
     - The start lowers every ready, waits two cycles, and checks idle with
       the port, skid, prefetch and output registers included.
     - ``bist`` run
   * - SR-6
     - An eager header over 512 bytes owned no payload, so its beats went to
       the next eager header and every later payload shifted.
     - serious
     - Such a header owns one payload without a slot, which is taken and
       dropped.
     - ``payload`` run (a 600-byte header followed by a 64-byte one)

Review of the holding-buffer bypass
-----------------------------------

The change that lets payload-out take a beat still waiting in the holding
buffer, and count a beat once it leaves the port register, was reviewed from
the requirements, the specification and the change. The reviewer worked the
cases through the RTL and the bench. One fault was shown in the logic, older
than the change, and two in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BR-1
     - A one-beat eager header whose payload runs to 12 beats, eight cycles
       apart. Its slot is read and freed after the first beat, a new header
       takes it 30 cycles later, and the full record still reports 16 beats
       of that slot, so the new stream reads its beats before they arrive.
     - serious
     - A full record reports no progress; the slot's written flag covers it.
     - ``payload`` run (the case, which fails on the earlier RTL)
   * - BR-2
     - The verification document still listed the chase loss and the
       ``written_now`` survivor after the change had removed both.
     - minor
     - The document was rewritten with the runs made after the change.
     - verification document
   * - BR-3
     - The chase goal of the specification's limits had no figure, because
       no run printed it.
     - moderate
     - The ``chase`` run prints it, and fails on a lost cycle inside a
       stretch.
     - ``chase`` run

Cases worked and found correct: the held beat is still in place two cycles
after the bypass is decided, since a place that matches a read is kept in the
next cycle; a place freed and refilled in the cycle after a bypass; both
holding places on one bank; a read of beat *i* beside a held beat *i* + 8 of
the same slot; both places matching one read, which needs more consecutive
reads of one bank than a stream can give; a slot freed while its last beat is
still held; the stuck beat in the port register; an early
``payload_in_last``; dropped payloads; a BIST start with a held beat; reset
0 to 2 cycles after a bypass. The bench reaches the bypass mainly in the
``payload`` run's bank-meeting sweep, and three hand-made mutants of it were
caught by that run alone.

Review of the 1 GHz grade
-------------------------

The payload-out output buffer, the chain order after the tree, the move of
hold repair out of global routing and the 1 GHz configuration were reviewed
from the requirements, the specification and the changes, by working cases
through the RTL in simulation, through the flow scripts on small test
netlists and through the build folders. No fault was shown in the output
buffer. Eight were shown in the flow, its checks and its records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The committed flow at ``7015f60`` builds a chain order other than that
       of the release views then committed, so ``make signoff`` from a clean
       checkout would fail the views' rebuilt check at both grades.
     - serious
     - The layout, views and both sign-off runs were made again from one
       commit.
     - run r19 (``make signoff`` from a clean checkout)
   * - GR-2
     - A link through ``CKINVDCx20`` and three ``INVx`` cells read as a
       broken chain, since the scan check followed ``INV`` names only.
     - moderate
     - The check and the reordering follow ``CKINV`` and ``CKBUF`` cells;
       run r16 was corrected.
     - ``check_scan.py --self-test`` (a ``CKINVDC`` pair in a link)
   * - GR-3
     - A four-flop chain with a ``CKINVDC`` pair in its second link: the
       reordering kept two flops and wrote a chain of length 2 without an
       error.
     - minor
     - The reordering stops unless each chain reaches its own scan output
       and the chains hold every scan flop.
     - every run of the clock-tree stage
   * - GR-4
     - The reordering connected the first flop to the ``scan_in`` port's own
       net, and the sweep removed the 16 port buffers.
     - minor
     - The first link starts at the first flop's old scan-input net.
     - sign-off electrical check (a buffer at each switching port)
   * - GR-5
     - With a short left after detailed routing there is no routed
       extraction, and the ECO stage went on without repairing hold, which
       routing no longer repairs.
     - minor
     - The ECO stage stops without routed parasitics.
     - ``flow/eco.tcl``
   * - GR-6
     - The 1 GHz limits and design file are copies, and nothing held them to
       the locked limits and ``design.json``.
     - minor
     - ``scripts/check_grades.py`` compares them line by line, in CI.
     - ``make check-grades`` (five damaged copies caught)
   * - GR-7
     - The 1 GHz power and IR analysis takes the macros' full-load power as
       the specification gives it for 850 MHz, while the cells switch at
       1 GHz; the macros' switching power would be up to 18% higher.
     - minor
     - None: the 1 GHz limits equal the specification's except the period.
       Listed among the release's known limitations.
     - release document
   * - GR-8
     - The interface document gave the 850 MHz clock only.
     - minor
     - Both grades are given, with their throughput.
     - interface document

Cases worked and found correct: the old and new payload-out modules side by
side in simulation over nine seeds of 2 to 3 million cycles, with random
resets, compared in every cycle (the harness failed on two damaged copies);
the buffer never overflows, since the beats in flight always equal its count
plus the two read stages; pointer wrap; push into an empty buffer shows valid
one cycle after the return, as the old output register did; valid, data and
last stay stable while ready is low; last is low while valid is low, also in
four-state logic; reset; a BIST start with beats held is refused as before;
slot release and the chase are unchanged; the fast-corner arrivals that the
reordering reads; no flop dropped, no fork, the last flop kept, no buffer left
driving nothing; the 1 GHz constraints differ from the 850 MHz ones only in
the period; the bench and the power activity of the 1 GHz configuration run
at 1.000 ns.

Review of release 1.2
---------------------

The register change, the interface text for ``STATUS.drained`` and
``STATUS.idle``, the metal-only patch, its stage, the make targets and the
documents were reviewed from the requirements, the interface document and
the changes, by proving the patched register inputs against the RTL, by
simulating the RTL against the interface text, and by reading the scripts and
build folders. The patch logic was found correct: the new D functions of
``u_regs.rdata_q[0]``, ``[1]``, ``[4]`` and ``[5]``, cut at the registers
from the patched netlist, were proved equal to the RTL's gated read data, and
every net that the patch file names means what its comments say.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The bench still expected version 0x01 and ``STATUS[31:4]`` at 0, so it
       failed on the new RTL, and no test drove ``drained`` or ``idle``.
     - serious
     - The bench and model check both bits on every read and the version
       (run r20).
     - bench, ``make bench-faults`` (11 damaged reads caught)
   * - ER-2
     - Documents named runs of the patched layout that had not been made.
     - serious
     - Figures are given only from recorded runs (r20 to r24).
     - run records
   * - ER-3
     - The change was not kept as a patch on the frozen design's sources
       with its own configuration, as the requirements ask of an ECO.
     - serious
     - The frozen design's sources stay as they are in its release commit,
       from which ``make release-1.1-layout`` rebuilds its database.
       ``eco/release-1.2.diff`` holds the change to release 1.1's RTL and
       bench, and ``make eco-sources`` applies it to a copy of the release
       commit's sources and compares; the configurations carry the
       ``[frozen]`` table and the change's own goals (no cell added,
       removed, resized or moved). The RTL in ``rtl/`` is release 1.2's,
       because the flow from the RTL runs in CI on it.
     - ``make eco-sources`` (fails on a damaged diff), sign-off goals
   * - ER-4
     - The interface said that a start lowers the readies after edge
       *E* + 1; the registered readies fall after *E* + 2, and a header
       presented at *E* + 2 was accepted and refused the start. ``idle`` read
       as 0 was said to mean a refusal.
     - minor
     - The text gives *E* + 2, commands and beats at *E* + 1 or *E* + 2, and
       what each bit read as 0 means; sticky bits are kept after a test.
     - interface document, bench ``bist`` run (starts 2 to 5 edges before
       the last result)
   * - ER-5
     - The patch stage let a spare in use keep a pin on its tie, let a
       register's SI or SE be moved, took any ``eco_*`` name as new, and
       took the last of two lines for one pin.
     - minor
     - The stage stops on each of these.
     - ``make patch-self-test`` (7 damaged patches)
   * - ER-6
     - The equivalence self-test ends ``INCONCLUSIVE``, not ``NOT
       EQUIVALENT``, and ``make release`` did not need the patch's proof.
     - minor
     - The self-test requires the one differing register in the tool's
       diagnosis; ``make release`` runs ``equivalence-patch``.
     - ``make equivalence-patch-self-test``
   * - ER-7
     - ``make patch`` reads the start's ``final.odb``, but only its DEF is
       checked against the signed-off sha256; the stage hashes leave out
       the tool versions and the recipes.
     - note
     - None; the frozen check compares the patched DEF with the checked
       start DEF at every sign-off.
     - sign-off frozen check

Cases worked and found correct: ``drained`` and ``idle`` read 0x30 after
reset, during a test and after it; the ID reads 0x544D2702; the clear takes
``command_idle`` after the edge that first samples its request, the same edge
as a read; the start takes ``unit_idle`` after *E* + 3; ``command_idle`` and
``unit_idle`` are the same cones in releases 1.1 and 1.2; two drivers, an
unknown instance, pin or net, a spare not free, moved or resized cells and
router violations stop the patch stage; ``make signoff`` rebuilds release
1.1, patches, writes the views, synthesizes the RTL and signs off both grades;
CI still takes the RTL through placement, equivalence and the early sign-off.

Review of release 1.3
---------------------

The clock gates, the clock tree plan and the scan chains built from clock
leaves were reviewed from the requirements, the specification and the flow
scripts, by reading the clock tree and scan stages and the build folders of
runs r25 to r27. One further finding came from the project's equivalence
step on a later layout (RR-1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The walk that finds the input port registers took in 12 key and mask
       bits of the list entries (``key_q`` and ``mask_q``, behind the key
       stores' clock gates), which synthesis feeds from the input ports
       through combinational cells, and the tree stage moved them onto the
       port registers' branches of the free clock: they would load in every
       cycle.
     - serious
     - The walk leaves out every register whose clock comes from a clock
       gate; 947 port registers remain.
     - ``make equivalence-final`` (failed on the layout of ``25809de``,
       ``clock differs``), sign-off ``equiv`` and ``rtl`` checks
   * - RR-2
     - A chain's first flop, behind ``scan_in``, counts as a register on a
       port path. Built from whole leaves, a chain may start on a late leaf,
       beyond the 50 ps that such a register may stand from the mean.
     - serious
     - None in the tree; the chains start where the leaf walk starts.
     - sign-off ``clocks`` check at both grades, every corner
   * - RR-3
     - Gates with 9 or 10 registers may be left without a tree, and an
       ICGx1 driving them directly can near the 60 ps clock slew limit at
       TT.
     - minor
     - None; the leaf sizing step keeps the slew at SS within 60 ps.
     - sign-off ``clocks`` check (clock pin slew at TT)
   * - RR-4
     - Ordering a chain's leaves by clock arrival alone leaves links between
       leaves of different branches, which take hold buffers.
     - minor
     - Each link is priced by its predicted hold slack, with the common
       clock path given back, so links go to a sibling leaf first.
     - ``make hold-buffers`` (scan links within the bar of 440)
   * - RR-5
     - Clocking the port registers well ahead of the mean moves their hold
       need onto the paths from them into the next registers.
     - note
     - None; seen in run r28, trial g. The limit is listed as open.
     - run r28
   * - RR-6
     - The specification did not say how the chains are built after the
       tree, nor how the port registers are clocked.
     - note
     - The specification describes both (Clock, reset and modes; Clock
       tree).
     - specification

Review of release 1.3 as landed
-------------------------------

A clean checkout of release 1.3's last record commit, with an empty build,
ran ``make signoff SIGNOFF_FLAGS=--release`` and passed; the README, the
release notes, this table, runs r17, r24, r29 and r30, the Makefile and the
layout picture were read beside it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - With no floorplan DEF the utilization check skipped the stage and
       passed without judging, and any failure of its step (a crash, a DEF
       that can't be read) met the pending row for the utilization miss.
     - serious
     - A missing floorplan DEF fails; the report exits with its own status
       on the starting-utilization miss, and only that miss, with every
       stage read, meets the pending row.
     - ``make listed-miss-self-test`` (miss without and with the row, a
       missing and an unread DEF with the row), in CI for both products
   * - RV-2
     - Functional hold buffers rose from 417 to 1,324, and no record named
       the cause.
     - minor
     - The hold-buffer check groups them by launch and capture: most sit
       between port registers and the gated registers that they feed.
       The derivative's clock tree plan takes that in (specification, The
       32-entry derivative).
     - run r32; ``make hold-buffers`` on tmu32 (bar of 417)

Review of the 32-entry derivative
---------------------------------

The derivative's plan (specification, The 32-entry derivative) was reviewed
from the requirements, the specification and tmu32's limits alone, by
working its outline, pins, floorplan, clock tree and budgets through with
the macro and site sizes. Macro area and spacing, the pin spans, latency,
BIST length, descriptor width and the grid were worked and found correct.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1
     - The limits give the scan ports 3 ns budgets in every mode, so in
       func and bist a chain's last flop misses setup to ``scan_out`` by
       about 1.9 ns at 850 MHz.
     - note
     - None needed: the functional and BIST constraints leave setup from
       ``scan_in`` and to ``scan_out`` untimed, with the reason written in
       them (scan shifts only under ``scan_en``, which those modes hold
       low), and keep hold.
     - sign-off ``slack``, ``sdc`` and ``exceptions`` checks on tmu32
   * - DV-2
     - Closed with the 850 MHz constraints and a 15 ps setup margin, a
       macro path could end above 15 ps and below the 40 ps target, which
       release 1.3 met through the 176 ps that its 1 GHz closure left.
     - serious
     - The plan says so; the macro-path check judges the final layout.
       Trial b of run r35 left every path at +162.8 ps or more at SS.
     - ``make DESIGN=tmu32 check-macro-slack``, run r36
   * - DV-3
     - The plan had the descriptor read data leave at the macros' south
       ends; all pins are on the west edge, and the result path had no
       stated place.
     - minor
     - The text gives the pins and the read path down the column's west
       face to the result logic, which the placer puts at the column's foot.
     - specification; ``make DESIGN=tmu32 check-macro-slack``
   * - DV-4
     - The outline paragraph gave 5,610 sites by 510 rows without saying
       that this is the die; a core of that size would give 49.0%.
     - minor
     - The text gives the die and the core (5,510 sites by 490 rows).
     - ``make DESIGN=tmu32 utilization`` (51.93%)
   * - DV-5
     - The budget table gave release 1.0's flops, chains, gates and spare
       cells only.
     - minor
     - The table gives tmu32's as well.
     - specification, Budgets
   * - DV-6
     - The clock tree plan did not say which offset of the port registers
       it kept, nor the counts.
     - minor
     - The plan gives both counts and the choice.
     - run r35

Review of release 1.4 as landed
-------------------------------

The README, the pending list, tmu32's sign-off configuration, runs r33 to
r37, the rows above and the derivative's layout picture were read. No run
was made for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-3
     - The testbench cannot judge the planned size. Its tag-mask phase
       leaves room for two entries of each list before each tag bit, but
       the post half of a bit takes three from the unexpected list, so at
       32 entries the sixteenth bit finds that list full and the ``match``
       run stops with its scenario not reached (run r33).
     - serious
     - The phase drains the lists before a bit unless two posted and three
       unexpected entries are free. Every other phase was run at 24, 32,
       39 and 40 entries: fills, slot plans and slot-limit cases that
       assumed 31 unexpected messages now follow the slots that the list
       can keep, and a time bound follows the drawn payload lengths.
     - run r39 (``make bench-sizes``, every run at four sizes); run r40
       (bench, coverage and mutants at 32 and 39 entries)
   * - RV-4
     - The two ``tool:`` rows of tmu32's ``rtl`` check rested on a reading
       of the netlist and the project's own proof, and did not say what the
       check gets wrong, while release 1.3's netlist of the same RTL passes.
     - minor
     - The check's outputs, its reads of the RTL and both final netlists
       were traced: the five points are what pairing element 3 of the
       unpacked array ``buffer_last`` with the netlist's ``buffer_last[0]``
       (and 2 with 1) gives, and RTL and netlist agree element by element.
       Netlist and flow are unchanged; the rows say what the check
       misjudges.
     - runs r38 and r40; ``make DESIGN=tmu32 equivalence-final``

Review of release 1.5 as landed
-------------------------------

The README, the pending list, runs r38 to r40, the bench change of commit
``16c7295`` and the Makefile's sign-off and equivalence targets were read.
No run was made for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-5
     - The ``tool:`` rows of tmu32's ``rtl`` check explain its five points
       by a pairing of ``buffer_last`` by name, but the same names and
       drawing pass on release 1.3's layout, which the account leaves open.
       The one difference that run r40 shows is that tmu32 leaves ten points
       of ``u_result_queue.store_q[*][136]`` undecided.
     - minor
     - Run r40's outputs were read again for both products. On tmu32 alone
       the index's top bit is constant, its ten clock-gated flops are tied
       low and undecided, and every point reaches the ABC stage at a
       conflict limit of 100, where ABC proves each; on release 1.3 one
       point of 15,957 does, at 3,000, and none is undecided. The
       differences come from the proof before ABC or the random runs that
       undecided points start; the check logs neither. Both rows and r38's
       record now say so. No flow, netlist or RTL change.
     - runs r38, r40 and r44 (r38's record; r44 gives the same five
       points); ``make DESIGN=tmu32 equivalence-final`` stands in
   * - RV-6
     - The full-size product's latest release misses the specification's
       starting utilization (50.69% against 52%), and its clock tree (375.1
       ps mean insertion, 112.4 ps skew at SS, 1,324 functional hold
       buffers, run r30) is release 1.3's, not the plan that brought tmu32
       to 285.1 ps, 54.4 ps and 235.
     - serious
     - ``tmu39``: release 1.3's netlist on an outline sized for 52.08%, with
       tmu32's tree plan (309.1 ps, 71.8 ps) and a hold repair of only the
       missed ends (13 functional hold buffers, 536 in all). Released as
       1.6; release 1.3 stays the drop-in.
     - runs r41 to r44; ``make DESIGN=tmu39 utilization hold-buffers
       check-clock``

   * - RV-7
     - The shift constraints hold ``scan_en`` at 1, so the path from the pin
       to 14,057 scan and test enables, which every pattern switches between
       the last shift edge and the capture edge, is timed in no mode, and
       the timing models have no ``scan_en`` arc. Timed as data, release
       1.3's layout misses hold at FF by 2.1 ps on two scan enables.
     - serious
     - ``scan_en`` is data in shift mode in the sign-off and delivered
       constraints, and the models carry its arcs. Release 1.3.1 is an ECO
       of release 1.3 with one delay buffer; releases 1.6.1 and 1.5.1 keep
       their layouts. The layout stages still hold the pin (run r45).
     - runs r45 and r46; ``make scan-enable-paths`` and its self-test
   * - RV-8
     - The documented way out of overflow, begun at the first return, sends
       only the returned commands again when both lists are full, so the
       commands that would drain the lists never reach the unit (368 rounds
       in 10,000 cycles at 39 entries). Sending only new commands in
       overflow instead breaks MPI order after a clear.
     - serious
     - The interface gives one order a stream, in overflow too: commands
       returned before the last clear, then new ones. When the clear is
       written is settled by RV-9. No RTL change.
     - ``make model`` (``FAULT_STOP_AT_FIRST_RETURN``,
       ``FAULT_NEW_AHEAD_OF_RETURNS``); the ``overflow`` run's two cases
       and their plusargs
   * - RV-9
     - The clear that RV-8's order waited for, once software has nothing
       left to send, never comes under sustained traffic. With the posted
       list full and a header and a post reaching software every cycle,
       both lists empty, every later command is returned, the unit takes
       one group every second cycle and software never runs out of
       commands, so nothing is matched.
     - serious
     - At the first return since the last clear, software notes the
       commands that it holds, sends only those, holds back later arrivals
       and then clears. No RTL change.
     - ``make model`` (``FAULT_CLEAR_WHEN_NOTHING_LEFT``); the ``overflow``
       run's sustained-arrival case and ``+clear_when_nothing_left``
       (run r47)
