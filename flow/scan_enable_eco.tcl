# Scan enable hold ECO

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit at the slow and fast corners, and the routed start with its parasitics
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
set start_dir $::env(ECO_START)
read_db $start_dir/final.odb
puts "scan_enable_eco: start $start_dir/final.odb"
set block [ord::get_db_block]

# Time shift mode at both corners on the start's parasitics
# The sign-off shift constraints time scan_en as data. The margin covers the few ps by which this
# extraction and sign-off's differ.
set macro_libs [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
set ::clock_tree_built 1
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
set_mode shift
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $start_dir/final.spef

# Constrain the mode again, so that the port budgets count from the mean on the routed wires
read_sdc -mode shift constraints/shift.sdc
set_mode shift
set_propagated_clock [all_clocks]
set hold_margin 8.0
set delay_cell BUFx2_ASAP7_75t_R

# Find the scan enables that miss the margin
# Each driver of scan_en's tree gets one delay buffer ahead of its loads that miss, so that its other
# loads keep their timing.
set late {}
foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend late $net $pin
    puts [format "scan_enable_eco: %s on %s, hold slack %.1f ps" [get_full_name $pin] $net [get_property $path slack]]
}
if {![dict size $late]} { error "scan_enable_eco: every scan enable keeps the $hold_margin ps margin, so there is nothing to change" }

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Open the routed design for an incremental change
lassign [split $signal_layers -] lowest_layer top_layer
set bottom_layer M2
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
foreach {layers share} $routing_adjustments { set_global_routing_layer_adjustment $layers $share }
remove_fillers
global_route -start_incremental

# Put a delay buffer ahead of each group of late scan enables
set count 0
set touched {}
dict for {net pins} $late {
    set name scan_en_hold_$count
    insert_buffer -buffer_cell [get_lib_cells $delay_cell] -load_pins $pins -buffer_name $name -net_name ${name}_net
    set buffer [lsearch -inline -glob [lmap inst [$block getInsts] { string cat [$inst getName] }] ${name}*]
    if {$buffer eq ""} { error "scan_enable_eco: $name was not inserted" }
    set buffer [$block findInst $buffer]
    lappend touched $net [[[$buffer findITerm Y] getNet] getName]
    puts "scan_enable_eco: [$buffer getName] on $net ahead of [llength $pins] scan enables"
    incr count
}

# Place the new buffers, and let no other cell move
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {![string match scan_en_hold_* $name]} { error "scan_enable_eco: $name is new" }
        continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { lappend moved $name }
}
if {[llength $moved]} { error "scan_enable_eco: [llength $moved] cells moved, such as [lindex $moved 0]" }

# Route the changed nets again
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "scan_enable_eco: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/scan_enable_eco_congestion.rpt
detailed_route -output_drc $build_dir/scan_enable_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -or_seed 1 -verbose 1
set report [open $build_dir/scan_enable_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "scan_enable_eco: $count delay buffers, $violations violations after the route"
if {$violations > 0} { error "scan_enable_eco: the route left $violations violations" }

# Save the design for the finishing stage
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
