# Final views of tmu

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit at the three corners, and the routed design
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib [concat $slow_libs $typical_libs $fast_libs] { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db $build_dir/eco.odb
set ::clock_tree_built 1
set timing_corners {slow typical fast}
source flow/scenes.tcl
source $platform_dir/setRC.tcl

# Check the layout
check_placement -verbose
set unrouted [llength [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    set net
}]]
puts "finish: $unrouted signal nets without wires"
if {$unrouted > 0} { error "finish: $unrouted nets are not routed" }

# Write the database, DEF and netlist
# Extraction drops the router's patches, so they are written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $build_dir/final.v
write_sdc $build_dir/final.sdc

# Merge the GDS
set gds_lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters { string cat $lef_dir/$macro.lef }]]
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
exec klayout -zz -r flow/gds_merge.py -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join $gds_lefs] \
    -rd cell_gds=[join [lsort $cell_gds]] -rd empty_cells=fake* >@ stdout 2>@ stderr

# Time the routed parasitics at every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# Constrain every mode again, so that the port budgets count from the mean on routed wires
foreach mode $timing_modes {
    read_sdc -mode $mode [dict get $mode_constraints $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
foreach mode $timing_modes {
    foreach corner $timing_corners {
        set scene ${mode}_$corner
        puts [format "finish: %s mode, %s corner, setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $mode $corner \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}
report_clock_skew -scenes {func_slow func_typical func_fast}
report_checks -path_delay max -group_path_count 20 -digits 1 -scenes {func_slow bist_slow} > $build_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt
report_design_area
