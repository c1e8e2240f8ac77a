# ============================================================================
# place.tcl
# Design repair, detailed placement and placed timing
# ============================================================================

source flow/config.tcl
set stage_input  $build_dir/3_2_scan_stitch.odb
set stage_output $build_dir/3_place.odb
source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The scan chains moved no cell, so the placement goes on from where it is
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Port buffers, buffer trees on high fan-out nets, scan_en among them, and
# slew repair
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair with ideal clocks, so that the tree stage starts from paths
# that meet
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net $supply_net
check_power_grid -net $ground_net

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report_file $build_dir/3_place_report.txt
report_design_area > $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_clock_min_period >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format summary >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

write_db $stage_output
write_def [file rootname $stage_output].def
