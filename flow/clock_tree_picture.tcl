# ============================================================================
# clock_tree_picture.tcl
# Picture of the clock tree by arrival time
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $std_libs $macro_libs] {
    read_liberty $lib
}
read_def $::env(PICTURE_DEF)

# Slow corner, with the flow's clock wire estimate
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

save_clocktree_image -width 1400 -height 900 -clock core_clk $::env(PICTURE_IMAGE)
