# CLOCKS
set core_period 7.518
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
set link_period 10.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $link_period) / 1000.0}] [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional use holds test_mode low, which keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that its net gets a buffer tree and the shift paths get hold repair.
if {[info exists ::test_inputs_free] && $::test_inputs_free} {
    # scan_en is static in each mode that sign-off times.
    set_false_path -from [get_ports scan_en]
} else {
    # Functional use holds scan_en low, which keeps every scan flop on its D input. Shift timing is held by the shift mode.
    set_case_analysis 0 [get_ports scan_en]
}

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set link_edge [at_mean_arrival link_clk]

# PRIMITIVE INGRESS, WEST EDGE
set ingress_inputs [get_ports {tp_valid tp_data*}]
set_input_delay {*}$core_edge -max [expr {0.65 * $core_period}] $ingress_inputs
set_input_delay {*}$core_edge -min 0.0 $ingress_inputs
set_output_delay {*}$core_edge -max [expr {0.65 * $core_period}] [get_ports tp_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports tp_ready]

# DAQ LINK, EAST EDGE
set link_inputs [get_ports link_ready]
set link_outputs [get_ports {link_valid link_data*}]
set_input_delay {*}$link_edge -max [expr {0.45 * $link_period}] $link_inputs
set_input_delay {*}$link_edge -min 0.0 $link_inputs
set_output_delay {*}$link_edge -max [expr {0.45 * $link_period}] $link_outputs
set_output_delay {*}$link_edge -min 0.0 $link_outputs

# RESETS, SOUTH EDGE
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$link_edge -max [expr {0.5 * $link_period}] [get_ports link_rst_n]
set_input_delay {*}$link_edge -min 0.0 [get_ports link_rst_n]
# Both resets assert asynchronously and are released through synchronizers in each domain that they clear, so the raw
# pins keep only a bound to the synchronizers' reset pins. It counts clock latency, because the 50% budget starts at the
# mean clock arrival: with -ignore_clock_latency the bound left the release 0.15 ns (sign-off recovery -0.79 ns on run 12).
# The test-mode bypass multiplexers, whose raw input case analysis blocks, are left out of the bound.
set_max_delay 7.0 -from [get_ports {core_rst_n link_rst_n}] -to [all_registers -async_pins]
# The synchronizers absorb any hold miss of the raw reset pins.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# SCAN AND TEST, SOUTH EDGE
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$link_edge -max [expr {0.5 * $link_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$link_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_edge -max [expr {0.5 * $link_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$link_edge -min 0.0 [get_ports {scan_out[7]}]

# CLOCK DOMAIN CROSSINGS
# core_clk and link_clk are asynchronous, and every crossing goes through the output FIFO's Gray pointers or a two-flop synchronizer, so setup is bounded to one core period and hold is not checked.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Hold between the asynchronous clocks has no defined edge relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Hold between the asynchronous clocks has no defined edge relation.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
