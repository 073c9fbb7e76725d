# Cherbourg-VO functional modes: func (128 MHz) and func_144 (144 MHz)
#
# Both modes read this file. The core clock's period and setup uncertainty
# come from the mode's variables CVO_CLK_PERIOD and CVO_CLK_SETUP_UNCERTAINTY,
# as Tcl or environment variables.

# Stop on a missing value. A reader that had lost the mode's variables would
# otherwise time the block at some default clock without a message.
proc cvo_mode_value {name} {
  if {[info exists ::$name]} {
    set value [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set value $::env($name)
  } else {
    error "cherbourg_vo_func.sdc: $name is not set, and every mode that reads this file must set it (signoff/cherbourg_vo.common.toml)"
  }
  if {![string is double -strict $value]} {
    error "cherbourg_vo_func.sdc: $name is '$value', not a number of ns"
  }
  return $value
}
set clk_period [cvo_mode_value CVO_CLK_PERIOD]
set clk_setup_uncertainty [cvo_mode_value CVO_CLK_SETUP_UNCERTAINTY]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# housekeeping clock
create_clock -name hk_clk -period 25.0 [get_ports hk_clk]
set_clock_uncertainty -setup 0.75 [get_clocks hk_clk]
set_clock_uncertainty -hold 0.05 [get_clocks hk_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode and scan shift are off in functional use, so the reset
# synchronizers are in the path and every flop takes its functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_hk [at_mean_arrival hk_clk]

# track stream
set track_inputs [get_ports {trk_valid trk_data[*] trk_last trk_frame[*]}]
set_input_delay {*}$outside -max 3.1 $track_inputs
set_input_delay {*}$outside -min 0.0 $track_inputs
set_output_delay {*}$outside -max 3.1 [get_ports trk_ready]
set_output_delay {*}$outside -min 0.0 [get_ports trk_ready]

# odometry stream
set odometry_inputs [get_ports {odo_valid odo_data[*] odo_last}]
set_input_delay {*}$outside -max 3.9 $odometry_inputs
set_input_delay {*}$outside -min 0.0 $odometry_inputs
set_output_delay {*}$outside -max 3.9 [get_ports odo_ready]
set_output_delay {*}$outside -min 0.0 [get_ports odo_ready]

# result stream
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_input_delay {*}$outside -max 3.9 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 3.9 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside_hk -max 10.0 $register_inputs
set_input_delay {*}$outside_hk -min 0.0 $register_inputs
set_output_delay {*}$outside_hk -max 10.0 $register_outputs
set_output_delay {*}$outside_hk -min 0.0 $register_outputs

# scan ports, chains 0 to 14 on clk and chain 15 on hk_clk
set scan_core_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 3.9 $scan_core_inputs
set_input_delay {*}$outside -min 0.0 $scan_core_inputs
set_output_delay {*}$outside -max 3.9 $scan_core_outputs
set_output_delay {*}$outside -min 0.0 $scan_core_outputs
set_input_delay {*}$outside_hk -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$outside_hk -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside_hk -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$outside_hk -min 0.0 [get_ports {scan_out[15]}]

# resets
# Each reset is asynchronous and reaches only the first stage of its own
# synchronizer while test mode is off, so both its assertion and its release
# reach the logic at clock edges. Bound it to one period of its domain in the
# mode that reads this file and drop the hold check, since the synchronizer
# takes care of both.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports hk_rst_n]
set_false_path -hold -from [get_ports hk_rst_n]

# register port crossings
set request_sync [get_cells *u_req_sync.sync_stage1*]
set acknowledge_sync [get_cells *u_ack_sync.sync_stage1*]
set payload_hold [get_cells {*addr_hold* *write_hold* *wdata_hold*}]

# Every bound below that stands for one core period takes the period of the
# mode that reads this file.

# The request level enters a two-stage synchronizer on clk. Bound it to one
# core period, as the payload that it announces.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hk_clk] -to $request_sync
set_false_path -hold -from [get_clocks hk_clk] -to $request_sync

# The acknowledge level enters a two-stage synchronizer on hk_clk. The bound
# only keeps the handshake short.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Address, direction and write data are loaded with the request and held
# until the acknowledge. The core samples them no earlier than the second
# core edge after the request reaches its synchronizer, so one core period
# bounds them.
set_max_delay $clk_period -ignore_clock_latency -from $payload_hold -to [get_clocks clk]
set_false_path -hold -from $payload_hold -to [get_clocks clk]

# Read data is loaded with the core's acknowledge and taken into the port's
# hold register only once that acknowledge has crossed two synchronizer
# stages, two housekeeping periods or more later. A read that the core
# performs again after a core reset reloads it ten core periods or more after
# the clear, at least one core period after the latest take. One core period
# bounds it, as the payload, and the reload leaves no hold check to make.
set read_hold [get_cells *u_reg_port.rdata_hold*]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $read_hold
set_false_path -hold -from [get_clocks clk] -to $read_hold
