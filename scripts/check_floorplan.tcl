# Floorplan and scan check

# Targets from the requirements
set target_utilization 0.52
set utilization_tolerance 0.02
set target_aspect 2.2
set target_signal_layers {M1 M2 M3 M4 M5 M6 M7}
set target_chain_count 16
set target_chain_spread 0.05

set failures 0
proc judge {ok item figure} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $item $figure]
    } else {
        puts [format "FAIL  %-28s %s" $item $figure]
        incr failures
    }
}

# Read the flow's settings and the placed design
if {[catch {
    source flow/settings.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
    read_def $::env(CHECK_DEF)
} message]} {
    puts "FAIL  read                         $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Check the settings against the targets
judge [expr {abs($utilization - $target_utilization) < 1e-9}] "settings utilization" $utilization
judge [expr {abs($die_aspect - $target_aspect) < 1e-9}] "settings die aspect" $die_aspect
judge [expr {$signal_layers eq "M1-M7"}] "settings signal layers" $signal_layers
judge [expr {$scan_chain_count == $target_chain_count}] "settings scan chains" $scan_chain_count

# Check the outline: 2.2 times as wide as tall, long side south
set width [um [$die dx]]
set height [um [$die dy]]
judge [expr {abs($width / $height - $target_aspect) < 0.005}] "die aspect" [format "%.3f x %.3f um, %.4f" $width $height [expr {$width / $height}]]

# Check the utilization: cells, taps and macros over the core
set used 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend macros $inst } else { incr cells }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$used / $core_area}]
judge [expr {abs($placed_utilization - $target_utilization) <= $utilization_tolerance}] "utilization at placement" \
    [format "%.2f%% of %.1f um2 (%d cells, %d macros), target %.0f%% +- %.0f" [expr {100 * $placed_utilization}] \
        [expr {$core_area / $dbu / $dbu}] $cells [llength $macros] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Check every macro: inside the core, on no other, with its halo and no row or cell inside that
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    judge $inside "macro inside core" $name
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
        judge 0 "macro halo" "$name has none"
        continue
    }
    set halo_x [um [$halo xMin]]
    set halo_y [um [$halo yMin]]
    judge [expr {$halo_x >= [lindex $macro_halo 0] - 1e-6 && $halo_y >= [lindex $macro_halo 1] - 1e-6}] "macro halo" \
        [format "%s %.2f x %.2f um" $name $halo_x $halo_y]
    lappend boxes $name [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]] $box
}
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set overlapping 0
foreach {name keep_out box} $boxes {
    foreach {other other_keep_out other_box} $boxes {
        if {$name ne $other && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
            incr overlapping
        }
    }
}
judge [expr {$overlapping == 0}] "macros apart" "$overlapping overlapping pairs"
set rows_inside 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach {name keep_out box} $boxes {
        if {[overlaps [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] $keep_out]} { incr rows_inside }
    }
}
judge [expr {$rows_inside == 0}] "rows clear of halos" "$rows_inside row pieces inside a halo"
set cells_inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell_box [$inst getBBox]
    foreach {name keep_out box} $boxes {
        if {[overlaps [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] $keep_out]} { incr cells_inside }
    }
}
judge [expr {$cells_inside == 0}] "cells clear of halos" "$cells_inside cells inside a halo"

# Check the payload array: 4 x 2 in the north-east, pairs mirrored with pin edges across a channel
set banks [lmap inst $macros { if {![string match {u_eager_buffer*} [$inst getName]]} continue; set inst }]
set descriptors [lmap inst $macros { if {![regexp {^u_(posted|unexpected)_desc} [$inst getName]]} continue; set inst }]
set descriptor_masters [lsort -unique [lmap inst $descriptors { [$inst getMaster] getName }]]
judge [expr {[llength $banks] == 8 && [llength $descriptors] == 6 && [llength $descriptor_masters] == 1}] "macro count" \
    "[llength $banks] payload, [llength $descriptors] descriptor ($descriptor_masters)"
