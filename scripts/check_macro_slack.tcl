# Setup slack on the macro paths

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
source flow/settings.tcl
set layout_def [setting CHECK_DEF $build_dir/final.def]
set parasitics [setting CHECK_SPEF $build_dir/final.spef]
set constraints [setting CHECK_SDC $func_sdc]
set least_slack 40.0
puts "check_macro_slack: $layout_def with $constraints at the slow corner"

if {[catch {
    # Read the kit at the slow corner, the layout and its parasitics
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
    foreach lib $slow_libs { read_liberty $lib }
    foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
    read_def $layout_def
    if {![file exists $parasitics]} { error "no parasitics in $parasitics" }
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} message]} {
    puts "check_macro_slack: FAIL: $message"
    exit 1
}

# Worst setup path into and out of each macro
proc worst {args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { return "" }
    set path [lindex $ends 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}
set macros {}
foreach master $macro_masters {
    set macros [concat $macros [get_cells -quiet -filter "ref_name == $master" *]]
}
if {[llength $macros] == 0} {
    puts "check_macro_slack: FAIL: no macros found"
    exit 1
}
set misses {}
set lowest ""
foreach macro [lsort -dictionary [lmap cell $macros { get_full_name $cell }]] {
    set cell [get_cells $macro]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach side {into out_of} selector [list [list -to $inputs] [list -through $outputs]] {
        set found [worst {*}$selector]
        if {$found eq ""} {
            lappend misses "no timed path $side $macro"
            continue
        }
        lassign $found slack from to
        puts [format "%-60s %-6s %8.1f ps  %s -> %s" $macro $side $slack $from $to]
        if {$lowest eq "" || $slack < $lowest} { set lowest $slack }
        if {$slack < $least_slack} {
            lappend misses [format "%s: %.1f ps %s, under %.0f ps" $macro $slack [string map {_ " "} $side] $least_slack]
        }
    }
}
puts [format "FIGURE macro_path_slack_ps %.1f" $lowest]
puts "FIGURE macros [llength $macros]"

foreach miss $misses { puts "MISS: $miss" }
if {[llength $misses] > 0} {
    puts "check_macro_slack: FAIL"
    exit 1
}
puts "check_macro_slack: PASS"
