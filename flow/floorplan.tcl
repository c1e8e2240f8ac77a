# ============================================================================
# floorplan.tcl
# Outline, macro placement, pins, tracks and taps
# ============================================================================

source flow/config.tcl
set stage_input  $build_dir/synth.v
set stage_output $build_dir/2_1_floorplan.odb
source flow/setup.tcl
source flow/macro_roles.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area after the scan swap
# ----------------------------------------------------------------------------

# Flops that stay plain: those of the synchronizers
set sync_prefixes {}
set sync_file [open $build_dir/sync_instances.txt r]
while {[gets $sync_file line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} {
        lappend sync_prefixes "[lindex $line 0]."
    }
}
close $sync_file

set unit_area   {}
set cell_area   0.0
set macro_area  0.0
set scan_added  0.0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set name [$inst getName]
    set master_name [$master getName]
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
        set plain 0
        foreach prefix $sync_prefixes {
            if {[string first $prefix $name] == 0} {
                set plain 1
            }
        }
        if {!$plain} {
            set scan_master [[ord::get_db] findMaster SDFH$drive]
            set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
            set scan_added [expr {$scan_added + $scan_area - $area}]
            set area $scan_area
        }
    }
    set unit top
    regexp {^(u_[^./]+)} $name -> unit
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core at the starting utilization and aspect, in whole rows and sites
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_target * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]
set core_rows   [expr {int(round($core_height / $row_height))}]
set core_sites  [expr {int(round($core_width / $site_width))}]

