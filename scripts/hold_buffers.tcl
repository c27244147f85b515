# Hold buffers by the kind of path they serve

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
source flow/settings.tcl
set layout_def [setting HOLD_DEF $build_dir/final.def]
set constraints [setting HOLD_SDC $func_sdc]
set pattern [setting HOLD_PATTERN hold*]
set corner [setting HOLD_CORNER fast]
set parasitics [setting HOLD_SPEF [file rootname $layout_def].spef]
puts "hold_buffers: $layout_def, cells $pattern"

# Read the kit at the corner, the layout and the functional constraints
if {[catch {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
    foreach lib $slow_libs { read_liberty [string map [list _SS_ _${tag}_] $lib] }
    foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
    read_def $layout_def
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} message]} {
    puts "hold_buffers: FAIL: $message"
    exit 1
}

# Read the routed parasitics
# Only the grouping below needs them. The sorting follows the netlist alone, so a layout without them
# is still held to the bars.
set extracted [expr {[file exists $parasitics] && ![catch { read_spef $parasitics } message]}]
if {!$extracted} { puts "hold_buffers: no parasitics read from $parasitics" }

# Sort each buffer by the ends of the paths through it
# A buffer whose paths all end at scan inputs serves the chains. One that any input port reaches
# serves the ports' zero minimum delay. The rest sit on paths between registers or macros.
set counts [dict create scan 0 port 0 functional 0]
set served {}
set buffers [get_cells -quiet $pattern]
puts "hold_buffers: sorting [llength $buffers] buffers"
foreach buffer $buffers {
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set ends [get_fanout -from $output -endpoints_only -flat]
    set scan 1
    foreach end $ends {
        if {[get_property $end lib_pin_name] ne "SI"} { set scan 0 ; break }
    }
    if {$scan && [llength $ends] > 0} {
        dict incr counts scan
        continue
    }
    set starts [get_fanin -to $input -startpoints_only -flat]
    set port 0
    foreach start $starts {
        if {[get_property $start is_port]} { set port 1 ; break }
    }
    dict incr counts [expr {$port ? "port" : "functional"}]
    if {!$port} { dict set served [get_full_name $buffer] [list $starts $ends] }
}

# Find whether a clock gate stands above a clock net, through buffers and inverters
# A net behind any other cell is noted, as a case that the classes do not settle.
proc clock_net_gated {net} {
    set name [get_full_name $net]
    if {[dict exists $::gated_nets $name]} { return [dict get $::gated_nets $name] }
    set gated 0
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            set gated 1
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set gated [clock_net_gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
        } else {
            dict set ::other_clock_cells [get_full_name $cell] 1
            set gated other
        }
    }
    dict set ::gated_nets $name $gated
    return $gated
}

# Class a register or macro
# A register is a port register as the clock tree stage finds them, gated behind a clock gate, and
# ungated otherwise. A macro goes by its master.
proc register_class {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::classes $name]} { return [dict get $::classes $name] }
    if {[[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
        set class macro
    } elseif {[get_property $cell is_clock_gate]} {
        set class gate
    } elseif {[dict exists $::port_registers $name]} {
        set class port
    } else {
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0]
        if {$clock_pin eq ""} {
            set class unclocked
        } else {
            set gated [clock_net_gated [get_nets -of_objects $clock_pin]]
            if {$gated eq "other"} { dict set ::other_clocked $name 1 }
            set class [expr {$gated eq "1" ? "gated" : "ungated"}]
        }
    }
    dict set ::classes $name $class
    return $class
}

# Class a path's start or end pin by its cell
proc pin_class {pin} {
    if {[get_property $pin is_port]} { return output }
    register_class [get_cells -of_objects $pin]
}

# Take a clock arrival as the middle of its early and late edge
proc mid_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Give the mean and standard deviation of a list
proc mean_and_deviation {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set squares 0.0
    foreach value $values { set squares [expr {$squares + ($value - $mean) ** 2}] }
    list $mean [expr {sqrt($squares / [llength $values])}]
}

