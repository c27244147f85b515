# Scan enable paths

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
source flow/settings.tcl
set corner [setting CORNER slow]
set layout_def [setting CHECK_DEF $build_dir/final.def]
set parasitics [setting CHECK_SPEF $build_dir/final.spef]
set constraints [setting SCAN_SDC constraints/shift.sdc]
puts "scan_enable_paths: $layout_def at the $corner corner, $constraints, $parasitics"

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
    read_sdc $constraints
    set_propagated_clock [all_clocks]
} message]} {
    puts "scan_enable_paths: FAIL: $message"
    exit 1
}

# Count the timed ends of scan_en and report the worst path of each check
# The flops' scan enables and the clock gates' test enables are the ends. No timed end means that the
# constraints hold the pin, which leaves the shift-to-capture switch untimed, so that fails.
set scan_enable [get_ports scan_en]
set missing {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "scan_enable_paths: $check, no timed path from scan_en"
        lappend missing $check
        continue
    }
    set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
    set masters [lmap path $paths { get_property [get_cells -of_objects [get_property $path endpoint]] ref_name }]
    set gates [llength [lsearch -all -glob $masters ICG*]]
    puts [format "scan_enable_paths: %s, %d ends (%d clock gates), worst slack %.1f ps, median %.1f ps" $check \
        [llength $paths] $gates [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
    report_checks -from $scan_enable -path_delay $delay -digits 1
}
if {[llength $missing]} {
    puts "scan_enable_paths: FAIL: scan_en is timed for no [join $missing { or }]"
    exit 3
}
puts "scan_enable_paths: PASS"
