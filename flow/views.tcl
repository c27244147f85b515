# Hand-off views of tmu

source flow/settings.tcl

# Cells that only the LVS netlist keeps
set physical_cells [list $tap_cell FILLER* DECAP*]
set spare_prefix spare_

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
# A second model, written into another folder to compare the arcs of another clock period, takes the
# same steps with an extraction of its own. From the same constraints, a model timed on the views' SPEF
# without extracting first had SS clock-to-output arcs up to 0.5 ps apart, 26 tables at other loads.
set model_dir [expr {[info exists ::env(VIEW_MODEL_DIR)] ? $::env(VIEW_MODEL_DIR) : $views_dir}]
file mkdir $model_dir
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $model_dir/tmu_$corner.spef
read_spef $model_dir/tmu_$corner.spef

# Write the timing model from the functional constraints without input drivers
# write_timing_model adds the clock port's driving cell to every arc, which makes hold at the chip look
# better than it is, so the model is timed from a copy of the constraints without set_driving_cell.
set ::clock_tree_built 1
set model_sdc $::env(VIEW_MODEL_SDC)
read_sdc $model_sdc
# The functional constraints hold scan_en low. The model is written with the pin free, so that it has
# scan_en's setup and hold arcs to clk for the chip's shift mode; the chip's functional mode holds the
# pin low again, which turns the arcs off.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
puts [format "views: %s corner, %s, setup WNS %.1f, hold WNS %.1f" $corner [file tail $model_sdc] \
    [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name tmu_$corner -cell_name tmu $model_dir/tmu_$corner.lib
if {$corner ne "slow" || $model_dir ne $views_dir} { exit }

# Write the constraints of every mode and speed grade
# The modes get no scene here. The register that the port budgets count from is chosen over the scenes
# that exist when an SDC is read, and scenes of bist and shift would move it away from sign-off's
# choice, because their clock gates pass no edge here.
foreach mode $::env(VIEW_MODES) {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $views_dir/tmu_$mode.sdc
}

# Write the abstract with the signal layers blocked and the grid layers as supply pins
# The abstract writer blocks every layer in use over the whole die, implants included, and gives the
# supply pins only their top-layer shapes. Only the obstructions of the signal layers are kept, and the
# supply pins are written again from every strap above them, so that the chip's grid can join the
# block's grid and the chip router sees each strap as a pin of its own net.
set block [ord::get_db_block]
set top_signal_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set grid_layers {}
set blocked_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] > $top_signal_level} { lappend grid_layers [$layer getName] } else { lappend blocked_layers [$layer getName] }
}
set units [$block getDefUnits]
set supply_pins {}
foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $grid_layers} continue
            dict lappend shapes [[$box getTechLayer] getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                format %.3f [expr {double($value) / $units}]
            }]
        }
    }
    if {![dict size $shapes]} { error "views: $use net [$net getName] has no strap on $grid_layers" }
    append supply_pins "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    foreach layer [lreverse $grid_layers] {
        if {![dict exists $shapes $layer]} continue
        append supply_pins "      LAYER $layer ;\n"
        set rects [lsort -real -index 0 [lsort -real -index 1 [lsort -unique [dict get $shapes $layer]]]]
        foreach rect $rects { append supply_pins "        RECT  [join $rect] ;\n" }
        puts "views: [$net getName] pin, [llength $rects] straps on $layer"
    }
    append supply_pins "    END\n  END [$net getName]\n"
}

write_abstract_lef -bloat_occupied_layers $views_dir/tmu_occupied.lef
set occupied [open $views_dir/tmu_occupied.lef]
set abstract [open $views_dir/tmu.lef w]
set section ""
set keep 1
while {[gets $occupied line] >= 0} {
    switch -regexp -matchvar match -- $line {
        {^  PIN (\S+)} {
            set section pin
            set keep [expr {[[$block findBTerm [lindex $match 1]] getSigType] ni {POWER GROUND}}]
        }
        {^  OBS\s*$} { set section obstruction; set keep 1; puts -nonewline $abstract $supply_pins; set supply_pins "" }
        {^    LAYER (\S+)} { if {$section eq "obstruction"} { set keep [expr {[lindex $match 1] in $blocked_layers}] } }
        {^  END\s*$} { set section ""; set keep 1 }
    }
    if {$keep} { puts $abstract $line }
    if {$section eq "pin" && [regexp {^  END \S+} $line]} { set section ""; set keep 1 }
}
close $abstract
close $occupied
file delete $views_dir/tmu_occupied.lef
if {$supply_pins ne ""} { error "views: the abstract has no obstructions, so the supply pins were not written" }

# Write the LVS netlist with every cell and the supplies
write_verilog -include_pwr_gnd $views_dir/tmu_lvs.v

# Write the simulation netlist without physical cells and free spares
# The session writes no database, so the free spares are removed from it to leave them out. A spare that
# a metal-only change has connected to the logic stays, and so does a tie cell while it still feeds one.
set free_spares {}
set used_spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name] || [string match *_tie $name]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && ![string match ${spare_prefix}* [$net getName]]} {
            set free 0
        }
    }
    if {$free} { lappend free_spares $inst } else { incr used_spares }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst $free_spares {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
set free_ties 0
foreach net [$block getNets] {
    if {![string match ${spare_prefix}* [$net getName]] || [llength [$net getITerms]] > 1} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr free_ties
    }
    odb::dbNet_destroy $net
}
puts "views: [llength $free_spares] free spare cells and $free_ties tie cells left out of the simulation netlist, $used_spares spares in use kept"
write_verilog -remove_cells $physical_cells $views_dir/tmu.v
