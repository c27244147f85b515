# Hunedoara-TMU, 39-entry product on its own outline (tmu39), 1 GHz speed grade: the specification's
# limits with the func and bist period at 1.0 ns
# This file equals signoff/tmu39.limits.toml in every other line but the macros' power.

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-load power for the IR analysis. The requirements give 4 mW for the 64x256 macro and 1 mW for
# the 32x46 macro. Entries per list are set to 39, nearest the estimated cell count, so the descriptors
# sit in six 64x64 two-port macros. For these no figure is given: 2 mW is taken, twice the 32x46
# macro and above the 1.0 to 1.4 mW that word-width scaling from either given macro yields, so that
# the analysis errs high. At 1 GHz both figures are scaled with the clock (times 1000/850, rounded up),
# which errs high again because the macros' leakage does not grow with the clock.
[power.macro_mw]
fakeram7_64x256 = 4.71
fakeregfile_64x64 = 2.36

# clk: 1 GHz in func and bist, 100 MHz scan shift on the same pin
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# the clock pin, driven like every other input
[[timing.port]]
name = "clk"
modes = ["func", "bist", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# south edge, toward the message engine
[[timing.port]]
name = "post_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "header_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "payload_in_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "result_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "payload_out_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# west edge, from the management block across the die
[[timing.port]]
name = "reg_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained workload: 256 bits each way and one header and one post every cycle
[[goal]]
figure = "bench_payload_in_gbps"
min = 217

[[goal]]
figure = "bench_payload_out_gbps"
min = 217

# payload out while its slot is still being written: the read stream chases the write stream
# from the first cycle, with payload_out_ready high throughout
[[goal]]
figure = "bench_payload_out_chase_gbps"
min = 217

[[goal]]
figure = "bench_searches_per_cycle"
min = 2.0

# header or post to match result, without contention
[[goal]]
figure = "bench_header_latency_cycles"
max = 6

[[goal]]
figure = "bench_post_latency_cycles"
max = 6

# the outline: 2.2 times as wide as tall, long side south. Its size is fixed from the synthesized
# netlist for 52% starting utilization, which the project's floorplan check judges.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.195
max = 2.205

# March C- over all 14 macros
[[goal]]
figure = "bench_bist_cycles"
max = 10000
