# idetx functional mode for integration

source /opt/signoff/sdc.tcl

# Clocks
# The block is handed over with its clock tree, so its clocks are propagated.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SRAM macros
# The macros come with a typical view only, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The top supplies the real drivers and loads at the block's pins. A driving
# cell here would also enter every arc of the block's timing model through the
# clock pin's transition.

# Core clock ports, budgets from the mean register clock arrival
set core [at_mean_arrival clk]

# transaction layer, north
set_input_delay {*}$core -max 400 [get_ports tl_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports tl_* -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports tl_ready]
set_output_delay {*}$core -min 0 [get_ports tl_ready]

# AES neighbor, west
set_input_delay {*}$core -max 350 [get_ports aes_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports aes_* -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports aes_*_ready]
set_output_delay {*}$core -min 0 [get_ports aes_*_ready]

# pass-through, south to north
set_input_delay {*}$core -max 450 [get_ports rxf_in_*]
set_input_delay {*}$core -min 0 [get_ports rxf_in_*]
set_output_delay {*}$core -max 450 [get_ports rxf_out_*]
set_output_delay {*}$core -min 0 [get_ports rxf_out_*]

# link layer, south
set_input_delay {*}$core -max 500 [get_ports ll_credit]
set_input_delay {*}$core -min 0 [get_ports ll_credit]
set_output_delay {*}$core -max 500 [get_ports ll_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports ll_* -filter "direction == output"]

# APB clock ports
set apb [at_mean_arrival pclk]

# APB, east
set_input_delay {*}$apb -max 4500 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 4500 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# Scan ports
# Every port is constrained in every mode. The chains on clk take the link
# layer's budget and chain 15 on pclk the APB's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Resets
# Each reset is asserted asynchronously and released through its two-flop
# synchronizer, so the pin is bounded by one core period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
set apb_launch [get_cells {u_apb.request$* u_apb.write_q$* u_apb.addr_q* u_apb.wdata_q*}]
set core_capture [get_cells {u_apb.u_request_sync.meta$* reg_write$* reg_addr* reg_wdata*}]
set core_launch [get_cells {u_apb.ack$* u_apb.rdata_hold* u_core_reset_sync.stage_n*}]
set apb_capture [get_cells {u_apb.u_ack_sync.meta$* u_apb.u_core_reset_sync.meta$* apb_rdata*}]
# The request enters the core through a two-flop synchronizer, and the address,
# data and direction that it qualifies are held while it is open. One core
# period keeps the held bits ahead of the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from $apb_launch -to $core_capture
set_false_path -hold -from $apb_launch -to $core_capture
# The acknowledge and the core reset state enter the APB side through two-flop
# synchronizers, and the read data that the acknowledge qualifies is held.
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to $apb_capture
set_false_path -hold -from $core_launch -to $apb_capture
