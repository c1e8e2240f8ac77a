# ============================================================================
# views_resolve.tcl
# Hand-off constraints of one mode and corner, values resolved
# ============================================================================

source flow/config.tcl

set corner     $::env(VIEWS_CORNER)
set source_sdc $::env(RESOLVE_SDC)
set output_sdc $::env(RESOLVE_OUTPUT)
set spef_file  $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Libraries of the one corner, netlist and parasitics
# ----------------------------------------------------------------------------

set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
    error "views_resolve: unknown corner $corner, not one of [dict keys $corner_tags]"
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
read_verilog $::env(VIEWS_NETLIST)
link_design $design_name
read_spef $spef_file

# ----------------------------------------------------------------------------
# Commands recorded while the constraints are read
# ----------------------------------------------------------------------------

# Each constraint command is wrapped, and a call from a line of the source
# file is recorded with that line and its arguments as evaluated. Calls from
# the sign-off helper's procedures come from another file and are not.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
    set_case_analysis set_logic_zero set_logic_one set_logic_dc
    set_driving_cell set_drive set_input_transition set_load set_fanout_load
    set_port_fanout_number set_timing_derate set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path group_path
    set_disable_timing set_data_check set_clock_gating_check set_max_time_borrow
    set_min_pulse_width set_max_transition set_max_capacitance set_max_fanout
    set_ideal_network set_ideal_latency set_ideal_transition set_sense
    set_operating_conditions set_wire_load_model set_wire_load_mode set_units
    set_max_area set_resistance
}
set source_path [file normalize $source_sdc]
set recorded {}

foreach command $sdc_commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::resolve_original_$command
    proc ::$command {args} [format {
        set frame [info frame -1]
        if {[dict get $frame type] eq "source"
            && [file normalize [dict get $frame file]] eq $::source_path} {
            lappend ::recorded [list [dict get $frame line] %1$s $args]
        }
        uplevel 1 [linsert $args 0 ::resolve_original_%1$s]
    } $command]
}

set ::clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]
if {![llength $recorded]} {
    error "views_resolve: no constraint command was read from $source_sdc"
}

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------

proc handle_type {item} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} { return $type }
    return ""
}

proc same_set {objects reference} {
    expr {[lsort [lmap item $objects { get_full_name $item }]] eq
          [lsort [lmap item $reference { get_full_name $item }]]}
}

# Whole buses are written with a wildcard, in their first member's place
proc port_names {ports} {
    set members {}
    foreach port [get_ports *] {
        if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} { dict incr members $base }
    }
    set given [lsort -unique [lmap port $ports { get_full_name $port }]]
    set counts {}
    foreach name $given {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} { dict incr counts $base }
    }
    set names {}
    set done {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![regexp {^(.*)\[\d+\]$} $name -> base]} {
            lappend names $name
        } elseif {[dict get $counts $base] == [dict get $members $base]} {
            if {![dict exists $done $base]} { lappend names "$base\[*\]" }
            dict set done $base 1
        } else {
            lappend names $name
        }
    }
    return $names
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc object_text {objects} {
    set type [handle_type [lindex $objects 0]]
    switch $type {
        Port {
            if {[same_set $objects [all_inputs]]} { return {[all_inputs]} }
            if {[same_set $objects [all_outputs]]} { return {[all_outputs]} }
            return "\[get_ports {[join [port_names $objects]]}\]"
        }
        Clock {
            if {[same_set $objects [all_clocks]]} { return {[all_clocks]} }
            return "\[get_clocks {[join [lmap item $objects { get_name $item }]]}\]"
        }
        LibertyCell {
            return "\[get_lib_cells {[join [lmap item $objects { string cat */ [get_name $item] }]]}\]"
        }
        Instance {
            return "\[get_cells {[join [lmap item $objects { escaped [get_full_name $item] }]]}\]"
        }
        Pin {
            return "\[get_pins {[join [lmap item $objects { escaped [get_full_name $item] }]]}\]"
        }
        Net {
            return "\[get_nets {[join [lmap item $objects { escaped [get_full_name $item] }]]}\]"
        }
    }
    error "views_resolve: cannot write objects of type '$type'"
}

proc is_objects {value} {
    if {[catch {llength $value} count] || !$count} { return 0 }
    foreach item $value {
        if {[handle_type $item] eq ""} { return 0 }
    }
    return 1
}

