# ============================================================================
# cts.tcl
# Clock trees with early macro clocks, and scan chains in tree order
# ============================================================================

source flow/corners.tcl
load_design $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder balances the SRAMs with the flops or gives them a macro
# tree of their own. Their clock pins are taken off before the tree is built
# and hung on it afterwards, ahead of the flops that launch into them.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        if {![get_property [get_pins [$inst getName]/$pin_name] is_clock]} continue
        dict lappend macro_clocks [$inst getName] [list $pin_name [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree on [dict size $macro_clocks] macros"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# LVT buffers keep the insertion delay short. The two largest buffers let
# the upper levels drive longer wires and more branches, which takes one or
# two levels out of every path. Clusters of up to 48 sinks and buffers up
# to 120 um apart take out one more level, which brought the latest flop
# from 337 to 312 ps at SS on the tree of release 3.0.
set vt L
set start [clock seconds]
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_$vt \
    -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt BUFx24_ASAP7_75t_$vt] \
    -sink_clustering_size 48 \
    -distance_between_buffers 120 \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    {*}$::env(CTS_TOOL_ARGS)
puts "clock_tree_synthesis took [expr {[clock seconds] - $start}] s"

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Root buffer at the clock pin
# ----------------------------------------------------------------------------

# The port's driver would otherwise drive the 65 um up to the tree's root in
# the middle of the core, and give the root buffer a slow edge. The trunk
# from this buffer to the root also feeds the macro clocks.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                       [expr {[$pin_box yMax] / double($dbu) + 2.0}]]
set port_net [[$block findBTerm core_clk] getNet]
set trunk_buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_$vt -net [$port_net getName] \
    -location $pin_location -buffer_name clk_pin_buf -net_name clk_trunk]
set trunk_net [[[$block findInst [get_full_name $trunk_buffer]] findITerm Y] getNet]
puts "root buffer [get_full_name $trunk_buffer] at $pin_location drives [$trunk_net getName]"

# Trunk on the top signal layers at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
set_net_routing -layers $trunk_layers [get_nets [$trunk_net getName]]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree taps for the macro clocks
# ----------------------------------------------------------------------------

# Buffered nets below a clock net, each with its sinks and whether it is
# unfit for a tap (inverted or driven by a port)
proc tree_nets {root} {
    set block [ord::get_db_block]
    set found {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue name parity]
        if {[dict exists $found $name]} continue
        set sinks {}
        set macro_sink 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set macro_sink 1
                continue
            }
            set cell [lindex [get_lib_cells */[$master getName]] 0]
            set inverting [get_property $cell is_inverter]
            if {![get_property $cell is_buffer] && !$inverting} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [[$out getNet] getName] [expr {$parity ^ $inverting}]
                }
            }
        }
        # A port drives the root net through the input's driving cell, and the
        # trunk carries the whole tree, so a tap on either would slow every
        # flop. A tap buffer's own net is none.
        set driven [expr {[llength [[$block findNet $name] getBTerms]] == 0 && $name ne [$::trunk_net getName]}]
        dict set found $name [list [expr {$parity || !$driven || $macro_sink}] $sinks]
    }
    return $found
}

# Earliest rising clock at the flops that launch into a macro, in ps
proc earliest_launch {name clock_names} {
    set data_pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin name] ni $clock_names} {
            lappend data_pins $pin
        }
    }
    set earliest ""
    foreach start [get_fanin -to $data_pins -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        set early [lindex [clock_arrival $start fast] 0]
        if {$early ne "" && ($earliest eq "" || $early < $earliest)} { set earliest $early }
    }
    if {$earliest eq ""} { error "macro $name has no clocked flop launching into it" }
    return $earliest
}

