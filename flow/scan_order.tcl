# ============================================================================
# scan_order.tcl
# Scan chains stitched again in the order of the clock tree's leaves
# ============================================================================

# Sourced by cts.tcl once the trees stand. The chains of the placement stage
# run by location, so neighbours in a chain often hang on different branches
# of the tree, and the skew between them costs hold buffers on the shift
# paths. Here the scan flops of each clock are taken in the order of the
# tree, depth first: the flops of one leaf net (a leaf buffer or a clock
# gate) next to each other, nearest neighbour first, then the sibling
# branches, nearest first. The core sequence is cut into chains of equal
# length. The heads and tails of the chains stay where the placement stage
# put them: the net that feeds chain i from scan_in[i], and the first pin
# on the way from the chain's last flop to scan_out[i].

namespace eval scan_order {
    variable cursor {0 0}
    variable order {}
}

proc scan_order::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Instances in nearest-neighbour order from the cursor, which ends on the last
proc scan_order::nearest_first {insts} {
    variable cursor
    set points [lmap inst $insts { list $inst [centre $inst] }]
    set ordered {}
    while {[llength $points]} {
        set best 0
        set best_distance -1
        set index 0
        foreach point $points {
            set d [distance [lindex $point 1] $cursor]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        lassign [lindex $points $best] inst cursor
        lappend ordered $inst
        set points [lreplace $points $best $best]
    }
    return $ordered
}

# Depth first through buffers, inverters and clock gates. The scan flops of
# a net come first, then its branches, each branch nearest the cursor next.
proc scan_order::visit {net depth} {
    variable order
    variable cursor
    if {$depth > 64} {
        utl::error FLW 40 "clock tree below [$net getName] is deeper than 64 levels"
    }
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $name] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {([string match ICG* $name] && $pin eq "CLK") || [string match BUF* $name] \
                      || [string match INV* $name] || [string match CKINV* $name]} {
            lappend branches $inst
        }
    }
    lappend order {*}[nearest_first $flops]
    while {[llength $branches]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $branches {
            set d [distance [centre $inst] $cursor]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set inst [lindex $branches $best]
        set branches [lreplace $branches $best $best]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                visit [$out getNet] [expr {$depth + 1}]
            }
        }
    }
}

# Scan flops of one clock port in the order of its tree
proc scan_order::tree_order {port} {
    variable order
    variable cursor
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cursor [list [$box xMin] [$box yMin]]
    set order {}
    visit [$bterm getNet] 0
    return $order
}

# Chains of the placement stage's record: {chain domain flops}
proc scan_order::read_chains {file} {
    set chains {}
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [llength $line] < 5} continue
        set flops [lassign $line chain domain length polarity]
        lappend chains [list $chain $domain $flops]
    }
    close $handle
    return $chains
}

# The pin that takes the chain's last flop toward scan_out. It is traced
# back from the port through buffers and inverters, and it is the first pin
# on that way whose net also feeds other loads, so that the cut leaves the
# function of every shared buffer as it was. Returns the pin and the number
# of inverters between it and the port.
proc scan_order::tail_pin {chain last} {
    set block [ord::get_db_block]
    set last_net [[[$block findInst $last] findITerm QN] getNet]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set sink ""
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
        if {$sink ne "" && ($net eq $last_net || $loads > 1)} {
            return [list $sink $inverters]
        }
        if {$sink eq "" && $loads > 1} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set sink [[$driver getInst] findITerm A]
        if {$sink eq "NULL"} break
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { incr inverters }
        set net [$sink getNet]
    }
    utl::error FLW 41 "scan_out\[$chain\] is not reached from the chain's last flop $last on its own wire"
}

# Inverters between scan_in and the net that feeds the chain's first flop
proc scan_order::head_inverters {chain net} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[lsearch [$net getBTerms] $port] >= 0} {
            return $inverters
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        if {[string match INV* [[$inst getMaster] getName]]} { incr inverters }
        set net [$input getNet]
    }
    utl::error FLW 44 "the head of chain $chain is not reached from scan_in\[$chain\] through buffers"
}

