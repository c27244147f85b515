# Timing ECO on the routed design

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit at the slow and fast corners, and the routed design
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db $build_dir/route.odb
set ::clock_tree_built 1
set timing_corners {slow fast}
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Read the routed parasitics of this database
# Hold is repaired here and after the tree only, so the stage stops without them.
set extracted [file exists $build_dir/route.spef]
if {$extracted} {
    puts "eco: parasitics from $build_dir/route.spef"
    read_spef $build_dir/route.spef

    # Constrain every mode again, so that the port budgets count from the mean on routed wires
    foreach mode $timing_modes {
        read_sdc -mode $mode [dict get $mode_constraints $mode]
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Margins over sign-off: the routed parasitics here are the ones that sign-off's extraction gives
# within a few tenths of a ps at FF (release 1.2: 12.2 ps here, 12.1 in sign-off), so hold needs only
# a small margin, and each ps more costs hundreds of buffers (run r27: 8 ps here and 10 after the tree
# left 4,177 hold buffers, 4 and 4 left 3,457).
set setup_margin 5
set hold_margin 4
set block [ord::get_db_block]
set repair 0
if {$extracted} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "eco: before, setup WNS %.1f, hold WNS %.1f over every mode and corner" $setup $hold]
    set repair [expr {$setup < $setup_margin || $hold < $hold_margin || $recover_hold_buffers}]
} else {
    error "eco: no routed parasitics in $build_dir/route.spef, and hold is repaired only here"
}

# Read the change list
# Each line is one change: resize INSTANCE CELL, buffer CELL NAME LOAD_PIN..., or reroute NET.
set change_list flow/eco_changes.txt
set changes {}
set list_file [open $change_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {![regexp {^(resize \S+ \S+|buffer \S+ \S+( \S+)+|reroute \S+)$} $line]} {
        error "eco: cannot read the change list line '$line'"
    }
    lappend changes $line
}
close $list_file
puts "eco: [llength $changes] changes in $change_list"

if {$repair || [llength $changes] > 0} {
    # Note every cell's master and place
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    lassign [split $signal_layers -] lowest_layer top_layer
    set bottom_layer M2
    set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
    foreach {layers share} $routing_adjustments { set_global_routing_layer_adjustment $layers $share }
    remove_fillers
    global_route -start_incremental

    # Take out the hold buffers that the routed clock no longer needs
    # The tree stage repairs hold on placement estimates, before the routed clock and the final port
    # branches settle, and its buffers stay where the routed paths have slack to spare. A buffer goes when
    # the hold slack through it, less its own delay on that path, keeps the margin and the guard in every
    # mode at both corners. The most spare go first, and timing is updated after each, so that a chain
    # keeps the buffers that it needs. The repair below then adds where the routed design misses.
    set recovered {}
    set recovered_nets {}
    if {$recover_hold_buffers} {
        set scenes {}
        foreach mode $timing_modes {
            foreach corner $timing_corners { lappend scenes ${mode}_$corner }
        }
        proc spare_without {name scenes} {
            set spare 1e9
            foreach scene $scenes {
                set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene] 0]
                if {$path eq ""} continue
                set entry ""
                set delay 0.0
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_full_name $pin] eq "$name/A"} { set entry [get_property $point arrival] }
                    if {[get_full_name $pin] eq "$name/Y" && $entry ne ""} { set delay [expr {[get_property $point arrival] - $entry}] }
                }
                set spare [expr {min($spare, [get_property $path slack] - $delay)}]
            }
            return $spare
        }
        set candidates {}
        foreach cell [get_cells hold*] {
            set name [get_full_name $cell]
            set pin [get_pins $name/Y]
            set quick [expr {[get_property $pin slack_min] - ([get_property $pin arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall])}]
            if {$quick < $hold_margin + $hold_recovery_guard} continue
            lappend candidates [list $name $quick]
        }
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            set name [lindex $candidate 0]
            if {[spare_without $name $scenes] < $hold_margin + $hold_recovery_guard} continue
            set inst [$block findInst $name]
            foreach pin {A Y} { lappend recovered_nets [[[$inst findITerm $pin] getNet] getName] }
            remove_buffers [list $name]
            lappend recovered $name
        }
        puts [format "eco: %d of %d hold buffers taken out, hold WNS %.1f after" [llength $recovered] \
            [llength [get_cells hold*]] [worst_slack -min]]
    }

    # Make the listed changes
    set reroute {}
    foreach change $changes {
        set words [split $change]
        switch [lindex $words 0] {
            resize {
                lassign $words - name cell
                if {![replace_cell [get_cells $name] [get_lib_cells $cell]]} { error "eco: cannot resize $name to $cell" }
            }
            buffer {
                set loads [get_pins [lrange $words 3 end]]
                insert_buffer -buffer_cell [get_lib_cells [lindex $words 1]] -load_pins $loads \
                    -buffer_name [lindex $words 2] -net_name [lindex $words 2]_net
            }
            reroute {
                set net [$block findNet [lindex $words 1]]
                if {$net eq "NULL"} { error "eco: no net [lindex $words 1]" }
                lappend reroute $net
            }
        }
        puts "eco: $change"
    }

    # Repair on the routed parasitics, on the routing step's layers
    if {$repair} {
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}[hold_repair_options]
    }

    # Let only new and resized cells move
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    puts "eco: [llength $changed] cells added or resized"

    # Drop the wires of every net whose pins changed or moved
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    foreach net $reroute { dict set touched [$net getName] $net }
    foreach name [lsort -unique $recovered_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets to route again"

    # Fill the rows again and route the changes
    filler_placement {DECAP*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -or_seed 1 -verbose 1
    set report [open $build_dir/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "eco: $violations violations after the first route"
    if {$violations > 0} {
        detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer -or_seed 2 -verbose 1
    }
    check_antennas -report_file $build_dir/eco_antennas.rpt
} else {
    puts "eco: nothing repaired"
}

# Save the design
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
