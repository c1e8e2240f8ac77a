# ============================================================================
# eco2_timing.tcl
# Timing of the fix's changed nets in one mode
# ============================================================================

source flow/corners.tcl
set out_dir $::env(ECO2_OUT)
set mode $::env(ECO2_MODE)
read_db $out_dir/final.odb
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer $::clock_wire_layer
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef

# Every path through a changed net, setup at SS and hold at FF, and every
# path into or out of the leaves that gained a clock pin
set nets {}
set leaves {}
set file [open $out_dir/eco2_nets.txt r]
foreach line [split [read $file] \n] {
    set name [lindex [split $line \t] 0]
    if {$name eq "" || [string match "#*" $name] || [string match spare_g* $name]} continue
    if {[string match clknet* $name]} {
        lappend leaves $name
    } else {
        lappend nets $name
    }
}
close $file

set worst_setup ""
set worst_hold ""
proc worst {paths} {
    if {![llength $paths]} {
        return none
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach name $nets {
    set setup [worst [find_timing_paths -through [get_nets $name] -path_delay max -scenes slow]]
    set hold  [worst [find_timing_paths -through [get_nets $name] -path_delay min -scenes fast]]
    puts [format "ECO2 timing %-5s %-44s setup SS %8s  hold FF %8s" $mode $name $setup $hold]
    foreach {slack variable} [list $setup worst_setup $hold worst_hold] {
        if {$slack ne "none" && ([set $variable] eq "" || $slack < [set $variable])} {
            set $variable $slack
        }
    }
}

foreach name $leaves {
    set sinks [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set registers  [get_cells -of_objects $sinks]
    set setup_to   [worst [find_timing_paths -to $registers -path_delay max -scenes slow]]
    set hold_to    [worst [find_timing_paths -to $registers -path_delay min -scenes fast]]
    set setup_from [worst [find_timing_paths -from $registers -path_delay max -scenes slow]]
    set hold_from  [worst [find_timing_paths -from $registers -path_delay min -scenes fast]]
    puts [format "ECO2 timing %-5s %-44s into: setup SS %8s  hold FF %8s  out of: setup SS %8s  hold FF %8s" \
              $mode $name $setup_to $hold_to $setup_from $hold_from]
    foreach {slack variable} [list $setup_to worst_setup $setup_from worst_setup $hold_to worst_hold $hold_from worst_hold] {
        if {$slack ne "none" && ([set $variable] eq "" || $slack < [set $variable])} {
            set $variable $slack
        }
    }
}

puts "ECO2 timing $mode worst: setup SS $worst_setup ps, hold FF $worst_hold ps"
if {$worst_setup eq "" || $worst_hold eq ""} {
    error "ECO2: no path through the changed nets was timed in $mode mode"
}
if {$worst_setup < 0 || $worst_hold < 0} {
    error "ECO2: the changed nets miss timing in $mode mode"
}
