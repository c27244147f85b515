# Hunedoara-TMU

Hunedoara-TMU is the MPI tag-matching unit of an HPC NIC, one unit for each
of the NIC's two 200 Gb/s ports. It keeps the posted-receive list and the
unexpected-message list in MPI's non-overtaking order, searches one header
and one post every cycle, holds the descriptors of both lists in six
two-port SRAM macros and buffers eager payloads of up to 512 bytes in eight
64x256 single-port macros, moving 256 bits in and 256 bits out every cycle.
It is one flat ASAP7 block, top module `tmu`, with memory BIST and 16 scan
chains, in three products of the one RTL:

- release 1.6.1 (`tmu39`), 39 entries a list with 64x64 descriptor macros,
  on an outline sized for the specification's 52% starting utilization, in
  two speed grades at the slow corner (SS, 0.63 V, 100 C) from one layout:
  850 MHz, and 1 GHz with the same port budgets in picoseconds. Take it for
  a new floorplan;
- release 1.3.1 (`tmu`), the same netlist on release 1.0's outline at both
  grades, the drop-in for a floorplan that holds release 1.2;
- release 1.5.1 (`tmu32`), the 32-entry derivative with 32x46 descriptor
  macros on an outline of its own, at 850 MHz.

Releases 1.6.1 and 1.5.1 are the layouts of releases 1.6 and 1.5,
unchanged, and release 1.3.1 is release 1.3's layout with one delay buffer
on `scan_en` put in by an ECO. All three come with shift constraints that
time `scan_en` as data and timing models that carry its arcs (run r46).

![Routed layout](doc/layout_tmu39.png)

The picture shows the routed block of release 1.6 (run r42, the layout that
runs r43, r44 and r46 sign off): the payload macros in two rows in the
north-east with a routing corridor between them, the two descriptor columns
west of them, the match engine in the west, and the message-engine buses
along the south edge. Release 1.3's layout is in `doc/layout.png` (run
r30), and release 1.4's, which release 1.5 keeps, in `doc/layout_tmu32.png`
(run r36).

**Releases 1.6.1, 1.3.1 and 1.5.1 time `scan_en` in shift mode.** The shift
constraints of the earlier releases held `scan_en` high, so the path from
the pin to the scan enables of the flops and the test enables of the clock
gates (14,057 ends at 39 entries, 12,541 at 32), which every scan pattern
uses between the last shift edge and the capture edge, was timed in no mode.
Sign-off now times it as data against its 3 ns budget, for setup and hold at
every corner. The layouts of releases 1.6 and 1.5 meet it (worst hold +34.7
and +56.6 ps at FF on the sign-off parasitics), so releases 1.6.1 and 1.5.1
keep them and change only the shift constraints, the timing models and the
model check. Release 1.3's layout missed hold at FF on two scan enables
behind the port buffer (-2.1 ps). Release 1.3.1 is an ECO on its routed
database (`flow/scan_enable_eco.tcl`) that puts one delay buffer ahead of
them and moves no cell, signed off by `signoff/tmu_scan_eco.toml` and
`signoff/tmu_scan_eco_1ghz.toml` with release 1.3's layout as the frozen
start (worst hold from `scan_en` then +14.4 ps at FF). Run r46, with
`--record` on the trees of commits `fd02769` (1.6.1, 1.5.1) and `05ed579`
(1.3.1), gives SIGNOFF PASS for releases 1.6.1 and 1.3.1 at both grades (29
and 30 checks passed) and SIGNOFF OPEN for release 1.5.1 on its two listed
`rtl` rows (28 passed), with the project's checks passing but for their
listed rows. The release run from a clean checkout of commit `3e0d82e`
(run r47), with the bench of the three overflow cases, rebuilds the same
final DEFs and gives SIGNOFF PASS with `--release` for releases 1.6.1 and
1.3.1 at both grades (30 and 31 passed), the same figures, and SIGNOFF FAIL
for release 1.5.1 on the same two `rtl` rows alone, which `--release` does
not let stay open. The layout stages still hold `scan_en` in the shift scene that
they repair, so that they rebuild these layouts (end of Status).

