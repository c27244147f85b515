# Hand-off views of tmu

source flow/settings.tcl

# Read the kit at one corner, and the final database
# Each corner runs in a session of its own, because with several corners loaded the timing model does
# not get the clock-to-output of the corner that it is written for.
set corner $::env(VIEW_CORNER)
set corner_libs [lmap lib $slow_libs { string map [list _SS_ [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]] $lib }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib $corner_libs { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db $build_dir/final.odb
set views_dir $build_dir/views
file mkdir $views_dir

# Extract the routed parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/tmu_$corner.spef
read_spef $views_dir/tmu_$corner.spef

# Write the timing model from the functional constraints without input drivers
# write_timing_model adds the clock port's driving cell to every arc, which makes hold at the chip look
# better than it is, so the model is timed from a copy of func.sdc without set_driving_cell.
set ::clock_tree_built 1
read_sdc $build_dir/undriven_sdc/func.sdc
set_propagated_clock [all_clocks]
puts [format "views: %s corner, functional setup WNS %.1f, hold WNS %.1f" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name tmu_$corner -cell_name tmu $views_dir/tmu_$corner.lib

# Write the netlist and the constraints of every mode
# The modes get no scene here. The register that the port budgets count from is chosen over the scenes
# that exist when an SDC is read, and scenes of bist and shift would move it away from sign-off's
# choice, because their clock gates pass no edge here.
if {$corner eq "slow"} {
    write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $views_dir/tmu.v
    foreach mode {func bist shift} {
        read_sdc -mode $mode constraints/$mode.sdc
        write_sdc -mode $mode $views_dir/tmu_$mode.sdc
    }
}

# Write the abstract with M1 to M7 blocked
# The abstract blocks every layer in use over the whole die, M8, M9 and the implants too. Only the
# signal layers are kept, so that the chip's grid can cross the block on M8 and M9 to the supply pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/tmu_occupied.lef
    set occupied [open $views_dir/tmu_occupied.lef]
    set abstract [open $views_dir/tmu.lef w]
    set obstruction 0
    set keep 1
    while {[gets $occupied line] >= 0} {
        switch -regexp -matchvar match -- $line {
            {^\s*OBS\s*$} { set obstruction 1 }
            {^\s*END\s*$} { set obstruction 0; set keep 1 }
            {^\s*LAYER (\S+)} { if {$obstruction} { set keep [regexp {^M[1-7]$} [lindex $match 1]] } }
        }
        if {$keep} { puts $abstract $line }
    }
    close $abstract
    close $occupied
    file delete $views_dir/tmu_occupied.lef
}
