# ============================================================================
# model_arcs.tcl
# Port arcs, flat or through the timing model
# ============================================================================

source flow/config.tcl

set corner $::env(ARC_CORNER)
set kind   $::env(ARC_KIND)
set clock  $::env(ARC_CLOCK)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The flat run times the netlist and its parasitics. The model run times a
# wrapper around the one cell of the block's Liberty model.
set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
    error "model_arcs: unknown corner $corner, not one of [dict keys $corner_tags]"
}
if {$kind eq "flat"} {
    foreach lib $std_libs {
        read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_verilog $::env(ARC_NETLIST)
    link_design $design_name
    read_spef $::env(ARC_SPEF)
} elseif {$kind eq "model"} {
    read_liberty $::env(ARC_LIB)
    read_verilog $::env(ARC_NETLIST)
    link_design $::env(ARC_TOP)
} else {
    error "model_arcs: unknown kind $kind, not flat or model"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The hand-off constraints of the corner, without the input drivers, as the
# model was written. The model run has no SRAM cells, so it leaves out their
# own derates, and derates the model's arcs as the top would, unless told
# to take none.
set file [open $::env(ARC_SDC) r]
set kept {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {$kind eq "model" && [regexp {\mget_lib_cells\M} $line]} continue
    if {$kind eq "model" && !$::env(ARC_DERATE) && [regexp {^\s*set_timing_derate\M} $line]} continue
    lappend kept $line
}
close $file
set arc_sdc $::env(ARC_OUTPUT).sdc
set file [open $arc_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $arc_sdc

# Each measured port is timed from the clock edge at the clock pin, with no
# uncertainty, so that its slack gives the arc itself
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set inputs [get_ports $::env(ARC_INPUTS)]
set outputs [get_ports $::env(ARC_OUTPUTS)]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set period [get_property [get_clocks $clock] period]

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# Inputs give setup and hold, outputs the latest and earliest clock to output
proc number {value port} {
    if {![string is double -strict $value]} {
        error "model_arcs: [get_full_name $port] has no timed path ($value)"
    }
    return $value
}

set out [open $::env(ARC_OUTPUT).part w]
puts $out [join {port direction max min} \t]
foreach port $inputs {
    set setup [expr {$period - [number [get_property $port slack_max] $port]}]
    set hold [expr {-[number [get_property $port slack_min] $port]}]
    puts $out [join [list [get_full_name $port] input [format %.3f $setup] [format %.3f $hold]] \t]
}
foreach port $outputs {
    set latest [expr {$period - [number [get_property $port slack_max] $port]}]
    set earliest [number [get_property $port slack_min] $port]
    puts $out [join [list [get_full_name $port] output [format %.3f $latest] [format %.3f $earliest]] \t]
}
close $out
file rename -force $::env(ARC_OUTPUT).part $::env(ARC_OUTPUT)
puts "model_arcs: $::env(ARC_OUTPUT), [llength $inputs] inputs and [llength $outputs] outputs"
