# Cherbourg-VO scan shift mode

# core clock, from the tester
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# housekeeping clock, from the tester
create_clock -name hk_clk -period 40.0 [get_ports hk_clk]
set_clock_uncertainty -setup 1.2 [get_clocks hk_clk]
set_clock_uncertainty -hold 0.05 [get_clocks hk_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode is high through shift and capture, so the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# The scan enable is left free, so that its own paths to the scan flops and
# clock gates are timed here at the shift clock, and the capture paths with
# them. A change of scan_en within its 10 ns input budget after an edge has
# settled before the next edge.

# The tester holds both resets released for the whole shift, since a reset
# in shift would clear the chains, so their paths to the reset pins carry no
# transition in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hk_rst_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_hk [at_mean_arrival hk_clk]

# ports on clk: streams, core reset and chains 0 to 14
set core_inputs [get_ports {rst_n trk_valid trk_data[*] trk_last trk_frame[*] odo_valid odo_data[*] odo_last res_ready scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {trk_ready odo_ready res_valid res_data[*] res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# ports on hk_clk: register port, housekeeping reset and chain 15
set housekeeping_inputs [get_ports {hk_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set housekeeping_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$outside_hk -max 10.0 $housekeeping_inputs
set_input_delay {*}$outside_hk -min 0.0 $housekeeping_inputs
set_output_delay {*}$outside_hk -max 10.0 $housekeeping_outputs
set_output_delay {*}$outside_hk -min 0.0 $housekeeping_outputs

# register port crossings
set request_sync [get_cells *u_req_sync.sync_stage1*]
set acknowledge_sync [get_cells *u_ack_sync.sync_stage1*]
set payload_hold [get_cells {*addr_hold* *write_hold* *wdata_hold*}]

# Before the chains are stitched, and at any flop left off them, the register
# port still crosses between the clocks in shift. Bound these paths by one
# shift period. The core reset state is constant in shift, since both resets
# are held released.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hk_clk] -to $request_sync
set_false_path -hold -from [get_clocks hk_clk] -to $request_sync
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Payload between the domains is held by the handshake, as in the
# functional mode.
set_max_delay 40.0 -ignore_clock_latency -from $payload_hold -to [get_clocks clk]
set_false_path -hold -from $payload_hold -to [get_clocks clk]

# Read data is taken into the port's hold register at the acknowledge, as in
# the functional mode.
set read_hold [get_cells *u_reg_port.rdata_hold*]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to $read_hold
set_false_path -hold -from [get_clocks clk] -to $read_hold
