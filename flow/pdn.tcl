# ============================================================================
# pdn.tcl
# Power grid from the rails to M9
# ============================================================================

source flow/config.tcl
set stage_input  $build_dir/2_2_scan.odb
set stage_output $build_dir/2_floorplan.odb
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $supply_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 shapes are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_ring -grid core -layers $supply_only_layers \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

foreach layer $grid_rails {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}

# Straps on the ring's layers run out to the ring
set grid_layers $grid_rails
foreach {layer width pitch offset} $grid_straps {
    set reach {}
    if {$layer in $supply_only_layers} {
        set reach -extend_to_core_ring
    }
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$reach
    lappend grid_layers $layer
}

# Vias between each pair of neighbouring layers
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
    set pair [list $lower $upper]
    set cuts {}
    if {[dict exists $grid_cut_pitch $pair]} {
        set cuts [list -cut_pitch [dict get $grid_cut_pitch $pair]]
    }
    add_pdn_connect -grid core -layers $pair {*}$cuts
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

define_pdn_grid -name macros -macro -default -grid_over_pg_pins -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net $supply_net -floorplanning
check_power_grid -net $ground_net -floorplanning

write_db $stage_output
write_def [file rootname $stage_output].def
