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

The picture shows the routed block of release 1.2: the payload macros in two
rows in the north-east with a routing corridor between them, the two
descriptor columns west of them, the match engine in the west, and the
message-engine buses along the south edge. It is release 1.1's layout, since
release 1.2 changes only metal.

**Release 1.2 is signed off at both grades.** It is release 1.1 with one
change made in metal only: `STATUS.drained` and `STATUS.idle` tell software
whether a clear of overflow or a BIST start would be honoured, and `ID` reads
version 0x02. Six spare cells of release 1.1's routed layout make it
(`flow/patch_1.2.txt`, run r21); no cell was added, removed, resized or moved.
Run r24, the release run (`make signoff SIGNOFF_FLAGS=--release`) at commit
`b501f6e`, gave SIGNOFF PASS at 850 MHz and at 1 GHz with nothing open, with
the frozen check against release 1.1's final layout, and every target check of
the project passed on that layout. Its layout is the one that run r23 rebuilt
from a clean checkout with an empty build folder, where every view came out
equal to the release manifest. Release 1.2 is in `release/1.2/`; releases 1.1
and 1.0 stay in `release/1.1/` and `release/1.0/` as delivered.

## Targets

| Target | Specification | 850 MHz grade | 1 GHz grade | Source |
| --- | --- | --- | --- | --- |
| Clock | 850 MHz, and 1 GHz for the faster grade, at SS, every mode | setup +224.6 ps, hold +12.1 ps | setup +48.6 ps, hold +12.1 ps | sign-off, r24 |
| Cells | about 48,000 | 48,128 after synthesis of the RTL at 39 entries; the layout keeps release 1.1's cells | same layout | r24 |
| Macros | 14 | 8 of 64x256, 6 of 64x64 | same | r24 |
| Metal-only change | no cell added, removed, resized or moved; base layers, M8, V8 and M9 unchanged | 0, 0, 0, 0; 19 nets rerouted (frozen check, 8 of 8) | same | sign-off, r24 |
| Outline and pins | release 1.1's, which are release 1.0's: 318.384 x 144.720 um, same ports, pins and order | equal (frozen check) | equal | sign-off, r24 |
| Starting utilization | 52% | 51.96% at the floorplan | same layout | project checks, r24 |
| SLVT share | at most 32% of cells | 0.47% | same layout | project checks, r24 |
| Static IR drop | at most 3% a rail | 1.17% VDD, 1.14% VSS | 1.32% VDD, 1.28% VSS | sign-off, r24 |
| Setup slack on macro paths | 40 ps, collars in | +267.4 ps | +91.4 ps | project checks, r24 |
| Header or post to result | at most 6 cycles | 6 and 6 | 6 and 6 | bench `latency`, r24 |
| Payload throughput | one beat each way a cycle | 217.69 Gb/s in, 217.69 out | 256.0 in, 256.0 out | bench `workload`, r24 |
| Payload out while chasing the write stream | one beat a cycle | 217.69 Gb/s | 256.0 Gb/s | bench `chase`, r24 |
| Searches | a header and a post a cycle | 2.0 a cycle | 2.0 a cycle | bench `workload`, r24 |
| BIST over all macros | at most 10,000 cycles, at speed | 644 | 644 | bench `bist`, r24 |
| Scan chains | 16, within 5% | 16 of 864 to 866 flops (0.23%) | same layout | project checks, r24 |
| Hold | met at every corner | +12.1 ps at FF | +12.1 ps at FF | sign-off, r24 |
| South pin order | unchanged since RTL freeze | as in `constraints/pin_order.txt` | same | project checks, r24; frozen check |

The figures come from the layout that `make patch` builds (release 1.1's
layout of commit `28510fe` with the patch of `flow/patch_1.2.txt`, RTL of
`9f00acc`), in the release run r24 at commit `b501f6e`: the sign-off command
at both grades and the project's checks on the same layout. They equal those
of runs r21 and r22. The bench counts its
throughput at the period it runs at, so the 1 GHz figures are 1 GHz figures.
The project's layout checks now run in the place-and-route tool, whose
macro-path and clock figures are up to 7.3 ps from the open timer's (release
1.1 gave +92.5 and +268.5 ps there, from the open timer).

Power at full load, at the typical corner with the activity of the bench's
workload run, is 121.1 mW at 850 MHz and 134.4 mW at 1 GHz (runs r22 and r24), the same as release
1.1 (runs r17 and r18). Leakage is 1.82 mW at both grades, and the memory
macros draw 92.2 and 100.4 mW of it. The layout
has 2,596 hold buffers (879 on scan links, 1,300 behind input ports and 417 on
functional paths), as release 1.1, by `make hold-buffers`.

