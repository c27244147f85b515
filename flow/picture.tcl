# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
read_def $::env(PICTURE_DEF)

# Drop the supply wires and pins from this session, so that the cells show
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
}
save_image -resolution 0.25 $::env(PICTURE_PNG)
