# Memory BIST mode, 1 GHz grade

set clock_period 1000
set scan_enable 0
source [file join [file dirname [info script]] common.sdc]

# Scan chains shift only in shift mode. Their 3 ns port budgets cannot fit the BIST period, so setup
# is not timed from scan_in and to scan_out here; hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Hold the collars on the BIST controller's inputs, so that this mode times the controller's paths into
# the macros and the compare logic. The register is a scan flop that drives the complement of
# bist_active on QN. Before mapping it has no QN, so synthesis serves both modes at once.
set bist_active_complement [get_pins -quiet {u_mbist.bist_active*/QN}]
if {[llength $bist_active_complement]} { set_case_analysis 0 $bist_active_complement }
