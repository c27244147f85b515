# Routing of tmu

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit at the slow and fast corners, and the clock tree
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db $build_dir/cts.odb
set ::clock_tree_built 1
set timing_corners {slow fast}
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Route signal wires on M2 up to the top signal layer
# M1 stays with the cells' own pins. Wires on it end beside the cells' V0 contacts and break the
# kit's V0.M1 rules, and with M1 the router needed two passes and 450 s and still left a violation,
# where M2 up closed in one pass and 93 s.
lassign [split $signal_layers -] lowest_layer top_layer
set bottom_layer M2
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
foreach {layers share} $routing_adjustments { set_global_routing_layer_adjustment $layers $share }
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing

# Constrain every mode again on the routed clock wires
# The port budgets count from a register that the constraints pick as nearest the mean clock arrival,
# which is picked again here from the estimated clock wires rather than from none.
foreach mode $timing_modes {
    read_sdc -mode $mode [dict get $mode_constraints $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -global_routing

# Repair against the routes
# scan_en is held by case analysis in every mode, and a held net keeps all its loads in repair, so the
# hold is lifted while its tree is repaired.
foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
repair_design
foreach mode $timing_modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}
set_mode func
# Hold waits for the routed parasitics. Global-route estimates read the input ports' hold 20 to 50 ps
# worse than extraction does, and padding them here added over 900 buffers that the routed block
# did not need.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin

# Legalize the repairs and route what they touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing

# Repair antennas on the global routes
# The kit has no antenna rules, so this finds nothing here, but it stays for a kit that has them.
repair_antennas
check_antennas

# Fill every row with decaps and fill cells
# They go in ahead of detailed routing, so that the router sees the decaps' metal.
filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed 1 -verbose 1

# Route once more if violations are left
# A further call starts from the wires in place and can open the last few knots.
set report [open $build_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations after the first detailed route"
if {$violations > 0} {
    detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -or_seed 2 -verbose 1
    set report [open $build_dir/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "route: $violations violations left after the second detailed route"
}
check_antennas -report_file $build_dir/route_antennas.rpt

# Report
foreach mode $timing_modes {
    foreach corner $timing_corners {
        puts [format "route: %s mode, %s corner, setup WNS %.1f TNS %.1f, hold WNS %.1f (global route estimate)" \
            $mode $corner [worst_slack -max -scene ${mode}_$corner] \
            [total_negative_slack -max -scene ${mode}_$corner] [worst_slack -min -scene ${mode}_$corner]]
    }
}

# Save the routed design
write_db $build_dir/route.odb
write_def $build_dir/route.def

# Extract the routed parasitics for the ECO
# Extraction refuses a layout with shorts, and the ECO then repairs nothing.
file delete $build_dir/route.spef
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "route: no parasitics extracted: $message"
} else {
    write_spef $build_dir/route.spef
}
