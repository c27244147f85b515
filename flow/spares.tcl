# Spare cells for metal-only changes

# Find the free grid points of the core
# A point under a macro or its halo is dropped, so the spares follow the standard-cell area.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
lassign $spare_grid spare_columns spare_rows
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set points {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($spare_columns))}]
        set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($spare_rows))}]
        set free 1
        foreach box $keep_outs {
            lassign $box lx ly ux uy
            if {$x > $lx - 2 * $dbu && $x < $ux + 2 * $dbu && $y > $ly - 2 * $dbu && $y < $uy + 2 * $dbu} { set free 0 }
        }
        if {$free} { lappend points [list $x $y] }
    }
}

# Put a group of spares at each point, their inputs on a tie cell of their own
# The groups are kept from optimization, and the legalizer moves them onto the rows with the rest.
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] { if {[$mterm getSigType] ne "SIGNAL"} continue; set mterm }] 0]
set group 0
set spare_count 0
foreach point $points {
    lassign $point x y
    set net [odb::dbNet_create $block spare_tie_$group]
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    [$tie findITerm [$tie_pin getName]] connect $net
    set placed [list $tie]
    foreach master_name $spare_masters {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_[regsub {_ASAP7.*} $master_name {}]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            }
        }
        lappend placed $inst
        incr spare_count
    }
    $net setDoNotTouch 1
    foreach inst $placed {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr group
}
global_connect
puts "place: $spare_count spare cells in $group groups of [llength $spare_masters], each with a tie cell"