**Software leaves overflow within a bounded time under sustained
traffic.** The interface's sequence for leaving overflow had software clear
once it had nothing left to send, which never happens while commands reach
it faster than the unit takes them in overflow, one a cycle. At the first
return since the last clear or reset, software now notes the commands that
it holds, sends only those, holds back later arrivals and then clears
(interface document, Full lists and overflow). The unit is unchanged, so the
sequence holds for every release. The message model checks it with
commands arriving at any point and catches the earlier sequence
(`FAULT_CLEAR_WHEN_NOTHING_LEFT`). The `overflow` run's sustained-arrival
case clears 69 edges after the first return and matches all 3,000 messages
in MPI order, and fails with `+clear_when_nothing_left` (run r47, RV-9).

**Release 1.6 is signed off at both grades, with one project bar open.**
It is release 1.3's netlist (`make release-1.3-netlist`) on an outline of
314.226 by 142.830 um, fixed before the first placement for a starting
utilization of 52.08%, with tmu32's clock tree plan and a hold repair that
mends only the ends that miss its margin (runs r41 and r42). The sign-off
run with `--record` (run r43) and the release run from a clean checkout
(run r44) give SIGNOFF PASS at 850 MHz and at 1 GHz. The project's checks
pass but for 503 hold buffers behind the input ports, against the bar of
130, listed in `signoff/pending`. The views are in `release/1.6/`.

**Release 1.3 is signed off at both grades, with two project targets
open.** It is a new layout of release 1.2's function at the same ports, pin
shapes, south pin order and outline, with the chip grid's M8, V8 and M9
unchanged: a power and area recovery that drops in where release 1.2 sits.
Its RTL (freeze `765ddee`) gates the clocks of the data registers that load
in few cycles, 192 clock gates in all, and its clock tree follows the plan
in the specification (Clock tree). The final netlist is proved against
release 1.2's RTL by the sign-off command's `rtl` check. The layout is built
by `make finish` at commit `aee2032`, and rebuilt with the same final DEF
by later commits; its views are in `release/1.3/`. Its starting utilization
on release 1.0's outline is 50.69%; release 1.6 meets the 52% on its own
outline.

