# ============================================================================
# dataflow.tcl
# Unit places and data-flow nets of a layout
# ============================================================================

source flow/corners.tcl

# DATAFLOW_STAGE is place (estimates from placement, ideal clocks) or grt
# (global routes, clock trees)
set stage $::env(DATAFLOW_STAGE)
if {$stage eq "place"} {
    load_design $build_dir/3_place.odb
    estimate_parasitics -placement
} elseif {$stage eq "grt"} {
    load_design $build_dir/5_1_grt.odb
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    utl::error FLW 40 "DATAFLOW_STAGE is place or grt, not $stage"
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Cells by the first component of their path. Synthesis names the top
# module's own cells, and the cells added by repair and the clock trees
# carry no unit and are counted apart.
proc unit_of {name} {
    if {[regexp {^(u_[^./]+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^_[0-9]+_$} $name] || [string match {*$*} $name]} {
        return top
    }
    return added
}

set band_file [open $build_dir/bands.txt r]
set band_span {}
while {[gets $band_file line] >= 0} {
    if {![string match "#*" $line]} {
        lassign $line band left right
        dict set band_span $band [list [expr {$left * $dbu}] [expr {$right * $dbu}]]
    }
}
close $band_file
set unit_band {}
foreach {band kind units roles} $bands {
    foreach unit $units {
        dict set unit_band $unit $band
    }
}

set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict lappend unit_cells [unit_of [$inst getName]] [list $x $y $area]
}

# A share of a sorted list, by rank
proc quantile {values share} {
    set index [expr {int(round($share * ([llength $values] - 1)))}]
    return [lindex $values $index]
}

set unit_lines {}
foreach unit [lsort [dict keys $unit_cells]] {
    set cells [dict get $unit_cells $unit]
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    set in_band 0.0
    set span {}
    if {[dict exists $unit_band $unit]} {
        set span [dict get $band_span [dict get $unit_band $unit]]
    }
    foreach cell $cells {
        lassign $cell x y area
        set total [expr {$total + $area}]
        set sum_x [expr {$sum_x + $x * $area}]
        set sum_y [expr {$sum_y + $y * $area}]
        if {[llength $span] && $x >= [lindex $span 0] && $x < [lindex $span 1]} {
            set in_band [expr {$in_band + $area}]
        }
    }
    set xs [lsort -real [lmap cell $cells { lindex $cell 0 }]]
    set ys [lsort -real [lmap cell $cells { lindex $cell 1 }]]
    set band_text -
    if {[llength $span]} {
        set band_text [format "%s %3.0f%%" [dict get $unit_band $unit] [expr {100.0 * $in_band / $total}]]
    }
    lappend unit_lines [format "%-18s %6d %8.1f %7.1f %7.1f   %5.1f-%-5.1f %5.1f-%-5.1f  %s" \
        $unit [llength $cells] $total \
        [um [expr {$sum_x / $total - $core_x}]] [um [expr {$sum_y / $total - $core_y}]] \
        [um [expr {[quantile $xs 0.1] - $core_x}]] [um [expr {[quantile $xs 0.9] - $core_x}]] \
        [um [expr {[quantile $ys 0.1] - $core_y}]] [um [expr {[quantile $ys 0.9] - $core_y}]] \
        $band_text]
}

# ----------------------------------------------------------------------------
# Net tracing through buffers
# ----------------------------------------------------------------------------

set buffer_masters {}
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set name [$master getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [lindex [get_lib_cells */$name] 0]
        set found [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
        dict set ::buffer_masters $name $found
    }
    return [dict get $::buffer_masters $name]
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc position {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] ok x y
    return [list $x $y]
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# A group is a dict of its nets and its {source sink} pairs
proc add_pair {group_var net_list source sink} {
    upvar $group_var group
    foreach net $net_list {
        dict set group nets $net 1
    }
    dict lappend group pairs [list $source $sink]
}

# Forward from sources to the first cells past any buffers. A sink filter
# keeps only loads whose instance path matches.
proc trace_forward {sources {sink_pattern *}} {
    set group [dict create nets {} pairs {}]
    foreach source $sources {
        set queue [list [list [$source getNet] {}]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net path
            if {$net eq "NULL" || [llength $path] > 32} {
                continue
            }
            lappend path [$net getName]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || $iterm eq $source} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    set output [signal_output $inst]
                    if {$output ne "NULL"} {
                        lappend queue [list [$output getNet] $path]
                    }
                } elseif {[string match $sink_pattern [$inst getName]]} {
                    add_pair group $path $source $iterm
                }
            }
        }
    }
    return $group
}

