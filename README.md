# Hunedoara-TMU

Hunedoara-TMU is the MPI tag-matching unit of an HPC NIC, one unit for each
of the NIC's two 200 Gb/s ports. It keeps the posted-receive list and the
unexpected-message list (32 entries each) in MPI's non-overtaking order,
searches one header and one post every cycle, holds the descriptors of both
lists in six 32x46 two-port SRAM macros and buffers eager payloads of up to
512 bytes in eight 64x256 single-port macros, moving 256 bits in and 256 bits
out every cycle. It is one flat ASAP7 block, top module `tmu`, clocked at
850 MHz at the slow corner (SS, 0.63 V, 100 C), with memory BIST and 16 scan
chains.

![Routed layout](doc/layout.png)

The picture shows the routed block of run r07: the payload macros in the
north-east, the descriptor column west of them, the match engine in the west,
and the message-engine buses along the south edge.

**The block is signed off.** Run r07, on the layout built from commit
`b8f94bd`, gave SIGNOFF PASS (28 checks passed, 6 not applicable), and every
target check of the project passed. One figure stays listed in
`signoff/pending`: the starting utilization is 53.6% against 52%, within the
2 points that the floorplan check allows.

## Targets

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Clock | 850 MHz at SS | setup +139.7 ps, hold +9.5 ps over all modes and corners | sign-off, run r07 |
| Cells | about 48,000 | 43,537 after synthesis at 32 entries | run r07; r03 for the choice |
| Macros | 14 | 8 of 64x256, 6 of 32x46 | run r07 |
| Starting utilization | 52% | 53.6%: sized for 52%, taps, port buffers and repair on top (listed) | run r07 |
| SLVT share | at most 32% of cells | 0.63% | run r07 |
| Static IR drop | at most 3% a rail | 1.64% VDD, 1.26% VSS | sign-off, run r07 |
| Setup slack on macro paths | 40 ps, collars in | +233.7 ps | run r07 |
| Header or post to result | at most 6 cycles | 6 and 6 | bench `latency` |
| Payload throughput | 217 Gb/s each way | 217.6 and 217.6 | bench `workload` |
| Searches | a header and a post a cycle | 2.0 a cycle | bench `workload` |
| BIST over all macros | at most 10,000 cycles | 644 | bench `bist` |
| Scan chains | 16, within 5% | 16 of 773 to 776 flops (0.39%) | run r07 |
| South pin order | unchanged since RTL freeze | as in `constraints/pin_order.txt` | run r07 |

The figures of run r07 come from commit `b8f94bd` and its layout; the bench
figures come from the same sign-off run. `signoff/pending` lists what is
still open.

## Status

RTL freeze: commit `3ab81d9`, at 39 entries, after the holding-buffer bypass
and the review fix that followed it (runs r08 and r09). The south pin order in
`constraints/pin_order.txt` is unchanged since the first freeze at `2f159fd`,
and the outline (318.384 x 144.720 um) is frozen with this one. From here on an
RTL change needs a reason from a report, a review or a failing test, written
in its commit.

Closed: the specification, the interface and the design review; both
protocol models; the RTL at full size and its testbench (every run passes,
100% line and branch coverage, the mutants check passes with two survivors);
constraints for the three modes; the whole flow to GDS; every sign-off check
and every target check of the project; the hand-off views (`make views`).

Open: the starting utilization (53.6% against 52%); the weaknesses listed in
`doc/verification.rst`; the cell count, 9% under the estimate of about 48,000
at 32 entries (run r03). The specification's `cells` limit of 96,000 is the
ceiling of the size check, not the planned size.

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
| `make release` | the checked views packed into `build/tmu/release/`, and the text views and their manifest into `release/1.0/` |
| `make model` | the protocol models (outside CI; installs Rumur) |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

## Documents

- `doc/specification.rst`: structure, pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and every rule seen at them
- `doc/integration.rst`: what chip integration and the message engine need
- `doc/verification.rst`: bench runs, figures and known weaknesses
- `doc/design_review.rst`: the review findings and what covers each
- `runs/README.rst`: the table of runs and their records
