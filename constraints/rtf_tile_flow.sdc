source constraints/rtf_tile.sdc

# SCAN ENABLE
# The flow leaves scan_en free so that the shift paths get hold repair. It changes only between shift
# and capture, which neither mode times, so its setup paths to every scan flop are not repaired.
set_false_path -setup -from [get_ports scan_en]