**Release 1.5 is not signed off, on one check that is listed as a fault of
the sign-off command.** tmu32 passes every check but the `rtl` check, which
reports the payload-out buffer's `last` flags and `payload_out_last` as
differing from the RTL. RTL and netlist agree element by element, and the
project's register-by-register proof (`make DESIGN=tmu32
equivalence-final`) stands in (runs r38, r40, r44, r46). The RTL, flow and layout are
release 1.4's (final DEF sha256 beginning `33fea2d3e4f0`); the views in
`release/1.5/` equal those in `release/1.4/`.

Release 1.2 (run r24) stays in `release/1.2/`, and releases 1.1 and 1.0 in
`release/1.1/` and `release/1.0/`, as delivered; `make release-1.2-layout`
and `make release-1.1-layout` rebuild their layouts and check them against
the signed-off DEFs.

## Targets

Release 1.6's figures come from run r43, the sign-off runs with `--record`
at both grades on the layout of commit `dba9e1e` (final DEF sha256
beginning `3d42e8e63ee2`), whose figures commit `5d090f9` records, and the
project's checks on the same layout at that commit; the release run r44
repeats them from a clean checkout of commit `2e149c0` with the same final
DEFs for all three products, recorded by commit `fa8e488`. Run r46 signs off
the same layout again as release 1.6.1, with `scan_en` timed in shift mode,
and gives the same figures but the count of timed ends, which the shift
mode's new paths raise from 92,531 to 106,588 (`runs/signoff.csv`). The
release run r47, from a clean checkout of commit `3e0d82e` with the bench
of the three overflow cases, gives the same figures for all three products.

| Target | Specification or bar | Release 1.6, 850 MHz | Release 1.6, 1 GHz | Release 1.3 (r30), 850 MHz and 1 GHz | Source |
| --- | --- | --- | --- | --- | --- |
| Clock | 850 MHz, and 1 GHz for the faster grade, at SS, every mode | setup +233.5 ps, hold +2.3 ps | setup +57.5 ps, hold +2.3 ps | setup +223.3 and +47.3 ps, hold +10.7 ps | sign-off, r43 |
| Starting utilization | 52% | 52.08% at the floorplan | same layout | 50.69%: open | project checks, r43 |
| Outline | 2.2 times as wide as tall, long side south, fixed before placement | 314.226 x 142.830 um (2.2000), die area goal within 1% met | same | 318.384 x 144.720 um | sign-off goals, r43 |
| Logic power, `power_mw - macro_power_mw` | at most release 1.3's 24.32 mW at 850 MHz and 28.60 mW at 1 GHz | 23.97 mW | 28.19 mW | 24.32 and 28.60 mW | sign-off goal, r43 |
| Cell area | at most release 1.3's 9,207.7 um2 | 9,043.3 um2 | same layout | 9,207.7 um2 | sign-off goal, r43 |
| Mean insertion delay at SS | an aim of 320 ps, reported and not judged | 309.1 ps (skew 71.8 ps; TT 224.8 and 52.4 ps; FF 177.4 and 45.4 ps) | same layout | 375.1 ps (112.4 ps), over the aim | project clock check, r43 |
| Hold buffers (`make DESIGN=tmu39 hold-buffers`) | at most 417 functional, 130 behind input ports, 440 on scan links, 1,000 in all | 13, 503, 20 and 536: ports **open** | same layout | 1,324, 905, 71 and 2,300 | project checks, r43 |
| Cells | about 48,000 | 42,967 after synthesis at 39 entries, release 1.3's netlist bit for bit | same | 42,967 | sign-off size, r43 |
| SLVT share | at most 32% of cells | 0.91% | same layout | 1.96% | project checks, r43 |
| Static IR drop | at most 3% a rail | 0.91% VDD, 0.90% VSS | 1.07% VDD, 1.06% VSS | 1.17% and 1.38% (VDD) | sign-off, r43 |
| Setup slack on macro paths | 40 ps, collars in | +317.1 ps | +141.1 ps | +307.3 and +131.3 ps | project checks, r43 |
| Port registers from the mean arrival | within 5% of the period (50 ps at 1 GHz) | 34.8 ps | 34.8 ps | 38.9 ps | sign-off `clocks`, r43 |
| Header or post to result | at most 6 cycles | 6 and 6 | 6 and 6 | 6 and 6 | bench `latency`, r43 |
| Payload throughput, and out while chasing | 217 Gb/s each way | 217.69 in, 217.69 out, 217.69 chasing | 256.0 each | the same | bench `workload`, `chase`, r43 |
| Searches | a header and a post a cycle | 2.0 a cycle | 2.0 a cycle | the same | bench `workload`, r43 |
| BIST over all 14 macros | at most 10,000 cycles, at speed | 644 | 644 | 644 | bench `bist`, r43 |
| Scan chains | 16, within 5% | 16 of 864 to 866 flops (0.46%) | same layout | 863 to 866 | project checks, r43 |
| South pin order | unchanged since RTL freeze | as in `constraints/pin_order.txt`, pin order view equal to release 1.3's | same | same | project checks, r43 |
| Function | release 1.3's | final netlist equal to the RTL (`equiv`, `rtl`, `make DESIGN=tmu39 equivalence-final`) | same layout | equal | sign-off, project checks, r43 |
| Bench, coverage, mutants | every run passes; 90% coverage; 26 of 30 and 14 of 20 mutants | 12 of 12 runs on the RTL, 24 of 24 on the netlists; 733 of 733 lines, 278 of 278 branches; 30 of 30 and 20 of 20 mutants | 12 of 12 runs, 24 of 24 | the same | sign-off, r43 |

Release 1.3's figures come from run r30: the sign-off runs of both grades on
the layout of commit `aee2032`, whose figures commit `e2b480e` records, and
the project's checks on the same layout. The release run r31 repeats them
from a clean checkout, run r37 again at commit `5a4b3da`, after the
derivative's changes to the RTL and the flow, and run r40 at commit
`9f696a3` with the changed bench, each with the same final DEF.
Release 1.2's come from its release run r24. Release 1.3.1, release 1.3's
layout with one delay buffer on `scan_en` (run r46), has setup +223.3 and +47.3 ps, hold +10.7 ps, logic power 24.32 and 28.60 mW and a cell area of 9,207.8 um2 at sign-off, release 1.3's figures but for the buffer's 0.1 um2.

| Target | Specification or bar | Release 1.3, 850 MHz | Release 1.3, 1 GHz | Release 1.2 (r24), 850 MHz and 1 GHz | Source |
| --- | --- | --- | --- | --- | --- |
| Clock | 850 MHz, and 1 GHz for the faster grade, at SS, every mode | setup +223.3 ps, hold +10.7 ps | setup +47.3 ps, hold +10.7 ps | setup +224.6 and +48.6 ps, hold +12.1 ps | sign-off, r30 |
| Logic power, `power_mw - macro_power_mw` | at most 24.5 mW at 850 MHz and 28.9 mW at 1 GHz, 15% below release 1.2 | 24.32 mW | 28.60 mW | 28.87 and 33.95 mW | sign-off goal, r30 |
| Cell area | below release 1.2's 9,800.65 um2 | 9,207.7 um2 | same layout | 9,800.65 um2 | sign-off goal, r30 |
| Hold buffers (`make hold-buffers`) | at most 130 behind input ports, 440 on scan links, 1,000 in all | 905, 71 and 2,300: **open** | same layout | 1,300, 879 and 2,596 | project checks, r30 |
| Cells | about 48,000 | 42,967 after synthesis at 39 entries | same layout | 48,128 | sign-off size, r30 |
| Macros | 14 | 8 of 64x256, 6 of 64x64 | same | same | r30 |
| Drop-in | release 1.2's ports, pins, south pin order and outline (318.384 x 144.720 um); M8, V8 and M9 unchanged | equal (frozen check, 7 of 7) | equal | release 1.1's, metal-only | sign-off, r30 |
| Function | release 1.2's at every port | final netlist equal to release 1.2's RTL (`rtl` check) and to the RTL (`equiv`) | same layout | metal-only change | sign-off, r30 |
| Starting utilization | 52% | 50.69% at the floorplan: **open** | same layout | 51.96% | project checks, r30 |
| SLVT share | at most 32% of cells | 1.96% | same layout | 0.47% | project checks, r30 |
| Static IR drop | at most 3% a rail | 1.17% VDD, 1.15% VSS | 1.38% VDD, 1.34% VSS | 1.17% and 1.32% (VDD) | sign-off, r31 |
| Setup slack on macro paths | 40 ps, collars in | +307.3 ps | +131.3 ps | +267.4 and +91.4 ps | project checks, r30 |
| Port registers from the mean arrival | within 5% of the period (50 ps at 1 GHz) | 38.9 ps | 38.9 ps | 47.0 ps | sign-off `clocks`, r30 |
| Header or post to result | at most 6 cycles | 6 and 6 | 6 and 6 | 6 and 6 | bench `latency`, r30 |
| Payload throughput | one beat each way a cycle | 217.69 Gb/s in, 217.69 out | 256.0 in, 256.0 out | the same | bench `workload`, r30 |
| Payload out while chasing the write stream | one beat a cycle | 217.69 Gb/s | 256.0 Gb/s | the same | bench `chase`, r30 |
| Searches | a header and a post a cycle | 2.0 a cycle | 2.0 a cycle | the same | bench `workload`, r30 |
| BIST over all macros | at most 10,000 cycles, at speed | 644 | 644 | 644 | bench `bist`, r30 |
| Scan chains | 16, within 5% | 16 of 863 to 866 flops (0.35%) | same layout | 864 to 866 | project checks, r30 |
| Hold | met at every corner | +10.7 ps at FF | +10.7 ps at FF | +12.1 ps | sign-off, r30 |
| South pin order | unchanged since RTL freeze | as in `constraints/pin_order.txt` | same | same | project checks, r30; frozen check |

The derivative's figures come from run r36: the sign-off run with `--record`
on the layout of commit `bd73ad5` (final DEF sha256 beginning
`33fea2d3e4f0`), whose figures commit `73cfa7a` records, and the project's
checks on the same layout. The release runs r37 (release 1.4) and r40
(release 1.5, commit `9f696a3`) repeat them from clean checkouts, within the
record; the bench, coverage, mutant and gate-level figures at 32 entries
are run r40's. Run r46 signs off the same layout again as release 1.5.1,
with `scan_en` timed in shift mode, and gives the same figures but the
count of timed ends (83,225 to 95,766).

| Target | Specification or bar | tmu32 (releases 1.4 and 1.5), 850 MHz | Release 1.3, 850 MHz (r30) | Source |
| --- | --- | --- | --- | --- |
| Clock | 850 MHz at SS, every mode | setup +165.2 ps, hold +10.1 ps | setup +223.3 ps, hold +10.7 ps | sign-off, r36 |
| Entries, macros | 32 a list; six 32x46 and eight 64x256 | 32; six 32x46, eight 64x256 | 39; six 64x64, eight 64x256 | r36 |
| Cells | about 48,000 at 32 entries | 38,559 after synthesis | 42,967 at 39 | sign-off size, r36 |
| Outline | 2.2 times as wide as tall, fixed at RTL freeze, for 52% | 302.940 x 137.700 um (2.200), die area goal within 1% met | 318.384 x 144.720 um | sign-off goals, r36 |
| Starting utilization | 52% | 51.93% | 50.69%: open | project checks, r36 |
| Hold buffers (`make DESIGN=tmu32 hold-buffers`) | at most 417 functional, fewer than 2,300 in all | 235 functional, 1,520 in all (port 1,230, scan 55) | 1,324 and 2,300 | project checks, r36 |
| Mean insertion delay at SS | an aim of 320 ps, reported and not judged | 285.1 ps (skew 54.4 ps; TT 205.9 and 39.9 ps; FF 161.3 and 34.0 ps) | 375.1 ps (112.4 ps), over the aim | sign-off `clocks`, project clock check, r36 |
| Port registers from the mean arrival | within 5% of the period | 27.6 ps | 38.9 ps | sign-off `clocks`, r36 |
| SLVT share | at most 32% of cells | 0.35% | 1.96% | project checks, r36 |
| Static IR drop | at most 3% a rail | 1.50% VDD, 1.21% VSS | 1.17% VDD, 1.15% VSS | sign-off, r36 |
| Setup slack on macro paths | 40 ps, collars in | +257.6 ps | +307.3 ps | project checks, r36 |
| Power at full load, TT | none set | 109.3 mW, logic 23.09 mW, macros 38 mW at full load | 116.5 mW, logic 24.32 mW | sign-off, `make power-table`, r36 |
| Header or post to result | at most 6 cycles | 6 and 6 | 6 and 6 | bench `latency`, r36 |
| Payload throughput, and out while chasing | 217 Gb/s each way | 217.69 in, 217.69 out, 217.69 chasing | the same | bench `workload`, `chase`, r36 |
| Searches | a header and a post a cycle | 2.0 a cycle | 2.0 | bench `workload`, r36 |
| BIST over all 14 macros | at most 10,000 cycles | 644 | 644 | bench `bist`, r36 |
| Scan chains | 16, within 5% | 16 of 771 to 773 flops | 863 to 866 | project checks, r36 |
| South pin order | unchanged since RTL freeze | as in `constraints/pin_order.txt` | same | project checks, r36 |
| Function | release 1.3's at 32 entries | final netlist equal to the RTL (`equiv`; `make equivalence-final`); `rtl` check: **fails** on 4 registers and 1 output, listed as a fault of the check (r38) | equal | sign-off, project checks, r40 |
| Bench, coverage, mutants | every run passes; 90% coverage; 26 of 30 and 14 of 20 mutants | 12 of 12 runs on the RTL and 24 of 24 on the netlists; 735 of 735 lines, 278 of 278 branches; 30 of 30 and 20 of 20 mutants | pass | sign-off, r40 |
| Bench at the range's ends | every run passes at 24 to 40 entries | 15 of 15 bench items at 24, 32, 39 and 40 entries, with the three overflow cases | same bench | `make bench-size-N`, r47 |

The outline is release 1.0's, kept so that each release drops in where the
last one sits. The clock gates took the load-enable multiplexers out of the
gated registers, so synthesis gives 42,967 cells where release 1.2 had
48,128 (both at 39 entries, the function unchanged), and the starting
utilization falls to 50.69%, below the 52% band of the floorplan check. The
design is not padded to fill the core; the figure is listed in
`signoff/pending`.

Power at full load, at the typical corner with the activity of the bench's
workload run, is 116.5 mW at 850 MHz (release 1.2: 121.1 mW) and 136.8 mW at
1 GHz (run r30). The 1 GHz figure counts the macros' 850 MHz full-load power
scaled with the clock, 108.2 mW where release 1.2 counted 100.4 mW, so it errs
high; its logic power, 28.60 mW, is below release 1.2's 33.95 mW. By kind at
850 MHz (`make power-table`, run r30, against release 1.2's rebuilt layout):
flip-flops 13.02 to 9.21 mW, clock tree buffers 4.72 to 4.07 mW, gates 6.03
to 6.46 mW, hold buffers 0.56 to 0.65 mW, clock gates 0.03 to 0.08 mW.

## Status

RTL freeze for release 1.3: commit `765ddee`, at 39 entries. It changes the
RTL of release 1.2 (freeze `9f00acc`) only by the clock gates: each gate
takes over a register's load enable, whose hold path is dropped, opens in
scan shift through its test enable, and keeps its functional enable in BIST
(specification, Clock gating). Register names are kept, so the `rtl` check
pairs every register of the final netlist with release 1.2's. The south pin
order in `constraints/pin_order.txt` is unchanged since the first freeze at
`2f159fd`.

RTL freeze for release 1.4: commit `a78e1b1`. It takes the entries a list
from the `TMU_ENTRIES` define, 39 unless the design file sets it, and
changes nothing else; synthesis at 39 entries still gives release 1.3's
netlist bit for bit (`make release-1.3-netlist`, sha256 beginning
`748a4c936fb4`). tmu32's design file, `design_tmu32.json`, sets 32.

Release 1.6 has no RTL freeze of its own: its netlist is release 1.3's,
which synthesis at 39 entries gives bit for bit. Its outline was computed
from that netlist and fixed before the first placement (run r41).

Which target builds which layout: `make finish` builds release 1.3's layout
in `build/tmu/` and release 1.3.1's ECO of it in `build/tmu-scan-eco/`; `make DESIGN=tmu32 finish` builds release 1.4's in
`build/tmu32/`, and `make DESIGN=tmu39 finish` release 1.6's in
`build/tmu39/`; every other flow and check target takes `DESIGN` the same
way. `make release-1.2-layout` builds release 1.2's (release 1.1's layout
from its commit with the metal-only patch) in `build/release-1.2/tmu/`,
which both of release 1.3's sign-off configurations take as the frozen
start; release 1.3.1's configurations take release 1.3's layout. `make signoff` runs the three products (`make -j3 signoff` side by
side).

Closed: the clock gates and their specification, the proof against release
1.2's RTL, the new layout at release 1.0's outline with the same ports and
pins, the clock tree plan as built (port registers on branches of their
own, leaf buffers sized for their loads, gates beside their registers,
macros fed ahead of their registers, registers on port paths held to the
port bound; the port registers stand ahead of the mean on average, not each
of them, see below),
the scan chains built from whole clock leaves (71 hold buffers on scan
links, within the bar of 440), the power and area targets at both grades,
the views of release 1.3 with the LEF equal to release 1.2's, and the review
of the change (`doc/design_review.rst`, RR-1 to RR-6). Run r31, the release
run (`make signoff SIGNOFF_FLAGS=--release`) from a clean checkout at commit
`e2b480e`, gave SIGNOFF PASS at 850 MHz and at 1 GHz, with the frozen check
against release 1.2's final layout, every view equal to `release/1.3/`, and
every figure within the record of run r30; the project's checks then passed
but for the two listed below, and the target ended naming them.

Open for release 1.3, in `signoff/pending`:

- `hold_buffers`: 2,300 hold buffers, over the bar of 1,000, with 905 behind
  the input ports (bar 130) and 1,324 on functional paths; the scan links'
  71 are within their bar. A port register would have to be clocked about
  16 ps ahead of the mean arrival at FF to need none; with the 5% derates
  and 8 ps of hold uncertainty that puts it beyond the 50 ps bound at SS.
  Best figure of the attempts in runs r26 to r29 (scan chains from clock
  leaves; port branches, sized leaves and moved gates; hold margins, macro
  feeds, gate feeds and a port tree of their own; a strong upper tree and
  the port bound). The tree stands the input registers 12.5 ps ahead of the
  mean at SS and 8.1 ps at FF on average, from -39.4 to +25.6 ps at SS, so
  the plan's aim of each port register no later than the mean is met on
  average only.
- `utilization`: 50.69% at the floorplan, below the 52% band, for the reason
  above. Release 1.6 closes the target on its own outline (52.08%, run
  r41); release 1.3 keeps release 1.0's outline for the drop-in.

Release 1.6 closed: the outline for 52.08% starting utilization, the
floorplan of release 1.3 on it, tmu32's clock tree plan at 39 entries
(309.1 ps mean insertion at SS against the aim of 320), the hold repair of
only the missed ends with the routed layout's spare hold buffers taken out
(13 functional against 417, 536 in all against 1,000), logic power and cell
area below release 1.3's at both grades, every target of the specification
at 850 MHz and 1 GHz, the views of release 1.6, and the review rows RV-5
and RV-6 (`doc/design_review.rst`).

Open for release 1.6, in `signoff/pending`:

- `tmu39_hold_buffers`: 503 hold buffers behind the input ports, over the
  bar of 130. A port register needs its clock about 16 ps ahead of the mean
  at FF to go without one, and the port branches stand from -21.4 to +20.9
  ps of the mean at FF; those fed over long wires are late at FF while
  early at SS. Attempts: tmu32's plan (1,003, run r41), the repair of only
  the missed ends (503, run r42), the branches aimed 6 to 8 ps earlier (454,
  with the skew up to 80.5 ps, run r42, not kept).

Release 1.4 closed: the derivative's RTL freeze and design file, its
outline fixed for 51.93% starting utilization, its floorplan and clock tree
plan (specification, The 32-entry derivative) with LVT clock cells and the
builder's leaves (run r34), the port registers' offset chosen by the hold
buffers in all (run r35: 1,520 ahead of the mean against 1,584 at it), the
hold-buffer bars of 417 functional and fewer than 2,300 in all, the mean
insertion delay of 285.1 ps at SS against the aim of 320, every timing,
power, IR, scan, BIST, throughput and latency target (run r36), the views
of release 1.4 and the review of the plan (`doc/design_review.rst`, DV-1 to
DV-6).
The cause of release 1.3's functional hold buffers is named (run r32,
release 1.3's known limitations), and the utilization check now judges or
fails (RV-1).

Release 1.5 closed: the testbench judges every size of the accepted range
(RV-3): every run passes on the RTL at 24, 32, 39 and 40 entries (run r39),
and tmu32's bench, coverage (100% of lines and branches), mutants (30 of 30
and 20 of 20) and gate-level runs (24 of 24) pass in the release run r40.
At 39 entries coverage and mutants are as before. The `rtl` check's report
is traced to its cause (RV-4, run r38).

Open for release 1.5, in `signoff/pending`:

- `tmu32:rtl:outputs` and `tmu32:rtl:registers`, rows that start with
  `tool:`: the sign-off command's `rtl` check reports
  `u_payload_out.buffer_last[0..3]` and `payload_out_last` as differing
  from the RTL, while RTL and netlist agree element by element (run r38).
  Its reads flatten the unpacked array `buffer_last [4]` with element 0 at
  bit 3, and the five points are what pairing that by name gives; release
  1.3's netlist names and draws the array the same way and passes. Only on
  tmu32 are points left undecided (ten tied-low flops of
  `u_result_queue.store_q`, whose index bit is constant at 32 entries), and
  only there does every point reach the check's ABC stage, which proves
  them all; the differences come from the proof before it or from the
  random runs that undecided points start, and the check logs neither
  (run r40, RV-5). `make DESIGN=tmu32 equivalence-final`, which proves the
  final netlist equal to the RTL register by register, stands in.

The layout stages repair shift mode with `scan_en` held high
(`constraints/shift_layout.sdc`), as the released layouts were built, so
that they rebuild those layouts with the same final DEFs. With the pin free
there, repair moved every layout and tmu32's functional hold buffers rose
from 235 to 743, over their bar (run r45). The paths from `scan_en` are
therefore not repaired by the flow; sign-off times them on every layout,
and release 1.3.1's ECO mends the two that missed.

Known limits are in `doc/release.rst` and `doc/verification.rst`. The 1 GHz
grade's macro power is the 850 MHz full-load figure scaled with the clock,
so its power and IR figures err high.

## Use

The tools and which step each runs are in [tools/README.rst](tools/README.rst).
The project also needs the `signoff` command, which is its sign-off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command of every landing: bench, coverage and mutants by `signoff` at 850 MHz and at 32 entries, the bench at 1 GHz and tmu39's configurations, side by side; then, side by side for the three products, the flow from the RTL through placement, the floorplan and utilization checks, the listed-miss self-test, equivalence and the early sign-off, with the grade files check; 6 of 6 targets passed in 557 s with an empty home on a clean checkout of commit `5e241cc` |
| `make place` | synthesis, floorplan and placement of the current RTL into `build/tmu/` |
| `make finish` | the layout of release 1.3: clock tree, scan chains, routing, ECO, final netlist and GDS of the current RTL in `build/tmu/`; then release 1.3.1's ECO on it (`flow/scan_enable_eco.tcl`) and its final netlist and GDS in `build/tmu-scan-eco/` |
| `make signoff` | the three products: release 1.3.1's layout (release 1.3's and its ECO), release 1.2's layout, the views, the sign-off runs of both grades with release 1.3's layout as the frozen start, and every project check; tmu32's layout, views, sign-off run and project checks; and tmu39's layout, views, sign-off runs of both grades and project checks (`SIGNOFF_FLAGS=--release` for the release run; `make -j3 signoff` runs the three side by side); it ends naming what failed and the rows of `signoff/pending` |
| `make DESIGN=tmu32 TARGET` | any flow, check, view or release target below for tmu32, in `build/tmu32/` (`release` writes `release/1.5.1/`, and fails unless every view but the mended shift constraints, timing models and model check equals release 1.5's) |
| `make DESIGN=tmu39 TARGET` | any flow, check, view or release target for tmu39, in `build/tmu39/` (`release` writes `release/1.6.1/`, held to release 1.6's views in the same way) |
| `make scan-enable-paths` | the paths from `scan_en` in shift mode at SS, TT and FF, with their ends and worst slacks, on the flow's extraction or with `PARASITICS=FOLDER` on a sign-off run's; fails when no path from the pin is timed (`scan-enable-paths-self-test` shows that on shift constraints that hold the pin) |
| `make bench-sizes` | the bench on the RTL at 24, 32, 39 and 40 entries, each in `build/bench-sizes/N/` (`make bench-size-N` for one size; outside CI) |
| `make release-1.3-netlist` | synthesis at 39 entries, held to release 1.3's netlist checksum |
| `make hold-buffers` | the release layout's hold buffers by the kind of path they serve, against the bars of 130 behind input ports, 440 on scan links and 1,000 in all (tmu32: 417 functional, fewer than 2,300 in all; tmu39: all four), and the functional ones grouped by launch and capture at FF (`hold-buffers-self-test` shows it failing on release 1.2's layout) |
| `make equivalence-final` | the final netlist against the RTL (`equivalence-final-self-test` shows it failing on a netlist with two registers' inputs swapped) |
| `make equivalence-release-1.2` | the final netlist against release 1.2's RTL, by the sign-off command's `rtl` check |
| `make power-table BEFORE=.. BEFORE_RUN=.. AFTER=.. AFTER_RUN=..` | the power of two sign-off runs by unit and by kind of cell, from their per-instance figures (`power-table-self-test` shows it failing on a malformed file) |
| `make release-1.2-layout` | release 1.2's layout: release 1.1's layout rebuilt from its commit with the metal-only patch `flow/patch_1.2.txt`, in `build/release-1.2/tmu/`, checked against its signed-off DEF |
| `make release-1.2-rtl` | release 1.2's RTL, taken from its freeze commit into `build/release-1.2/rtl-src/` |
| `make release-1.1-layout` | release 1.1's layout, rebuilt from its commit in `build/release-1.1/` and checked against its signed-off DEF |
| `make release-1.0-layout` | release 1.0's layout, rebuilt from its commit in `build/release-1.0/` |
| `make patch-self-test` | the patch stage stopped by each of seven damaged patches |
| `make eco-sources` | release 1.1's RTL and bench with `eco/release-1.2.diff`, compared with release 1.2's |
| `make bench-faults` | the bench on eleven damaged copies of release 1.2's register reads (outside CI) |
| `make mutants-regs` | mutant draws held to the register file, four seeds (outside CI) |
| `make views` | the hand-off views of the release layout in `build/tmu/views/` |
| `make check-views` | the views against each other, the DEF, the pin order and the RTL (`check-views-self-test` shows each check failing on a damaged copy) |
| `make equivalence-views` | the simulation netlist of the views against the RTL |
| `make release` | the checked views packed into `build/tmu/release/`, and the text views and their manifest into `release/1.3.1/`, held to release 1.3's views but the mended ones |
| `make utilization` | the starting utilization at the floorplan, judged against 52%, and the utilization of each later stage |
| `make check-grades` | the 1 GHz limits, design file, configurations and constraints of release 1.3 and tmu39 against the 850 MHz ones |
| `make model` | the protocol models (outside CI; installs Rumur) |

A project check that misses its target fails unless `signoff/pending` has a
row under its name; it then prints the figure, FAIL and the row, and passes as
open (`make listed-miss-self-test`).

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: structure, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and every rule seen at them
- `doc/integration.rst`: what chip integration and the message engine need
- `doc/verification.rst`: bench runs, figures and known weaknesses
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release.rst`: releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0, their views, checksums and known limitations
- `runs/README.rst`: the table of runs and their records
