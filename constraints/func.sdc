# ============================================================================
# func.sdc
# Functional mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock of release 3.0, 1.2 GHz at SS. The bounds of the crossings and
# of the asynchronous inputs below are one core period.
set core_period 833
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# functional mode: scan and reset bypass off
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models of both levels, fakeram and fakeregfile views, have one
# timing view for every corner, so their cell delays carry 10% on-chip
# variation, as for a typical-only view.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Interfaces, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# descriptor port, west
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -max 450 $desc_inputs
set_input_delay {*}$core_edge -min 0 $desc_inputs
set_output_delay {*}$core_edge -max 450 [get_ports desc_ready]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]

# refined vector port, west
set rv_outputs [get_ports {rv_valid rv_data[*]}]
set_input_delay {*}$core_edge -max 650 [get_ports rv_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rv_ready]
set_output_delay {*}$core_edge -max 650 $rv_outputs
set_output_delay {*}$core_edge -min 0 $rv_outputs

# fetch request port, north
set request_outputs [get_ports {fetch_req_valid fetch_req_data[*]}]
set_input_delay {*}$core_edge -max 450 [get_ports fetch_req_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fetch_req_ready]
set_output_delay {*}$core_edge -max 450 $request_outputs
set_output_delay {*}$core_edge -min 0 $request_outputs

# fetch return port, north
set return_inputs [get_ports {fetch_ret_valid fetch_ret_data[*]}]
set_input_delay {*}$core_edge -max 500 $return_inputs
set_input_delay {*}$core_edge -min 0 $return_inputs

# sample port, east
set sample_outputs [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay {*}$core_edge -max 400 [get_ports smp_ready]
set_input_delay {*}$core_edge -min 0 [get_ports smp_ready]
set_output_delay {*}$core_edge -max 400 $sample_outputs
set_output_delay {*}$core_edge -min 0 $sample_outputs

# configuration ring, south
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Every path between them is a toggle
# handshake through sync_2ff or the data that it qualifies, so it is bounded
# to one core period with the clock latency ignored, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# asynchronous crossing, no common edge for a hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# asynchronous crossing, no common edge for a hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The reset inputs are asserted asynchronously. They are bounded like a
# crossing on their way into the synchronizers and to the gated outputs,
# and have no hold or removal check.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# asynchronous reset input, no common edge for a hold or removal check
set_false_path -hold -from $reset_inputs

# Scan enable and the scan ports are static in functional use, with
# scan_en held at 0. They are bounded like asynchronous inputs and have no
# hold check. The flow times them from the clock edge instead, as shift
# mode does, so that their trees are built and the paths from the scan
# inputs to the first flip-flops get hold repair.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
if {![info exists free_test_ports] || !$free_test_ports} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]
    set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # static scan input, no common edge for a hold check
    set_false_path -hold -from [get_ports {scan_en scan_in[*]}]
    # static scan output, no common edge for a hold check
    set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
    set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$core_edge -max 500 $core_scan_inputs
    set_input_delay {*}$core_edge -min 0 $core_scan_inputs
    set_input_delay {*}$ring_edge -max 2000 [get_ports {scan_in[16]}]
    set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[16]}]
    set_output_delay {*}$core_edge -max 500 $core_scan_outputs
    set_output_delay {*}$core_edge -min 0 $core_scan_outputs
    set_output_delay {*}$ring_edge -max 2000 [get_ports {scan_out[16]}]
    set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[16]}]
}
