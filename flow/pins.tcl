# ============================================================================
# pins.tcl
# Signal pins at fixed positions or within edge regions
# ============================================================================

# A level with fixed positions sources the place_pin commands that
# flow/pin_positions.py wrote from one of its final DEFs. A level without
# them places its pins within the floorplan's edge regions.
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