set rows_of_banks [lsort -unique -integer [lmap inst $banks { [$inst getBBox] yMin }]]
set array_ok [expr {[llength $rows_of_banks] == 2}]
foreach row_y $rows_of_banks {
    set row [lmap inst $banks { if {[[$inst getBBox] yMin] != $row_y} continue; list [[$inst getBBox] xMin] $inst }]
    set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
    set orients [lmap inst $row { $inst getOrient }]
    set pairs_ok [expr {$orients eq {MY R0 MY R0}}]
    foreach {west east} $row {
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {abs($channel - $payload_channel) > $site_width + 1e-6} { set pairs_ok 0 }
    }
    judge $pairs_ok "payload row orientation" [format "y %.2f um: %s, channels %.2f um" [um $row_y] $orients $payload_channel]
    set array_ok [expr {$array_ok && [llength $row] == 4}]
}
set array_east [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]]
set array_north [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
set north_east [expr {[$core xMax] - $array_east < 2 * $dbu && [$core yMax] - $array_north < 2 * $dbu}]
judge [expr {$array_ok && $north_east}] "payload array" \
    [format "4 x 2, %.2f um from the east and %.2f um from the north core edge" \
        [um [expr {[$core xMax] - $array_east}]] [um [expr {[$core yMax] - $array_north}]]]

# Check the descriptor macros: north, west of the payload array, in one column with pins west where six
# fit the core's height, else in two columns of three, one for each list, mirrored about their channel
if {[llength $descriptors] == 0 || [llength $banks] == 0} {
    judge 0 "descriptor columns" "no descriptor macros or payload banks to place them by"
} else {
    set descriptor_height [um [[[lindex $descriptors 0] getMaster] getHeight]]
    set one_column [expr {6 * $descriptor_height + 10 * [lindex $macro_halo 1] <= [um [$core dy]]}]
    set array_west [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]]
    set columns {}
    foreach inst $descriptors {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set columns [lsort -integer -stride 2 -index 0 $columns]
    set layout {}
    foreach {x column} $columns {
        set lists [lsort -unique [lmap inst $column { regsub {^u_([a-z]+)_desc.*} [$inst getName] {\1} }]]
        set orients [lsort -unique [lmap inst $column { $inst getOrient }]]
        lappend layout [list [llength $column] $lists $orients]
    }
    set descriptor_east [tcl::mathfunc::max {*}[lmap inst $descriptors { [$inst getBBox] xMax }]]
    set descriptor_north [tcl::mathfunc::max {*}[lmap inst $descriptors { [$inst getBBox] yMax }]]
    set placed [expr {$descriptor_east < $array_west && [$core yMax] - $descriptor_north < 2 * $dbu}]
    set channel_text ""
    if {$one_column} {
        set expected_layout {{6 {posted unexpected} R0}}
        set channel_ok 1
    } elseif {[llength $columns] == 4} {
        set expected_layout {{3 posted MY} {3 unexpected R0}}
        set west_column [lindex $columns 1]
        set channel [um [expr {[lindex $columns 2] - [[[lindex $west_column 0] getBBox] xMax]}]]
        set channel_ok [expr {abs($channel - $descriptor_channel) <= $site_width + 1e-6}]
        set channel_text [format ", channel %.2f um" $channel]
    } else {
        set expected_layout {{3 posted MY} {3 unexpected R0}}
        set channel_ok 0
    }
    judge [expr {$layout eq $expected_layout && $channel_ok && $placed}] "descriptor columns" \
        [format "%s at x %s um%s, %.2f um from the north core edge" [join [lmap column $layout { join $column " " }] ", "] \
            [join [lmap {x column} $columns { format %.2f [um $x] }] ", "] $channel_text \
            [um [expr {[$core yMax] - $descriptor_north}]]]
}

# Check the pins: side and order as the pin order gives, on signal layers only
set expected {}
set order_file [open $pin_order]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge name msb lsb
    if {$msb eq ""} {
        lappend expected $edge $name
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend expected $edge "$name\[$bit\]" }
    }
}
close $order_file
foreach side {south west} {
    set previous -1
    set previous_name ""
    set misplaced {}
    set out_of_order {}
    set count 0
    foreach {edge name} $expected {
        if {$edge ne $side} continue
        incr count
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || $bterm eq ""} { lappend misplaced "$name (missing)"; continue }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        if {$side eq "south"} {
            set on_edge [expr {[$pin_box yMin] == [$die yMin]}]
            set place [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        } else {
            set on_edge [expr {[$pin_box xMin] == [$die xMin]}]
            set place [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
        if {!$on_edge || $layer ni $target_signal_layers} { lappend misplaced "$name ($layer)" }
        if {$place <= $previous} { lappend out_of_order "$name after $previous_name" }
        set previous $place
        set previous_name $name
    }
    judge [expr {[llength $misplaced] == 0}] "pins on $side edge" "$count pins, [llength $misplaced] off the edge or layers: [lrange $misplaced 0 4]"
    judge [expr {[llength $out_of_order] == 0}] "pin order $side" "[llength $out_of_order] out of order: [lrange $out_of_order 0 4]"
}
set signal_pins [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]
judge [expr {[llength $expected] / 2 == [llength $signal_pins]}] "pin count" \
    "[expr {[llength $expected] / 2}] in the order, [llength $signal_pins] signal pins in the design"

# Check that signal wires, where routed, keep to M1..M7
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] ni $target_signal_layers} { incr high_wires }
    }
}
judge [expr {$high_wires == 0}] "signal layers" "$high_wires wire pieces above M7"

# Check the scan chains when asked: count and lengths
# A chain link may pass buffers and inverters that repair put in, so each step searches the net's
# tree of those for the next scan input or the chain's scan_out port.
proc chain_step {net port_name} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port_name} { return [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} { return [list flop $inst] }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return {none {}}
}
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
    set lengths {}
    set broken {}
    set scan_flops [llength [lmap inst [$block getInsts] { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]]
    for {set chain 0} {$chain < $target_chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" || $port eq "" ? "NULL" : [$port getNet]}]
        set length 0
        set ended 0
        while {$net ne "NULL" && $net ne "" && $length <= $scan_flops} {
            lassign [chain_step $net "scan_out\[$chain\]"] kind found
            if {$kind eq "port"} { set ended 1; break }
            if {$kind ne "flop"} break
            incr length
            set net [[$found findITerm QN] getNet]
        }
        if {!$ended} { lappend broken $chain }
        lappend lengths $length
    }
    if {[llength $broken] == $target_chain_count && [tcl::mathop::+ {*}$lengths] == 0} {
        judge 0 "scan chains" "not yet stitched"
    } else {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        judge [expr {[llength $broken] == 0}] "scan chains" "[expr {$target_chain_count - [llength $broken]}] of $target_chain_count reach their scan_out"
        judge [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "scan flops in chains" "[tcl::mathop::+ {*}$lengths] of $scan_flops"
        judge [expr {$longest > 0 && ($longest - $shortest) <= $target_chain_spread * $longest}] "scan chain balance" \
            "lengths $shortest to $longest"
    }
}

# Report the verdict
if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: all items passed"
exit 0
