# Scan shift mode of the layout stages, with scan_en held high

# The released layouts were repaired with scan_en held in shift mode, and the layout stages keep that
# hold so that they rebuild those layouts. Sign-off and the delivered constraints time scan_en as data
# (shift.sdc), and each layout is held to it there.
set clock_period 10000
set scan_enable 1
source [file join [file dirname [info script]] common.sdc]
