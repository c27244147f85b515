# Functional constraints at a clock too fast for the macro paths

set clock_period 700
set scan_enable 0
source constraints/common.sdc
