# Worst paths of the final layout for the run record

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
source flow/settings.tcl
set corner [setting PATHS_CORNER slow]
set check [setting PATHS_CHECK max]
set count [setting PATHS_COUNT 10]
set constraints [setting PATHS_SDC $func_sdc]
set corner_libs [lmap lib $slow_libs { string map [list _SS_ [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]] $lib }]
puts "report_paths: $build_dir/final.def, [file tail $constraints], $corner corner, $check"

# Read the kit at the corner, the layout, its parasitics and the constraints
if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
    foreach lib $corner_libs { read_liberty $lib }
    foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
    read_def $build_dir/final.def
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} message]} {
    puts "report_paths: FAIL: $message"
    exit 1
}

# List the worst path to each of the worst endpoints, with its logic levels
# A level is a cell on the data path between the launching register or port and the endpoint.
set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    puts "report_paths: FAIL: no timed path"
    exit 1
}
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} instance] || $instance eq ""} continue
        if {[get_property $pin direction] ne "output"} continue
        lappend cells [get_property $instance ref_name]
    }
    set levels [expr {max(0, [llength $cells] - 1)}]
    set buffers [llength [lsearch -all -regexp [lrange $cells 1 end] {^(BUF|HB)}]]
    puts [format "path %8.1f ps  %2d levels (%d buffers)  %s -> %s" [get_property $path slack] \
        $levels $buffers [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
