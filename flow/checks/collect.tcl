# ============================================================================
# collect.tcl
# Clock, macro and cell data for the checks
# ============================================================================

source flow/corners.tcl
set stage $::env(CHECK_STAGE)
set data_dir $::env(CHECK_DIR)
file mkdir $data_dir

load_design $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $data_dir/$stage.spef
    read_spef -corner slow $data_dir/$stage.spef
    read_spef -corner fast $data_dir/$stage.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

proc pin_kind {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} { return macro }
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[get_property $cell is_clock_gate]} { return gate }
    return flop
}

set out [open $data_dir/clock_pins.tsv w]
puts $out "pin\tclock\tkind\tscene\tearly\tlate"
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set kind [pin_kind $pin]
        foreach scene {slow fast} {
            lassign [clock_arrival $pin $scene] early late
            if {$early eq ""} { set early - ; set late - }
            puts $out "[get_full_name $pin]\t$clock_name\t$kind\t$scene\t$early\t$late"
        }
    }
}
close $out

# ----------------------------------------------------------------------------
# Macros: clock pin, launching and capturing flops, slack
# ----------------------------------------------------------------------------

proc worst_slack {scene delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return - }
    return [format %.1f $worst]
}

proc arrival_range {pins scene} {
    set low ""
    set high ""
    foreach pin $pins {
        lassign [clock_arrival $pin $scene] early late
        if {$early eq ""} continue
        if {$low eq "" || $early < $low} { set low $early }
        if {$high eq "" || $late > $high} { set high $late }
    }
    if {$low eq ""} { return {- -} }
    return [list $low $high]
}

set out [open $data_dir/macros.tsv w]
puts $out [join {macro master scene clock_early clock_late launch_min launch_max capture_min capture_max \
    launch_count capture_count setup_in hold_in setup_out hold_out} \t]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pins {}
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend launch $pin }
    }
    set capture_cells {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
            lappend capture_cells [get_property $pin instance]
        }
    }
    set capture {}
    foreach cell [lsort -unique $capture_cells] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} { lappend capture $pin }
        }
    }
    foreach scene {slow fast} {
        lassign [arrival_range $clock_pins $scene] clock_early clock_late
        lassign [arrival_range $launch $scene] launch_min launch_max
        lassign [arrival_range $capture $scene] capture_min capture_max
        set row [list $name [[$inst getMaster] getName] $scene $clock_early $clock_late \
            $launch_min $launch_max $capture_min $capture_max [llength $launch] [llength $capture] \
            [worst_slack $scene max -to $inputs] [worst_slack $scene min -to $inputs] \
            [worst_slack $scene max -from $clock_pins] [worst_slack $scene min -from $clock_pins]]
        puts $out [join $row \t]
    }
}
close $out

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set out [open $data_dir/cells.tsv w]
puts $out "instance\tmaster\tarea\tphysical"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    set physical [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
    puts $out "[$inst getName]\t[$master getName]\t[format %.5f $area]\t$physical"
}
close $out

# ICG test enables come from scan_en. The spare clock gates are tied and
# checked with the other spares.
set out [open $data_dir/clock_gates.tsv w]
puts $out "instance\tmaster\tse_source"
foreach inst [$block getInsts] {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_clock_gate]} continue
    if {[string match spare_* [$inst getName]]} continue
    set sources [lmap pin [get_fanin -to [get_pins [$inst getName]/SE] -startpoints_only] { get_full_name $pin }]
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[join $sources ,]"
}
close $out

# ----------------------------------------------------------------------------
# Hold buffers and the paths that they repair
# ----------------------------------------------------------------------------

# Timing repair names its hold buffers hold<N>, at the top of the hierarchy
proc pin_role {pin} {
    if {[get_property $pin is_port]} { return [list port [get_full_name $pin]] }
    set cell [get_property $pin instance]
    set port [get_name [get_property $pin liberty_port]]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} { return [list macro $port] }
    if {[get_property [get_property $cell liberty_cell] is_clock_gate]} { return [list gate $port] }
    return [list flop $port]
}

