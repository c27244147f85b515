# Scan chain stitching by location

# Sourced in the placement session after global placement, before repair and legalization
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|HB\d)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

# Walk back through buffers and inverters to the real source of a net
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} { return [list port [lindex [$net getBTerms] 0]] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_inverter $inst]} { return [list cell $driver] }
        set net [[$inst findITerm A] getNet]
    }
    return [list none ""]
}

# Remove cells left driving nothing, and the tie cells behind them
proc sweep_net {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 0} return
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(TIEHI|TIELO|BUF|INV|HB\d)} [[$inst getMaster] getName]]} return
        set upstream NULL
        if {[$inst findITerm A] ne "NULL"} { set upstream [[$inst findITerm A] getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Split points {x y payload} by median cuts into groups of at most limit
proc split_groups {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    if {[string match SDFL* [$master getName]]} {
        error "scan stitch: falling-edge scan flop [$inst getName], the chains are built for one edge"
    }
    lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} { error "scan stitch: only $flop_count scan flops" }

# Find the registers behind the reset port and the nets that carry their output
set reset_nets {}
set reset_port [$block findBTerm rst_n]
set front {}
foreach inst $flops {
    lassign [source_of [[$inst findITerm D] getNet]] kind object
    if {$kind eq "port" && $object eq $reset_port} { lappend front [[$inst findITerm QN] getNet] }
}
while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
    dict set reset_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
            lappend front [[$inst findITerm Y] getNet]
        }
    }
}

# Rank the flops that may end a chain
# A flop fed straight from a port may be a synchronizer's first stage, which must never drive a scan
# output. A flop with a reset gives a known scan output after reset, so it is preferred.
set end_rank {}
foreach inst $flops {
    set rank 1
    lassign [source_of [[$inst findITerm D] getNet]] kind object
    if {$kind eq "port" || [string match -nocase *sync* [$inst getName]]} {
        set rank 0
    } elseif {$kind eq "cell"} {
        foreach iterm [[$object getInst] getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $reset_nets [$net getName]]} {
                set rank 2
                break
            }
        }
    }
    dict set end_rank [$inst getName] $rank
}

# Order the chain ports from south to north
set chain_ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
        error "scan stitch: scan port $index is missing"
    }
    set y $index
    set place [$scan_in getFirstPinLocation]
    if {[lindex $place 0]} { set y [lindex $place 2] }
    lappend chain_ports [list $index $y]
}
set chain_ports [lmap entry [lsort -real -index 1 $chain_ports] { lindex $entry 0 }]

