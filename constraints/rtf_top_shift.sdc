# Scan shift is on for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# The core reset is held inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# The ring reset is held inactive while the chains shift.
set_case_analysis 1 [get_ports ring_rst_n]

set core_period 10000
source constraints/rtf_top.sdc
