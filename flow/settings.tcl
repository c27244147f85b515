# Flow settings by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set site asap7sc7p5t
set thread_count 8

# Macros that the RTL can instantiate
# ENTRIES above 32 takes the 64x64 descriptor macro in place of the 32x46 one. Every stage reads all
# three and finds the ones in use by query.
set macro_masters {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64}

# Cells that no step may add
# Thin cells are barred as in the kit's flow, and flops without a scan twin or with a set or reset.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Build folders
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tmu"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build_dir/synth/tmu.v"}]
set func_sdc constraints/func.sdc
set bist_sdc constraints/bist.sdc

# Floorplan
set utilization 0.52
set die_aspect 2.2
set core_margin 2.7
set row_height 0.27
set site_width 0.054
set macro_halo {3.0 1.08}
set payload_channel 16.2
set descriptor_gap 8.1

# Size the descriptor channel for the pin density of the payload channel
# A payload pair puts 22 pins on each um of its 16.2 um channel, and a 64x64 descriptor pair 15.
set descriptor_channel 10.8

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_order constraints/pin_order.txt
set south_pin_layer M5
set west_pin_layer M4
set pin_corner_space 5.0
set signal_layers M1-M7

# Power grid
set grid_pin_layer M9

# Scan
set scan_chain_count 16

# Placement
set place_density 0.62
