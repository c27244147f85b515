# Clock sinks on buffers of their own

# Find the registers whose data comes from an input port
# The walk starts at every input but the clock and scan enable, goes through combinational cells and
# stops at registers, clock gates and macros. Clock gates and macros are not returned, and neither are
# registers behind a clock gate: their clock is the gate's, which a branch of the free clock would
# replace, and the function with it. An output that drives nothing gives the timer's NULL net, which
# is skipped.
proc gated_clock_pin {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_clock_gate]} { return 1 }
    }
    return 0
}
proc input_port_registers {} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
        if {[gated_clock_pin $pin]} continue
        dict set registers [get_full_name $cell] 1
    }
    set found {}
    set seen {}
    set front {}
    foreach port [all_inputs] {
        if {[get_name $port] in {clk scan_en}} continue
        lappend front {*}[get_nets -quiet [get_name $port]]
    }
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set cell_name [get_full_name $cell]
                if {[dict exists $registers $cell_name]} {
                    dict set found $cell_name 1
                    continue
                }
                if {[get_property $cell is_sequential] || [get_property $cell is_macro]} continue
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    foreach net [get_nets -quiet -of_objects $output] {
                        if {$net ne "NULL"} { lappend next $net }
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $found]
}

# Split sinks, each {iterm x y}, into groups of at most limit sinks and span dbu on a side
proc split_sinks {sinks limit span} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} { return [list $sinks] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1] $limit $span] [split_sinks [lrange $sorted $half end] $limit $span]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Late slow and early fast arrival at a pin, the extremes over the scenes
proc pin_arrivals {name} {
    set pin [get_pins $name]
    list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Late slow and early fast arrival at the output of a net's driver
proc feed_arrivals {net} {
    pin_arrivals "[[[net_driver $net] getInst] getName]/Y"
}

# Register clock pins on a net and on the buffers below it
proc gated_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} { lappend pins {*}[gated_register_pins $below] }
        } elseif {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Mean late slow and early fast arrival over the register clock pins, as the port budgets count them
proc register_means {} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} continue
        set pin_late [get_property $pin arrival_max_rise]
        set pin_early [get_property $pin arrival_min_rise]
        if {abs($pin_late) > 1e6 || abs($pin_early) > 1e6} continue
        set late [expr {$late + $pin_late}]
        set early [expr {$early + $pin_early}]
        incr count
    }
    list [expr {$late / $count}] [expr {$early / $count}]
}

# Mean late slow and early fast arrival over a group's clock pins
proc group_arrivals {iterms} {
    set late 0.0
    set early 0.0
    foreach iterm $iterms {
        lassign [pin_arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] pin_late pin_early
        set late [expr {$late + $pin_late}]
        set early [expr {$early + $pin_early}]
    }
    list [expr {$late / [llength $iterms]}] [expr {$early / [llength $iterms]}]
}

# Largest late slow slew at the clock pins on a net
proc sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# Give each driver the smallest cell of the list that keeps the slew at its sinks within the limit,
# and the late arrival there within the margin of that under the cell it has now
proc size_drivers {drivers cells slew_limit arrival_margin} {
    set built {}
    foreach inst $drivers {
        set sinks [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        dict set built $inst [lindex [group_arrivals $sinks] 0]
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [lindex $cells 0]] 0]
    }
    set open $drivers
    for {set step 1} {$step < [llength $cells] && [llength $open] > 0} {incr step} {
        estimate_parasitics -placement
        set failing {}
        foreach inst $open {
            set net [[$inst findITerm Y] getNet]
            set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            set late [lindex [group_arrivals $sinks] 0]
            if {[sink_slew $net] > $slew_limit || $late > [dict get $built $inst] + $arrival_margin} { lappend failing $inst }
        }
        foreach inst $failing {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [lindex $cells $step]] 0]
        }
        set open $failing
    }
    estimate_parasitics -placement
}

# Report the spread and mean of the late SS arrival at the register clock pins
proc report_tree {label} {
    set times {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]] > 0} continue
        set late [get_property $pin arrival_max_rise]
        if {abs($late) < 1e6} { lappend times $late }
    }
    puts [format "cts: tree %s, %d registers at %.1f to %.1f ps at SS, mean %.1f ps" $label [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