# Group the functional buffers by the clocking of their launch and capture
if {!$extracted} {
    puts "hold_buffers: functional buffers not grouped, since the layout has no parasitics"
} elseif {[catch {
    # Find the input port registers
    source flow/clock_sinks.tcl
    set port_registers {}
    foreach name [input_port_registers] { dict set port_registers $name 1 }
    puts "hold_buffers: [dict size $port_registers] input port registers"

    # Clear the class records
    set gated_nets {}
    set classes {}
    set other_clock_cells {}
    set other_clocked {}

    # Give each class's mean clock arrival over every register and macro clock pin
    # A two-port macro stands once among the registers, so its clock pins are taken from the cell.
    set class_arrivals {}
    foreach cell [all_registers -edge_triggered -cells] {
        set class [register_class $cell]
        set filter [expr {$class eq "macro" ? "direction == input && is_clock" : "is_register_clock"}]
        foreach pin [get_pins -of_objects $cell -filter $filter] {
            dict lappend class_arrivals $class [mid_arrival $pin]
        }
    }
    foreach class {ungated gated port macro gate} {
        if {![dict exists $class_arrivals $class]} continue
        set times [dict get $class_arrivals $class]
        set mean [lindex [mean_and_deviation $times] 0]
        puts [format "hold_buffers: class %-8s %6d clock pins, arrival at %s mean %.1f ps, %.1f to %.1f" $class \
            [llength $times] $corner $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }

    # Collect the register pairs of the functional buffers
    set pairs {}
    dict for {buffer cones} $served {
        lassign $cones starts ends
        foreach start $starts {
            foreach end $ends { dict set pairs [list $start $end] {} }
        }
    }
    puts "hold_buffers: timing [dict size $pairs] register pairs of [dict size $served] functional buffers for hold at the $corner corner"

    # Time each pair for hold
    # The skew is the capture clock's mean arrival less the launch clock's. The derated skew is the late
    # capture arrival less the early launch arrival and the common path credit, as the hold check has it.
    set done 0
    set untimed 0
    dict for {pair figures} $pairs {
        lassign $pair start end
        if {[incr done] % 1000 == 0} { puts "hold_buffers: $done of [dict size $pairs] pairs timed" }
        set path [lindex [find_timing_paths -path_delay min -from $start -to $end] 0]
        if {$path eq ""} {
            incr untimed
            continue
        }

        # Take the capture clock pin from the path, since a macro input has its own clock pin
        # The path end's methods give seconds, where the properties give ps.
        set capture_clock [[$path target_clk_path] pin]
        set skew [expr {[mid_arrival $capture_clock] - [mid_arrival $start]}]
        set derated [expr {([$path target_clk_arrival] + [$path crpr]) * 1e12 - [get_property $start arrival_min_rise]}]

        # Add up the delay of the hold buffers on the path
        set buffered 0.0
        set entry ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![string match $pattern [get_full_name [get_cells -quiet -of_objects $pin]]]} continue
            if {[get_property $pin direction] eq "input"} {
                set entry [get_property $point arrival]
            } elseif {$entry ne ""} {
                set buffered [expr {$buffered + [get_property $point arrival] - $entry}]
            }
        }
        dict set pairs $pair [list [pin_class $start] [pin_class $end] $skew $derated [get_property $path slack] $buffered]
    }
    puts "hold_buffers: [expr {[dict size $pairs] - $untimed}] pairs timed, $untimed with no hold path"

    # Put each buffer in the group of its pair with the least slack
    # A buffer between several classes counts once, and the group's figures take only the pairs of its
    # own classes. That pair's slack less the delay of the hold buffers on its path tells whether the
    # routed clock still needs them. It leaves out the load that each buffer takes off its driver.
    set groups {}
    set group_pairs {}
    set mixed_launch 0
    set mixed_capture 0
    set no_timed_pair 0
    set unbuffered {}
    dict for {buffer cones} $served {
        lassign $cones starts ends
        if {[llength [lsort -unique [lmap start $starts { pin_class $start }]]] > 1} { incr mixed_launch }
        if {[llength [lsort -unique [lmap end $ends { pin_class $end }]]] > 1} { incr mixed_capture }
        set tightest ""
        foreach start $starts {
            foreach end $ends {
                set figures [dict get $pairs [list $start $end]]
                if {$figures eq ""} continue
                if {$tightest eq "" || [lindex $figures 4] < [lindex $tightest 4]} { set tightest $figures }
            }
        }
        if {$tightest eq ""} {
            incr no_timed_pair
            continue
        }
        set key [lrange $tightest 0 1]
        dict lappend groups $key $buffer
        dict lappend unbuffered $key [expr {[lindex $tightest 4] - [lindex $tightest 5]}]
        foreach start $starts {
            foreach end $ends {
                set figures [dict get $pairs [list $start $end]]
                if {[lrange $figures 0 1] eq $key} { dict set group_pairs $key [list $start $end] $figures }
            }
        }
    }

    # Print the table, largest group first
    puts "hold_buffers: group table in ps at the $corner corner"
    puts [format "hold_buffers: group %-8s %-8s %7s %6s %6s %9s %7s %6s %10s %6s" launch capture buffers pairs \
        skew deviation derated slack unbuffered needed]
    set order [lsort -integer -decreasing -index 1 [lmap {key members} $groups { list $key [llength $members] }]]
    foreach entry $order {
        lassign $entry key count
        set figures [dict values [dict get $group_pairs $key]]
        lassign [mean_and_deviation [lmap pair $figures { lindex $pair 2 }]] skew_mean skew_deviation
        set derated_mean [lindex [mean_and_deviation [lmap pair $figures { lindex $pair 3 }]] 0]
        set least [tcl::mathfunc::min {*}[lmap pair $figures { lindex $pair 4 }]]
        set slacks [dict get $unbuffered $key]
        set needed [llength [lmap slack $slacks { if {$slack >= 0} continue; set slack }]]
        puts [format "hold_buffers: group %-8s %-8s %7d %6d %6.1f %9.1f %7.1f %6.1f %10.1f %6d" {*}$key $count \
            [llength $figures] $skew_mean $skew_deviation $derated_mean $least \
            [lindex [mean_and_deviation $slacks] 0] $needed]
    }

    # Count the buffers that each rule leaves in doubt
    # A port register that only the reset or a scan input reaches is one by the rule, but has no port
    # budget. One that the rule finds in this netlist may also hang on the ordinary tree, away from the
    # port branches that the clock tree stage built.
    set branch_registers {}
    foreach name [dict keys $port_registers] {
        set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_register_clock"] 0]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
        dict set branch_registers $name [string match clkbuf_port_* [get_full_name [get_cells -of_objects $driver]]]
    }
    set off_branch [llength [lsearch -all [dict values $branch_registers] 0]]
    set other_buffers 0
    set reset_buffers 0
    set off_branch_buffers 0
    set reset_registers {}
    dict for {buffer cones} $served {
        set other 0
        set reset 0
        set off 0
        foreach pin [concat {*}$cones] {
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $other_clocked $name]} { set other 1 }
            if {[dict get $classes $name] ne "port"} continue
            if {![dict get $branch_registers $name]} { set off 1 }
            if {![dict exists $reset_registers $name]} {
                set data_pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
                set sources [lmap start [get_fanin -to $data_pins -startpoints_only -flat] {
                    if {![get_property $start is_port]} continue
                    get_name $start
                }]
                set budgeted [lsearch -all -inline -not -regexp $sources {^(rst_n|scan_en|scan_in.*)$}]
                dict set reset_registers $name [expr {[llength $budgeted] == 0}]
            }
            if {[dict get $reset_registers $name]} { set reset 1 }
        }
        incr other_buffers $other
        incr reset_buffers $reset
        incr off_branch_buffers $off
    }
    set reset_only [llength [lsearch -all [dict values $reset_registers] 1]]
    puts "hold_buffers: grey zone, $mixed_launch buffers launch from several classes, $mixed_capture capture in several"
    puts "hold_buffers: grey zone, $reset_buffers buffers reach $reset_only of [dict size $reset_registers] port registers that only the reset or a scan input feeds"
    puts "hold_buffers: grey zone, $off_branch_buffers buffers reach port registers off the port branches, of which there are $off_branch"
    puts "hold_buffers: grey zone, $other_buffers buffers reach registers clocked through [dict size $other_clock_cells] cells other than buffers, inverters and clock gates"
    puts "hold_buffers: grey zone, $no_timed_pair buffers have no timed pair at the $corner corner"
} message]} {
    puts "hold_buffers: functional buffers not grouped: $message"
}

