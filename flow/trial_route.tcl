# Trial global route of the clock-tree database

# This stage judges a floorplan or placement change at global route, before the long detailed route.
# It uses the routing stage's layers and adjustments and changes nothing in the flow's databases.
source flow/settings.tcl
set_thread_count $thread_count

# Read the kit and the clock tree
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib $slow_libs { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "$build_dir/cts.odb"}]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Route globally as the routing stage does
lassign [split $signal_layers -] lowest_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layers share} $routing_adjustments { set_global_routing_layer_adjustment $layers $share }
global_route -congestion_report_file $build_dir/trial_route_congestion.rpt
estimate_parasitics -global_routing

# Report timing on the global routes
puts "trial_route: functional mode, slow corner, global-route parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
