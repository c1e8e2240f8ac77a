# ============================================================================
# eco1.tcl
# Row address reset on the release 1.0 layout
# ============================================================================

source flow/corners.tcl
load_design $::env(ECO1_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco1_start.spef
read_spef -corner slow $build_dir/eco1_start.spef
read_spef -corner fast $build_dir/eco1_start.spef
report_stage eco1_start

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        set nets [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
        }]
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] $nets]
    }
    return $states
}

set before [cell_states]

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------

# The reset port drives the synchronizer's stages and one gate, the test mode
# bypass, whose output is the synchronized core reset. Buffers and inverters
# repeat it from there, and each net of that tree is kept with its polarity.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    return [lsearch -all -inline -not [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
    }] ""]
}

set nets [list [[$block findBTerm core_rst_n] getNet]]
set bypass {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach inst [input_loads $net] {
        if {[is_repeater $inst]} {
            lappend nets [output_net $inst]
        } elseif {![[$inst getMaster] isSequential]} {
            lappend bypass $inst
        }
    }
}
if {[llength $bypass] != 1} {
    error "the reset port reaches [llength $bypass] gates besides the synchronizer, expected 1"
}

# Polarity 1 is the reset itself (low while asserted), 0 its complement
set reset_tree [list [list [output_net [lindex $bypass 0]] 1]]
for {set index 0} {$index < [llength $reset_tree]} {incr index} {
    lassign [lindex $reset_tree $index] net polarity
    foreach inst [input_loads $net] {
        if {[is_repeater $inst]} {
            set inverted [string match INV* [[$inst getMaster] getName]]
            lappend reset_tree [list [output_net $inst] [expr {$inverted ? 1 - $polarity : $polarity}]]
        }
    }
}
puts "ECO1 reset tree: [llength $reset_tree] nets from [[lindex $bypass 0] getName]"

# ----------------------------------------------------------------------------
# Row address reset
# ----------------------------------------------------------------------------

# The patch resets row_address to all ones. Each bit's next state is ORed
# with the complement of the reset, taken from the nearest net of the tree
# that carries it, so no inverter is needed.
set or_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set new_cells {}
set rewired_nets {}
set reset_sources {}

foreach unit {u_interp_l0 u_interp_l1} {
    set flops {}
    set pattern [format {^%s\.row_address\\\[(\d+)\\\]} $unit]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName] -> bit]} {
            lappend flops [list $bit $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    if {[llength $flops] != 5} {
        error "$unit has [llength $flops] row_address registers, expected 5"
    }

    set sum_x 0
    set sum_y 0
    foreach entry $flops {
        lassign [[lindex $entry 1] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / 5}]
    set center_y [expr {$sum_y / 5}]

    # Nearest complement net, by the Manhattan distance of its closest pin
    set source ""
    set source_distance 0
    foreach entry $reset_tree {
        lassign $entry net polarity
        if {$polarity != 0} continue
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$source eq "" || $distance < $source_distance} {
                set source $net
                set source_distance $distance
            }
        }
    }
    puts [format "ECO1 %s reset complement from net %s, %.1f um away" \
              $unit [$source getName] [expr {double($source_distance) / $dbu}]]
    dict set rewired_nets [$source getName] 1
    lappend reset_sources [$source getName]

    foreach entry $flops {
        lassign $entry bit flop
        set d_pin [$flop findITerm D]
        set next_net [$d_pin getNet]

        set cell [odb::dbInst_create $block $or_master "$unit.row_address_reset_$bit"]
        set reset_next [odb::dbNet_create $block "$unit.row_address_reset_next_$bit"]
        $d_pin disconnect
        $d_pin connect $reset_next
        [$cell findITerm A] connect $next_net
        [$cell findITerm B] connect $source
        [$cell findITerm Y] connect $reset_next

        dict set rewired_nets [$next_net getName] 1
        dict set rewired_nets [$reset_next getName] 1
        lappend new_cells [list $cell $flop]
    }
}

# ----------------------------------------------------------------------------
# Placement in the fill
# ----------------------------------------------------------------------------

# Each new cell takes the nearest run of fill cells that is wide enough,
# starting at the left edge of a fill cell, in the rows within 5 of its
# register's. Only the fill that it covers is removed, and the rest of the
# gap is filled again below.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
}

proc fill_by_row {} {
    set by_row {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            lassign [$inst getLocation] x y
            dict lappend by_row $y [list $x [[$inst getMaster] getWidth] $inst]
        }
    }
    dict for {y fills} $by_row {
        dict set by_row $y [lsort -integer -index 0 $fills]
    }
    return $by_row
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set fill_removed {}