# Buffers and inverters that drive nothing any more go, with their nets
proc scan_order::sweep {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name]} continue
            set out [$inst findITerm Y]
            if {$out eq "NULL"} continue
            set net [$out getNet]
            set loads 0
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getBTerms]] + [llength [$net getITerms]] - 1}]
            }
            # The macro taps' root buffers are dont_touch and may be
            # without a load between tap trials
            if {$loads == 0 && ![$inst isDoNotTouch]} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} { odb::dbNet_destroy $net }
                incr removed
                set again 1
            }
        }
    }
    # Nets left with no pin at all
    foreach net [$block getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}

proc scan_order::restitch {old_file new_file core_chains ring_chain} {
    set block [ord::get_db_block]
    set old [read_chains $old_file]

    # Heads and tails of the chains, and the domain of each flop
    set heads {}
    set tails {}
    set inverters {}
    set domain_of {}
    foreach entry $old {
        lassign $entry chain domain flops
        set first [$block findInst [lindex $flops 0]]
        set head [[$first findITerm SI] getNet]
        lassign [tail_pin $chain [lindex $flops end]] tail tail_inverters
        dict set heads $chain $head
        dict set tails $chain $tail
        dict set inverters $chain [expr {[head_inverters $chain $head] + $tail_inverters}]
        foreach name $flops { dict set domain_of $name $domain }
    }
    if {[dict size $heads] != $core_chains + 1} {
        utl::error FLW 42 "$old_file holds [dict size $heads] chains, not [expr {$core_chains + 1}]"
    }

    # New order of each clock's scan flops
    set core [lmap inst [tree_order core_clk] { $inst getName }]
    set ring [lmap inst [tree_order ring_clk] { $inst getName }]
    foreach {domain names} [list core_clk $core ring_clk $ring] {
        set want [lsort [dict keys [dict filter $domain_of value $domain]]]
        if {[lsort $names] ne $want} {
            utl::error FLW 43 "the $domain tree reaches [llength $names] scan flops, the chains hold [llength $want]"
        }
    }

    # Core sequence cut into chains of equal length, each given to the
    # chain whose head lies nearest along x
    set count [llength $core]
    set segments {}
    set first 0
    for {set index 0} {$index < $core_chains} {incr index} {
        set size [expr {$count / $core_chains + ($index < $count % $core_chains ? 1 : 0)}]
        set members [lrange $core $first [expr {$first + $size - 1}]]
        incr first $size
        set sum 0
        foreach name $members { incr sum [lindex [centre [$block findInst $name]] 0] }
        lappend segments [list [expr {$sum / double($size)}] $members]
    }
    set ports {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
        lappend ports [list [$box xMin] $chain]
    }
    set new {}
    foreach segment [lsort -real -index 0 $segments] port [lsort -integer -index 0 $ports] {
        dict set new [lindex $port 1] [list core_clk [lindex $segment 1]]
    }
    dict set new $ring_chain [list ring_clk $ring]

    # Every SI and tail pin is taken off and joined again in the new order
    dict for {chain entry} $new {
        foreach name [lindex $entry 1] {
            [[$block findInst $name] findITerm SI] disconnect
        }
        [dict get $tails $chain] disconnect
    }
    set handle [open $new_file w]
    puts $handle "# chain domain length polarity flops (scan_in first)"
    foreach chain [lsort -integer [dict keys $new]] {
        lassign [dict get $new $chain] domain members
        set previous [dict get $heads $chain]
        foreach name $members {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        [dict get $tails $chain] connect $previous
        set inversions [expr {[llength $members] + [dict get $inverters $chain]}]
        set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
        puts $handle "$chain $domain [llength $members] $polarity $members"
        puts [format "SCAN chain %2d %-8s %5d flops %s" $chain $domain [llength $members] $polarity]
    }
    close $handle
    puts "SCAN [sweep] buffers without a load removed"
}
