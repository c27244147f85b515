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
source flow/clock_sinks.tcl

# Take the input port registers off the clock
# The tree would clock them near the mean arrival, and with the minimum input delay of 0 counted from
# the mean every input bit would then need hold buffers. They get buffers of their own after the tree.
# At the mean they stay on the tree.
set port_clock_pins {}
if {$port_clock_offset eq "ahead"} {
    foreach name [input_port_registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "cts: no instance $name in the database" }
        set iterm [$inst findITerm CLK]
        lappend port_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $port_clock_pins] input port registers taken off the clock"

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

# Give the clock gates the threshold voltage of the clock cells
set gates_swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^ICGx([0-9]+)_} [[$inst getMaster] getName] -> size]} continue
    set cell [lsearch -inline $clock_gate_cells "ICGx${size}_*"]
    if {$cell eq "" || $cell eq [[$inst getMaster] getName]} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $cell] 0]
    incr gates_swapped
}
puts "cts: $gates_swapped clock gates given [lindex $clock_gate_cells 0] and its sizes"

# Build the tree
set top_clock_buffer [lindex $clock_buffers end]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $top_clock_buffer -sink_clustering_enable

# Give every buffer above the leaves the largest cell
# The tree builder takes the smallest cell that meets its slew target on each net, and two BUFx4 on
# long upper nets took 106 and 95 ps at SS and made their whole subtree late, port registers among
# them. Only the leaves are sized for their loads, below.
set upper_sized 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $top_clock_buffer} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set drives_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set drives_buffer 1 }
    }
    if {!$drives_buffer} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $top_clock_buffer] 0]
    incr upper_sized
}
puts "cts: $upper_sized buffers above the leaves sized to $top_clock_buffer"
report_tree "as built"