# Each buffered net of the tree as {net estimate reach}: the late fast-corner
# arrival at its sink nearest the macro pin, the tap buffer and the wire to it
proc tap_candidates {root x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set candidates {}
    dict for {net entry} [tree_nets $root] {
        lassign $entry unfit sinks
        if {$unfit || ![llength $sinks]} continue
        set nearest ""
        foreach sink $sinks {
            lassign $sink pin sink_x sink_y
            set reach [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
            if {$nearest eq "" || $reach < [lindex $nearest 1]} { set nearest [list $pin $reach] }
        }
        lassign $nearest pin reach
        if {$reach > $::tap_stub_limit && ![string match macro_clk_root* $net]} continue
        set late [lindex [clock_arrival [get_pins $pin] fast] 1]
        if {$late eq ""} continue
        lappend candidates [list $net [expr {$late + $::tap_delay + $::tap_wire_delay * $reach}] $reach]
    }
    return $candidates
}

# Candidates in order of promise: nearest the target in time, then short
proc ranked_taps {tap count} {
    set ranked {}
    foreach candidate [dict get $tap candidates] {
        lassign $candidate net estimate reach
        set miss [expr {$estimate - [dict get $tap target]}]
        set cost [expr {($miss > 0 ? 2.0 * $miss : -$miss) + 0.1 * $reach}]
        lappend ranked [list $cost $net $reach]
    }
    return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

# Buffer place beside the macro's clock pin, just outside the macro
proc outside_point {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
                   [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
    set step [expr {3 * $dbu}]
    switch [lindex [lsort -real -stride 2 -index 0 $gaps] 1] {
        left   { set x [expr {[$box xMin] - $step}] }
        right  { set x [expr {[$box xMax] + $step}] }
        bottom { set y [expr {[$box yMin] - $step}] }
        top    { set y [expr {[$box yMax] + $step}] }
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
    set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Hang every macro on each of its best candidates in turn, measure the lead
# and keep the candidate that comes nearest the aim. A lead short of the aim
# costs hold buffers, and a long stub slows the tree that it hangs on.
proc trial_taps {count} {
    set block [ord::get_db_block]
    set trials {}
    dict for {name tap} $::taps {
        dict set trials $name [ranked_taps $tap $count]
    }
    set results {}
    for {set trial 0} {$trial < $count} {incr trial} {
        set tried 0
        dict for {name tap} $::taps {
            set candidate [lindex [dict get $trials $name] $trial]
            if {$candidate eq ""} continue
            move_tap $name [lindex $candidate 1]
            incr tried
        }
        if {!$tried} break
        estimate_parasitics -placement
        dict for {name tap} $::taps {
            set candidate [lindex [dict get $trials $name] $trial]
            if {$candidate eq ""} continue
            set lead [tap_lead $name]
            set short [expr {$::lead - $lead}]
            set cost [expr {($short > $::tap_tolerance ? 100.0 + 2.0 * $short : abs($short)) \
                            + 0.1 * [lindex $candidate 2]}]
            dict lappend results $name [list $cost [lindex $candidate 1] $lead]
        }
    }
    dict for {name tap} $::taps {
        set ranked [lsort -real -index 0 [dict get $results $name]]
        dict set ::taps $name tried [lmap result $ranked { lindex $result 1 }]
        move_tap $name [lindex $ranked 0 1]
    }
    estimate_parasitics -placement

    # The trials moved all taps at once, so each macro is measured again
    # with the others in place and tries its next candidates alone
    dict for {name tap} $::taps {
        set best [dict get $tap net]
        set best_cost [tap_cost $name]
        foreach net [lrange [dict get $tap tried] 1 end] {
            if {$best_cost < $::tap_tolerance} break
            move_tap $name $net
            estimate_parasitics -placement
            set cost [tap_cost $name]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        move_tap $name $best
        estimate_parasitics -placement
        puts [format "macro tap %s on %s, lead %.1f ps" $name $best [tap_lead $name]]
    }
}

proc move_tap {name net} {
    set block [ord::get_db_block]
    set buffer [$block findInst [dict get $::taps $name buffer]]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $net]
    $buffer setDoNotTouch $kept
    dict set ::taps $name net $net
}

proc tap_lead {name} {
    set pins [dict get $::taps $name pins]
    set arrival [lindex [clock_arrival [get_pins $name/[lindex $pins 0]] fast] 1]
    return [expr {[earliest_launch $name $pins] - $arrival}]
}

proc tap_cost {name} {
    set short [expr {$::lead - [tap_lead $name]}]
    return [expr {$short > $::tap_tolerance ? 100.0 + 2.0 * $short : abs($short)}]
}

proc report_taps {file} {
    set out [open $file w]
    puts $out [format "%-52s %-36s %9s %9s %9s" macro tap earliest arrival lead]
    dict for {name tap} $::taps {
        set pin [get_pins $name/[lindex [dict get $tap pins] 0]]
        set arrival [lindex [clock_arrival $pin fast] 1]
        set earliest [earliest_launch $name [dict get $tap pins]]
        puts $out [format "%-52s %-36s %9.1f %9.1f %9.1f" $name [dict get $tap net] \
            $earliest $arrival [expr {$earliest - $arrival}]]
        if {abs($earliest - $arrival - $::lead) > $::tap_tolerance} {
            puts "WARNING macro $name leads its earliest launching flop by\
                  [format %.1f [expr {$earliest - $arrival}]] ps at the fast corner, aim $::lead"
        }
    }
    close $out
}

# Lead at the fast corner against the earliest launching flop, in ps. A
# macro clock pin loads 25 fF, so the tap buffer is a strong one, placed at
# the macro, and the largest for the two-port macros with two clock pins.
# Its delay and that of the stub to it rank the candidates, and the trials
# measure the best of them.
set lead 65.0
set tap_tolerance 10.0
set tap_delay 25.0
set tap_wire_delay 0.3

# A stub on a net of the register tree slows the flops behind it, so only
# short ones hang there
set tap_stub_limit 20.0


# Buffers at the end of the trunk, beside the tree's root, drive the macro
# taps apart from the register tree, one for each column of macros. The
# stubs reach across the die, and seven of them on the trunk itself would
# put 50 ps on every flop's insertion delay. Their nets are wide and high,
# as the trunk is.
set groups {}
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set column [expr {round([[$inst getBBox] xMin] / (10.0 * $dbu))}]
    foreach entry $pins {
        lassign $entry pin_name root
        [$inst findITerm $pin_name] connect $trunk_net
        dict lappend groups [list $root $column] [get_pins $name/$pin_name]
    }
}
set root_buffers {}
set index 0
dict for {group loads} $groups {
    set location ""
    foreach iterm [$trunk_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    set buffer_args [expr {$location eq "" ? {} : [list -location $location]}]
    lappend root_buffers [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$vt -load_pins $loads \
        {*}$buffer_args -buffer_name macro_clk_root_[incr index] -net_name macro_clk_root_$index]
}

foreach buffer $root_buffers {
    set net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}

set taps {}
set tap_buffers {}
set index 0
dict for {name pins} $macro_clocks {
    set inst [$block findInst $name]
    set clock_names [lmap entry $pins { lindex $entry 0 }]
    lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] ok pin_x pin_y
    set loads [lmap pin_name $clock_names { get_pins $name/$pin_name }]
    set tap_buffer [expr {[llength $loads] > 1 ? "BUFx24_ASAP7_75t_$vt" : "BUFx16f_ASAP7_75t_$vt"}]
    set buffer [insert_buffer -buffer_cell $tap_buffer -load_pins $loads \
        -location [outside_point $inst $pin_x $pin_y] \
        -buffer_name macro_clk_buf_[incr index] -net_name macro_clk_$index]
    lappend tap_buffers $buffer
    dict set taps $name [dict create pins $clock_names buffer [get_full_name $buffer] \
        root [lindex $pins 0 1] pin_x $pin_x pin_y $pin_y]
}
estimate_parasitics -placement

dict for {name tap} $taps {
    set earliest [earliest_launch $name [dict get $tap pins]]
    set candidates [tap_candidates [dict get $tap root] [dict get $tap pin_x] [dict get $tap pin_y]]
    if {![llength $candidates]} { error "macro $name finds no tap on its clock tree" }
    dict set taps $name target [expr {$earliest - $lead}]
    dict set taps $name candidates $candidates
}
detailed_placement
trial_taps 6

# Timing repair would resize the taps and undo their leads
set_dont_touch [concat $root_buffers $tap_buffers [list $trunk_buffer]]

# ----------------------------------------------------------------------------
# Scan chains in the order of the tree's leaves
# ----------------------------------------------------------------------------

# Neighbours in a chain then share a leaf net or hang on sibling branches,
# so that the shift paths need few hold buffers. The new scan wires get
# their slew and load repaired.
source flow/scan_order.tcl
scan_order::restitch $build_dir/scan_chains_place.txt $build_dir/scan_chains.txt $core_chains $ring_chain
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Timing repair on the built trees
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree

# ----------------------------------------------------------------------------
# Port register taps
# ----------------------------------------------------------------------------

# The refined-vector port leaves 153 ps in each direction. Sign-off refers
# the port's budget to a register near the mean arrival, with no credit for
# the clock path that it shares with the capture register, so the capture
# register's clock decides how the window splits between setup at SS and
# hold at FF. With the lead basis, the clock of the register that rv_ready
# reaches is taken from a tree net that is port_tap_lead ahead of the
# registers' mean arrival at the slow corner. With the window basis, it is
# taken through a buffer of its own, from the net and with the size that
# give the largest of the smaller slacks (port_tap_basis, each level's
# settings).
proc mean_register_arrival {scene} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[incr index] % 10} continue
        if {[get_property [$pin instance] is_macro]} continue
        set arrival [clock_arrival [get_full_name $pin] $scene]
        if {![llength $arrival]} continue
        set total [expr {$total + [tcl::mathop::+ {*}$arrival] / 2.0}]
        incr count
    }
    return [expr {$total / $count}]
}

proc nominal_arrival {pin scene} {
    set arrival [clock_arrival $pin $scene]
    return [expr {[llength $arrival] ? [tcl::mathop::+ {*}$arrival] / 2.0 : ""}]
}

# Tree nets within a stub's reach of a pin, nearest the target first, each
# as {miss net}, with the arrival estimated at the net's nearest sink
proc port_candidates {pin_x pin_y target reach_limit {own_net ""}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ranked {}
    dict for {net entry} [tree_nets [$::trunk_net getName]] {
        lassign $entry unfit sinks
        if {$unfit || ![llength $sinks] || $net eq $own_net} continue
        set nearest ""
        foreach sink $sinks {
            lassign $sink pin sink_x sink_y
            set reach [expr {(abs($sink_x - $pin_x) + abs($sink_y - $pin_y)) / double($dbu)}]
            if {$nearest eq "" || $reach < [lindex $nearest 1]} { set nearest [list $pin $reach] }
        }
        lassign $nearest pin reach
        if {$reach > $reach_limit} continue
        set arrival [nominal_arrival $pin slow]
        if {$arrival eq ""} continue
        lappend ranked [list [expr {abs($arrival + $::tap_wire_delay * $reach - $target)}] $net]
    }
    return [lsort -real -index 0 $ranked]
}

# Moves an input pin to each candidate in turn, and gives the buffer that
# drives the register, if any, each of the port tap cells, and keeps the
# choice whose lead comes nearest the aim, as {miss net cell}
proc best_port_net {iterm register candidates {buffer ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells [expr {$buffer eq "" ? {{}} : $::port_tap_cells}]
    set best ""
    foreach candidate [lrange $candidates 0 [expr {$::port_tap_trials - 1}]] {
        $iterm disconnect
        $iterm connect [$block findNet [lindex $candidate 1]]
        foreach cell $cells {
            if {$cell ne ""} { $buffer swapMaster [$db findMaster $cell] }
            estimate_parasitics -placement
            set arrival [nominal_arrival "$register/CLK" slow]
            if {$arrival eq ""} { error "port tap register $register has no clock on [lindex $candidate 1]" }
            set miss [expr {abs($::port_mean - $arrival - $::port_tap_lead)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss [lindex $candidate 1] $cell] }
        }
    }
    $iterm disconnect
    $iterm connect [$block findNet [lindex $best 1]]
    if {$buffer ne ""} { $buffer swapMaster [$db findMaster [lindex $best 2]] }
    estimate_parasitics -placement
    return $best
}

# Worst slack from a port to a register's data pin, as {setup hold}: setup
# at the slow corner and hold at the fast one, in ps
proc port_window {port register} {
    set from [get_ports $port]
    set to [get_pins $register/D]
    set setup [lindex [find_timing_paths -from $from -to $to -path_delay max -scenes slow] 0]
    set hold [lindex [find_timing_paths -from $from -to $to -path_delay min -scenes fast] 0]
    if {$setup eq "" || $hold eq ""} { error "port window: no path from $port to $register/D" }
    return [list [get_property $setup slack] [get_property $hold slack]]
}

# As best_port_net, but the choice is the one whose smaller of the two
# slacks from the port is largest, as {-window net cell setup hold}; with
# no buffer, the register's own clock pin is moved
proc best_port_window {iterm register candidates buffer port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells [expr {$buffer eq "" ? {{}} : $::port_tap_cells}]
    set best ""
    foreach candidate [lrange $candidates 0 [expr {$::port_tap_trials - 1}]] {
        $iterm disconnect
        $iterm connect [$block findNet [lindex $candidate 1]]
        foreach cell $cells {
            if {$cell ne ""} { $buffer swapMaster [$db findMaster $cell] }
            estimate_parasitics -placement
            lassign [port_window $port $register] setup hold
            set window [expr {min($setup, $hold)}]
            if {$best eq "" || -$window < [lindex $best 0]} {
                set best [list [expr {-$window}] [lindex $candidate 1] $cell $setup $hold]
            }
        }
    }
    $iterm disconnect
    $iterm connect [$block findNet [lindex $best 1]]
    if {$buffer ne ""} { $buffer swapMaster [$db findMaster [lindex $best 2]] }
    estimate_parasitics -placement
    return $best
}

# Early clock gates
# Nominal arrival of the registers that match a pattern, as {earliest
# latest}, in ps
proc arrival_range {pattern scene} {
    set range {}
    foreach cell [get_cells $pattern] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {![llength $pin]} continue
        set arrival [nominal_arrival [get_full_name $pin] $scene]
        if {$arrival eq ""} continue
        if {![llength $range]} { set range [list $arrival $arrival] }
        set range [list [expr {min([lindex $range 0], $arrival)}] [expr {max([lindex $range 1], $arrival)}]]
    }
    if {![llength $range]} { error "no clocked register matches $pattern" }
    return $range
}

# Each clock gate of early_gates (each level's settings) is hung on the tree
# net that brings the latest register behind it nearest early_gate_margin
# ahead of the earliest register that they launch into. A buffer left
# without a load is removed.
foreach {gate launching capturing} $early_gates {
    set inst [$block findInst [get_full_name [get_cells $gate]]]
    if {$inst eq "NULL"} { error "early gate $gate matches no cell" }
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set old_name [$old_net getName]
    set aim [expr {[lindex [arrival_range $capturing slow] 0] - $early_gate_margin}]
    set before [lindex [arrival_range $launching slow] 1]
    if {$before <= $aim} {
        puts [format "early gate %s stays on %s: its latest register at %.1f ps, aim %.1f" $gate $old_name $before $aim]
        continue
    }
    set gate_arrival [nominal_arrival "[$inst getName]/CLK" slow]
    lassign [$clock_pin getAvgXY] ok pin_x pin_y
    set candidates [port_candidates $pin_x $pin_y [expr {$gate_arrival - ($before - $aim)}] $port_tap_reach]
    set best [list [expr {abs($before - $aim)}] $old_name $before]
    foreach candidate [lrange $candidates 0 [expr {$port_tap_trials - 1}]] {
        $clock_pin disconnect
        $clock_pin connect [$block findNet [lindex $candidate 1]]
        estimate_parasitics -placement
        set after [lindex [arrival_range $launching slow] 1]
        set miss [expr {$after > $aim ? 2.0 * ($after - $aim) : $aim - $after}]
        if {$miss < [lindex $best 0]} { set best [list $miss [lindex $candidate 1] $after] }
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet [lindex $best 1]]
    set driver [$old_net getFirstOutput]
    if {[llength [$old_net getITerms]] == 1 && $driver ne "NULL"} {
        set buffer [$driver getInst]
        puts "early gate: [$buffer getName] drives nothing more and is removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
    }
    estimate_parasitics -placement
    puts [format "early gate %s from %s to %s: its latest register from %.1f to %.1f ps at SS, aim %.1f" \
        $gate $old_name [lindex $best 1] $before [lindex $best 2] $aim]
}

# The port's late input reaches the capture register through one gate
# (port_split_port, each level's settings). The gates between the port's buffer
# and the register's data pin are copied twice, once with the port at 0 and
# once at 1, and an OAI21 joins the two copies with the port itself:
# D = F1 | (F0 & !port), which holds where the data falls as the port
# rises, as rv_valid's does (the register keeps its value until rv_ready).
# Sign-off's equivalence check proves the result against the RTL. The
# originals that feed nothing more are removed.
proc split_port_cone {port register} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    # The port's buffer
    set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { error "port split: $port drives [llength $loads] pins, not its buffer alone" }
    set buffer [[lindex $loads 0] getInst]
    set late_net [[$buffer findITerm Y] getNet]
    set data_pin [[$block findInst $register] findITerm D]
    set data_net [$data_pin getNet]

    # The gates on the paths from the buffer's output to the data pin, in
    # order from the buffer
    set ahead [lmap pin [get_fanout -from [get_pins [$buffer getName]/Y] -only_cells] { get_full_name $pin }]
    set behind [lmap pin [get_fanin -to [get_pins $register/D] -only_cells] { get_full_name $pin }]
    set cone {}
    foreach name $behind {
        if {$name in $ahead && $name ne [$buffer getName] && $name ne $register} { lappend cone $name }
    }
    if {![llength $cone] || [llength $cone] > 4} { error "port split: [llength $cone] gates between $port and $register" }
    # Order: a gate comes after every cone gate that drives it
    set ordered {}
    while {[llength $ordered] < [llength $cone]} {
        set progress 0
        foreach name $cone {
            if {$name in $ordered} continue
            set ready 1
            foreach iterm [[$block findInst $name] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL" && [[$driver getInst] getName] in $cone && [[$driver getInst] getName] ni $ordered} { set ready 0 }
            }
            if {$ready} { lappend ordered $name; set progress 1 }
        }
        if {!$progress} { error "port split: the cone has a loop" }
    }

    # Copies of the cone with the port tied low and high
    set index 0
    set outputs {}
    foreach value {0 1} {
        set tie_master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
        set tie [odb::dbInst_create $block $tie_master port_split_tie_$value]
        set tie_net [odb::dbNet_create $block port_split_tie_net_$value]
        [$tie findITerm [expr {$value ? "H" : "L"}]] connect $tie_net
        $tie setLocation {*}[$buffer getLocation]
        $tie setPlacementStatus PLACED
        set copies {}
        foreach name $ordered {
            set original [$block findInst $name]
            set copy [odb::dbInst_create $block [$original getMaster] port_split_${value}_[incr index]]
            $copy setLocation {*}[$original getLocation]
            $copy setPlacementStatus PLACED
            foreach iterm [$original getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    set out [odb::dbNet_create $block port_split_net_${value}_$index]
                    [$copy findITerm $pin] connect $out
                    dict set copies [$net getName] $out
                } elseif {$net eq $late_net} {
                    [$copy findITerm $pin] connect $tie_net
                } elseif {[dict exists $copies [$net getName]]} {
                    [$copy findITerm $pin] connect [dict get $copies [$net getName]]
                } else {
                    [$copy findITerm $pin] connect $net
                }
            }
        }
        if {![dict exists $copies [$data_net getName]]} { error "port split: the cone does not drive $register/D" }
        lappend outputs [dict get $copies [$data_net getName]]
    }

    # D = !(!F0 | port) & ... : OAI21 with A1 = !F0, A2 = port, B = !F1
    set inverted {}
    foreach out $outputs value {0 1} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] port_split_inv_$value]
        set net [odb::dbNet_create $block port_split_inv_net_$value]
        [$inverter findITerm A] connect $out
        [$inverter findITerm Y] connect $net
        $inverter setLocation {*}[[$block findInst $register] getLocation]
        $inverter setPlacementStatus PLACED
        lappend inverted $net
    }
    set join [odb::dbInst_create $block [$db findMaster OAI21x1_ASAP7_75t_L] port_split_join]
    $join setLocation {*}[[$block findInst $register] getLocation]
    $join setPlacementStatus PLACED
    [$join findITerm A1] connect [lindex $inverted 0]
    [$join findITerm A2] connect $late_net
    [$join findITerm B] connect [lindex $inverted 1]
    $data_pin disconnect
    set joined [odb::dbNet_create $block port_split_data]
    [$join findITerm Y] connect $joined
    $data_pin connect $joined

    # Originals that feed nothing more go, last first
    foreach name [lreverse $ordered] {
        set original [$block findInst $name]
        set used 0
        foreach iterm [$original getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set others [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set load } else continue }]
                if {[llength $others] || [llength [[$iterm getNet] getBTerms]]} { set used 1 }
            }
        }
        if {!$used} {
            set nets [lmap iterm [$original getITerms] { if {[$iterm isOutputSignal]} { $iterm getNet } else continue }]
            odb::dbInst_destroy $original
            foreach net $nets { if {$net ne "NULL"} { odb::dbNet_destroy $net } }
        }
    }
    puts "port split: $port reaches $register through [$join getName]; [llength $ordered] gates copied for 0 and 1"
}

