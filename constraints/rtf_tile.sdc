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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
# Every hop is one cycle from port register to port register. Each tile keeps 450 ps of it for its own
# side and the uncertainty takes 30 ps, so a port gives the rest to the neighbour (520 ps at 1 GHz).
source /opt/signoff/sdc.tcl
set hop_max [expr {$core_period - 30 - 450}]
set ring_hop_max 5000

# The launching register may clock 65 ps before this tile's mean arrival: 40 ps of skew inside a
# tile plus 25 ps between tile clock pins. The tile pads its own inputs for it. An output may change
# 40 ps before the mean arrival, which the skew inside the tile gives without padding.
set hop_min -65
set hop_output_min 40

# CORE HOPS
set core_inputs [get_ports {n_stub_* n_bdr_i* s_bdr_i* e_bdr_i* w_bdr_i* e_res_valid e_res_done e_res_data* w_res_credit rst_n scan_en}]
set core_outputs [get_ports {s_stub_* n_bdr_o* s_bdr_o* e_bdr_o* w_bdr_o* w_res_valid w_res_done w_res_data* e_res_credit}]
set core_scan_in [get_ports {e_scan_in[0] e_scan_in[1] e_scan_in[2]}]
set core_scan_out [get_ports {w_scan_out[0] w_scan_out[1] w_scan_out[2]}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $hop_max [concat $core_inputs $core_scan_in]
set_input_delay {*}$core_clock -min $hop_min [concat $core_inputs $core_scan_in]
set_output_delay {*}$core_clock -max $hop_max [concat $core_outputs $core_scan_out]
set_output_delay {*}$core_clock -min $hop_output_min [concat $core_outputs $core_scan_out]

# RING HOPS
set ring_inputs [get_ports {e_ring_valid e_ring_data* ring_rst_n cfg_clear_n e_scan_in[3]}]
set ring_outputs [get_ports {w_ring_valid w_ring_data* w_scan_out[3]}]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max $ring_hop_max $ring_inputs
set_input_delay {*}$ring_clock -min $hop_min $ring_inputs
set_output_delay {*}$ring_clock -max $ring_hop_max $ring_outputs
set_output_delay {*}$ring_clock -min $hop_output_min $ring_outputs

# STRAPS
# tile_col and tile_row are tied at the top and never change, so they are given 10 ps after the edge.
set_input_delay {*}$core_clock -max 10 [get_ports {tile_col* tile_row}]
set_input_delay {*}$core_clock -min 0 [get_ports {tile_col* tile_row}]

# CLOCK CROSSINGS
# Synchronizers and the commit handshake carry every crossing, so each is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, for the staged registers read by the core after the handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
