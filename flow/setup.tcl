# ============================================================================
# setup.tcl
# Platform views, design and constraints for a stage
# ============================================================================

# The stage has read flow/config.tcl and set stage_input

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

foreach lib [concat $std_libs $macro_libs] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A stage starts from the netlist or from the database of the stage before
if {[file extension $stage_input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $std_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $design_name
} else {
    read_db $stage_input
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that matches nothing is only a warning to the timer, which
# would leave its paths unconstrained. Such warnings stop the flow here.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
if {[llength $unmatched] > 0} {
    utl::error FLW 1 "constraints name [llength $unmatched] objects that do not exist:\n[join $unmatched \n]"
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