proc argument_text {value} {
    if {[is_objects $value]} { return [object_text $value] }
    if {[string is double -strict $value] || [regexp {^[-\w.:/*]+$} $value]} { return $value }
    return "{$value}"
}

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a register clock pin
proc reference_arrival {pin clock} {
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$clocks ne [list $clock]} {
        error "views_resolve: [get_full_name $pin] is reached by clocks {$clocks}, not by $clock alone"
    }
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set references {}

# A port delay with a reference pin becomes one against the clock alone. The
# timer takes the late reference arrival for -max and the early one for
# -min, which an input delay adds and an output delay subtracts.
proc resolved_delay {command arguments} {
    set clock ""
    set pin ""
    set kept {}
    set positional {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock {
                set clock [lindex $arguments [incr index]]
                lappend kept -clock [argument_text $clock]
            }
            -reference_pin { set pin [lindex $arguments [incr index]] }
            -max - -min { lappend sides $word }
            -clock_fall {
                error "views_resolve: $command with -clock_fall is not resolved"
            }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    lappend kept $word
                } else {
                    lappend positional $word
                }
            }
        }
    }
    lassign $positional delay objects
    if {$pin eq ""} {
        return [list [concat $command $kept $sides $delay [object_text $objects]]]
    }
    if {![is_objects $pin] || [llength $pin] != 1} {
        error "views_resolve: $command has a reference pin that is not one pin"
    }
    set clock_name [get_name [lindex [get_clocks $clock] 0]]
    lassign [reference_arrival $pin $clock_name] early late
    dict set ::references $clock_name [list [get_full_name $pin] $early $late]
    if {![llength $sides]} { set sides {-max -min} }
    set lines {}
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        if {$command eq "set_output_delay"} {
            set arrival [expr {-$arrival}]
        }
        lappend lines [concat $command $kept $side [format %.3f [expr {$delay + $arrival}]] \
            [object_text $objects]]
    }
    return $lines
}

# ----------------------------------------------------------------------------
# Comments of the source
# ----------------------------------------------------------------------------

set file [open $source_sdc r]
set source_lines [split [read $file] \n]
close $file
set command_lines [lmap entry $recorded { lindex $entry 0 }]

# Section titles between rules of dashes, by line
set titles {}
for {set index 2} {$index < [llength $source_lines]} {incr index} {
    if {[regexp {^# -{20,}$} [lindex $source_lines [expr {$index - 2}]]]
        && [regexp {^# -{20,}$} [lindex $source_lines $index]]} {
        dict set titles [expr {$index + 1}] [lindex $source_lines [expr {$index - 1}]]
    }
}

# The comment above a command, or above the lines that set its variables
proc comment_above {line} {
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $::source_lines $index]]
        if {$text eq "" || [expr {$index + 1}] in $::command_lines} { return {} }
        if {[string match #* $text]} break
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string match #* [string trim [lindex $::source_lines $index]]]} {
        incr index -1
    }
    set block [lmap text [lrange $::source_lines [expr {$index + 1}] $last] { string trim $text }]
    set rule [lsearch -all -regexp $block {^# -{20,}$}]
    if {[llength $rule]} {
        set index [expr {$index + [lindex $rule end] + 1}]
        set block [lrange $block [lindex $rule end]+1 end]
    }
    if {![llength $block]} { return {} }
    return [list [expr {$index + 2}] $block]
}

# ----------------------------------------------------------------------------
# Resolved file
# ----------------------------------------------------------------------------

set body {}
set shown {}
set title ""
set last_clock [lindex [lsearch -all -exact -index 1 $recorded create_clock] end]
set position 0
foreach entry $recorded {
    lassign $entry line command arguments
    set section ""
    dict for {title_line text} $titles {
        if {$title_line < $line} { set section $text }
    }
    if {$section ne $title} {
        set title $section
        lappend body "" "# [string repeat - 76]" $title "# [string repeat - 76]" ""
    }
    lassign [comment_above $line] comment_line comment
    if {$comment_line ne "" && ![dict exists $shown $comment_line]} {
        dict set shown $comment_line 1
        if {[lindex $body end] ne ""} { lappend body "" }
        lappend body {*}$comment
    }
    if {$command in {set_input_delay set_output_delay}} {
        lappend body {*}[resolved_delay $command $arguments]
    } else {
        lappend body [join [concat $command [lmap value $arguments { argument_text $value }]]]
    }
    if {$position == $last_clock} {
        lappend body "" "# The clock trees are built, and the port delays count from their arrival" \
            {set_propagated_clock [all_clocks]} ""
    }
    incr position
}

set mode_names {func Functional shift "Scan shift"}
set mode $::env(RESOLVE_MODE)
set mode_name [expr {[dict exists $mode_names $mode] ? [dict get $mode_names $mode] : $mode}]
set header [list \
    "# [string repeat = 76]" "# [file tail $output_sdc]" \
    "# $mode_name mode constraints at [string toupper $corner], values resolved" \
    "# [string repeat = 76]" "" \
    "# Written by flow/views_resolve.tcl from $source_sdc, with the netlist" \
    "# [file tail $::env(VIEWS_NETLIST)] and [file tail $spef_file]. Times in ps, loads in fF." \
    "" "# [string repeat - 76]" "# Reference arrival" "# [string repeat - 76]" "" \
    "# The port delays count from the clock arrival at the flip-flop nearest the" \
    "# mean arrival of its clock, at this corner, with the driver, loads and" \
    "# derates below. Each delay is its budget plus the late arrival for -max" \
    "# and the early one for -min, subtracted for an output." "#"]
lappend header [format "#   %-10s %9s %9s %9s   %s" clock "mean" early late flip-flop]
dict for {clock reference} $references {
    lassign $reference pin early late
    lappend header [format "#   %-10s %9.3f %9.3f %9.3f   %s" $clock [mean_clock_arrival $clock] \
        $early $late $pin]
}

set file [open $output_sdc.part w]
puts $file [join [concat $header $body] \n]
close $file
file rename -force $output_sdc.part $output_sdc
puts "views_resolve: $output_sdc, [llength $recorded] commands, references\
      [join [dict keys $references] {, }]"
