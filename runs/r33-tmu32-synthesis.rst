r33: tmu32, first synthesis, outline, placement and bench at 32 entries
======================================================================

The RTL freeze of the derivative (commit ``a78e1b1``) takes the entries from
the ``TMU_ENTRIES`` define, 39 unless a design file sets it. Synthesis at 39
entries gives release 1.3's netlist bit for bit (sha256 beginning
``748a4c936fb4``), which ``make release-1.3-netlist`` checks, and release
1.3's layout rebuilt by ``make finish`` at commit ``242ba42`` has release
1.3's final DEF (sha256 beginning ``81f0ff9a5249``).

Synthesis at 32 entries (``make DESIGN=tmu32 synth``, 12 s):

.. code-block:: text

   Note: [FLOW-040] 38573 cells, 12345 of them registers, area 19113.6
   floorplan: cells with scan flops 7379.7 um2 (12345 flops), macros 13061.7 um2

The requirements estimate about 48,000 cells at this size; the estimate
predates the clock gates of release 1.3, which took the load-enable
multiplexers out of the gated registers (release 1.3 at 39 entries: 42,967).
The figure stands as measured.

The outline is sized from these areas for 52% and fixed at the RTL freeze:
302.940 by 137.700 um (5,610 sites by 510 rows, aspect 2.200), core
39,364.5 um2.

.. code-block:: text

   floorplan: die 302.940 x 137.700 um, core 297.540 x 132.300 um, 39364.5 um2 for 39310.4 um2 at 52%, starting utilization 51.93%
   floorplan: payload array from x 122.47 to 299.89 um, rows at y 30.24 and 88.02 um
   floorplan: descriptor column at x 108.27 um (R0), down to y 22.14 um
   PASS  starting utilization 51.93%, target 52.0% +- 0.5

Placement, first with the 1 GHz constraints of the other product and then
with the 850 MHz ones that tmu32 is closed with (commit ``bd73ad5``):

.. list-table::
   :header-rows: 1

   * - Constraints
     - WNS at SS, ideal clocks
     - TNS
     - Utilization, every cell but fill
   * - 1 GHz
     - +10.1 ps
     - 0
     - 53.54%
   * - 850 MHz
     - +79.9 ps
     - 0
     - 53.5%

``make DESIGN=tmu32 check-floorplan`` passed every item: eight payload
macros and six 32x46 macros, one descriptor column, 1,012 south and 110
west pins in order, no wire above M7, and 16 chains of 771 to 773.

The bench at 32 entries (``signoff run signoff/tmu32.toml --only
lock,design,bench,coverage,mutants``) passed every run but one:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 66 s
           fail run/test=match: BENCH FAIL: 1 errors in match, after: [965] match: DR-4: back-to-back misses into the last free unexpected entry
   BENCH ERROR at edge 14454: scenario not reached: post with mask bit 15 set missed and with it clear claimed
   figures: bench_payload_in_gbps=217.69 bench_payload_out_gbps=217.69 bench_searches_per_cycle=2 bench_payload_out_chase_gbps=217.69 bench_header_latency_cycles=6 bench_post_latency_cycles=6 bench_bist_cycles=644

The tag-mask phase of the match run drains the lists when fewer than two
entries of either are free before a tag bit, but the post half of each bit
inserts one receive and one message and then sends two headers, so it needs
three free unexpected entries. At 39 entries the drain comes in time; at 32
the sixteenth bit starts with 30 entries in each list, the second header of
its post half finds the unexpected list full and is returned as the
interface document says, and the post that should claim it misses. The
model agrees with every result the unit gave. The bench is locked, so the
run stays failing and is listed, and the coverage and mutant checks, which
need every run to pass with no mutant on, cannot run at 32 entries. At 39
entries both pass (run r31).
