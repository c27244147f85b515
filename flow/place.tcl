# Placement of tmu

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit and the floorplan
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib $slow_libs { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db $build_dir/floorplan.odb

# Swap the flops for scan flops, then constrain
set block [ord::get_db_block]
source flow/scan_swap.tcl
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Time the BIST paths as well while placing and repairing
# Both modes run on the same clock with the same port budgets, so lifting the hold on bist_active
# gives one analysis that covers the two. The hold comes back for the reports.
set bist_active_complement [get_pins {u_mbist.bist_active*/QN}]
unset_case_analysis $bist_active_complement

# Place the cells for timing
global_placement -timing_driven -density $place_density

# Stitch the chains by the places the cells took
source flow/scan_stitch.tcl
source flow/spares.tcl
estimate_parasitics -placement

# Repair slew, load and fanout
# scan_en is held by case analysis in every mode, and a held net keeps all its loads in repair, so the
# hold is lifted here to give its scan inputs a buffer tree and its port a buffer.
unset_case_analysis [get_ports scan_en]

# Put a buffer at every port, so that no port meets logic directly
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose
set_case_analysis 1 $bist_active_complement
estimate_parasitics -placement

# Stop on an unconstrained endpoint or another gap in the constraints
check_setup -verbose > $build_dir/check_setup.txt
set gaps [open $build_dir/check_setup.txt]
set gap_text [string trim [read $gaps]]
close $gaps
if {$gap_text ne ""} { error "place: check_setup found gaps in the constraints\n$gap_text" }

# Stop on a supply pin left open or a supply net in pieces
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report the functional mode
puts "place: functional mode"
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt

# Save the placement
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/place.v

# Report the BIST mode
read_sdc $bist_sdc
puts "place: BIST mode"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $build_dir/place_paths_bist.txt