# Move each clock gate beside the cells on its gated clock
# The tree takes the gates as sinks and builds the gated branch below each one, so a gate that stands
# away from that branch drives a long wire that toggles only when enabled, where the free-running
# wire above it could have gone.
set gates_moved 0
foreach inst [$block getInsts] {
    set gated_pin [$inst findITerm GCLK]
    if {$gated_pin eq "NULL" || [$gated_pin getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[$gated_pin getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    if {$loads == 0} continue
    lassign [$gated_pin getAvgXY] ok x y
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $gate_move_limit * [$block getDbUnitsPerMicron]} continue
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation [expr {$inst_x + $centre_x - $x}] [expr {$inst_y + $centre_y - $y}]
    incr gates_moved
}
puts "cts: $gates_moved clock gates moved beside their gated branches"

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

# Give each macro a buffer of its own beside its clock pins, fed three levels above the nearest leaf
# A macro's clock pin is 25 fF, so a large buffer 4 um off the pin edge (clear of the halo) drives it.
# Each macro needs about 50 ps of hold on its inputs, and its data come from registers beside it: fed
# two levels above the leaf, the payload macros were clocked up to 50 ps after those registers at FF,
# and their address and write-data inputs took most of the functional hold buffers. One level
# higher clocks them ahead of the registers, which the read and write paths can afford.
set macro_clock_buffer $top_clock_buffer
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
    set driver [net_driver $best]
    if {$driver ne "NULL"} {
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper ne "NULL"} { set best $upper }
    }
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

# Size the leaf buffers for their loads
# Each buffer that drives register clock pins, behind a gate or not, gets the smallest cell of the
# list that keeps the slew at its pins within the limit at the slow corner, and its leaf within a few
# ps of the arrival that the tree gave it, so that the skew stays as built.
proc leaf_drivers {} {
    set drivers {}
    foreach inst [$::block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set driver [net_driver [$clock_pin getNet]]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    dict values $drivers
}
proc report_leaf_sizes {label} {
    set sizes {}
    foreach inst [leaf_drivers] { dict incr sizes [[$inst getMaster] getName] }
    puts "cts: leaf buffers $label: [join [lmap {cell count} [lsort -stride 2 $sizes] { string cat $count " " $cell }] {, }]"
}
report_leaf_sizes "as built"
report_tree "with the gates moved and the macros fed"
if {$size_clock_leaves} {
    size_drivers [leaf_drivers] $clock_buffers $leaf_slew_limit $leaf_delay_margin
    report_leaf_sizes "sized for their loads"
    report_tree "with the leaves sized"
}

# Even out the tree under the macros' buffers and the sized leaves
# The buffers load the nets that feed them, which the tree was built without. Left so, the registers
# under those nets came 64 ps after the mean at SS, over the 5% that port registers may stand apart.
repair_clock_tree -max_skew $clock_skew_limit
detailed_placement
estimate_parasitics -placement
report_leaf_sizes "evened out"
report_tree "evened out"

# Add a placed clock buffer on a new net below a feed
set dbu [$block getDbUnitsPerMicron]
proc centre {sinks} {
    list [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
}
proc add_clock_buffer {cell name feed x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Feed each clock gate from higher in the tree where its registers stand late
# The tree counts a gate as one sink at its clock pin, and the gate's delay and the branch below it
# come on top. A gate whose registers come later than the tolerance after the ungated registers at SS
# moves up the tree by the levels that make up the difference, to a buffer within reach. Buffers left
# without loads are removed.
if {$balance_clock_gates} {
    source flow/clock_gates.tcl
    report_tree "with the gates balanced"
}

# Hang the input port registers on branches of their own, ahead of the mean
set port_buffers {}
if {$port_clock_offset eq "ahead"} {
    source flow/port_branches.tcl
}

# Even out the tree again under the port branches' load
# Each branch buffer loads the tree's net that feeds it, which slows the register leaves below it.
repair_clock_tree -max_skew $clock_skew_limit
detailed_placement
estimate_parasitics -placement

# Bring back the registers that stand beyond the bound
# A register on a port path may stand at most 50 ps from the mean at 1 GHz, and the gated output
# registers of the payload stream are such registers. A port leaf that comes more than the bound
# ahead at SS gets a BUFx4 in front of it, which delays it by about one buffer; a clock gate whose
# registers come more than the bound after it is sized up, one size a round. The bound keeps 8 ps
# for routing.
set register_bound 42
set gate_cells $clock_gate_cells
set delay_index 0
for {set round 1} {$round <= 3} {incr round} {
    lassign [register_means] mean_late mean_early
    set slowed 0
    set sized 0
    foreach buffer $port_buffers {
        if {![string match clkbuf_port_leaf_* [$buffer getName]]} continue
        set sinks [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set low 1e9
        foreach iterm $sinks {
            lassign [pin_arrivals "[[$iterm getInst] getName]/CLK"] late early
            set low [expr {min($low, $late - $mean_late)}]
        }
        if {$low >= -$register_bound} continue
        set feed [[$buffer findITerm A] getNet]
        lassign [$buffer getLocation] x y
        set delay [add_clock_buffer [lindex $clock_buffers 0] "clkbuf_port_delay_[incr delay_index]" $feed $x $y]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[$delay findITerm Y] getNet]
        lappend port_buffers $delay
        incr slowed
    }
    foreach inst [$block getInsts] {
        set gated_pin [$inst findITerm GCLK]
        if {$gated_pin eq "NULL" || [$gated_pin getNet] eq "NULL"} continue
        set high -1e9
        foreach iterm [gated_register_pins [$gated_pin getNet]] {
            lassign [pin_arrivals "[[$iterm getInst] getName]/CLK"] late early
            set high [expr {max($high, $late - $mean_late)}]
        }
        if {$high <= $register_bound} continue
        set size [lsearch $gate_cells [[$inst getMaster] getName]]
        if {$size < 0 || $size == [llength $gate_cells] - 1} continue
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [lindex $gate_cells $size+1]] 0]
        incr sized
    }
    detailed_placement
    estimate_parasitics -placement
    puts "cts: bound round $round, $slowed port leaves delayed, $sized clock gates sized up"
    if {$slowed == 0 && $sized == 0} break
}

# Report where the port registers stand
lassign [register_means] mean_late mean_early
set offsets_late {}
set offsets_early {}
foreach buffer $port_buffers {
    if {![string match clkbuf_port_leaf_* [$buffer getName]]} continue
    set sinks [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    lassign [group_arrivals $sinks] late early
    lappend offsets_late [expr {$late - $mean_late}]
    lappend offsets_early [expr {$early - $mean_early}]
}
if {[llength $offsets_late] > 0} {
    puts [format "cts: port register groups from %+.1f to %+.1f ps of the late SS mean, %+.1f to %+.1f ps of the early FF mean" \
        [tcl::mathfunc::min {*}$offsets_late] [tcl::mathfunc::max {*}$offsets_late] \
        [tcl::mathfunc::min {*}$offsets_early] [tcl::mathfunc::max {*}$offsets_early]]
}
report_leaf_sizes "with the port buffers"
report_tree "with the port branches"
foreach buffer $port_buffers { set_dont_touch [get_cells [$buffer getName]] }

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
# The hold margin covers the estimate's error on short paths. The ECO stage repairs hold again on
# routed parasitics, whose figures the sign-off run repeats within a few tenths of a ps.
set setup_margin 15
set hold_margin 4
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}[hold_repair_options]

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
