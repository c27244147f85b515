# Clock gates fed from higher in the tree

# Mean late SS arrival over the registers on ungated leaves
proc ungated_mean_late {} {
    set total 0.0
    set count 0
    foreach inst [$::block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {![ungated_leaf [$clock_pin getNet] $::clock_root]} continue
        set total [expr {$total + [lindex [pin_arrivals "[$inst getName]/CLK"] 0]}]
        incr count
    }
    if {$count == 0} { error "cts: no registers on ungated leaves" }
    expr {$total / $count}
}

# Remove clock buffers whose net has no loads left, and then those above them
proc remove_unloaded_clock_buffers {} {
    set removed 0
    while 1 {
        set unloaded {}
        foreach inst [$::block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[llength $loads] == 0} { lappend unloaded $inst }
        }
        if {[llength $unloaded] == 0} break
        foreach inst $unloaded {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}

# Move each late gate up the tree
set gates [lmap inst [$block getInsts] { if {[$inst findITerm GCLK] eq "NULL"} continue; set inst }]
for {set round 1} {$round <= 3} {incr round} {
    set target [ungated_mean_late]
    set late 0
    set moved 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        if {$gated_net eq "NULL"} continue
        set pins [gated_register_pins $gated_net]
        if {[llength $pins] == 0} continue
        set excess [expr {[lindex [group_arrivals $pins] 0] - $target}]
        if {$excess <= $gate_balance_tolerance} continue
        incr late
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set here [lindex [feed_arrivals $net] 0]
        lassign [$clock_pin getAvgXY] ok x y
        set best $net
        set best_cost $excess
        set upper $net
        while 1 {
            set driver [net_driver $upper]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set upper [[[$driver getInst] findITerm A] getNet]
            if {$upper eq "NULL" || [net_driver $upper] eq "NULL"} break
            lassign [[net_driver $upper] getAvgXY] ok feed_x feed_y
            if {abs($feed_x - $x) + abs($feed_y - $y) > $gate_feed_reach * $dbu} continue
            set cost [expr {abs($excess + [lindex [feed_arrivals $upper] 0] - $here)}]
            if {$cost < $best_cost - 2} {
                set best $upper
                set best_cost $cost
            }
        }
        if {$best eq $net} continue
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
    }
    set removed [remove_unloaded_clock_buffers]
    estimate_parasitics -placement
    puts [format "cts: gate round %d, ungated registers at %.1f ps, %d gates later than %d ps after them, %d fed from higher, %d buffers removed" \
        $round $target $late $gate_balance_tolerance $moved $removed]
    if {$moved == 0} break
}
detailed_placement
estimate_parasitics -placement