# Backward from sinks to their driver past any buffers
proc trace_backward {sinks} {
    set group [dict create nets {} pairs {}]
    foreach sink $sinks {
        set net [$sink getNet]
        set path {}
        set source NULL
        while {$net ne "NULL" && [llength $path] <= 32} {
            lappend path [$net getName]
            set driver NULL
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driver $bterm
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
                set source $driver
                break
            }
            set input [signal_input [$driver getInst]]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {$source ne "NULL"} {
            add_pair group $path $source $sink
        }
    }
    return $group
}

# ----------------------------------------------------------------------------
# Data-flow groups
# ----------------------------------------------------------------------------

# Pins of the macros of one kind, found by their wrapper paths, so that both
# levels' stacks give the same groups
proc macro_pins {path patterns} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $path [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            foreach mterm_pattern $patterns {
                if {[string match $mterm_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend pins $iterm
                }
            }
        }
    }
    if {[llength $pins] == 0} {
        utl::error FLW 46 "no macro pin matches $path $patterns"
    }
    return $pins
}

# Outputs of the cells whose path matches, such as a unit or a register
proc cell_outputs {pattern} {
    set outputs {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs $iterm
                }
            }
        }
    }
    if {[llength $outputs] == 0} {
        utl::error FLW 45 "no cell matches $pattern"
    }
    return $outputs
}

set groups {}

dict set groups "L0 read, banks to register" [trace_forward [macro_pins *g_l0_bank*u_macro {rd_out*}]]
dict set groups "L0 read, register to u_interp_l0" \
    [trace_forward [cell_outputs {u_window_store.l0_rd_data*}] u_interp_l0.*]

dict set groups "P0 write, to banks" [trace_backward [macro_pins *u_pred_store*u_macro {wdata_in* waddr_in* wen_in}]]
dict set groups "P0 read, address to banks" [trace_backward [macro_pins *u_pred_store*u_macro {raddr_in* ren_in}]]
dict set groups "P0 read, banks to bank select" [trace_forward [macro_pins *u_pred_store*u_macro {rdata_out*}]]
dict set groups "P0 read, register to u_averager" \
    [trace_forward [cell_outputs {u_pred_store.rd_data*}] u_averager.*]

set return_ports [lmap name [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![string match fetch_ret_data* $name]} continue
    $block findBTerm $name
}]
dict set groups "Return, port to u_fetch_ctrl" [trace_forward $return_ports]
dict set groups "Return, u_fetch_ctrl to u_window_store" \
    [trace_forward [cell_outputs u_fetch_ctrl.*] u_window_store.*]
dict set groups "Return, write data to L0 banks" [trace_backward [macro_pins *g_l0_bank*u_macro {wd_in*}]]
dict set groups "Return, write data to even L1 banks" [trace_backward [macro_pins *u_even_bank*u_macro {wd_in*}]]
dict set groups "Return, write data to odd L1 banks" [trace_backward [macro_pins *u_odd_bank*u_macro {wd_in*}]]

dict set groups "L1 read, even banks to register" [trace_forward [macro_pins *u_even_bank*u_macro {rd_out*}]]
dict set groups "L1 read, odd banks to register" [trace_forward [macro_pins *u_odd_bank*u_macro {rd_out*}]]

# ----------------------------------------------------------------------------
# Wire length, distance and slack by group
# ----------------------------------------------------------------------------