# Hold each count to its bar
# Release 1.2's layout carried 2,596 hold buffers, 1,300 of them behind input ports (run r24). tmu32
# is held to release 1.2's 417 functional buffers and to fewer in all than release 1.3's 2,300 (run r30).
# tmu39 is held to the project's bars and to the 417 functional buffers as well.
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "tmu"}]
if {$design eq "tmu32"} {
    set bars [dict create port {} scan {} functional 417 total 2299]
} elseif {$design eq "tmu39"} {
    set bars [dict create port 130 scan 440 functional 417 total 1000]
} else {
    set bars [dict create port 130 scan 440 functional {} total 1000]
}
dict set counts total [llength $buffers]
set over {}
dict for {kind count} $counts {
    set bar [dict get $bars $kind]
    if {$bar eq ""} {
        puts [format "hold_buffers: %-10s %5d" $kind $count]
        continue
    }
    set verdict [expr {$count > $bar ? "over" : "within"}]
    puts [format "hold_buffers: %-10s %5d, %s the bar of %d" $kind $count $verdict $bar]
    if {$count > $bar} { lappend over $kind }
}
if {[llength $over] > 0} {
    puts "hold_buffers: FAIL: over the bar in [join $over {, }]"
    exit 1
}
puts "hold_buffers: PASS"