if {$port_split_port ne ""} {
    set split_register [get_full_name [get_cells [lindex $port_capture_registers 0]]]
    lassign [port_window $port_split_port $split_register] setup hold
    puts [format "port window %s before the split: setup %.1f ps at SS, hold %.1f at FF" $port_split_port $setup $hold]
    split_port_cone $port_split_port $split_register
    detailed_placement
    estimate_parasitics -placement
    lassign [port_window $port_split_port $split_register] setup hold
    puts [format "port window %s after the split: setup %.1f ps at SS, hold %.1f at FF" $port_split_port $setup $hold]
}

set port_mean [mean_register_arrival slow]
set port_index 0
foreach pattern $port_tap_registers {
    set found [get_cells $pattern]
    if {![llength $found]} { error "port tap register $pattern matches no cell" }
    set tapped 0
    foreach cell $found {
        # Tie cells made for a register's pins carry its name too
        set inst [$block findInst [get_full_name $cell]]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        incr tapped
        set name [$inst getName]
        set old_net [[$clock_pin getNet] getName]

        # The capture register of rv_ready takes the largest scan flop, whose
        # hold time at FF is about 4 ps shorter
        set capture [expr {[lsearch -exact $port_capture_registers $pattern] >= 0}]
        if {$capture} {
            $inst swapMaster [[ord::get_db] findMaster $port_capture_cell]
        }
        lassign [$clock_pin getAvgXY] ok pin_x pin_y
        set target [expr {$port_mean - $port_tap_lead}]
        set window_basis [expr {$capture && $port_tap_basis eq "window"}]
        if {$window_basis} {
            # Its own leaf and the nets near it first, then a buffer of its
            # own below
            set direct [linsert [port_candidates $pin_x $pin_y $target $tap_stub_limit $old_net] 0 [list 0.0 $old_net]]
            set best_direct [best_port_window $clock_pin $name $direct "" $port_split_port]
            puts [format "port window %s directly on %s: setup %.1f ps at SS, hold %.1f ps at FF" \
                $name [lindex $best_direct 1] {*}[lrange $best_direct 3 4]]
            set best [list [expr {$port_tap_tolerance + 1.0}]]
        } else {
            set best [best_port_net $clock_pin $name [port_candidates $pin_x $pin_y $target $tap_stub_limit]]
        }
        set via "directly"

        # No net of the tree lies near enough the aim, so the register gets a
        # buffer of its own, whose input is moved in the same way and may
        # reach further, since the stub loads only the buffer
        if {[lindex $best 0] > $port_tap_tolerance} {
            set buffer [insert_buffer -buffer_cell [lindex $port_tap_cells 0] -load_pins [get_pins $name/CLK] \
                -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
                -buffer_name port_clk_buf_[incr port_index] -net_name port_clk_$port_index]
            set buffer_inst [$block findInst [get_full_name $buffer]]
            set own_net [[[$buffer_inst findITerm Y] getNet] getName]
            set candidates [port_candidates $pin_x $pin_y [expr {$target - $port_tap_buffer_delay}] $port_tap_reach $own_net]
            if {$window_basis} {
                set best [best_port_window [$buffer_inst findITerm A] $name $candidates $buffer_inst \
                    $port_split_port]
            } else {
                set best [best_port_net [$buffer_inst findITerm A] $name $candidates $buffer_inst]
            }
            set via "through [get_full_name $buffer] ([lindex $best 2])"
            if {$window_basis && [lindex $best_direct 0] <= [lindex $best 0]} {
                # The register's clock pin on a tree net serves better, and
                # the buffer goes
                set own_net_object [$block findNet $own_net]
                odb::dbInst_destroy $buffer_inst
                odb::dbNet_destroy $own_net_object
                $clock_pin connect [$block findNet [lindex $best_direct 1]]
                estimate_parasitics -placement
                set best $best_direct
                set via "directly"
            } else {
                set_dont_touch $buffer
            }
        }
        set port_lead [expr {$port_mean - [nominal_arrival "$name/CLK" slow]}]
        puts [format "port tap %s from %s to %s %s, lead %.1f ps on a mean of %.1f at SS" \
            $name $old_net [lindex $best 1] $via $port_lead $port_mean]
        if {$window_basis} {
            puts [format "port window %s: setup %.1f ps at SS, hold %.1f ps at FF" $name {*}[lrange $best 3 4]]
            if {abs($port_lead) > $port_lead_limit} {
                error "port tap register $name leads by [format %.1f $port_lead] ps, beyond $port_lead_limit"
            }
        } elseif {[lindex $best 0] > $port_tap_tolerance} {
            error "port tap register $name leads by [format %.1f $port_lead] ps, beyond $port_tap_lead +/- $port_tap_tolerance"
        }

        # Repair would size the capture register down again
        if {$capture} {
            set_dont_touch [get_cells [get_full_name $cell]]
        }
    }
    if {!$tapped} { error "port tap register $pattern matches no register" }
}

# The macro taps are tried again after the repair below. Release 3.0's tree
# aimed that second trial at the last port register's lead, whose variable
# had taken the name of the macro lead; tap_retrial_aim (each level's
# settings) keeps that for the base, whose layout is release 3.0's, and
# aims the derivative's at the macro lead.
if {$tap_retrial_aim eq "port"} {
    set lead $port_lead
} elseif {$tap_retrial_aim ne "macro"} {
    error "tap_retrial_aim is '$tap_retrial_aim', not port or macro"
}

# Hold is repaired on the routed layout only, where the parasitics are known
# (eco.tcl)
set start [clock seconds]
set setup_margin 15.0
repair_setup $setup_margin
puts "repair_timing took [expr {[clock seconds] - $start}] s"

# Setup repair resizes clock buffers and launching flops, so the taps are
# measured again
estimate_parasitics -placement
trial_taps 4

# A root buffer whose taps all found a better point on the tree is removed
foreach buffer $root_buffers {
    set inst [$block findInst [get_full_name $buffer]]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "CTS [$inst getName] drives no tap and is removed"
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_taps $build_dir/reports/4_cts_macro_taps.rpt
report_stage 4_cts
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
