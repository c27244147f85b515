# Port slacks of the block or of its timing model

source flow/settings.tcl
set side $::env(SLACK_SIDE)
set corner $::env(SLACK_CORNER)
set views_dir $::env(SLACK_VIEWS)
set work $::env(SLACK_WORK)
puts "timing_model_slack: $side at the $corner corner"

if {[catch {
    # Read the routed netlist and its parasitics, or the model in a wrapper
    if {$side eq "block"} {
        set corner_tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
        foreach lib $slow_libs { read_liberty [string map [list _SS_ $corner_tag] $lib] }
        foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
        read_verilog $views_dir/tmu.v
        link_design tmu
        read_spef $views_dir/tmu_$corner.spef
    } else {
        read_liberty $views_dir/tmu_$corner.lib
        read_verilog $work/wrapper.v
        link_design tmu_model_wrapper
    }

    # Read the constraints and time the clock as built
    # The block reads the functional constraints before its clock is propagated, so every port delay
    # counts from the clock edge at the clk port, as it does at the model.
    read_sdc $::env(SLACK_SDC)
    # The model is written with scan_en free of the functional constraints' hold, so its arcs are
    # compared with the pin free on both sides; the model's side takes the block's constraints as written.
    if {$side eq "block"} { unset_case_analysis [get_ports scan_en] }
    set_propagated_clock [all_clocks]
    if {$side eq "block"} { write_sdc -digits 6 $work/block.sdc }
} message]} {
    puts "timing_model_slack: FAIL: $message"
    exit 1
}

# Find the ports that no timed path starts or ends at
# Such a port reads its own delay as slack, and a hold slack of exactly 0, so only those are searched.
set ports [lsearch -all -inline -not -exact [lmap port [get_ports *] { get_full_name $port }] clk]
set open_ports {}
foreach name $ports {
    set port [get_ports $name]
    if {[get_property $port slack_min] != 0.0} continue
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $direction $port -path_delay min_max]]} { lappend open_ports $name }
}
puts "timing_model_slack: [llength $open_ports] ports without a timed path"

# Write the slacks of every port but the clock, and on the block also the setup slack without derates
proc port_slacks {names open_ports} {
    lmap name $names {
        if {$name in $open_ports} { list INF INF } else {
            list [get_property [get_ports $name] slack_max] [get_property [get_ports $name] slack_min]
        }
    }
}
set slacks [port_slacks $ports $open_ports]
if {$side eq "block"} {
    unset_timing_derate
    set underated [lmap slack [port_slacks $ports $open_ports] { lindex $slack 0 }]
} else {
    set underated [lmap name $ports { string cat - }]
}
set report [open $work/$side.txt w]
foreach name $ports slack $slacks plain $underated { puts $report "$name [join $slack] $plain" }
close $report
puts "timing_model_slack: [llength $ports] ports written to $work/$side.txt"
