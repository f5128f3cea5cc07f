# mjv_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tile outputs in the tile's timing view
# A Liberty arc holds one delay for early and late, and the view's clock-to-output arc is the
# tile's latest path to the pin. Its early delay is taken at 0.88 instead of 0.95: the
# earliest path to any tile output is at least 0.926 of the latest at every corner and clock
# slew (scan_out[0] at the slow corner), and 0.95 x 0.926 = 0.88. Flat timing links the
# tile's netlist, where this library cell does not exist.
set tile_view [get_lib_cells -quiet */mjv_tile]
if {[llength $tile_view]} {
  set_timing_derate -early -cell_delay 0.88 $tile_view
}

# Shift enabled
# scan_en high also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# A session that writes the top's timing model sets timing_model and leaves the drivers out,
# because the model would hold their delay in every arc.
if {![info exists ::timing_model] || !$::timing_model} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Chains
# Chains 0 to 15 run on clk and chain 16 on pclk, each port against its own clock.
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[16]}]

# Functional ports
# While shifting every flop loads from its scan input, so the lanes, the result lane and
# APB carry no data. They keep delays so that every port is constrained, and are cut.
set lane_inputs [get_ports {cl_bx cl_valid[*] cl_data[*] ob_valid[*] ob_data[*]}]
set_input_delay {*}$clk_outside -max 4000 $lane_inputs
set_input_delay {*}$clk_outside -min 0 $lane_inputs
set result_outputs [get_ports {res_bx res_valid res_data[*]}]
set_output_delay {*}$clk_outside -max 4000 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs
# Lane, result and APB ports hold no shift data, as said above.
set_false_path -from [concat $lane_inputs $apb_inputs]
set_false_path -to [concat $result_outputs $apb_outputs]

# Crossings between clk and pclk
# Chain 16 is the only pclk chain and no chain changes clock, so paths between the
# clocks in shift are the functional crossings. They keep their 1.0 ns bound, without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Raw resets
# rst_n and presetn are asynchronous at the pins and reach only the first stage of
# their own two-flop synchronizers, so they are bounded like a crossing, with no hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
