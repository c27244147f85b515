# Clock arrival at the port registers

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
source flow/settings.tcl
set corner [setting CORNER slow]
set layout_def [setting CLOCK_DEF $build_dir/cts.def]
set parasitics [setting CLOCK_SPEF ""]
set input_activity [setting POWER_ACTIVITY 0.1]
puts "port_clock: $layout_def at the $corner corner"

if {[catch {
    # Read the kit at the corner, the layout and the functional constraints
    set tag [dict get {slow SS typical TT fast FF} $corner]
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
    foreach lib $slow_libs { read_liberty [string map [list _SS_ _${tag}_] $lib] }
    foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
    read_def $layout_def
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]

    # Take extracted wires where there are some, else the clock tree stage's estimate
    if {$parasitics ne ""} {
        read_spef $parasitics
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
} message]} {
    puts "port_clock: FAIL: $message"
    exit 1
}

# Collect the register clock pins as the mean arrival counts them
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set gate_masters {}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} {
        lappend gate_masters $master
        continue
    }
    dict set registers [get_full_name $cell] $pin
}
if {[dict size $registers] == 0} {
    puts "port_clock: FAIL: no registers found"
    exit 1
}
set mean [mean_clock_arrival clk]
set times [lmap pin [dict values $registers] { arrival $pin }]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
puts [format "port_clock: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [dict size $registers] $low $high $mean [expr {$high - $low}]]

# Find the registers behind the input ports and ahead of the output ports
# The walk goes through combinational cells and stops at registers, clock gates and macros.
proc reach {ports toward registers} {
    set found {}
    set seen {}
    set front [lmap port $ports { get_nets -quiet [get_name $port] }]
    set side [expr {$toward eq "loads" ? "input" : "output"}]
    set across [expr {$toward eq "loads" ? "output" : "input"}]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
                set cell [get_cells -of_objects $pin]
                set cell_name [get_full_name $cell]
                if {[dict exists $registers $cell_name]} {
                    dict set found $cell_name [dict get $registers $cell_name]
                    continue
                }
                if {[get_property $cell is_sequential] || [get_property $cell is_macro]} continue
                foreach other [get_pins -quiet -of_objects $cell -filter "direction == $across"] {
                    set other_net [get_nets -quiet -of_objects $other]
                    if {$other_net ne "" && $other_net ne "NULL"} { lappend next {*}$other_net }
                }
            }
        }
        set front $next
    }
    return $found
}
set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk scan_en}} continue; set port }]
set input_registers [reach $inputs loads $registers]
set output_registers [reach [all_outputs] drivers $registers]

# Give each group's offsets from the mean
proc offsets {label pins mean} {
    if {[dict size $pins] == 0} {
        puts "port_clock: FAIL: no $label registers"
        exit 1
    }
    set gaps [lmap pin [dict values $pins] { expr {[arrival $pin] - $mean} }]
    set average [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
    puts [format "port_clock: %-6s registers %5d, from the mean %+.1f to %+.1f ps, average %+.1f ps" $label \
        [dict size $pins] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $average]
    return $gaps
}
set input_gaps [offsets input $input_registers $mean]
set output_gaps [offsets output $output_registers $mean]
set port_deviation [tcl::mathfunc::max {*}[lmap gap [concat $input_gaps $output_gaps] { expr {abs($gap)} }]]
puts [format "port_clock: port registers at most %.1f ps from the mean" $port_deviation]

# Count the leaf buffers by size, and the slew at the register clock pins
set leaf_drivers {}
foreach pin [dict values $registers] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    dict set leaf_drivers [get_full_name [get_cells -of_objects $driver]] [get_property [get_cells -of_objects $driver] ref_name]
}
set sizes {}
dict for {name master} $leaf_drivers { dict incr sizes $master }
puts "port_clock: [dict size $leaf_drivers] leaf drivers"
foreach master [lsort [dict keys $sizes]] {
    puts [format "port_clock: leaf %-24s %4d" $master [dict get $sizes $master]]
}
set slews [lmap pin [dict values $registers] { get_property $pin slew_max_rise }]
puts [format "port_clock: register clock pin slew at most %.1f ps" [tcl::mathfunc::max {*}$slews]]

# Find each clock gate's distance to its registers, the buffers that feed it alone and those below it
set block [ord::get_db_block]
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
set gate_count 0
set gated_names {}
set gate_members {}
set above_total 0
set below_total 0
set spans {}
set fanouts {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gate_count
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        incr above_total
        set net [[$driver findITerm A] getNet]
    }
    set front [list [[$inst findITerm GCLK] getNet]]
    set sum_x 0
    set sum_y 0
    set sinks 0
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match BUF* [[$load getMaster] getName]]} {
                    incr below_total
                    lappend next [[$load findITerm Y] getNet]
                } else {
                    lassign [$iterm getAvgXY] ok x y
                    incr sum_x $x
                    incr sum_y $y
                    incr sinks
                    set name [get_full_name [get_cells [[$iterm getInst] getName]]]
                    lappend gated_names $name
                    dict lappend gate_members [$inst getName] $name
                }
            }
        }
        set front $next
    }
    if {$sinks == 0} continue
    lappend fanouts $sinks
    lassign [[$inst findITerm GCLK] getAvgXY] ok x y
    lappend spans [expr {(abs($x - $sum_x / $sinks) + abs($y - $sum_y / $sinks)) / double([$block getDbUnitsPerMicron])}]
}
if {[llength $fanouts] > 0} {
    puts [format "port_clock: registers behind a clock gate: %d to %d, %.1f on average" \
        [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}]]
}
if {[llength $spans] > 0} {
    puts [format "port_clock: %d clock gates, %d buffers feed one gate alone, %d are below gates, gate to its registers' centre %.1f um on average, %.1f at most" \
        $gate_count $above_total $below_total [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}] [tcl::mathfunc::max {*}$spans]]
}

