# CLOCKS
if {![info exists core_period]} {
  set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {stub_ready* ring_out_* scan_out*}]
set_load 10 [get_ports trk_*]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# STUB LANES
set_input_delay {*}$core_clock -max 400 [get_ports {stub_valid* stub_data*}]
set_input_delay {*}$core_clock -min 0 [get_ports {stub_valid* stub_data*}]
set_output_delay {*}$core_clock -max 400 [get_ports stub_ready*]
set_output_delay {*}$core_clock -min 0 [get_ports stub_ready*]

# TRACK STREAM
set_input_delay {*}$core_clock -max 550 [get_ports trk_tready]
set_input_delay {*}$core_clock -min 0 [get_ports trk_tready]
set_output_delay {*}$core_clock -max 550 [get_ports {trk_tvalid trk_tdata* trk_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {trk_tvalid trk_tdata* trk_tlast}]

# RING
set_input_delay {*}$ring_clock -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# SCAN
# Scan inputs cross the array to the east tiles, so they leave most of the cycle to the top. Chains 3, 7
# and 9 run on ring_clk, the others on clk.
set ring_chains {3 7 9}
foreach index {0 1 2 3 4 5 6 7 8 9} {
  set clock [expr {$index in $ring_chains ? $ring_clock : $core_clock}]
  set_input_delay {*}$clock -max 100 [get_ports "scan_in\[$index\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$index\]"]
  set_output_delay {*}$clock -max [expr {$core_period / 2}] [get_ports "scan_out\[$index\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$index\]"]
}
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# RESETS
# Both resets assert asynchronously at the synchronizers, so each is bounded to one core period and has no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Same asynchronous resets: no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Synchronizers and the commit and snapshot handshakes carry every crossing, so each is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, for the staged windows read by the core after the handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
