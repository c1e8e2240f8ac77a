# ============================================================================
# eco.tcl
# Timing repair on the routed block
# ============================================================================

source flow/corners.tcl
source tools/repair_options.tcl
load_design $build_dir/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Sign-off's own SPEF files are taken where they are given, else the
# layout is extracted here
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_DIR)/slow.spef
    read_spef -corner fast $::env(ECO_SPEF_DIR)/fast.spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_eco_before.spef
    read_spef -corner slow $build_dir/5_eco_before.spef
    read_spef -corner fast $build_dir/5_eco_before.spef
}
report_stage 5_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        set nets [lmap iterm [$inst getITerms] {
            expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
        }]
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y $nets]
    }
    return $states
}

set before [cell_states]
remove_fillers
global_route -start_incremental
repair_setup 0.0
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Setup again after the hold buffers (eco_setup_after_hold, each level's
# settings). The ends of eco_setup_skip are left out of this repair alone:
# the rv_valid capture register's slack is set by its clock (cts.tcl), and
# the repair stalls on it and leaves the other ends as they were (run r32).
# Sign-off times those ends as it times every other.
if {$eco_setup_after_hold} {
    set skipped [get_pins $eco_setup_skip]
    if {![llength $skipped]} { error "eco_setup_skip matches no pin: $eco_setup_skip" }
    set_false_path -setup -to $skipped
    repair_setup 0.0
    unset_path_exceptions -setup -to $skipped
}

# Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The router keeps the old wires of every net that it is not told of, so the
# nets of new, resized, moved and removed cells lose theirs
set after [cell_states]
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 }
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $state 3] { dict set touched $net 1 }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "ECO: [dict size $changed] cells new or resized, wires of $destroyed nets taken out"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and results
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $build_dir/reports/5_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer \
    -verbose 1
set violations [detailed_route_num_drvs]

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def
if {$violations > 0} {
    error "the ECO's detailed route leaves $violations violations, see $build_dir/reports/5_eco_drc.rpt"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef -corner slow $build_dir/5_eco.spef
read_spef -corner fast $build_dir/5_eco.spef
report_stage 5_eco
