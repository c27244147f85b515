# Shift constraints that hold scan_en high

set clock_period 10000
set scan_enable 1
source constraints/common.sdc
