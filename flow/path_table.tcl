# ============================================================================
# path_table.tcl
# Every setup end under a slack bound on a placed layout, with its start,
# slack and logic depth, ideal clocks
# ============================================================================

# With PATH_TABLE_REPAIR = 1 the table is made after a setup repair of the
# placement in this session, which is not written back: it shows what
# sizing, buffering and threshold swaps alone reach on the RTL as it is.

source flow/config.tcl
set stage_input  $::env(PATH_TABLE_ODB)
source flow/setup.tcl

estimate_parasitics -placement
if {$::env(PATH_TABLE_REPAIR)} {
    repair_timing -setup -setup_margin 0
    estimate_parasitics -placement
}

set bound  $::env(PATH_TABLE_BOUND)
set output [open $::env(PATH_TABLE_TSV) w]
puts $output "# end\tstart\tslack_ps\tdepth\tend_clock\tstart_clock"
set count 0
foreach path [find_timing_paths -path_delay max -slack_max $bound -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set end_clock [get_full_name [get_property $path endpoint_clock]]
    set start_clock [get_full_name [get_property $path startpoint_clock]]
    # Depth: cells passed, each entered at an input pin and left at its output
    set depth 0
    set last ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_property $pin full_name]
        if {[get_property $pin direction] eq "output" && ![string match */QN $inst] && ![string match */Q $inst]} {
            incr depth
        }
    }
    puts $output [format "%s\t%s\t%.1f\t%d\t%s\t%s" $end $start $slack $depth $end_clock $start_clock]
    incr count
}
close $output
puts "PATH_TABLE $count ends at or under $bound ps"