## Status

RTL freeze: commit `9f00acc`, at 39 entries. The only change since release
1.1's freeze (`646fae6`) is the register read of `STATUS.drained`,
`STATUS.idle` and version 0x02. `eco/release-1.2.diff` holds the change to
release 1.1's RTL and bench as a patch, and `make eco-sources` checks that it
turns the release commit's sources into this tree's. The south pin order in
`constraints/pin_order.txt` is unchanged since the first freeze at `2f159fd`.

Which target builds which layout: `make patch` builds the release layout,
release 1.1's layout rebuilt from its commit with the metal-only patch. `make
place` and `make finish` lay out the current RTL afresh in `build/tmu/`; that
flow runs through placement in CI and is not the release layout.

Closed: release 1.2, with the bench checking both new bits on every read and
its throughput at its own period, the metal-only patch and its proofs, the
release run of both grades (r24), the views repeating from a clean checkout
(r23), and the review of the change (`doc/design_review.rst`, ER-1 to ER-7).
The bench also checks every register against the model (`LEVELS`, unlisted
addresses, `MISMATCH_COUNT` up to its saturation, clears that meet a
mismatch, resets during a test and during a start's wait), and mutant draws
held to the register file (`make mutants-regs` and 16 further seeds) left no
survivor that can change a port. Release 1.1's record in `doc/release.rst`
now matches its manifest.

Open: nothing is listed in `signoff/pending`. Known limits are in
`doc/release.rst` and `doc/verification.rst`. Among them: the sign-off
command's whole-design draws put no mutant on the new read terms; of the 20
register-file draws one reached the `STATUS` read term and was caught, and
damaged copies of the new reads stand in as well (`make bench-faults`). The
survivors of those draws (bit slices of the `LEVELS` compare, a set term of
the test-end flag, an extra BIST write, and the age matrices' clock and valid
inputs) are argued there as changing no port, not tested. The project's
equivalence step ends a damaged patch as inconclusive, not as not equivalent;
the 1 GHz power takes the memory macros' full-load figures given for 850 MHz;
and 1,300 hold buffers remain behind the input ports (runs r14 and r16).

## Use

The tools and which step each runs are in [tools/README.rst](tools/README.rst).
The project also needs the `signoff` command, which is its sign-off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command of every landing: bench, coverage and mutants by `signoff` at 850 MHz, the bench at 1 GHz, the grade files check, then the flow from the RTL through placement, the floorplan check, equivalence and the early sign-off |
| `make place` | synthesis, floorplan and placement of the current RTL into `build/tmu/` |
| `make finish` | the rest of a new layout of the current RTL: clock tree, routing, ECO, final netlist and GDS in `build/tmu/`; this is not the release layout |
| `make release-1.1-layout` | release 1.1's layout, rebuilt from its commit in `build/release-1.1/` and checked against its signed-off DEF |
| `make patch` | the release layout: release 1.1's layout with the metal-only patch `flow/patch_1.2.txt`, in `build/release-1.2/tmu/` |
| `make signoff` | release 1.1's layout, the patch, its views, the synthesis of the current RTL, the sign-off run of both grades and the project's target checks (`SIGNOFF_FLAGS=--release` for the release run) |
| `make equivalence-patch` | the patched netlist against the RTL (`equivalence-patch-self-test` shows the proof failing on a patch with one input on the wrong net) |
| `make patch-self-test` | the patch stage stopped by each of seven damaged patches |
| `make eco-sources` | release 1.1's RTL and bench with `eco/release-1.2.diff`, compared with this tree |
| `make bench-faults` | the bench on eleven damaged copies of the new register reads (outside CI) |
| `make mutants-regs` | mutant draws held to the register file, four seeds (outside CI) |
| `make views` | the hand-off views of the release layout in `build/release-1.2/tmu/views/` |
| `make check-views` | the views against each other, the DEF, the pin order and the RTL (`check-views-self-test` shows each check failing on a damaged copy) |
| `make equivalence-views` | the simulation netlist of the views against the RTL |
| `make release` | the checked views packed into `build/release-1.2/tmu/release/`, and the text views and their manifest into `release/1.2/` |
| `make release-1.0-layout` | release 1.0's layout, rebuilt from its commit in `build/release-1.0/` |
| `make hold-buffers` | the release layout's hold buffers by the kind of path they serve |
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
