# Timing modes and corners

# Constrain each mode and time it at each corner
# Every mode is repaired together: functional paths into the macros in func, the BIST controller's in
# bist, and the scan enable tree and shift paths in shift.
set timing_modes {func bist shift}
set macro_libs [lmap macro $macro_masters { string cat $lib_dir/$macro.lib }]
foreach mode $timing_modes {
    read_sdc -mode $mode [dict get $mode_constraints $mode]
    foreach corner $timing_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libs] $macro_libs]
    }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
set_mode func