set gated_registers {}
foreach name $gated_names {
    if {[dict exists $registers $name]} { dict set gated_registers $name [dict get $registers $name] }
}
if {[dict size $gated_registers] > 0} { offsets gated $gated_registers $mean }

# Compare the gated registers with their ungated neighbours off the port paths, gate by gate
set ungated_registers {}
dict for {name pin} $registers {
    if {[dict exists $gated_registers $name] || [dict exists $input_registers $name] || [dict exists $output_registers $name]} continue
    dict set ungated_registers $name $pin
}
set ungated_gaps [offsets ungated $ungated_registers $mean]
set ungated_mean [expr {[tcl::mathop::+ {*}$ungated_gaps] / [llength $ungated_gaps]}]
set gate_offsets {}
dict for {gate names} $gate_members {
    set pins [lmap name $names { if {![dict exists $registers $name]} continue; dict get $registers $name }]
    if {[llength $pins] == 0} continue
    set total 0.0
    foreach pin $pins { set total [expr {$total + [arrival $pin] - $mean}] }
    lappend gate_offsets [expr {$total / [llength $pins] - $ungated_mean}]
}
if {[llength $gate_offsets] > 0} {
    set late_gates [llength [lmap offset $gate_offsets { if {$offset <= 20} continue; set offset }]]
    puts [format "port_clock: clock gates' registers against the ungated ones, %+.1f to %+.1f ps, average %+.1f ps, %d more than 20 ps late" \
        [tcl::mathfunc::min {*}$gate_offsets] [tcl::mathfunc::max {*}$gate_offsets] \
        [expr {[tcl::mathop::+ {*}$gate_offsets] / [llength $gate_offsets]}] $late_gates]
}

# Give the macros' clock pins against the mean
set macro_gaps {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} continue
    lappend macro_gaps [expr {[arrival $pin] - $mean}]
}
if {[llength $macro_gaps] > 0} {
    puts [format "port_clock: macro clock pins %d, from the mean %+.1f to %+.1f ps, average %+.1f ps" [llength $macro_gaps] \
        [tcl::mathfunc::min {*}$macro_gaps] [tcl::mathfunc::max {*}$macro_gaps] \
        [expr {[tcl::mathop::+ {*}$macro_gaps] / [llength $macro_gaps]}]]
}

# Setup and hold of the port paths under the functional constraints of the 1 GHz grade
# Clocking the input registers ahead of the mean takes their time from the input budget, so the worst
# setup slack from the inputs shows what is left.
set port_inputs [lmap port [all_inputs] { if {[get_name $port] in {clk scan_en} || [string match scan_in* [get_name $port]]} continue; set port }]
set port_outputs [lmap port [all_outputs] { if {[string match scan_out* [get_name $port]]} continue; set port }]
foreach {label ends} [list "from the inputs" [list -from $port_inputs] "to the outputs" [list -to $port_outputs]] {
    set setup_path [find_timing_paths {*}$ends -path_delay max -group_path_count 1]
    set hold_path [find_timing_paths {*}$ends -path_delay min -group_path_count 1]
    if {[llength $setup_path] == 0 || [llength $hold_path] == 0} {
        puts "port_clock: FAIL: no timed path $label"
        exit 1
    }
    puts [format "port_clock: paths %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $label \
        [get_property [lindex $setup_path 0] slack] [get_property [lindex $hold_path 0] slack]]
}

# Report power at a fixed input activity
set_power_activity -input -activity $input_activity -duty 0.5
puts "port_clock: power with input activity $input_activity, duty 0.5, clock toggling each cycle"
report_power
set leaf_cells [lmap name [dict keys $leaf_drivers] { get_cells $name }]
set leaf_report [setting POWER_LEAVES $build_dir/port_clock_leaves_$corner.txt]
report_power -instances $leaf_cells > $leaf_report
set internal 0.0
set switching 0.0
set report [open $leaf_report]
foreach line [split [read $report] "\n"] {
    if {[scan $line "%g %g %g %g %s" cell_internal cell_switching cell_leakage cell_total name] == 5} {
        set internal [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
    }
}
close $report
puts [format "port_clock: leaf drivers draw %.3f mW, %.3f internal and %.3f switching" \
    [expr {($internal + $switching) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
puts "port_clock: done"
