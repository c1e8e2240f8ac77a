# ============================================================================
# pins.tcl
# Signal pins at fixed positions or within edge regions
# ============================================================================

# The base keeps the ports, pin positions and outline of release 1.1.
# flow/pin_positions.tcl is generated from its final DEF by
# flow/pin_positions.py. A level without fixed positions places its pins
# within the floorplan's edge regions.
if {$pin_positions ne ""} {
    source $pin_positions
} else {
    source $build_dir/pin_regions.tcl
    place_pins \
        -hor_layers $pin_layer_horizontal \
        -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_avoidance \
        -min_distance $pin_min_distance \
        -min_distance_in_tracks
}
