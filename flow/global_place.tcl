# ============================================================================
# global_place.tcl
# Global placement
# ============================================================================

source flow/config.tcl
set stage_input  $build_dir/2_floorplan.odb
set stage_output $build_dir/3_1_global_place.odb
source flow/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# The pins stand where the floorplan put them, at the level's fixed
# positions

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every endpoint constrained and every register clocked. check_setup only
# warns, so any warning of it stops the flow here. Inputs without an input
# delay are the asynchronous ones, which set_max_delay bounds instead.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
if {[regexp -line {^Warning} $setup_messages]} {
    utl::error FLW 10 "check_setup finds faults in the constraints"
}

report_worst_slack -max -digits 1
report_tns -digits 1

write_db $stage_output