# From the RTL freeze on the outline is fixed, and the utilization check
# below bounds the netlist in it
if {[llength $frozen_core] == 2} {
    set core_sites [expr {int(round([lindex $frozen_core 0] / $site_width))}]
    set core_rows  [expr {int(round([lindex $frozen_core 1] / $row_height))}]
}
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# The margin is a whole number of rows, and of sites on the sides
set margin_wanted [expr {$ring_offset + 2 * $ring_width + $ring_spacing + $pin_clearance}]
set margin_y [expr {ceil($margin_wanted / $row_height) * $row_height}]
set margin_x [expr {ceil($margin_wanted / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

puts [format "FLOORPLAN cells after scan swap  %10.1f um2 (scan adds %.1f)" $cell_area $scan_added]
puts [format "FLOORPLAN macros (%d)            %10.1f um2" [llength $macros] $macro_area]
puts [format "FLOORPLAN core                   %10.3f x %.3f um, %d rows" $core_width $core_height $core_rows]
puts [format "FLOORPLAN die                    %10.3f x %.3f um, margin %.3f x %.3f um" \
    $die_width $die_height $margin_x $margin_y]
puts [format "FLOORPLAN utilization            %10.2f %%" [expr {100.0 * $utilization}]]
if {[llength $frozen_core] == 2} {
    if {$utilization > $utilization_max} {
        utl::error FLW 2 "utilization [format %.4f $utilization] of the frozen core is above $utilization_max"
    }
} elseif {abs($utilization - $core_utilization) > 0.005} {
    utl::error FLW 2 "utilization [format %.4f $utilization] is off the target $core_utilization"
}

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

# Wrapper instances are found by their paths. Every macro has one role.
set role_macros {}
set role_orient {}
set role_offset {}
set role_width  {}
set role_height {}
set macro_role  {}
foreach {role patterns orient offset} $macro_roles {
    set ordered [role_macros $patterns $macros]
    foreach inst $ordered {
        if {[dict exists $macro_role [$inst getName]]} {
            utl::error FLW 9 "[$inst getName] has the roles [dict get $macro_role [$inst getName]] and $role"
        }
        dict set macro_role [$inst getName] $role
    }
    set master [[lindex $ordered 0] getMaster]
    dict set role_macros $role $ordered
    dict set role_orient $role $orient
    dict set role_offset $role $offset
    dict set role_width  $role [expr {double([$master getWidth]) / $dbu}]
    dict set role_height $role [expr {double([$master getHeight]) / $dbu}]
}
if {[dict size $macro_role] != [llength $macros]} {
    utl::error FLW 4 "macro roles cover [dict size $macro_role] of [llength $macros] macros"
}

# A stack is as wide as its widest role, and its roles face one way, so
# that their pin edges line up
proc stack_width {stack} {
    set width 0.0
    foreach role $stack {
        set width [expr {max($width, [dict get $::role_width $role])}]
    }
    return $width
}

foreach {band kind units roles} $bands {
    foreach stack $roles {
        if {[llength [lsort -unique [lmap role $stack { dict get $role_orient $role }]]] > 1} {
            utl::error FLW 11 "stack {$stack} of band $band mixes orientations"
        }
    }
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# A column band is its macros and their halos. A logic band holds its logic
# at band_density after growth and its corner macro, and is at least as wide
# as that macro.
set band_width {}
set band_logic {}
set logic_total 0.0
set used 0.0
foreach {band kind units roles} $bands {
    set logic 0.0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set logic [expr {$logic + [dict get $unit_area $unit]}]
        }
    }
    set width [expr {$logic * $band_growth / $band_density / $core_height}]
    if {$kind eq "column"} {
        set width [expr {2 * $macro_halo}]
        foreach stack $roles {
            set width [expr {$width + [stack_width $stack] + $site_width}]
        }
    } else {
        foreach role $roles {
            set macro_w [expr {[dict get $role_width $role] + $macro_halo}]
            set macro_h [expr {[dict get $role_height $role] + $macro_halo}]
            set width [expr {max($width + $macro_w * $macro_h / $core_height, $macro_w)}]
        }
        set logic_total [expr {$logic_total + $logic}]
    }
    dict set band_logic $band $logic
    dict set band_width $band $width
    set used [expr {$used + $width}]
}
set spare [expr {$core_width - $used}]
if {$spare < 0 && [llength $frozen_bands] == 0} {
    utl::error FLW 5 "bands need [format %.1f $used] um of a core [format %.1f $core_width] um wide"
}

set core_x $margin_x
set core_y $margin_y
set core_top [expr {$core_y + $core_height}]
set band_left {}
set band_right {}
set band_file [open $build_dir/bands.txt w]
puts $band_file "# band left right (um, die coordinates)"
set x $core_x
foreach {band kind units roles} $bands {
    set width [expr {[dict get $band_width $band] + $spare * [dict get $band_logic $band] / $logic_total}]
    if {[llength $frozen_bands] > 0} {
        # Frozen edges: each band must be listed, in order, from the core's
        # west edge to its east edge without a gap
        set found [lsearch -exact $frozen_bands $band]
        if {$found < 0 || $found % 3 != 0} {
            utl::error FLW 6 "band $band has no frozen edges"
        }
        lassign [lrange $frozen_bands [expr {$found + 1}] [expr {$found + 2}]] left right
        if {abs($core_x + $left - $x) > 0.001} {
            utl::error FLW 7 "frozen band $band starts at $left um, not where the band before it ends"
        }
        set width [expr {$right - $left}]
        if {$width < [dict get $band_width $band]} {
            puts [format "FLOORPLAN band %-8s frozen %.2f um, below the %.2f um that band_density gives" \
                $band $width [dict get $band_width $band]]
        }
    }
    dict set band_left $band $x
    dict set band_right $band [expr {$x + $width}]
    dict set band_width $band $width
    puts $band_file [format "%s %.3f %.3f" $band $x [expr {$x + $width}]]
    puts [format "FLOORPLAN band %-8s x %7.2f .. %7.2f um, logic %8.1f um2" \
        $band [expr {$x - $core_x}] [expr {$x - $core_x + $width}] [dict get $band_logic $band]]
    set x [expr {$x + $width}]
}
close $band_file
if {abs($x - $core_x - $core_width) > 0.001} {
    utl::error FLW 8 "bands end at [format %.3f [expr {$x - $core_x}]] um, not at the core's east edge"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Positions snap up to the site and row grid of the core
proc snap {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# A narrower macro in an MY stack keeps its pin edge at the stack's east
# side, less what the site grid takes off
proc role_left {left stack role} {
    global site_width role_width role_orient
    set spare [expr {[stack_width $stack] - [dict get $role_width $role]}]
    if {[dict get $role_orient $role] ne "MY" || $spare <= 0} {
        return $left
    }
    return [expr {$left + floor($spare / $site_width + 1e-6) * $site_width}]
}

# The SRAM pins are 24 nm squares on the macro edge, 24 nm from the supply
# stripes on M4. The router reaches them cleanly only where an M5 track
# lies just outside the pin edge, within the offsets of pin_track_window
# (nm from the track below, pins west for R0 and east for MY). A column
# is moved east by whole sites until every macro in it has such a track.
proc pin_track_shift {x stacks} {
    global core_x site_width macro_halo role_width role_orient pin_track_window macro_pin_pitch
    set pitch [expr {round($macro_pin_pitch * 1000)}]
    for {set shift 0} {$shift < $pitch / 6} {incr shift} {
        set left [expr {$x + $shift * $site_width}]
        set fits 1
        foreach stack $stacks {
            set left [snap $left $core_x $site_width]
            foreach role $stack {
                set orient [dict get $role_orient $role]
                set edge [role_left $left $stack $role]
                if {$orient eq "MY"} {
                    set edge [expr {$edge + [dict get $role_width $role]}]
                }
                set offset [expr {round($edge * 1000) % $pitch}]
                lassign [dict get $pin_track_window $orient] low high
                if {$offset < $low || $offset > $high} {
                    set fits 0
                }
            }
            set left [expr {$left + [stack_width $stack] + 2 * $macro_halo}]
        }
        if {$fits} {
            return $shift
        }
    }
    return -1
}

# Where no shift of the whole column serves, the column is split into the
# longest runs of stacks that one shift serves, west first, and each run
# moves the stacks east of it
proc stack_shifts {x stacks} {
    global core_x site_width macro_halo
    set shifts {}
    set left $x
    set first 0
    while {$first < [llength $stacks]} {
        for {set last [expr {[llength $stacks] - 1}]} {$last >= $first} {incr last -1} {
            set shift [pin_track_shift $left [lrange $stacks $first $last]]
            if {$shift >= 0} {
                break
            }
        }
        if {$shift < 0} {
            utl::error FLW 6 "no site shift gives every macro of {[lindex $stacks $first]} a track at its pins"
        }
        set left [expr {$left + $shift * $site_width}]
        foreach stack [lrange $stacks $first $last] {
            lappend shifts $shift
            set shift 0
            set left [snap $left $core_x $site_width]
            set left [expr {$left + [stack_width $stack] + 2 * $macro_halo}]
        }
        set first [expr {$last + 1}]
    }
    return $shifts
}

# A logic band's macro sits in the band's south-west corner, flush with the
# core edge. A column band stacks its macros from the column bottom.
set column_bottom [snap [expr {$core_y + $south_strip}] $core_y $row_height]
foreach {band kind units roles} $bands {
    set x [expr {[dict get $band_left $band] + $macro_halo}]
    if {$kind eq "logic"} {
        set x [dict get $band_left $band]
    }
    set shift [pin_track_shift $x $roles]
    if {$shift >= 0} {
        set x [expr {$x + $shift * $site_width}]
        set shifts [lrepeat [llength $roles] 0]
    } else {
        set shifts [stack_shifts $x $roles]
    }
    foreach stack $roles stack_shift $shifts {
        set x [snap [expr {$x + $stack_shift * $site_width}] $core_x $site_width]
        if {$kind eq "logic"} {
            set y $core_y
        } else {
            set y $column_bottom
        }
        foreach role $stack {
            if {$kind ne "logic"} {
                set y [expr {$y + [dict get $role_offset $role]}]
            }
            set left [role_left $x $stack $role]
            foreach inst [dict get $role_macros $role] {
                set y [snap $y $core_y $row_height]
                place_macro -macro_name [$inst getName] -location [list $left $y] \
                    -orientation [dict get $role_orient $role]
                $inst setPlacementStatus FIRM
                set y [expr {$y + [dict get $role_height $role] + 2 * $macro_halo}]
            }
        }
        set x [expr {$x + [stack_width $stack] + 2 * $macro_halo}]
    }
}

foreach inst $macros {
    set box [$inst getBBox]
    puts [format "FLOORPLAN macro %-50s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each group lies on its edge beside the logic that it serves: the west
# ports above the queue macro, the north groups over their bands, the
# others anywhere on their edge
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set queue_top 0.0
foreach inst [dict get $role_macros queue] {
    set queue_top [expr {max($queue_top, double([[$inst getBBox] yMax]) / $dbu)}]
}

# The regions are kept in a file, since placement places the pins again
set regions [list \
    [list {desc_* rv_*} left [expr {$queue_top + $pin_corner_avoidance}] [expr {$core_top - $pin_corner_avoidance}]]]
foreach {patterns first last} $pin_bands {
    set begin [expr {max([dict get $band_left $first], $core_x + $pin_corner_avoidance)}]
    set end   [expr {min([dict get $band_right $last], $core_x + $core_width - $pin_corner_avoidance)}]
    lappend regions [list $patterns top $begin $end]
}
lappend regions [list smp_* right * *] [list [dict get $pin_sides bottom] bottom * *]

set pin_file [open $build_dir/pin_regions.tcl w]
foreach region $regions {
    lassign $region patterns edge begin end
    set span "$begin-$end"
    if {$begin eq "*"} {
        set span *
    }
    puts $pin_file [list set_io_pin_constraint -pin_names [port_names $patterns] -region $edge:$span]
}
close $pin_file
source flow/pins.tcl

write_db $stage_output
