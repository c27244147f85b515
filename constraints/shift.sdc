# Scan mode at 100 MHz: the chains shift while scan_en is high, and scan_en falls for each capture edge

set clock_period 10000
set scan_enable data
source [file join [file dirname [info script]] common.sdc]
