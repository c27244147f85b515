# Scan flop swap

# Replace every DFFHQNx1..x3 by its scan twin SDFHx1..x3
# Both store D and drive QN, so the function is unchanged while scan_en is low. SE joins scan_en, and SI
# loops back from the flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [regsub {^DFFHQN(x[123])_} [$master getName] {SDFH\1_}]
    if {$twin_name eq [$master getName]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} { error "scan swap: no master $twin_name" }

    # Note the nets, then put the twin in the flop's place under its name
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL" && $net ne ""} { [$inst findITerm $pin] connect $net }
    }
    set output [dict get $nets QN]
    if {$output eq "NULL" || $output eq ""} {
        set output [odb::dbNet_create $block "${name}_scan_loop"]
        [$inst findITerm QN] connect $output
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $output
    incr swapped
}
puts "scan swap: $swapped flops now have a scan input"

# Join the supply pins of the new cells
global_connect
