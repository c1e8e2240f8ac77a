# ============================================================================
# views_timing.tcl
# Liberty timing model of the final layout, one corner
# ============================================================================

source flow/config.tcl
set_thread_count $::env(NUM_THREADS)

set views_dir $::env(VIEWS_DIR)
set corner    $::env(VIEWS_CORNER)

# ----------------------------------------------------------------------------
# Libraries of the one corner
# ----------------------------------------------------------------------------

# Only this corner is loaded. With a second one in the session, the model
# takes the slow clock-to-output delays at every corner. The SRAM models
# have one view, which serves all three.
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
    error "views_timing: unknown corner $corner, not one of [dict keys $corner_tags]"
}
foreach lib $std_libs {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

# The corner's hand-off constraints, without input drivers
read_db $::env(VIEWS_SOURCE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The corner's own parasitics, the slow ones at TT
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set model_name ${design_name}_$corner
write_timing_model -library_name $model_name -cell_name $design_name $views_dir/$model_name.lib
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
