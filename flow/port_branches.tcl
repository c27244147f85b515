# Clock branches of the input port registers

# Hang the input port registers on a branch of their own
# Nearby port registers are grouped under a leaf buffer of their own, and nearby groups under a branch
# buffer, which is fed from the net that feeds the branch buffers of the nearest register leaf. The
# private branch has as many levels as the tree but short, light nets, so it clocks the port registers
# ahead of the registers around them. Higher nets are left alone, because long wires from them slow
# the whole tree below.
set port_sinks {}
foreach iterm $port_clock_pins {
    set box [[$iterm getInst] getBBox]
    lappend port_sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_groups [split_sinks $port_sinks $port_group_size [expr {$port_group_span * $dbu}]]
set port_leaves {}
foreach group $port_groups {
    lassign [centre $group] x y
    lappend port_leaves [list $group $x $y]
}
set port_branches [split_sinks $port_leaves $port_branch_size [expr {$port_branch_span * $dbu}]]

# Find the net two levels above each register leaf
set branch_feeds {}
foreach inst [leaf_drivers] {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_leaf $net $clock_root]} continue
    lassign [$inst getLocation] x y
    lappend branch_feeds [list [[[$driver getInst] findITerm A] getNet] $x $y]
}

# Build the branches
set port_buffers {}
set branch_index 0
set leaf_index 0
foreach branch $port_branches {
    lassign [centre $branch] x y
    set best ""
    foreach entry $branch_feeds {
        lassign $entry feed feed_x feed_y
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $feed
            set best_distance $distance
        }
    }
    set branch_buffer [add_clock_buffer $port_branch_cell "clkbuf_port_branch_[incr branch_index]" $best $x $y]
    lappend port_buffers $branch_buffer
    foreach leaf $branch {
        lassign $leaf group leaf_x leaf_y
        set leaf_buffer [add_clock_buffer $port_leaf_cell "clkbuf_port_leaf_[incr leaf_index]" \
            [[$branch_buffer findITerm Y] getNet] $leaf_x $leaf_y]
        lappend port_buffers $leaf_buffer
        foreach sink $group { [lindex $sink 0] connect [[$leaf_buffer findITerm Y] getNet] }
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: [llength $port_clock_pins] input port registers on $leaf_index leaf buffers under $branch_index branch buffers"

# Move each branch that misses the window to another feed, or size its buffer
# A feed's arrival at its driver, against that of the branch's present feed, tells how far the move
# shifts the branch. A smaller branch buffer delays it where no feed fits.
proc branch_offsets {branch mean_late mean_early} {
    set sinks {}
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach sink [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal]} { lappend sinks $sink }
        }
    }
    lassign [group_arrivals $sinks] late early
    list [expr {$late - $mean_late}] [expr {$early - $mean_early}]
}
set feed_nets [lsort -unique [lmap entry $branch_feeds { lindex $entry 0 }]]
set branches [lmap buffer $port_buffers { if {![string match clkbuf_port_branch_* [$buffer getName]]} continue; set buffer }]
for {set round 1} {$round <= 3} {incr round} {
    lassign [register_means] mean_late mean_early
    set moved 0
    foreach branch $branches {
        lassign [branch_offsets $branch $mean_late $mean_early] off_late off_early
        set late_miss [expr {max($off_late, $off_early) > $port_clock_window_late}]
        set early_miss [expr {min($off_late, $off_early) < $port_clock_window_early}]
        if {!$late_miss && !$early_miss} continue
        set current [[$branch findITerm A] getNet]
        lassign [feed_arrivals $current] current_late current_early
        lassign [$branch getLocation] x y
        set best $current
        set best_cost [expr {max(abs($off_late - $port_clock_aim_late), abs($off_early - $port_clock_aim_early))}]
        foreach net $feed_nets {
            set driver [net_driver $net]
            lassign [$driver getAvgXY] ok feed_x feed_y
            if {abs($feed_x - $x) + abs($feed_y - $y) > $port_feed_reach * $dbu} continue
            lassign [feed_arrivals $net] late early
            set cost [expr {max(abs($off_late + $late - $current_late - $port_clock_aim_late), \
                abs($off_early + $early - $current_early - $port_clock_aim_early))}]
            if {$cost < $best_cost - 3} {
                set best $net
                set best_cost $cost
            }
        }
        set size [lsearch $clock_buffers [[$branch getMaster] getName]]
        if {$best ne $current} {
            [$branch findITerm A] disconnect
            [$branch findITerm A] connect $best
        } elseif {$early_miss && !$late_miss && $size > 0} {
            replace_cell [get_cells [$branch getName]] [lindex [get_lib_cells [lindex $clock_buffers $size-1]] 0]
        } elseif {$late_miss && !$early_miss && $size < [llength $clock_buffers] - 1} {
            replace_cell [get_cells [$branch getName]] [lindex [get_lib_cells [lindex $clock_buffers $size+1]] 0]
        } else {
            continue
        }
        incr moved
    }
    estimate_parasitics -placement
    puts "cts: round $round, $moved port register branches moved or sized"
    if {$moved == 0} break
}
