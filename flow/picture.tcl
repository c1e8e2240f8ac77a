# ============================================================================
# picture.tcl
# Layout picture of a DEF
# ============================================================================

source flow/config.tcl

set picture_def   $::env(PICTURE_DEF)
set picture_image $::env(PICTURE_IMAGE)
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
    read_lef $lef
}
read_def $picture_def

# Each unit in a colour of its own, named at the centre of its cells
set unit_groups {
    u_matcher      0
    u_interp_l0    1
    u_interp_l1    2
    u_window_store 3
    u_averager     4
    u_fetch_ctrl   5
    u_desc_queue   6
    u_vector_unit  6
    u_rv_port      6
    u_pred_store   7
}
set unit_sums {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_[^./]+)} [$inst getName] -> unit] && [dict exists $unit_groups $unit]} {
        lappend unit_members($unit) [$inst getName]
        set box [$inst getBBox]
        dict lappend unit_sums $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set labels {}

# Spare groups in place of the units, each named at its centre
set spare_members {}
if {[info exists ::env(PICTURE_SPARES)]} {
    set unit_groups {}
    set unit_sums {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
        lappend spare_members [$inst getName]
        set box [$inst getBBox]
        lappend spare_boxes($group) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach group [array names spare_boxes] {
        set xs {}
        set ys {}
        foreach {x0 y0 x1 y1} $spare_boxes($group) {
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
        set y [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 1.0}]
        lappend labels [list $x $y g$group]
    }
}
dict for {unit points} $unit_sums {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    lappend labels [list [expr {$x / [llength $points] / $dbu}] [expr {$y / [llength $points] / $dbu}] $unit]
}

# A small picture leaves out the signal wires as well
set hidden_layers {M5 M6 M7 M8 M9}
if {$picture_width < 1000} {
    set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}

# Display controls work only inside the GUI, which runs offscreen here.
# The supply mesh would hide the cells.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    foreach layer $::hidden_layers {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach {unit group} $::unit_groups {
        foreach name $::unit_members($unit) {
            gui::highlight_inst $name $group
        }
    }
    foreach name $::spare_members {
        gui::highlight_inst $name 0
    }
    foreach label $::labels {
        lassign $label x y unit
        gui::add_label $x $y $unit
    }
    save_image -width $::picture_width $::picture_image
}
gui::show $view false
