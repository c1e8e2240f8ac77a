# ============================================================================
# shift.sdc
# Scan shift mode constraints, times in ps
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at 125 MHz in shift mode.
create_clock -name core_clk -period 8000 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# shift mode: resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan chains shift
set_case_analysis 1 [get_ports scan_en]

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

# core ports and core scan chains
set core_inputs [get_ports {desc_valid desc_data[*] rv_ready fetch_req_ready fetch_ret_valid fetch_ret_data[*] smp_ready}]
set core_outputs [get_ports {desc_ready rv_valid rv_data[*] fetch_req_valid fetch_req_data[*] smp_valid smp_data[*] smp_last}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# ring ports and ring scan chain
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The tester clocks are not related, and no chain crosses between them. The
# handshake paths keep the functional bound, one functional core period,
# with no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# asynchronous crossing, no common edge for a hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# asynchronous crossing, no common edge for a hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# In test mode the reset inputs reach the registers directly and are held
# by the tester, so they are timed like the other inputs. No path runs from
# them to an output port in this mode.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_edge -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]

# In test mode both outputs of each reset synchronizer are forced: the reset
# reaches the registers through the bypass and the port gate is open. The
# synchronizer's own registers therefore reach nothing, and paths into them
# are false in this mode. make sync-proof proves this on the RTL.
set reset_synchronizers [get_cells {u_core_reset_sync.stages* u_core_reset_sync.g_gate.gate_stage* u_ring_reset_sync.stages*}]
set_false_path -to $reset_synchronizers
