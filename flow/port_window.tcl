# ============================================================================
# port_window.tcl
# The rv_ready path of a sign-off run: setup at SS and hold at FF
# ============================================================================
#
# Loads the layout, parasitics and constraints of one corner of a sign-off
# run, as its own timing script does, and reports the path from rv_ready to
# the rv_valid capture register with the clock paths expanded.
#
#   SIGNOFF_RUN=build/signoff/lovech_bpu_deep CORNER=SS \
#       openroad -no_init -no_splash -exit flow/port_window.tcl

set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set script $run/timing/func/$corner/sta.tcl
if {![file exists $script]} { error "port_window: no timing script $script" }

# The sign-off script's settings, up to its checks
set handle [open $script]
set text [read $handle]
close $handle
set end [string first "if \{\[catch" $text]
if {$end < 0} { error "port_window: $script has no settings block" }
namespace eval ::so {}
eval [string range $text 0 [expr {$end - 1}]]

suppress_message STA 1212
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
foreach {name value} $::so::vars { set ::env($name) $value }
source $::so::helper
set ::clock_tree_built 1
cd $::so::root
foreach sdc $::so::sdc { read_sdc $sdc }
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "FF" ? "min" : "max"}]
puts "PORT_WINDOW corner $corner delay $delay"
report_checks -from [get_ports rv_ready] -to [get_pins u_rv_port.rv_valid*/D] -path_delay $delay \
    -format full_clock_expanded -fields {input_pin} -digits 2
puts "PORT_WINDOW end"
