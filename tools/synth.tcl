# ============================================================================
# synth.tcl
# Synthesis of a level of lovech_bpu with gatesyn
# ============================================================================

source flow/config.tcl

file mkdir $build_dir
set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

foreach lib $std_libs {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# The level's RTL files and defines come from its design file, by make
set sources {}
foreach file [lsort $::env(SYNTH_RTL)] {
    if {$file ne $clock_gate_rtl} {
        lappend sources $file
    }
}
lappend sources $clock_gate_cell

set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}

# Registers keep their names and polarity for the RTL and equivalence checks
set_register_policy keep
set_design_rules -same_polarity
read_rtl -top $design_name {*}$defines {*}$sources
set_keep_hierarchy {*}$kept_modules
set_keep_registers
link_design $design_name

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file delete -force $build_dir/synth_stages
synthesize -effort high -stages $build_dir/synth_stages

write_netlist -flat -paths $build_dir/synth.v
write_netlist $build_dir/synth_hier.v
write_register_record $build_dir/synth_registers.tsv

# ----------------------------------------------------------------------------
# Synchronizer instances
# ----------------------------------------------------------------------------

# The kept netlist names each synchronizer instance inside its parent
# module. Paths are built from the top down, as the flat netlist spells them.
# A module built in variants is written as name$1 or name__hash.
set module_body {}
set current_module ""
set netlist [open $build_dir/synth_hier.v r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
        set current_module $name
        dict set module_body $name {}
    } elseif {[regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\($} $line -> master instance]} {
        if {[dict exists $module_body $master]} {
            dict lappend module_body $current_module [list $master [string trimleft $instance \\]]
        }
    }
}
close $netlist

set sync_paths {}
set pending [list [list $design_name ""]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] module prefix
    set pending [lrange $pending 1 end]
    foreach child [dict get $module_body $module] {
        lassign $child master instance
        set path "$prefix$instance"
        regsub {(\$[0-9a-z]+|__[0-9a-f]+)$} $master "" base
        if {[lsearch -exact $sync_modules $base] >= 0} {
            lappend sync_paths [list $path $base]
        }
        if {[dict exists $module_body $master]} {
            lappend pending [list $master "$path."]
        }
    }
}

set sync_file [open $build_dir/sync_instances.txt w]
puts $sync_file "# instance module"
foreach entry [lsort $sync_paths] {
    puts $sync_file [join $entry " "]
}
close $sync_file

# ----------------------------------------------------------------------------
# Figures by unit
# ----------------------------------------------------------------------------

set unit_cells {}
set unit_flops {}
set unit_area {}
set total_cells 0
set total_flops 0
set total_gates 0
set std_area 0.0
set macro_area 0.0
set macro_count 0
set vt_count [dict create R 0 L 0 SL 0]
set flop_masters {}

foreach cell [get_cells -hierarchical *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set unit "(top)"
    if {[regexp {^(u_[^./]+)} $name -> prefix]} {
        set unit $prefix
    }
    if {![dict exists $unit_cells $unit]} {
        dict set unit_cells $unit 0
        dict set unit_flops $unit 0
        dict set unit_area $unit 0.0
    }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    incr total_cells
    set std_area [expr {$std_area + $area}]
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr unit_flops $unit
        dict incr flop_masters $master
        incr total_flops
    }
    if {[string match ICG* $master]} {
        incr total_gates
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr vt_count $vt
    }
}

set report [open $build_dir/synth_report.txt w]
puts $report "Synthesis of $design_name"
puts $report ""
puts $report [format "%-20s %8s %8s %12s" unit cells flops "area (um2)"]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report [format "%-20s %8d %8d %12.1f" $unit \
        [dict get $unit_cells $unit] [dict get $unit_flops $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-20s %8d %8d %12.1f" total $total_cells $total_flops $std_area]
puts $report ""
puts $report [format "%-28s %12d" "standard cells" $total_cells]
puts $report [format "%-28s %12d" "flip-flops" $total_flops]
puts $report [format "%-28s %12d" "clock gates" $total_gates]
puts $report [format "%-28s %12.1f" "standard-cell area (um2)" $std_area]
puts $report [format "%-28s %12d" "macros" $macro_count]
puts $report [format "%-28s %12.1f" "macro area (um2)" $macro_area]
foreach vt {R L SL} {
    puts $report [format "%-28s %12d" "cells of Vt $vt" [dict get $vt_count $vt]]
}
puts $report ""
puts $report "Flip-flops by cell"
foreach master [lsort [dict keys $flop_masters]] {
    puts $report [format "  %-26s %8d" $master [dict get $flop_masters $master]]
}
close $report

report_wns -digits 1 > $build_dir/synth_timing.txt
report_tns -digits 1 >> $build_dir/synth_timing.txt
report_checks -path_count 5 -group_path_count 5 -digits 1 >> $build_dir/synth_timing.txt
