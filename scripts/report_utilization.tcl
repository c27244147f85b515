# Utilization of a layout stage

# The starting utilization of the specification is the synthesized cells, with every flop counted as
# its scan twin, plus the macros, over the core. Later stages add cells of their own, which are counted
# apart by the names that the flow gives them. Filler and decap cells are left out. A miss of the
# starting target exits with status 3, any other failure with 1.
set target_utilization 0.52
set starting_tolerance 0.005
if {[info exists ::env(UTILIZATION_TARGET)]} { set target_utilization $::env(UTILIZATION_TARGET) }

if {[catch {
    source flow/settings.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
    read_def $::env(UTILIZATION_DEF)
} message]} {
    puts "FAIL  read $message"
    exit 1
}
set stage $::env(UTILIZATION_STAGE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Name the group that a flow stage adds an instance to
proc group_of {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} { return macros }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} { return fill }
    if {[regexp {^TAPCELL} [$master getName]]} { return taps }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffers }
    if {[regexp {^scan_(en|out)_buf} $name]} { return scan_buffers }
    if {[regexp {^(clkbuf|clkload|cts_|delaybuf)} $name] || [regexp {^CLKBUF|^BUFx24} [$master getName]] && [regexp {clk} $name]} {
        return clock_tree
    }
    if {[regexp {^hold[0-9]+$} $name]} { return hold_repair }
    if {[regexp {^(rebuffer|load_slew|split|wire|max_cap|max_length|gate_clone|place)[0-9]+$} $name]} { return repair }
    if {[regexp {^spare_} $name]} { return spares }
    return synthesized
}

# Sum the area of each group
# A plain flop of the synthesized netlist counts as its scan twin, as the floorplan sizes the core.
set groups {synthesized macros taps port_buffers scan_buffers repair clock_tree hold_repair spares fill}
foreach group $groups { set area($group) 0.0; set count($group) 0 }
foreach inst [$block getInsts] {
    set group [group_of $inst]
    set master [$inst getMaster]
    if {$group eq "synthesized"} {
        set twin_name [regsub {^DFFHQN(x[123])_} [$master getName] {SDFH\1_}]
        if {$twin_name ne [$master getName]} { set master [$db findMaster $twin_name] }
    }
    set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count($group)
}

# Report every group and the totals
puts [format "utilization: %s, core %.1f um2" $stage $core_area]
set starting [expr {($area(synthesized) + $area(macros)) / $core_area}]
set total 0.0
foreach group $groups {
    if {$group eq "fill"} continue
    set total [expr {$total + $area($group)}]
    puts [format "utilization: %-13s %6d cells %9.1f um2 %6.2f points" $group $count($group) $area($group) \
        [expr {100 * $area($group) / $core_area}]]
}
puts [format "utilization: %s, synthesized cells and macros %.2f%%, every cell but fill %.2f%%" $stage \
    [expr {100 * $starting}] [expr {100 * $total / $core_area}]]

# Judge the starting utilization at the floorplan stage
if {$stage eq "floorplan"} {
    if {abs($starting - $target_utilization) <= $starting_tolerance} {
        puts [format "PASS  starting utilization %.2f%%, target %.1f%% +- %.1f" [expr {100 * $starting}] \
            [expr {100 * $target_utilization}] [expr {100 * $starting_tolerance}]]
    } else {
        puts [format "FAIL  starting utilization %.2f%%, target %.1f%% +- %.1f" [expr {100 * $starting}] \
            [expr {100 * $target_utilization}] [expr {100 * $starting_tolerance}]]
        exit 3
    }
}
