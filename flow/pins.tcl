# Pin placement from the pin order

# Read the order, expanding buses LSB first
set south_pins {}
set west_pins {}
set order_file [open $pin_order]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge name msb lsb
    if {$msb eq ""} {
        set names [list $name]
    } else {
        set names {}
        for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend names "$name\[$bit\]" }
    }
    lappend ${edge}_pins {*}$names
}
close $order_file

set port_count [llength [$block getBTerms]]
if {[llength $south_pins] + [llength $west_pins] != $port_count} {
    error "pins: the pin order names [expr {[llength $south_pins] + [llength $west_pins]}] pins, the design has $port_count"
}

# Spread one edge's pins evenly over its tracks, in order
# The tracks are those of the pin layer across the edge; each pin takes the track nearest its share.
proc place_edge {block pins layer_name edge start stop} {
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
    set tracks [lmap track $tracks { expr {$track / double($dbu)} }]
    set tracks [lmap track $tracks { if {$track < $start || $track > $stop} continue; set track }]
    set count [llength $pins]
    set step [expr {([llength $tracks] - 1) / double($count - 1)}]
    set depth [expr {2 * [$layer getPitch] / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set die [$block getDieArea]
    for {set index 0} {$index < $count} {incr index} {
        set track [lindex $tracks [expr {round($index * $step)}]]
        if {$edge eq "south"} {
            set location [list $track [expr {[$die yMin] / double($dbu) + $depth / 2}]]
            set size [list $width $depth]
        } else {
            set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $track]
            set size [list $depth $width]
        }
        place_pin -pin_name [lindex $pins $index] -layer $layer_name -location $location -pin_size $size
    }
}

# Place the south buses west to east and the west pins south to north
set die [$block getDieArea]
place_edge $block $south_pins $south_pin_layer south \
    [expr {[$die xMin] / double($dbu) + $pin_corner_space}] [expr {[$die xMax] / double($dbu) - $pin_corner_space}]
place_edge $block $west_pins $west_pin_layer west \
    [expr {[$die yMin] / double($dbu) + $pin_corner_space}] [expr {[$die yMax] / double($dbu) - $pin_corner_space}]
puts "pins: [llength $south_pins] on the south edge ($south_pin_layer), [llength $west_pins] on the west edge ($west_pin_layer)"
