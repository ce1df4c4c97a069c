# neighbours
# The block's timing views leave the driver out, since the chip's own drivers time those inputs.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports stash_* -filter "direction == output"]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# s_axi: core cluster, north
set_input_delay {*}$core_outside -max $s_axi_budget [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $s_axi_budget [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# m_axi: memory controller, south
set_input_delay {*}$core_outside -max $m_axi_budget [get_ports m_axi_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axi_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $m_axi_budget [get_ports m_axi_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0 [get_ports m_axi_* -filter "direction == output"]

# stash: network dma, west
set_input_delay {*}$core_outside -max $stash_budget [get_ports stash_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0.0 [get_ports stash_* -filter "direction == input"]
set_output_delay {*}$core_outside -max $stash_budget [get_ports stash_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0.0 [get_ports stash_* -filter "direction == output"]

# ring: register ring, east
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# scan and test: test controller, east
# chains 0 to 6 shift on clk and chain 7 on ring_clk
set core_test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$ring_outside -max $test_budget [get_ports scan_in[7]]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring_outside -max $test_budget [get_ports scan_out[7]]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[7]]

# resets and test mode
# Both resets are asserted asynchronously and released through a two-flop synchronizer, or in test mode
# straight through its bypass, and test_mode is a static pin that the tester sets while the clocks are
# stopped. All three are bounded from the pin to every pin they reach instead of being timed against a
# clock edge, to one core period (core_bound), and their hold is the synchronizers' own.
set_input_delay {*}$core_outside 0.0 [get_ports {rst_n test_mode}]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
# With this bound read, synthesis kept the enables of all but 41 bits as multiplexers, since it infers no
# clock gate for an enable on a path under an exception, so where it infers gates (synthesis_clock_gating)
# the bound is left out. On ideal clocks, which synthesis times, the plain check from a pin at 0.0 ns to the
# next edge is the same bound.
if {!([info exists ::synthesis_clock_gating] && $::synthesis_clock_gating)} {
    set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n test_mode}]
}
set_false_path -hold -from [get_ports {rst_n ring_rst_n test_mode}]