# Cut the die into horizontal bands of equal flop count, one chain each
# Each chain runs east along the lower half of its band and back west along the upper half, so both
# of its ends lie near the scan ports on the west edge.
set points [lmap inst $flops { concat [center $inst] [list $inst] }]
set points [lsort -integer -index 0 $points]
set points [lsort -integer -index 1 $points]
set base [expr {$flop_count / $scan_chain_count}]
set extra [expr {$flop_count % $scan_chain_count}]
set start 0
set orders {}
set west_ends {}
for {set band 0} {$band < $scan_chain_count} {incr band} {
    set size [expr {$base + ($band < $extra ? 1 : 0)}]
    set members [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
    set lower_count [expr {($size + 1) / 2}]
    set outward [lsort -integer -index 0 [lrange $members 0 $lower_count-1]]
    set inward [lsort -decreasing -integer -index 0 [lrange $members $lower_count end]]
    lappend orders [lmap point [concat $outward $inward] { lindex $point 2 }]
    lappend west_ends [center [lindex $inward end 2]]
}

# Pick the flop that ends each chain
# The westmost flop with a reset in the band is taken, else the one nearest the band's west end
# from anywhere on the die, which moves one flop between two chains. A band without either takes
# its westmost flop that may end a chain.
set ends {}
set reset_ends 0
for {set band 0} {$band < $scan_chain_count} {incr band} {
    set best ""
    foreach inst [lindex $orders $band] {
        if {[dict get $end_rank [$inst getName]] != 2 || [dict exists $ends $inst]} continue
        set x [lindex [center $inst] 0]
        if {$best eq "" || $x < $best_x} {
            set best $inst
            set best_x $x
        }
    }
    if {$best eq ""} {
        lassign [lindex $west_ends $band] end_x end_y
        foreach inst $flops {
            if {[dict get $end_rank [$inst getName]] != 2 || [dict exists $ends $inst]} continue
            lassign [center $inst] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        foreach inst [lindex $orders $band] {
            if {[dict get $end_rank [$inst getName]] == 0 || [dict exists $ends $inst]} continue
            set x [lindex [center $inst] 0]
            if {$best eq "" || $x < $best_x} {
                set best $inst
                set best_x $x
            }
        }
    }
    if {$best eq ""} { error "scan stitch: the chain of band $band has no flop that may end it" }
    if {[dict get $end_rank [$best getName]] == 2} { incr reset_ends }
    dict set ends $best $band
}

# Move each end flop to the last place of its chain
set chains {}
for {set band 0} {$band < $scan_chain_count} {incr band} {
    set order {}
    foreach inst [lindex $orders $band] {
        if {![dict exists $ends $inst]} { lappend order $inst }
    }
    dict for {inst owner} $ends {
        if {$owner == $band} { lappend order $inst }
    }
    lappend chains [list [lindex $chain_ports $band] $order]
}

# Link each chain from its scan_in port through its flops
# Every scan enable is taken off its net here and joins the buffer tree built below.
set touched_nets {}
set scan_enables {}
set serial 0
foreach chain $chains {
    lassign $chain index order
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$index"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            lappend touched_nets [[$scan_input getNet] getName]
            $scan_input disconnect
        }
        $scan_input connect $previous
        set scan_enable [$inst findITerm SE]
        if {[$scan_enable getNet] ne "NULL"} {
            lappend touched_nets [[$scan_enable getNet] getName]
            $scan_enable disconnect
        }
        lappend scan_enables $scan_enable
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_net_[incr serial]"]
        }
        set previous [$output getNet]
    }

    # Drive the scan_out port from the last flop through a buffer, in place of its tie
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL"} {
        set old [$driver getInst]
        $driver disconnect
        set used 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} {
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend touched_nets [[$iterm getNet] getName]
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $old
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buf_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Sweep the ties, buffers and self-loops left without loads
# This also removes whatever buffers placement had put on scan_en before.
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { sweep_net $net }
}

# Build the scan enable buffer tree by location
# Median cuts split the enables into groups of at most scan_en_fanout, one buffer each at the
# group's centre, and the buffers are grouped again the same way up to the port.
set root [[$block findBTerm scan_en] getNet]
set loads $scan_enables
set level 0
while {[llength $loads] > $scan_en_fanout} {
    incr level
    set points [lmap iterm $loads { concat [center [$iterm getInst]] [list $iterm] }]
    set next {}
    set group_index 0
    foreach group [split_groups $points $scan_en_fanout] {
        incr group_index
        set buffer [odb::dbInst_create $block [$db findMaster $scan_en_buffer] "scan_en_buf_${level}_$group_index"]
        set net [odb::dbNet_create $block "scan_en_net_${level}_$group_index"]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
    }
    set loads $next
}
foreach iterm $loads { $iterm connect $root }
puts "scan stitch: [llength $scan_enables] scan enables on a tree of $level levels below scan_en"
puts "scan stitch: $reset_ends of $scan_chain_count chains end on a register with a reset"

# Join the supply pins of the new cells
global_connect

# Write the chain description for the shift simulation
# Every SDFH stores its scan input and drives QN, so each flop inverts the shifted data once.
set chain_file $build_dir/scan_chains.json
set out [open $chain_file w]
puts $out "\{\"chains\": \["
set lengths {}
foreach chain $chains {
    lassign $chain index order
    set names [lmap inst $order { format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]] }]
    set length [llength $order]
    lappend lengths $length
    set separator [expr {$chain eq [lindex $chains end] ? "" : ","}]
    puts $out "  \{\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\","
    puts $out "   \"length\": $length, \"inverting\": [expr {$length % 2 ? "true" : "false"}],"
    puts $out "   \"flops\": \[[join $names {, }]\]\}$separator"
}
puts $out "\]\}"
close $out
puts "scan stitch: $flop_count flops in $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], described in $chain_file"
