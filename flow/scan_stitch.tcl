# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

# These chains serve placement, the equivalence check and CI's scan flush
# (scan_chains_place.txt). The clock tree stage stitches them again in the
# order of the tree's leaves (flow/scan_order.tcl), and its chains are the
# layout's (scan_chains.txt).

source flow/config.tcl
set stage_input  $build_dir/3_1_global_place.odb
set stage_output $build_dir/3_2_scan_stitch.odb
source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# The clock pin is traced back through clock gates and buffers to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {core_clk ring_clk}} {
        utl::error FLW 20 "scan flop [$inst getName] has no clock from a clock port"
    }
    dict lappend domain_flops $root $inst
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The core flops are cut into vertical slices of equal count, one a chain,
# and each chain runs from its scan input by nearest neighbours
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_order {insts start} {
    set points {}
    foreach inst $insts {
        lappend points [concat [centre $inst] [list $inst]]
    }
    set order {}
    lassign $start x y
    while {[llength $points] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set point [lindex $points $best]
        lassign $point x y inst
        lappend order $inst
        set points [lreplace $points $best $best]
    }
    return $order
}

set core_flops {}
foreach inst [dict get $domain_flops core_clk] {
    lappend core_flops [list [lindex [centre $inst] 0] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set core_count [llength $core_flops]

set chains {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set size [expr {$core_count / $core_chains + ($chain < $core_count % $core_chains ? 1 : 0)}]
    set members {}
    foreach entry [lrange $core_flops $first [expr {$first + $size - 1}]] {
        lappend members [lindex $entry 1]
    }
    incr first $size
    dict set chains $chain [list core_clk $members]
}
dict set chains $ring_chain [list ring_clk [dict get $domain_flops ring_clk]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain i runs from scan_in[i] to scan_out[i]. The scan output port keeps
# its buffer from synthesis, whose input moves from the tie cell to the
# last flop of the chain.
set chain_file [open $build_dir/scan_chains_place.txt w]
puts $chain_file "# chain domain length polarity flops (scan_in first)"
set tie_nets {}
dict for {chain entry} $chains {
    lassign $entry domain members

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set start [list 0 0]
    foreach pin [$in_port getBPins] {
        set box [$pin getBBox]
        set start [list [$box xMin] [$box yMin]]
    }

    set order [nearest_order $members $start]
    set previous $in_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 21 "scan_out\[$chain\] has no driver"
    }
    set buffer_input [$buffer findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous

    # Every SDFH stage inverts, so an odd chain inverts from input to output
    set polarity [expr {[llength $order] % 2 ? "inverting" : "non-inverting"}]
    set names {}
    foreach inst $order {
        lappend names [$inst getName]
    }
    puts $chain_file "$chain $domain [llength $order] $polarity $names"
    puts [format "SCAN chain %2d %-8s %5d flops %s" $chain $domain [llength $order] $polarity]
}
close $chain_file

# Tie cells left without a load go
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

write_db $stage_output
