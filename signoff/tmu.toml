include = "signoff/tmu.limits.toml"
design = "design.json"

[files]
synth = "build/tmu/synth/tmu.v"
def = "build/tmu/final.def"
gds = "build/tmu/final.gds"

# Functional and BIST modes run at speed; shift runs the chains at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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

# The specification gives 1 mW for a 32x46 descriptor macro at full load. At 39 entries the
# descriptors sit in 64x64 macros, taken at 1.4 mW: the same access rate scaled by word width.
[power.macro_mw]
fakeregfile_64x64 = 1.4
