# Metal-only patch of a routed layout

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit at the three corners, and the routed start
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib [concat $slow_libs $typical_libs $fast_libs] { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
set start_db $::env(PATCH_START)
set patch_file $::env(PATCH_FILE)
read_db $start_db
puts "patch: start $start_db"
set block [ord::get_db_block]

# Note every cell's master, place and orientation
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find an instance by its netlist name
proc find_instance {block name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "patch: no instance $name"
}

# Read the patch
set connections {}
set handle [open $patch_file]
set line_number 0
foreach line [split [read $handle] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name pin net_name]} {
        error "patch: cannot read line $line_number of $patch_file: '$line'"
    }
    if {[info exists seen($name/$pin)]} { error "patch: $name/$pin is connected twice, on lines $seen($name/$pin) and $line_number" }
    set seen($name/$pin) $line_number
    lappend connections [list $name $pin $net_name]
}
close $handle
puts "patch: [llength $connections] connections in $patch_file"

# Check that every spare is free and every other pin is a register's D input moved onto a new net
# A new net is named eco_* and must not exist in the start layout.
set spares {}
foreach connection $connections {
    lassign $connection name pin net_name
    set inst [find_instance $block $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: $name has no pin $pin" }
    set new_net [string match eco_* $net_name]
    if {$new_net && [$block findNet $net_name] ne "NULL"} { error "patch: new net $net_name exists already" }
    if {!$new_net && [$block findNet $net_name] eq "NULL"} { error "patch: no net $net_name" }
    if {[string match spare_* $name]} {
        dict set spares $name $inst
        continue
    }
    if {$pin ne "D" || ![[$inst getMaster] isSequential] || !$new_net} {
        error "patch: $name/$pin is not a spare pin, and not a register's D input moved onto a new net"
    }
}
dict for {name inst} $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$net ne "NULL" && ([$iterm isOutputSignal] || ![string match spare_tie_* [$net getName]])} {
            error "patch: spare $name is not free: $pin is on [$net getName]"
        }
        if {![info exists seen($name/$pin)]} {
            error "patch: spare $name is used, but the patch leaves its pin $pin as it was"
        }
    }
}
puts "patch: [dict size $spares] spare cells, all free and every pin of each connected"

# Free the spares and their tie nets for the edit
# Placement kept them from optimization; they keep their cells and places here too.
dict for {name inst} $spares {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}

# Connect the pins, creating the new nets, and note every net whose pins change
lassign [split $signal_layers -] lowest_layer top_layer
set bottom_layer M2
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
foreach {layers share} $routing_adjustments { set_global_routing_layer_adjustment $layers $share }
global_route -start_incremental
set touched {}
foreach connection $connections {
    lassign $connection name pin net_name
    set iterm [[find_instance $block $name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] $old_net
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
}

dict for {name inst} $spares { $inst setDoNotTouch 1 }

# Check that each new net has one driver and a load, and each old net keeps its driver
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
    if {$drivers != 1 && ![string match spare_tie_* $name]} { error "patch: net $name has $drivers drivers" }
    if {[string match eco_* $name] && $loads == 0} { error "patch: new net $name has no load" }
}
puts "patch: [dict size $touched] nets change their pins"

# Stop here for a netlist of the patch alone
if {[info exists ::env(PATCH_NETLIST_ONLY)]} {
    write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $::env(PATCH_NETLIST_ONLY)
    puts "patch: netlist of the patch alone in $::env(PATCH_NETLIST_ONLY), not routed"
    exit
}

# Route the changed nets again
# Only their wires are dropped. Cells, fill and every other net keep their place and wires, though the
# detailed router may move other wires to clear a violation.
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $build_dir/patch_congestion.rpt
detailed_route -output_drc $build_dir/patch_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -or_seed 1 -verbose 1
set report [open $build_dir/patch_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "patch: $violations routing violations"
if {$violations > 0} { error "patch: the router left $violations violations" }

# Check that no cell was added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "patch: cell $name is new or changed"
        incr changed
    }
}
incr changed [expr {[dict size $before] - [llength [$block getInsts]]}]
puts "patch: $changed cells added, removed, moved or resized"
if {$changed != 0} { error "patch: the cells changed" }

# Check the layout
check_placement -verbose
set unrouted [llength [lmap net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    set net
}]]
puts "patch: $unrouted signal nets without wires"
if {$unrouted > 0} { error "patch: $unrouted nets are not routed" }

# Note the length of each new net
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $touched {
    if {![string match eco_* $name]} continue
    puts [format "patch: net %s, %.1f um" $name [expr {[[$net getWire] getLength] / double($dbu)}]]
}

# Write the database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $build_dir/final.v

# Merge the GDS
set gds_lefs [concat [list $tech_lef] $cell_lefs [lmap macro $macro_masters { string cat $lef_dir/$macro.lef }]]
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
exec klayout -zz -r flow/gds_merge.py -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join $gds_lefs] \
    -rd cell_gds=[join [lsort $cell_gds]] -rd empty_cells=fake* >@ stdout 2>@ stderr

# Time both grades on the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set ::clock_tree_built 1
set timing_corners {slow typical fast}
set grade_constraints [dict merge $mode_constraints {func_850 constraints/func.sdc bist_850 constraints/bist.sdc}]
set macro_libs [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
dict for {mode sdc} $grade_constraints {
    read_sdc -mode $mode $sdc
    foreach corner $timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libs] $macro_libs]
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

# Constrain every mode again, so that the port budgets count from the mean on routed wires
dict for {mode sdc} $grade_constraints {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
write_sdc $build_dir/final.sdc
dict for {mode sdc} $grade_constraints {
    foreach corner $timing_corners {
        set scene ${mode}_$corner
        puts [format "patch: %s mode (%s), %s corner, setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $mode $sdc \
            $corner [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Report the patched paths at both grades
set patched_pins [get_pins -of_objects [get_cells [dict keys $spares]] -filter "direction == output"]
report_checks -path_delay max -through $patched_pins -group_path_count 10 -digits 1 -scenes func_slow \
    > $build_dir/patch_setup_1ghz.txt
report_checks -path_delay max -through $patched_pins -group_path_count 10 -digits 1 -scenes func_850_slow \
    > $build_dir/patch_setup_850.txt
report_checks -path_delay min -through $patched_pins -group_path_count 10 -digits 1 -scenes func_fast \
    > $build_dir/patch_hold.txt
foreach {scene label} {func_slow "1 GHz, setup at SS" func_850_slow "850 MHz, setup at SS"} {
    set path [lindex [find_timing_paths -path_delay max -through $patched_pins -scenes $scene] 0]
    puts [format "patch: patched paths, %s, worst slack %.1f" $label [get_property $path slack]]
}
set path [lindex [find_timing_paths -path_delay min -through $patched_pins -scenes func_fast] 0]
puts [format "patch: patched paths, hold at FF, worst slack %.1f" [get_property $path slack]]
report_checks -path_delay max -group_path_count 10 -digits 1 -scenes {func_slow func_850_slow} > $build_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt
report_design_area
