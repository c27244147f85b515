# Clock tree of tmu

source flow/settings.tcl
set_thread_count $thread_count

# Read the kit at the slow and fast corners, and the stitched placement
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_db $build_dir/place.odb
set timing_corners {slow fast}
source flow/scenes.tcl
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Price clock wires as M5
# The kit's estimate of 51 ohm/um for clock wires is far above the 19 of M5, where the trunks go.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Take the macros' clock pins off the clock
# The tree builder would put the 14 macros on a tree of their own and clock them well ahead of the
# registers, which costs hold buffers on every macro path. They join the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock"

# Build the tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable

# Find the leaf nets of the register tree that no clock gate is behind
proc ungated_leaf {net root} {
    set hops 0
    while {$net ne "NULL" && [incr hops] < 64} {
        if {$net eq $root} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set clock_root [[$block findBTerm clk] getNet]
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    if {![ungated_leaf $net $clock_root]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            set feed [[[$iterm getInst] findITerm A] getNet]
            set feed_driver NULL
            foreach other [$feed getITerms] {
                if {[$other isOutputSignal]} { set feed_driver $other }
            }
            if {$feed_driver ne "NULL" && [string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
                set feed [[[$feed_driver getInst] findITerm A] getNet]
            }
            dict set leaves [$net getName] [list $feed $x $y]
        }
    }
}
puts "cts: [dict size $leaves] ungated leaf nets"

# Give each macro a buffer of its own beside its clock pins, fed one level above the nearest leaf buffer
# A macro's clock pin is 25 fF, so a large buffer 4 um off the pin edge (clear of the halo) drives it,
# and feeding it one level up brings the macro's clock edge in line with the registers'.
set macro_clock_buffer BUFx12_ASAP7_75t_R
set macros {}
foreach entry $macro_clock_pins {
    dict lappend macros [[lindex $entry 0] getInst] [lindex $entry 0]
}
set macro_index 0
dict for {inst pins} $macros {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf branch x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register leaf near [$inst getName]" }
    set name "clkbuf_macro_[incr macro_index]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
    set net [odb::dbNet_create $block "clknet_macro_$macro_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    set box [$inst getBBox]
    set step [expr {4 * [$block getDbUnitsPerMicron]}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        $buffer setLocation [expr {[$box xMin] - $step}] $pin_y
    } else {
        $buffer setLocation [expr {[$box xMax] + $step}] $pin_y
    }
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by %s from %s, %.1f um from the leaf buffer" [$inst getName] $name \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Even out the tree under the macros' buffers
# The buffers load the nets that feed them, which the tree was built without. Left so, the registers
# under those nets came 64 ps after the mean at SS, over the 5% that port registers may stand apart.
repair_clock_tree -max_skew $clock_skew_limit
detailed_placement
estimate_parasitics -placement

# Constrain every mode again against the built tree
# The port budgets count from the mean clock arrival at the registers, which only a built tree gives.
set ::clock_tree_built 1
foreach mode $timing_modes {
    read_sdc -mode $mode [dict get $mode_constraints $mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Order the chains by leaf
source flow/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -scenes {func_slow func_fast}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold, in every mode at both corners
set setup_margin 15
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_clock_skew -scenes {func_slow func_fast}
foreach mode $timing_modes {
    foreach corner $timing_corners {
        puts [format "cts: %s mode, %s corner, setup WNS %.1f TNS %.1f, hold WNS %.1f" $mode $corner \
            [worst_slack -max -scene ${mode}_$corner] [total_negative_slack -max -scene ${mode}_$corner] \
            [worst_slack -min -scene ${mode}_$corner]]
    }
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/cts_hold_paths.txt
report_design_area

# Save the tree
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
