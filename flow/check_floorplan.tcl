# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, grid and scan targets on a DEF
# ============================================================================

source flow/config.tcl
source flow/macro_roles.tcl

# CHECK_STAGE is floorplan (utilization at the start) or place (scan chains)
set check_def   $::env(CHECK_DEF)
set check_stage $::env(CHECK_STAGE)
# The chains of the placement stage, or of the clock tree stage and after
set chain_file  [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "$build_dir/scan_chains_place.txt"}]
if {$check_stage ni {floorplan place}} {
    utl::error FLW 31 "CHECK_STAGE is floorplan or place, not $check_stage"
}

read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
    read_lef $lef
}
read_def $check_def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}
set passed 0

proc fault {text} {
    lappend ::faults $text
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "CHECK utilization %.2f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$check_stage eq "floorplan"} {
    if {[llength $frozen_core] == 2 && $utilization > $utilization_max} {
        fault "utilization [format %.4f $utilization] is above $utilization_max"
    }
    if {[llength $frozen_core] != 2 && abs($utilization - $core_utilization) > 0.005} {
        fault "utilization [format %.4f $utilization] is off the starting $core_utilization"
    }
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect - $core_aspect) > 0.01} {
        fault "core aspect [format %.3f $aspect] is not $core_aspect"
    }
    incr passed
}

# ----------------------------------------------------------------------------
# Macros: roles, orientation, legality and keep-outs
# ----------------------------------------------------------------------------

# A macro's pins are on its left edge in R0. The strip in front of them must
# lie in the core and clear of other macros, so that they face logic.
set orient_pins {R0 west MX west MY east R180 east}
set role_count 0
foreach {role patterns orient offset} $macro_roles {
    foreach inst [role_macros $patterns $macros] {
        incr role_count
        set name [$inst getName]
        if {[$inst getOrient] ne $orient} {
            fault "$name is turned [$inst getOrient], its role $role wants $orient"
        }
        set box [$inst getBBox]
        set front [expr {round(2.0 * $dbu)}]
        if {[dict get $orient_pins [$inst getOrient]] eq "west"} {
            set strip [list [expr {[$box xMin] - $front}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $front}] [$box yMax]]
        }
        lassign $strip x0 y0 x1 y1
        if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
            fault "$name faces its pins to the core edge"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other ne $inst && $x0 < [$obox xMax] && [$obox xMin] < $x1 &&
                $y0 < [$obox yMax] && [$obox yMin] < $y1} {
                fault "$name faces its pins to [$other getName]"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fault "$name lies outside the core"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$other getName] > $name && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fault "$name overlaps [$other getName]"
            }
        }
        # Sites in x. In y the M4 tracks, on which the macro pins must land.
        if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0 ||
            [$box yMin] % round($macro_pin_pitch * $dbu) != 0} {
            fault "$name is off the site and track grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault "$name is not fixed"
        }
    }
}
if {$role_count != [llength $macros]} {
    fault "macro roles match $role_count of [llength $macros] macros"
}

# No row within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$rbox xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rbox xMax] &&
            [$rbox yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rbox yMax]} {
            fault "row [$row getName] lies within the halo of [$inst getName]"
        }
    }
}

# Beside a macro, a gap to the next macro or to the core edge is closed,
# lies wholly within the two keep-outs, where no row remains, or is 14 um
# wide, since shorter rows get no taps
set least_gap [expr {round(14.0 * $dbu)}]
set closed [expr {2 * round($macro_halo * $dbu) + round($site_width * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]]
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] &&
            [$obox xMin] >= [$box xMax]} {
            lappend gaps [expr {[$obox xMin] - [$box xMax]}]
        }
    }
    foreach gap $gaps {
        if {$gap >= $closed && $gap < $least_gap} {
            fault "[$inst getName] leaves a gap of [format %.2f [um $gap]] um"
        }
    }
}
incr passed

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set edge_layer [list left $pin_layer_horizontal right $pin_layer_horizontal \
    top $pin_layer_vertical bottom $pin_layer_vertical]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fault "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {
                set edge left
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge right
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge bottom
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge top
            } else {
                set edge inside
            }
            if {$edge ne $wanted} {
                fault "port $name is on the $edge edge, not $wanted"
            } elseif {[[$box getTechLayer] getName] ne [dict get $edge_layer $edge]} {
                fault "port $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}
incr passed

# ----------------------------------------------------------------------------
# Layers and power grid
# ----------------------------------------------------------------------------

regexp {^M([0-9]+)-M([0-9]+)$} $signal_layers -> low high
if {$high > 7 || "M$high" ne $top_signal_layer} {
    fault "signal routing reaches M$high"
}
foreach layer $supply_only_layers {
    if {[string range $layer 1 end] <= $high} {
        fault "$layer is both a signal and a supply-only layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
                if {$layer in $supply_only_layers} {
                    fault "signal net [$net getName] has a special wire on $layer"
                }
            }
        }
    }
}

