# Hunedoara-TMU: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeregfile_32x46 = 1.0

# clk: 850 MHz in func and bist, 100 MHz scan shift on the same pin
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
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

# March C- over all 14 macros
[[goal]]
figure = "bench_bist_cycles"
max = 10000
