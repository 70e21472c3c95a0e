# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

set core_period 1000
source constraints/rtf_top.sdc