# M9 straps of each supply net: pitch and cover of the bank columns
foreach {layer width pitch offset} $grid_straps {
    if {$layer eq "M9"} {
        set m9_width $width
        set m9_pitch $pitch
    }
}
foreach net_name [list $supply_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fault "supply net $net_name is missing"
        continue
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9" &&
                [$wire getDY] > [$wire getDX]} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    if {[llength $straps] < 2} {
        fault "$net_name has [llength $straps] straps on M9"
        continue
    }
    set widest 0
    for {set index 1} {$index < [llength $straps]} {incr index} {
        set step [expr {[lindex $straps $index 0] - [lindex $straps [expr {$index - 1}] 0]}]
        set widest [expr {max($widest, $step)}]
    }
    if {[um $widest] > 25.0} {
        fault "$net_name straps on M9 stand [format %.2f [um $widest]] um apart"
    }
    # Every bank stack of a column band, one at least as wide as a strap
    # pitch and a strap, holds a strap of each net
    foreach {band kind units stacks} $bands {
        if {$kind ne "column"} {
            continue
        }
        foreach stack $stacks {
            set left 1e12
            set right -1e12
            foreach role $stack {
                foreach {name patterns orient offset} $macro_roles {
                    if {$name ne $role} {
                        continue
                    }
                    foreach inst [role_macros $patterns $macros] {
                        set left  [expr {min($left, [[$inst getBBox] xMin])}]
                        set right [expr {max($right, [[$inst getBBox] xMax])}]
                    }
                }
            }
            if {[um [expr {$right - $left}]] < $m9_pitch + $m9_width} {
                continue
            }
            set covered 0
            foreach strap $straps {
                if {[lindex $strap 0] >= $left && [lindex $strap 1] <= $right} {
                    set covered 1
                }
            }
            if {!$covered} {
                fault "no $net_name strap on M9 lies over the stack {$stack}"
            }
        }
    }
}
incr passed

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The driver of a pin's net, through buffers and inverters, with the count
# of inversions on the way. Repair may feed a scan output from an inverted
# copy of the flop's output that the logic already had.
proc scan_source {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list NULL 0]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list NULL 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
            set iterm [$inst findITerm A]
            incr inversions
        } else {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
    }
    return [list NULL 0]
}

proc scan_source_clock {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} {
                return ""
            }
        }
    }
    return ""
}

if {$check_stage eq "place"} {
    set sync_prefixes {}
    set sync_file [open $build_dir/sync_instances.txt r]
    while {[gets $sync_file line] >= 0} {
        if {![string match "#*" $line] && [llength $line] == 2} {
            lappend sync_prefixes "[lindex $line 0]."
        }
    }
    close $sync_file

    set chained {}
    set core_lengths {}
    set chain_count 0
    set file [open $chain_file r]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        set flops [lassign $line chain domain length polarity]
        incr chain_count
        if {[llength $flops] != $length} {
            fault "chain $chain lists [llength $flops] flops, not $length"
        }
        if {$chain == $ring_chain} {
            set want_domain ring_clk
        } else {
            set want_domain core_clk
            lappend core_lengths $length
        }
        if {$domain ne $want_domain} {
            fault "chain $chain is a $domain chain, not $want_domain"
        }

        set previous "scan_in\[$chain\]"
        set inversions 0
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fault "chain $chain names $name, which is not in the design"
                break
            }
            foreach prefix $sync_prefixes {
                if {[string first $prefix $name] == 0} {
                    fault "chain $chain holds the synchronizer flop $name"
                }
            }
            set root [scan_source_clock [$inst findITerm CLK]]
            if {$root ne $domain} {
                fault "chain $chain holds $name of clock $root"
            }
            lassign [scan_source [$inst findITerm SI]] source flips
            if {$source ne $previous} {
                fault "chain $chain: $name takes SI from $source, not $previous"
            }
            set inversions [expr {$inversions + $flips + 1}]
            set previous "$name/QN"
            dict set chained $name $chain
        }

        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$out_port getNet]
        set source NULL
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [scan_source [[$iterm getInst] findITerm A]] source flips
                if {[string match *INV* [[[$iterm getInst] getMaster] getName]]} {
                    incr flips
                }
                set inversions [expr {$inversions + $flips}]
            }
        }
        if {$source ne $previous} {
            fault "scan_out\[$chain\] comes from $source, not $previous"
        }
        set measured [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
        if {$measured ne $polarity} {
            fault "chain $chain is $measured, its record says $polarity"
        }
    }
    close $file

    if {$chain_count != $core_chains + 1} {
        fault "$chain_count chains, not [expr {$core_chains + 1}]"
    }
    if {[llength $core_lengths] > 0} {
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        set longest  [tcl::mathfunc::max {*}$core_lengths]
        puts "CHECK core chains of $shortest to $longest flops"
        if {$longest - $shortest > 1} {
            fault "core chains differ by [expr {$longest - $shortest}] flops"
        }
    }
    # Spare scan flops stay off the chains
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
            fault "scan flop [$inst getName] is in no chain"
        }
    }
    incr passed
}

# ----------------------------------------------------------------------------
# Density by band
# ----------------------------------------------------------------------------

# Cell area over free row area in each band, for the record only
if {$check_stage eq "place"} {
    set band_file [open $build_dir/bands.txt r]
    while {[gets $band_file line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign $line band left right
        set left  [expr {round($left * $dbu)}]
        set right [expr {round($right * $dbu)}]
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set x0 [expr {max([$box xMin], $left)}]
            set x1 [expr {min([$box xMax], $right)}]
            if {$x1 > $x0} {
                set row_area [expr {$row_area + [um [expr {$x1 - $x0}]] * [um [$box dy]]}]
            }
        }
        set band_cells 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
                continue
            }
            set box [$inst getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$centre >= $left && $centre < $right} {
                set band_cells [expr {$band_cells + [um [$box dx]] * [um [$box dy]]}]
            }
        }
        if {$row_area > 0} {
            puts [format "CHECK band %-8s density %5.1f %% (cells %8.1f um2 over rows %8.1f um2)" \
                $band [expr {100 * $band_cells / $row_area}] $band_cells $row_area]
        }
    }
    close $band_file
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach text $faults {
    puts "CHECK FAIL $text"
}
if {[llength $faults] > 0} {
    utl::error FLW 30 "[llength $faults] floorplan faults in $check_def"
}
puts "CHECK PASS $passed groups on $check_def"
