# Clock arrival at the registers

# Pick the corner and the layout
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
source flow/settings.tcl
set corner [setting CORNER slow]
set layout_def [setting CHECK_DEF $build_dir/final.def]
set parasitics [setting CHECK_SPEF $build_dir/final.spef]
set limit_share 0.05
set limit_floor 30.0
puts "check_clock: $layout_def at the $corner corner"

if {[catch {
    # Read the kit, the layout and its parasitics
    set tag [dict get {slow SS typical TT fast FF} $corner]
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
    foreach lib $slow_libs { read_liberty [string map [list _SS_ _${tag}_] $lib] }
    foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
    read_def $layout_def
    if {![file exists $parasitics]} { error "no parasitics in $parasitics" }
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
} message]} {
    puts "check_clock: FAIL: $message"
    exit 1
}

# Take each register's clock arrival as the middle of its early and late edge
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} continue
    dict set registers [get_full_name $cell] $pin
}
if {[dict size $registers] == 0} {
    puts "check_clock: FAIL: no registers found"
    exit 1
}

# Find the registers on port paths, through combinational cells
# scan_en is held by case analysis in this mode, so its enable tree has no timed path.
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
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $registers $cell]} {
                    dict set found $cell [dict get $registers $cell]
                    continue
                }
                foreach other [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == $across"] {
                    set other_net [get_nets -quiet -of_objects $other]
                    if {$other_net eq "NULL"} continue
                    lappend next {*}$other_net
                }
            }
        }
        set front $next
    }
    return $found
}
set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk scan_en}} continue; set port }]
set port_registers [dict merge [reach $inputs loads $registers] [reach [all_outputs] drivers $registers]]

# Sum up the arrivals
proc spread {pins} {
    set times [lmap pin $pins { arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set deviation [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $deviation
}
set misses {}
lassign [spread [dict values $registers]] low high mean deviation
puts [format "FIGURE clock_%s_registers %d" $corner [dict size $registers]]
puts [format "FIGURE clock_%s_latency_min_ps %.1f" $corner $low]
puts [format "FIGURE clock_%s_latency_max_ps %.1f" $corner $high]
puts [format "FIGURE clock_%s_latency_mean_ps %.1f" $corner $mean]
puts [format "FIGURE clock_%s_skew_ps %.1f" $corner [expr {$high - $low}]]

if {[dict size $port_registers] == 0} {
    lappend misses "no registers on port paths"
} else {
    lassign [spread [dict values $port_registers]] low high mean deviation
    set period [get_property [get_clocks clk] period]
    set limit [tcl::mathfunc::max [expr {$limit_share * $period}] $limit_floor]
    puts [format "FIGURE clock_%s_port_registers %d" $corner [dict size $port_registers]]
    puts [format "FIGURE clock_%s_port_latency_min_ps %.1f" $corner $low]
    puts [format "FIGURE clock_%s_port_latency_max_ps %.1f" $corner $high]
    puts [format "FIGURE clock_%s_port_latency_mean_ps %.1f" $corner $mean]
    puts [format "FIGURE clock_%s_port_deviation_ps %.1f" $corner $deviation]
    if {$deviation > $limit} {
        lappend misses [format "a port register is %.1f ps from the mean arrival, over %.1f ps" $deviation $limit]
    }
}

# Demand a built tree
# Without one the clock port's own net reaches the registers, which only ideal timing hides.
set port_net [get_full_name [get_nets clk]]
set untreed 0
set clock_nets {}
foreach pin [dict values $registers] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict set clock_nets $net 1
    if {$net eq $port_net} { incr untreed }
}
puts [format "FIGURE clock_%s_leaf_nets %d" $corner [dict size $clock_nets]]
if {$untreed > 0} { lappend misses "$untreed registers hang on the clock port's net, with no tree between" }

foreach miss $misses { puts "MISS: $miss" }
if {[llength $misses] > 0} {
    puts "check_clock: FAIL"
    exit 1
}
puts "check_clock: PASS"
