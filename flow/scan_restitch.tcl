# Scan chain order by clock leaf

# Sourced in the clock tree session once the tree is legal and propagated, before timing repair. Each
# chain keeps its flops and its last flop, and its flops are ordered again so that those on one leaf
# net of the tree follow each other. A link between two flops of one leaf sees almost no skew, so it
# needs no hold buffer; only the links between leaves do. Ordering the leaves by their mean place in
# the old chain left links of up to 277 um, so the leaves are walked by distance.
set block [ord::get_db_block]

# Buffers and inverters that repair may put on a scan link, clock cells among them
set scan_link_cells {^(BUF|INV|HB\d|CKINV|CKBUF)}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Follow a scan net through buffers and inverters to the flop whose scan input it reaches
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        } elseif {[regexp $::scan_link_cells [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend loads {*}[scan_loads $next] }
        }
    }
    return $loads
}

# Remove buffers and inverters left driving nothing
proc sweep_scan_net {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {![regexp $::scan_link_cells [[$inst getMaster] getName]]} return
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Read each chain from its scan input port
# A chain must end at its own scan output port, and the chains together must hold every scan flop.
# The first flop's scan input net is kept as the start of the chain, so that the port keeps its buffer.
proc reaches_port {net port} {
    if {$net eq "NULL"} { return 0 }
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp $::scan_link_cells [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $port]} {
            return 1
        }
    }
    return 0
}
set chains {}
set chain_starts {}
set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { error "scan restitch: chain $index forks at [$net getName]" }
        set inst [[lindex $loads 0] getInst]
        if {[llength $order] > 100000} { error "scan restitch: chain $index does not end" }
        if {[llength $order] == 0} { dict set chain_starts $index [[[lindex $loads 0] getNet] getName] }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $order] == 0} { error "scan restitch: chain $index is empty" }
    if {![reaches_port $net "scan_out\[$index\]"]} {
        error "scan restitch: chain $index ends at [[lindex $order end] getName], which does not reach scan_out\[$index\]"
    }
    incr chained [llength $order]
    lappend chains [list $index $order]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { incr scan_flops }
}
if {$chained != $scan_flops} { error "scan restitch: $chained flops in the chains, $scan_flops scan flops" }

# Order each chain by leaf
# The walk starts at the scan input port and goes each time to the leaf that costs least, taking that
# leaf's flops nearest first. A leaf's cost is the distance to its centre, plus a price for each ps by
# which the fast corner clocks it later than the leaf before: a link into a later leaf needs hold
# buffers, and one into an earlier leaf none. The last flop keeps its place, and its leaf goes last.
set dbu [$block getDbUnitsPerMicron]
set uphill_cost [expr {4 * $dbu}]
proc flop_place {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {members x y} {
    set best ""
    set best_distance 0
    foreach entry $members {
        lassign $entry inst px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    list $best $best_distance
}

set links_before 0
set links_after 0
set new_chains {}
foreach chain $chains {
    lassign $chain index order
    set last [lindex $order end]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set groups [dict create]
    set previous_leaf ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links_before }
        set previous_leaf $leaf
        if {$inst eq $last} continue
        dict lappend groups $leaf [concat [list $inst] [flop_place $inst]]
    }
    set centres [dict create]
    set latencies [dict create]
    dict for {leaf members} $groups {
        set sum_x 0
        set sum_y 0
        set sum_latency 0.0
        foreach entry $members {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
            set clock_pin [get_pins [[lindex $entry 0] getName]/CLK]
            set sum_latency [expr {$sum_latency + [get_property $clock_pin arrival_min_rise]}]
        }
        set count [llength $members]
        dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        dict set latencies $leaf [expr {$sum_latency / $count}]
    }
    set port_place [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation]
    lassign $port_place ok x y
    set latency [tcl::mathfunc::max {*}[dict values $latencies] 0.0]
    set new_order {}
    while {[dict size $groups] > 0} {
        set best_leaf ""
        foreach leaf [dict keys $groups] {
            if {$leaf eq $last_leaf && [dict size $groups] > 1} continue
            lassign [dict get $centres $leaf] cx cy
            set later [expr {max(0.0, [dict get $latencies $leaf] - $latency)}]
            set cost [expr {abs($cx - $x) + abs($cy - $y) + $uphill_cost * $later}]
            if {$best_leaf eq "" || $cost < $best_cost} {
                set best_leaf $leaf
                set best_cost $cost
            }
        }
        set latency [dict get $latencies $best_leaf]
        set members [dict get $groups $best_leaf]
        dict unset groups $best_leaf
        while {[llength $members] > 0} {
            set entry [lindex [nearest $members $x $y] 0]
            lappend new_order [lindex $entry 0]
            lassign $entry - x y
            set members [lsearch -all -inline -not -exact $members $entry]
        }
    }
    lappend new_order $last
    set previous_leaf ""
    foreach inst $new_order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links_after }
        set previous_leaf $leaf
    }
    lappend new_chains [list $index $new_order]
}

# Link the flops in their new order
set old_nets {}
foreach chain $new_chains {
    lassign $chain index order
    set previous [$block findNet [dict get $chain_starts $index]]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        set net [$scan_input getNet]
        if {$net ne $previous} {
            if {$net ne "NULL"} {
                lappend old_nets [$net getName]
                $scan_input disconnect
            }
            $scan_input connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { sweep_scan_net $net }
}
puts "scan restitch: links between leaves $links_before before, $links_after after"

# Write the chain description again for the shift simulation
set chain_file $build_dir/scan_chains.json
set out [open $chain_file w]
puts $out "\{\"chains\": \["
foreach chain $new_chains {
    lassign $chain index order
    set names [lmap inst $order { format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]] }]
    set length [llength $order]
    set separator [expr {$chain eq [lindex $new_chains end] ? "" : ","}]
    puts $out "  \{\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\","
    puts $out "   \"length\": $length, \"inverting\": [expr {$length % 2 ? "true" : "false"}],"
    puts $out "   \"flops\": \[[join $names {, }]\]\}$separator"
}
puts $out "\]\}"
close $out
puts "scan restitch: chains described again in $chain_file"
