# Power grid from the cell rails to M9

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M1 and M2 follow the rails, M5 to M7 carry the block's straps, and M8 and M9 the chip's grid, whose
# M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias as the rule deck wants
# pdngen's own arrays put the V6 cuts 34 nm apart and break the V8 rules, so both get a cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the payload macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name payload_macros -macro -cells fakeram7_64x256 -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid payload_macros -layers {M4 M5}

# Give the descriptor macros straps of their own
# They are 6.08 um wide (8.36 um for 64x64), so the core's 5.4 um pitch leaves one M5 strap of each net over
# a column of three, and its vias to M6 carried the whole column's current: 5.1% of drop in run r06.
define_pdn_grid -name descriptor_macros -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
    -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid descriptor_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid descriptor_macros -layers {M4 M5}
add_pdn_connect -grid descriptor_macros -layers {M5 M6}

pdngen

# Give M8 and M9 their resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