foreach entry $new_cells {
    lassign $entry cell flop
    lassign [$flop getLocation] target_x target_y
    set width [[$cell getMaster] getWidth]
    set fills [fill_by_row]

    set best {}
    dict for {y run} $fills {
        if {abs($y - $target_y) > 5 * $row_height} continue
        for {set first 0} {$first < [llength $run]} {incr first} {
            lassign [lindex $run $first] start
            set end $start
            set covered {}
            for {set next $first} {$next < [llength $run] && $end - $start < $width} {incr next} {
                lassign [lindex $run $next] x fill_width inst
                if {$x != $end} break
                set end [expr {$x + $fill_width}]
                lappend covered $inst
            }
            if {$end - $start < $width} continue
            set cost [expr {abs($start - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $start $y $covered]
            }
        }
    }
    if {$best eq ""} {
        error "no run of fill near [$flop getName] is wide enough for [$cell getName]"
    }

    lassign $best cost x y covered
    foreach inst $covered {
        lappend fill_removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    $cell setOrient [[dict get $rows $y] getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "ECO1 cell %s at (%.3f, %.3f), %.1f um from %s, %d fill cells removed" \
              [$cell getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
              [expr {double($cost) / $dbu}] [$flop getName] [llength $covered]]
}

# Decap where it fits, then plain fill, as in the finish stage
set fill_cells {}
foreach vt {R L} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

# The next-state nets lose their wires, which end at the registers' D pins
# that the OR gates now drive. The reset nets keep theirs, and the router
# adds the branches to their new loads, so their long wires stay in place.
# The router keeps every other wire, though it may shift a neighbour to make
# way.
global_route -start_incremental
foreach name [dict keys $rewired_nets] {
    if {$name in $reset_sources} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route \
    -output_drc $build_dir/reports/eco1_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer \
    -verbose 1
set violations [detailed_route_num_drvs]
set open_wires [check_wiring]
if {$open_wires > 0} {
    write_db $build_dir/eco1_failed.odb
    error "the ECO's wiring has $open_wires opens or dead ends"
}
if {$violations > 0} {
    write_db $build_dir/eco1_failed.odb
    error "the ECO's detailed route leaves $violations violations, see $build_dir/reports/eco1_drc.rpt"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco1.spef
read_spef -corner slow $build_dir/eco1.spef
read_spef -corner fast $build_dir/eco1.spef
report_stage eco1

# The start layout meets timing, so a slack below zero here is the ECO's.
# The routed repair then sizes and buffers, routes its nets again and
# extracts, and the fill is laid again around its cells.
proc missed_scenes {} {
    set missed {}
    foreach scene {slow fast} {
        foreach delay {max min} {
            lassign [scene_slack $scene $delay] worst
            if {$worst < 0} {
                lappend missed "$scene $delay $worst ps"
            }
        }
    }
    return $missed
}

if {[llength [missed_scenes]]} {
    puts "ECO1 repair: [join [missed_scenes] {, }]"
    remove_fillers
    repair_routed_timing -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco1.spef
    read_spef -corner slow $build_dir/eco1.spef
    read_spef -corner fast $build_dir/eco1.spef
    report_stage eco1_repaired
}
if {[llength [missed_scenes]]} {
    error "the ECO leaves slack below zero: [join [missed_scenes] {, }]"
}

# ----------------------------------------------------------------------------
# Changes and final views
# ----------------------------------------------------------------------------

set after [cell_states]
set added {}
set removed {}
set moved {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[lrange [dict get $before $name] 0 3] ne [lrange $state 0 3]} {
        lappend moved $name
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
set new_names [lmap entry $new_cells {[lindex $entry 0] getName}]
set fill_added [lmap name $added {expr {$name in $new_names ? "" : $name}}]
set fill_added [lsearch -all -inline -not $fill_added ""]

puts "ECO1 logic cells added: [llength $new_names]"
puts "ECO1 fill cells removed: [llength $removed], added: [llength $fill_added]"
puts "ECO1 start cells moved or changed: [llength $moved] [lrange $moved 0 9]"
puts "ECO1 nets rewired: [dict size $rewired_nets]"

set out [open $build_dir/eco1_cells.txt w]
foreach entry $new_cells {
    set cell [lindex $entry 0]
    set box [$cell getBBox]
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$cell getName] [[$cell getMaster] getName] \
                   {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                       expr {double($value) / $dbu}
                   }]]
}
close $out

set out [open $build_dir/eco1_nets.txt w]
puts $out [join [lsort [dict keys $rewired_nets]] \n]
close $out

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Fill and taps have no logic and are left out of the netlist
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/final.v
