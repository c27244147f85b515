# Hunedoara-TMU

Hunedoara-TMU is the MPI tag-matching unit of an HPC NIC, one unit for each
of the NIC's two 200 Gb/s ports. It keeps the posted-receive list and the
unexpected-message list (39 entries each) in MPI's non-overtaking order,
searches one header and one post every cycle, holds the descriptors of both
lists in six 64x64 two-port SRAM macros and buffers eager payloads of up to
512 bytes in eight 64x256 single-port macros, moving 256 bits in and 256 bits
out every cycle. It is one flat ASAP7 block, top module `tmu`, clocked at
850 MHz at the slow corner (SS, 0.63 V, 100 C), with memory BIST and 16 scan
chains.

![Routed layout](doc/layout.png)

The picture shows the routed block of run r10: the payload macros in two rows
in the north-east with a routing corridor between them, the two descriptor
columns west of them, the match engine in the west, and the message-engine
buses along the south edge.

**The block is signed off.** Run r11, a plain whole sign-off run at commit
`e15a1c9` on the layout that the committed flow builds from the RTL of
`3ab81d9`, gave SIGNOFF PASS with the record check comparing against run r10,
and every target check of the project passed (run r10). The release run of
the sign-off command (r12) passed with nothing open, and `make signoff` on a
clean checkout rebuilt the same layout and views and passed again (r13).
Release 1.0 is in `release/1.0/`.

## Targets

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Clock | 850 MHz at SS, every mode | setup +99.9 ps, hold +8.0 ps over func, bist and shift at SS, TT and FF | sign-off, r10 and r11 |
| Cells | about 48,000 | 48,033 after synthesis at 39 entries | r10; r08 for the choice |
| Macros | 14 | 8 of 64x256, 6 of 64x64 | r10 |
| Outline | 2.2:1, long side south | 318.384 x 144.720 um (46,077 um2, 2.200) | r10 |
| Starting utilization | 52% | 51.84% at the floorplan; 53.65% placed, 54.93% routed | r10 |
| SLVT share | at most 32% of cells | 0.44% | r10 |
| Static IR drop | at most 3% a rail | 1.17% VDD, 1.15% VSS | sign-off, r10 |
| Setup slack on macro paths | 40 ps, collars in | +208.6 ps | r10 |
| Header or post to result | at most 6 cycles | 6 and 6 | bench `latency`, r10 |
| Payload throughput | 217 Gb/s each way | 217.6 in, 217.6 out | bench `workload`, r10 |
| Payload out while chasing the write stream | 217 Gb/s | 217.6 | bench `chase`, r10 |
| Searches | a header and a post a cycle | 2.0 a cycle | bench `workload`, r10 |
| BIST over all macros | at most 10,000 cycles | 644; 80 of 80 injected macro faults reported | bench `bist`, r10 |
| Scan chains | 16, within 5% | 16 of 864 to 866 flops (0.23%) | r10 |
| South pin order | unchanged since RTL freeze | as in `constraints/pin_order.txt` | r10 |

Every figure comes from the layout that the committed flow builds, whose
stage hashes are the same from commit `9629d97` on, as run r10 (at commit
`fa7df5e`) and run r11 (at commit `e15a1c9`) checked it; the bench figures
come from the same sign-off runs' bench check. Power at full
load is 121.3 mW at the typical corner (r10).

## Status

RTL freeze: commit `3ab81d9`, at 39 entries, after the holding-buffer bypass
and the review fix that followed it (runs r08 and r09). The south pin order in
`constraints/pin_order.txt` is unchanged since the first freeze at `2f159fd`,
and the outline (318.384 x 144.720 um) is frozen with this one. From here on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit.

Closed: the specification, the interface and the design review; both
protocol models; the RTL at full size and its testbench (every run passes,
100% line and branch coverage, the mutants check passes with no survivor);
constraints for the three modes; the whole flow to GDS with spare cells and a
scripted ECO stage; every sign-off check and every target check of the
project; the hand-off views, their cross-checks and release 1.0
(`doc/release.rst`).

Open: nothing is listed in `signoff/pending`. The known limits of the views
and of the verification are in `doc/release.rst` and `doc/verification.rst`.

## Use

The tools and which step each runs are in [tools/README.rst](tools/README.rst).
The project also needs the `signoff` command, which is its sign-off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command of every landing: bench, coverage and mutants by `signoff`, then the flow through placement, the floorplan check, equivalence and the early sign-off |
| `make place` | synthesis, floorplan and placement into `build/tmu/` |
| `make finish` | the rest of the layout: clock tree, routing, ECO, final netlist and GDS |
| `make signoff` | the layout to GDS, the whole sign-off run and the project's target checks |
| `make views` | the hand-off views in `build/tmu/views/` |
| `make check-views` | the views against each other, the DEF, the pin order and the RTL (`check-views-self-test` shows each check failing on a damaged copy) |
| `make equivalence-views` | the simulation netlist of the views against the RTL |
| `make release` | the checked views packed into `build/tmu/release/`, and the text views and their manifest into the folder of the release (`RELEASE_VERSION` in the Makefile) |
| `make release-1.0-layout` | the layout of release 1.0, rebuilt from its commit in `build/release-1.0/` |
| `make model` | the protocol models (outside CI; installs Rumur) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: structure, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and every rule seen at them
- `doc/integration.rst`: what chip integration and the message engine need
- `doc/verification.rst`: bench runs, figures and known weaknesses
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release.rst`: release 1.0, its views, checksums and known limitations
- `runs/README.rst`: the table of runs and their records
