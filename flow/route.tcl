# ============================================================================
# route.tcl
# Global and detailed routing
# ============================================================================

source flow/corners.tcl
load_design $build_dir/4_1_spares.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M1 carries the cell pins and the rails, so routing starts on M2 as in the
# platform's own flow.
set_routing_layers -signal M2-$top_signal_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25

# Clock trunk nets
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        set_net_routing -layers $trunk_layers [get_nets [$net getName]]
    }
}

set start [clock seconds]
if {[catch {
    global_route -congestion_iterations 50 \
        -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt \
        -guide_file $build_dir/5_1_grt.guide -verbose
} message]} {
    write_db $build_dir/5_1_grt_failed.odb
    error "global route overflows, see $build_dir/reports/5_1_grt_congestion.rpt: $message"
}
puts "global_route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_stage 5_1_grt_tree

# Setup repair where the slow corner fails, rerouted incrementally. Hold
# waits for the extracted parasitics of the routed layout (eco.tcl).
lassign [scene_slack slow max] setup_worst
if {$setup_worst < 0} {
    global_route -start_incremental
    repair_setup 10.0
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
check_placement -verbose
report_stage 5_1_grt
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def

# Detailed routing starts only from a global route that meets setup at the
# slow corner within this much, since repair on routed wires is slow.
set setup_floor -50.0
lassign [scene_slack slow max] setup_worst
if {$setup_worst < $setup_floor} {
    error "setup at the slow corner misses by [format %.1f $setup_worst] ps after global route,\
           beyond $setup_floor ps: detailed routing not started"
}
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
    puts "global route only: detailed routing not started"
    exit 0
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# ASAP7 has no antenna rules, so no diodes are inserted
set start [clock seconds]
detailed_route \
    -output_drc $build_dir/reports/5_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer \
    -verbose 1
puts "detailed_route took [expr {[clock seconds] - $start}] s"
set violations [detailed_route_num_drvs]
check_antennas

# The database and DEF are written before extraction, which stops on any
# short that the router left
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
if {$violations > 0} {
    error "detailed routing leaves $violations violations, see $build_dir/reports/5_route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef -corner slow $build_dir/5_route.spef
read_spef -corner fast $build_dir/5_route.spef
report_stage 5_route
