# The 1 GHz speed grade of release 1.3.1
include = "signoff/tmu_1ghz.limits.toml"
design = "design_1ghz.json"

# Release 1.3.1: release 1.3's routed layout from build/tmu with delay buffers on scan_en, put in by the
# ECO script flow/scan_enable_eco.tcl in build/tmu-scan-eco
[vars]
build = "build/tmu-scan-eco"

[files]
synth = "build/tmu/synth/tmu.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Functional and BIST modes run at 1 GHz; shift runs the chains at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/func_1ghz.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit ships no usable models of these macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Scan is stitched by placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en is low in functional operation"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["post_data[65]", "post_data[66]", "post_data[67]", "post_data[68]", "post_data[69]", "post_data[70]", "post_data[71]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "post command bits 71:65 are reserved and ignored, and no register has a writable field above bit 1"


# The ECO adds delay buffers to release 1.3's layout and moves no cell: the same logic but buffers,
# placement, clock tree, ports, pin shapes, pin order and outline, and the chip grid's M8, V8 and M9
[frozen]
start = "build/tmu/final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]

# Power of the logic, macros aside, at the workload's activity
# Release 1.2 drew 28.87 mW at 850 MHz and 33.95 mW at 1 GHz (run r24). The clock gates of release 1.3
# are there to bring it down.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.9

# Cell area below release 1.2's 9,800.65 um2 (run r24)
[[goal]]
figure = "cell_area_um2"
max = 9800.64

# Committed release views, each equal to the one that make views has just built
[[rebuilt]]
committed = "release/1.3.1/tmu.lef"
built = "$build/views/tmu.lef"

[[rebuilt]]
committed = "release/1.3.1/tmu_*.lib"
built = "$build/views/tmu_*.lib"

[[rebuilt]]
committed = "release/1.3.1/tmu_*.sdc"
built = "$build/views/tmu_*.sdc"

[[rebuilt]]
committed = "release/1.3.1/tmu_pin_order.txt"
built = "$build/views/tmu_pin_order.txt"

[[rebuilt]]
committed = "release/1.3.1/tmu_scan_chains.txt"
built = "$build/views/tmu_scan_chains.txt"

[[rebuilt]]
committed = "release/1.3.1/tmu_spares.txt"
built = "$build/views/tmu_spares.txt"

[[rebuilt]]
committed = "release/1.3.1/tmu_timing_model_check.txt"
built = "$build/views/tmu_timing_model_check.txt"
