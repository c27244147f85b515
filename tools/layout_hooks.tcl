# Layout hooks for laypnr

# Hold repair of the ends that miss the margin alone
# laypnr's repair_timing -hold also pads ends that meet the hold margin narrowly, unless told
# -hold_missed_only.
proc hold_repair_options {} {
    if {$::hold_repair_missed_only} { return {-hold_missed_only} }
    return {}
}
