# ============================================================================
# port_slacks.tcl
# Worst setup and hold slack of every port
# ============================================================================

source flow/config.tcl

set corner_tags {ss _SS_ tt _TT_ ff _FF_}
set corner $::env(PORTS_CORNER)
if {![dict exists $corner_tags $corner]} {
    error "port_slacks: unknown corner $corner, not one of [dict keys $corner_tags]"
}
foreach lib $std_libs {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
foreach lib $macro_libs {
    read_liberty $lib
}
# OpenROAD links the netlist against the cells' LEF, which sta does not need
if {[llength [info commands ::ord::get_db]]} {
    foreach lef [concat [list $tech_lef] $std_lefs $macro_lefs] {
        read_lef $lef
    }
}
read_verilog $::env(PORTS_NETLIST)
link_design $design_name
read_spef $::env(PORTS_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's own constraints take their reference pins from the built
# trees. A hand-off file must stand alone, so any warning while it is read
# fails the run.
if {$::env(PORTS_PROJECT)} {
    set ::clock_tree_built 1
    read_sdc $::env(PORTS_SDC)
    set_propagated_clock [all_clocks]
} else {
    with_output_to_variable messages { read_sdc $::env(PORTS_SDC) }
    set complaints [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
    if {[llength $complaints]} {
        error "port_slacks: $::env(PORTS_SDC) is not read cleanly: [join $complaints { / }]"
    }
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

set out [open $::env(PORTS_OUTPUT).part w]
puts $out [join {port direction setup hold} \t]
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
                  [concat [all_inputs] [all_outputs]]] {
    puts $out [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
puts $out [join [list (design) - [worst_slack -max] [worst_slack -min]] \t]
close $out
file rename -force $::env(PORTS_OUTPUT).part $::env(PORTS_OUTPUT)
puts "port_slacks: $::env(PORTS_OUTPUT)"
