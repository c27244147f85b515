# Synthesis of tmu

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the SS cells in all three thresholds
foreach vt {RVT LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last, since their Liberty counts time in ns
# Both descriptor macros are read, and ENTRIES picks the one that the RTL instantiates.
set macros {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }

# Read the layout views for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $lef_dir/$macro.lef }

# Bar cells that layout or scan cannot take
# Flops must have a scan twin (DFFHQNx1..x3 become SDFHx1..x3 after the floorplan), so DFFHQx4, the
# falling-edge, set/reset and latch cells are barred, and the scan cells wait for the swap. The thin
# cells (x1p, xp) are barred as the kit's flow does.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register of the RTL, stored in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top tmu -parameter ENTRIES=$::env(ENTRIES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and report
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/tmu.v