set hold_pattern {^hold[0-9]+$}
set hold_names {}
foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} { lappend hold_names [$inst getName] }
}

# Each buffer with the worst hold path through it at each corner: its slack,
# the buffer's own delay on it, both ends, and every hold buffer on it with
# its delay there
set out [open $data_dir/hold_buffers.tsv w]
puts $out [join {instance master scene slack delay start start_kind start_port end end_kind end_port \
    path_buffers} \t]
foreach name $hold_names {
    set master [[[$block findInst $name] getMaster] getName]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach scene {slow fast} {
        set path [lindex [find_timing_paths -through $output -path_delay min -scenes $scene \
                              -group_path_count 1] 0]
        if {$path eq ""} {
            puts $out [join [list $name $master $scene - - - - - - - - -] \t]
            continue
        }
        set arrivals {}
        foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        set on_path {}
        set own_delay -
        dict for {pin_name arrival} $arrivals {
            if {![regexp {^(hold[0-9]+)/Y$} $pin_name -> buffer]} continue
            set delay [expr {$arrival - [dict get $arrivals $buffer/A]}]
            lappend on_path "$buffer:[format %.3f $delay]"
            if {$buffer eq $name} { set own_delay [format %.3f $delay] }
        }
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $out [join [list $name $master $scene [format %.3f [get_property $path slack]] $own_delay \
            [get_full_name $start] {*}[pin_role $start] [get_full_name $end] {*}[pin_role $end] \
            [join $on_path ,]] \t]
    }
}
close $out

set out [open $data_dir/slack.tsv w]
puts $out "scene\tcheck\tworst\ttotal\tfailing"
foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
        lassign [scene_slack $scene $delay] worst total count
        puts $out "$scene\t$check\t[format %.3f $worst]\t[format %.3f $total]\t$count"
    }
}
close $out

# ----------------------------------------------------------------------------
# Hold slack of the ends near zero at FF
# ----------------------------------------------------------------------------

# Compared end by end with the sign-off timing by hold_gap.py. An end that
# is missing here has more than 50 ps of hold slack in the flow.
set out [open $data_dir/hold_ends.tsv w]
puts $out "scene\tend\tslack"
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 50 -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    puts $out "fast\t$end\t[format %.3f [get_property $path slack]]"
}
close $out

# ----------------------------------------------------------------------------
# Spare cells and flip-flops
# ----------------------------------------------------------------------------

set spare_prefix spare_
set out [open $data_dir/flops.tsv w]
puts $out "instance\tmaster\tx\ty"
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]] \t]
}
close $out

# Every signal pin of every spare cell, with what its net connects
set out [open $data_dir/spare_pins.tsv w]
puts $out [join {instance master x y pin direction net driver driver_master loads spare_loads ports} \t]
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        set net [$iterm getNet]
        set fields [list - - - 0 0 0]
        if {$net ne "NULL"} {
            set driver -
            set driver_master -
            set loads 0
            set spare_loads 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[$other getInst] getName]
                    set driver_master [[[$other getInst] getMaster] getName]
                } elseif {[$other isInputSignal]} {
                    incr loads
                    if {[string match ${spare_prefix}* [[$other getInst] getName]]} { incr spare_loads }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set driver port:[$bterm getName] }
            }
            set fields [list [$net getName] $driver $driver_master $loads $spare_loads \
                [llength [$net getBTerms]]]
        }
        puts $out [join [concat [list [$inst getName] [[$inst getMaster] getName] $x $y [$mterm getName] \
            $direction] $fields] \t]
    }
}
close $out

# Written last, it tells that the collection is whole
set out [open $data_dir/source.tsv w]
puts $out "stage\t$stage"
puts $out "database\t$build_dir/$stage.odb"
puts $out "constraints\t$sdc_file"
puts $out "parasitics\t$parasitics"
puts $out "corners\tslow SS, fast FF"
close $out
puts "collected $stage ($parasitics) into $data_dir"