# Placement gives half-perimeter wire length, global routing its routes
proc net_lengths {net_names} {
    set lengths {}
    if {$::stage eq "grt"} {
        set file_name [file join $::build_dir reports dataflow_nets.tmp]
        report_wire_length -net $net_names -global_route -file $file_name
        set file [open $file_name r]
        while {[gets $file line] >= 0} {
            if {[regexp {^grt: (\S+) ([0-9.]+) [0-9]+$} $line -> name length]} {
                dict set lengths $name $length
            } elseif {![string match "tool net*" $line]} {
                utl::error FLW 41 "unparsed wire length line: $line"
            }
        }
        close $file
        file delete $file_name
    } else {
        foreach name $net_names {
            set net [$::block findNet $name]
            set xs {}
            set ys {}
            foreach term [concat [$net getITerms] [$net getBTerms]] {
                lassign [position $term] x y
                lappend xs $x
                lappend ys $y
            }
            set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            dict set lengths $name [um [expr {$width + $height}]]
        }
    }
    foreach name $net_names {
        if {![dict exists $lengths $name]} {
            utl::error FLW 42 "no wire length for net $name"
        }
    }
    return $lengths
}

proc pin_slack {term} {
    if {[string match *dbBTerm* $term]} {
        return [get_property [get_ports [$term getName]] slack_max]
    }
    return [get_property [get_pins [term_name $term]] slack_max]
}

set group_lines {}
dict for {name group} $groups {
    set pairs [dict get $group pairs]
    set net_names [dict keys [dict get $group nets]]
    if {[llength $pairs] == 0} {
        utl::error FLW 43 "data-flow group '$name' finds no connection"
    }
    set wire 0.0
    dict for {net length} [net_lengths $net_names] {
        set wire [expr {$wire + $length}]
    }
    set distance 0.0
    set longest 0.0
    set worst ""
    set worst_sink ""
    foreach pair $pairs {
        lassign $pair source sink
        lassign [position $source] x0 y0
        lassign [position $sink] x1 y1
        set reach [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set distance [expr {$distance + $reach}]
        set longest [expr {max($longest, $reach)}]
        set slack [pin_slack $sink]
        if {$slack eq ""} {
            utl::error FLW 44 "no slack at [term_name $sink] in group '$name'"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_sink [term_name $sink]
        }
    }
    lappend group_lines [format "%-40s %6d %6d %10.1f %7.1f %7.1f %8.1f  %s" $name [llength $pairs] \
        [llength $net_names] $wire [expr {$distance / [llength $pairs]}] $longest $worst $worst_sink]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report_file $build_dir/reports/dataflow_$stage.txt
set out [open $report_file w]
puts $out "Data flow of $design_name at $stage"
puts $out "Positions in um from the core's south-west corner. Spans hold the middle 80% of a unit's cells."
puts $out ""
puts $out [format "%-18s %6s %8s %7s %7s   %-11s %-11s  %s" unit cells "um2" "x" "y" "x span" "y span" "in its band"]
foreach line $unit_lines {
    puts $out $line
}
puts $out ""
if {$stage eq "grt"} {
    puts $out "Wire is global-route length, slack is setup slack behind the clock trees (ps)."
} else {
    puts $out "Wire is half-perimeter length, slack is setup slack with ideal clocks (ps)."
}
puts $out [format "%-40s %6s %6s %10s %7s %7s %8s  %s" group pairs nets "wire um" "mean um" "max um" slack "worst end"]
foreach line $group_lines {
    puts $out $line
}
puts $out "The even and odd L1 banks share their write nets, so those two lines count the same wire."

# Global-route length of all signal nets, by layer and in total
if {$stage eq "grt"} {
    set layer_text [captured report_wire_length -summary -global_route]
    set total 0.0
    foreach line [split $layer_text \n] {
        if {[regexp {^M[0-9]+\s+([0-9.]+)um\s+[0-9]+%$} $line -> length]} {
            set total [expr {$total + $length}]
        }
    }
    if {$total == 0.0} {
        utl::error FLW 46 "no wire length by layer in:\n$layer_text"
    }
    puts $out ""
    puts $out [string trimright $layer_text]
    puts $out [format "%-8s %.2fum" total $total]
}
close $out
puts "wrote $report_file"
