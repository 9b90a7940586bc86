# Profile fusion unit constraints

# Pick the mode
if {![info exists ::pfu_mode]} {
    set ::pfu_mode func
}
if {![info exists ::pfu_test_pins]} {
    set ::pfu_test_pins held
}
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Pick the speed grade
# The 125 MHz grade sets an 8.0 ns core period before sourcing this file.
if {![info exists ::pfu_period]} {
    set ::pfu_period 8.51
}

# Clocks
if {$::pfu_mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
} else {
    create_clock -name clk -period $::pfu_period [get_ports clk]
    create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Limit clock pin slew
set_max_transition 0.15 -clock_path [all_clocks]

# Hold the test pins
# The flow leaves scan_en free, so that repair sees the shift paths beside
# the functional ones. Sign-off holds both pins per mode.
if {$::pfu_test_pins eq "held" && $::pfu_mode eq "shift"} {
    # Shift through the chains with every clock gate open and resets from the ports
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$::pfu_test_pins eq "held"} {
    # Run the functional logic with scan and test bypasses off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Keep the reset bypass out of the flow, since its port to port paths exist in no mode
    set_case_analysis 0 [get_ports test_mode]
}

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_valid out_data[*]}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Group the ports by interface
set camera_inputs [get_ports {cam_a_valid cam_a_data[*] cam_b_valid cam_b_data[*]}]
set camera_outputs [get_ports {cam_a_ready cam_b_ready}]
set fused_inputs [get_ports out_ready]
set fused_outputs [get_ports {out_valid out_data[*]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_inputs [get_ports {scan_in[7]}]
set register_scan_outputs [get_ports {scan_out[7]}]
set test_inputs [get_ports {scan_en test_mode}]

# Budget the functional ports
if {$::pfu_mode eq "func"} {
    set_input_delay {*}$core_clock -max 3.4 $camera_inputs
    set_input_delay {*}$core_clock -min 0.2 $camera_inputs
    set_output_delay {*}$core_clock -max 3.4 $camera_outputs
    set_output_delay {*}$core_clock -min 0.0 $camera_outputs

    set_input_delay {*}$core_clock -max 4.25 $fused_inputs
    set_input_delay {*}$core_clock -min 0.2 $fused_inputs
    set_output_delay {*}$core_clock -max 4.25 $fused_outputs
    set_output_delay {*}$core_clock -min 0.0 $fused_outputs

    set_input_delay {*}$register_clock -max 22.5 $register_inputs
    set_input_delay {*}$register_clock -min 0.2 $register_inputs
    set_output_delay {*}$register_clock -max 22.5 $register_outputs
    set_output_delay {*}$register_clock -min 0.0 $register_outputs

    set scan_input_max 4.25
    set scan_output_max 4.25
} else {
    set_input_delay {*}$core_clock -max 10.0 [concat $camera_inputs $fused_inputs]
    set_input_delay {*}$core_clock -min 0.2 [concat $camera_inputs $fused_inputs]
    set_output_delay {*}$core_clock -max 10.0 [concat $camera_outputs $fused_outputs]
    set_output_delay {*}$core_clock -min 0.0 [concat $camera_outputs $fused_outputs]

    set_input_delay {*}$register_clock -max 10.0 $register_inputs
    set_input_delay {*}$register_clock -min 0.2 $register_inputs
    set_output_delay {*}$register_clock -max 10.0 $register_outputs
    set_output_delay {*}$register_clock -min 0.0 $register_outputs

    set scan_input_max 10.0
    set scan_output_max 10.0
}

# Start the reset paths at the pins
# rst_n and reg_rst_n have no clock of their own in functional use. A zero
# delay on the clock that each one resets lets the timer trace their paths,
# which the bounds further down then hold. In shift the tester drives them
# on its own clocks like every other port.
if {$::pfu_mode eq "shift"} {
    set_input_delay {*}$core_clock -max 10.0 [get_ports rst_n]
    set_input_delay {*}$core_clock -min 0.2 [get_ports rst_n]
    set_input_delay {*}$register_clock -max 10.0 [get_ports reg_rst_n]
    set_input_delay {*}$register_clock -min 0.2 [get_ports reg_rst_n]
} else {
    set_input_delay 0.0 {*}$core_clock [get_ports rst_n]
    set_input_delay 0.0 {*}$register_clock [get_ports reg_rst_n]
}

# Budget the scan ports
set_input_delay {*}$core_clock -max $scan_input_max $core_scan_inputs
set_input_delay {*}$core_clock -min 0.2 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_output_max $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max $scan_input_max $register_scan_inputs
set_input_delay {*}$register_clock -min 0.2 $register_scan_inputs
set_output_delay {*}$register_clock -max $scan_output_max $register_scan_outputs
set_output_delay {*}$register_clock -min 0.0 $register_scan_outputs

# scan_en and test_mode reach the registers of both clocks
set_input_delay {*}$core_clock -max $scan_input_max $test_inputs
set_input_delay {*}$core_clock -min 0.2 $test_inputs
set_input_delay {*}$register_clock -max $scan_input_max -add_delay $test_inputs
set_input_delay {*}$register_clock -min 0.2 -add_delay $test_inputs

# Bound the crossings between clk and reg_clk
# The clocks have no phase relation. Only the request and acknowledge levels
# cross through synchronizers. The held fields and the read data are stable for
# two cycles of the receiving clock before they are copied, so one core period
# bounds the skew between them. The read data stays so across a core reset only
# when rst_n is held for the interface's minimum, which ends after the port has
# dropped its request.
# Acknowledge level and read data into the register port
set_max_delay $::pfu_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Request level and held fields into the core
set_max_delay $::pfu_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check between unrelated clocks, core to register port
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check between unrelated clocks, register port to core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Bound the asynchronous resets
# rst_n and reg_rst_n come from outside with no clock. rst_n feeds the core
# reset synchronizer, and reg_rst_n clears the register port asynchronously
# and is released through its synchronizer. One core period bounds their
# wires. In shift both are tester inputs, timed above.
if {$::pfu_mode ne "shift"} {
    # Bound both resets from their pins
    set_max_delay $::pfu_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    # No hold check on an input without a clock
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
    # rst_n also gates cam_a_ready, cam_b_ready and out_valid combinationally, so that no transfer is taken in reset
    set_max_delay $::pfu_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {cam_a_ready cam_b_ready out_valid}]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
