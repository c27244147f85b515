# Hunedoara-TMU

Hunedoara-TMU is the MPI tag-matching unit of an HPC NIC, one unit for each
of the NIC's two 200 Gb/s ports. It keeps the posted-receive list and the
unexpected-message list (39 entries each) in MPI's non-overtaking order,
searches one header and one post every cycle, holds the descriptors of both
lists in six two-port SRAM macros and buffers eager payloads of up to 512
bytes in eight single-port macros, moving 256 bits in and 256 bits out every
cycle. It is one flat ASAP7 block, top module `tmu`, clocked at 850 MHz at the
slow corner (SS, 0.63 V, 100 C), with memory BIST and 16 scan chains.

![Placed layout](doc/layout.png)

The picture shows the placed design of run r04: the payload macros in the
north-east, the descriptor macros in two columns west of them, the match
engine in the west and south-west, and the pins of the message-engine buses
along the south edge.

**The block is not signed off.** It has been synthesized and placed; the
clock tree, routing and a whole sign-off run are still to come.

## Targets

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Clock | 850 MHz at SS | +112.3 ps setup in func and bist after placement, ideal clock | run r04 |
| Cells | about 48,000 | 48,050 after synthesis at 39 entries | run r03 |
| Macros | 14 | 8 of 64x256, 6 of 64x64 two-port | run r04 |
| Starting utilization | 52% | 53.4% (taps included) | run r04 |
| SLVT share | at most 32% of cells | 1.1% | run r04 |
| Setup slack on macro paths | 40 ps, collars in | +197 ps out, +437 ps in, after placement | run r04 |
| Header or post to result | at most 6 cycles | 6 and 6 | bench `latency` |
| Payload throughput | 217 Gb/s each way | 217.6 and 217.6 | bench `workload` |
| Searches | a header and a post a cycle | 2.0 a cycle | bench `workload` |
| BIST over all macros | at most 10,000 cycles | 644 | bench `bist` |
| Scan chains | 16, within 5% | 16 of 867 to 868 flops | run r04 |
| Static IR drop | at most 3% a rail | not run | |
| South pin order | unchanged since RTL freeze | held to `constraints/pin_order.txt` by the floorplan check; not frozen yet | |

Figures of runs come from the commit that added their record in `runs/`;
bench figures come from the sign-off command's bench check at the commit
that changed the testbench last.

## Status

Closed: the specification, the interface and the design review; both
protocol models; the whole RTL at full size with its testbench, which passes
every run; coverage (100% of lines and branches) and the mutants check;
constraints for the three modes; synthesis, floorplan and placement with
setup met at SS; the equivalence of the placed netlist with the RTL.

Open: clock tree, routing, GDS and every sign-off check after placement
(timing with parasitics, IR drop, DRC, LVS, power, gate-level simulation);
RTL freeze; the hand-off views. The items that sign-off finds unmet are
listed in `signoff/pending` once a whole run has been made.

## Use

The tools are named in [tools/README.rst](tools/README.rst). The project also
needs the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `.ci/run` | every check of a landing (the test command): bench, coverage and mutants by `signoff`, then the flow through placement, the floorplan check, equivalence and the early sign-off |
| `make function` | bench, coverage and mutants alone |
| `make place` | synthesis, floorplan and placement into `build/tmu/` |
| `make model` | the protocol models (outside CI; installs Rumur) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: the structure, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and every rule seen at them
- `doc/design_review.rst`: the review findings and what covers each
- `runs/README.rst`: the table of runs and their records
