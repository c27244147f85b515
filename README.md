# Hunedoara-TMU

Hunedoara-TMU is the MPI tag-matching unit of an HPC NIC, one unit for each
of the NIC's two 200 Gb/s ports. It keeps the posted-receive list and the
unexpected-message list (39 entries each) in MPI's non-overtaking order,
searches one header and one post every cycle, holds the descriptors of both
lists in six 64x64 two-port SRAM macros and buffers eager payloads of up to
512 bytes in eight 64x256 single-port macros, moving 256 bits in and 256 bits
out every cycle. It is one flat ASAP7 block, top module `tmu`, with memory
BIST and 16 scan chains. One layout comes in two speed grades at the slow
corner (SS, 0.63 V, 100 C): 850 MHz, and 1 GHz with the same port budgets in
picoseconds.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 1.1: the payload macros in two
rows in the north-east with a routing corridor between them, the two
descriptor columns west of them, the match engine in the west, and the
message-engine buses along the south edge.

**Both grades are signed off.** Runs r17 (850 MHz) and r18 (1 GHz), whole sign-off runs
with `--record` at commit `28510fe` on the layout that the committed flow
builds from commit `938ddec` on, each gave SIGNOFF PASS with 30 checks
passed, including the frozen check against release 1.0's final layout, and
every target check of the project passed on that layout. Run r19, `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit `e26b98b`,
rebuilt the same layout byte for byte and gave SIGNOFF PASS with the release
bars at both grades (31 passed each, nothing open, the record check against
r17 and r18 included). Release 1.1 is in `release/1.1/`;
release 1.0 stays in `release/1.0/` as delivered.

## Targets

| Target | Specification | 850 MHz grade | 1 GHz grade | Source |
| --- | --- | --- | --- | --- |
| Clock | 850 MHz, and 1 GHz for the faster grade, at SS, every mode | setup +224.6 ps, hold +12.1 ps | setup +48.6 ps, hold +12.1 ps | sign-off, r17 and r18 |
| Cells | about 48,000 | 48,137 after synthesis at 39 entries | same layout | r17 |
| Macros | 14 | 8 of 64x256, 6 of 64x64 | same | r17 |
| Outline and pins | release 1.0's: 318.384 x 144.720 um, same ports, pins and order | equal (frozen check, 4 of 4) | equal (4 of 4) | sign-off, r17 and r18 |
| Starting utilization | 52% | 51.96% at the floorplan | same layout | project checks, r17 |
| SLVT share | at most 32% of cells | 0.47% (57,435 RVT, 1,615 LVT, 279 SLVT) | same layout | project checks, r17 |
| Static IR drop | at most 3% a rail | 1.17% VDD, 1.14% VSS | 1.32% VDD, 1.28% VSS | sign-off, r17 and r18 |
| Setup slack on macro paths | 40 ps, collars in | +268.5 ps | +92.5 ps | project checks, r17 |
| Header or post to result | at most 6 cycles | 6 and 6 | 6 and 6 | bench `latency`, r17 and r18 |
| Payload throughput | one beat each way a cycle | 217.6 Gb/s in, 217.6 out | 1.0 beat a cycle each way, 256 Gb/s | bench `workload`, r17 and r18 |
| Payload out while chasing the write stream | one beat a cycle | 217.6 Gb/s | 1.0 beat a cycle, 256 Gb/s | bench `chase`, r17 and r18 |
| Searches | a header and a post a cycle | 2.0 a cycle | 2.0 a cycle | bench `workload`, r17 and r18 |
| BIST over all macros | at most 10,000 cycles, at speed | 644 | 644 | bench `bist`, r17 and r18 |
| Scan chains | 16, within 5% | 16 of 864 to 866 flops (0.23%) | same layout | project checks, r17 |
| Hold | met at every corner | +12.1 ps at FF | +12.1 ps at FF | sign-off, r17 and r18 |
| South pin order | unchanged since RTL freeze | as in `constraints/pin_order.txt` | same | project checks, r17; frozen check |

The figures come from the layout that the committed flow builds from commit
`938ddec` on (RTL of `646fae6`), in the sign-off runs r17 (850 MHz) and r18
(1 GHz) at commit `28510fe` and in the project's checks on the same layout.
The bench prints its throughput at 850 MHz whatever the period, so the 1 GHz
throughput is the beats a cycle that it measures times 256 bits times 1 GHz.

Power at full load, at the typical corner with the activity of the bench's
workload run, is 121.1 mW at 850 MHz and 134.4 mW at 1 GHz (runs r17 and
r18), against 121.2 mW for release 1.0 (run r11). Leakage is 1.82 mW at both
grades (1.5% and 1.4%), against 1.82 mW in release 1.0. The memory macros draw
92.2 and 100.4 mW of it. The 850 MHz figure is within 0.1 mW of release 1.0,
because the new layout has 2,565 fewer hold buffers but more LVT cells; the
1 GHz figure is higher by the clock ratio on the cells' switching and the
macros' Liberty power. The final layout has 2,596 hold buffers against 5,161
in release 1.0 (879 on scan links, 1,300 behind input ports and 417 on
functional paths, against 2,732, 2,125 and 304), by `make hold-buffers`.

## Status

RTL freeze: commit `646fae6`, at 39 entries. The only change since release
1.0's freeze (`3ab81d9`) is the payload-out output buffer, which takes
`payload_out_ready` off the wide load enables for the 1 GHz grade (run r15).
The south pin order in `constraints/pin_order.txt` is unchanged since the
first freeze at `2f159fd`, and the outline, pins and pin order equal release
1.0's, which both sign-off configurations check against release 1.0's final
layout.

Closed: the 1 GHz grade on the same layout, both grades' sign-off, release
1.1 (`doc/release.rst`) with register names free of synthesis endings and a
check of the LVS netlist against the layout, and the review of the 1 GHz work
(`doc/design_review.rst`).

Open: nothing is listed in `signoff/pending`. Known limits
are in `doc/release.rst` and `doc/verification.rst`. Among them: the bench's
throughput figures count at 850 MHz at either period, the 1 GHz power takes
the memory macros' full-load figures given for 850 MHz, and 1,300 hold buffers
remain behind the input ports, whose registers the tree clocks after the
mean arrival (runs r14 and r16 give the causes and what to try next).

## Use

The tools and which step each runs are in [tools/README.rst](tools/README.rst).
The project also needs the `signoff` command, which is its sign-off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command of every landing: bench, coverage and mutants by `signoff` at 850 MHz, the bench at 1 GHz, the grade files check, then the flow through placement, the floorplan check, equivalence and the early sign-off |
| `make place` | synthesis, floorplan and placement into `build/tmu/` |
| `make finish` | the rest of the layout: clock tree, routing, ECO, final netlist and GDS |
| `make signoff` | the layout to GDS, its views, release 1.0's layout, the sign-off run of both grades and the project's target checks (`SIGNOFF_FLAGS=--release` for the release run) |
| `make views` | the hand-off views in `build/tmu/views/` |
| `make check-views` | the views against each other, the DEF, the pin order and the RTL (`check-views-self-test` shows each check failing on a damaged copy) |
| `make equivalence-views` | the simulation netlist of the views against the RTL |
| `make release` | the checked views packed into `build/tmu/release/`, and the text views and their manifest into `release/1.1/` |
| `make release-1.0-layout` | release 1.0's layout, rebuilt from its commit in `build/release-1.0/` |
| `make hold-buffers` | the final layout's hold buffers by the kind of path they serve |
| `make check-grades` | the 1 GHz limits, design file, configuration and constraints against the 850 MHz ones |
| `make model` | the protocol models (outside CI; installs Rumur) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: structure, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and every rule seen at them
- `doc/integration.rst`: what chip integration and the message engine need
- `doc/verification.rst`: bench runs, figures and known weaknesses
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release.rst`: releases 1.1 and 1.0, their views, checksums and known limitations
- `runs/README.rst`: the table of runs and their records
