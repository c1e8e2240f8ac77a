# ============================================================================
# scan_insert.tcl
# Swap flip-flops for scan flip-flops
# ============================================================================

source flow/config.tcl
set stage_input  $build_dir/2_1_floorplan.odb
set stage_output $build_dir/2_2_scan.odb
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synchronizer flops stay plain
# ----------------------------------------------------------------------------

set sync_prefixes {}
set sync_file [open $build_dir/sync_instances.txt r]
while {[gets $sync_file line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} {
        lappend sync_prefixes "[lindex $line 0]."
    }
}
close $sync_file

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan cell has more pins than the plain one, which swapMaster refuses,
# so each flop is made anew under its own name. SI is tied to the flop's
# own QN until the chains are stitched after global placement.
set enable_net [$block findNet $scan_enable]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
        continue
    }
    set name [$inst getName]
    set plain 0
    foreach prefix $sync_prefixes {
        if {[string first $prefix $name] == 0} {
            set plain 1
        }
    }
    if {$plain} {
        incr kept
        continue
    }

    set data_net   [[$inst findITerm D] getNet]
    set clock_net  [[$inst findITerm CLK] getNet]
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}_scan_qn"]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster SDFH$drive] $name]
    [$scan_inst findITerm D]   connect $data_net
    [$scan_inst findITerm CLK] connect $clock_net
    [$scan_inst findITerm QN]  connect $output_net
    [$scan_inst findITerm SE]  connect $enable_net
    [$scan_inst findITerm SI]  connect $output_net
    incr swapped
}
puts "SCAN swapped $swapped flip-flops, $kept synchronizer flip-flops stay plain"

write_db $stage_output
