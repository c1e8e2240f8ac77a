# ============================================================================
# eco1_picture.tcl
# New cells of ECO 1 in place
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New cells, their registers and the nets between them
set cells {}
set file [open $::env(ECO1_CELLS) r]
foreach line [split [read $file] \n] {
    if {$line ne ""} {
        lappend cells [lindex $line 0]
    }
}
close $file

set registers {}
set nets {}
set boxes {}
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in $::env(PICTURE_DEF)"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend nets [$net getName]
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isSequential]} {
                lappend registers [[$load getInst] getName]
            }
        }
    }
    regexp {^([^.]+)} $name -> unit
    set box [$inst getBBox]
    dict lappend boxes $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set nets [lsort -unique $nets]
set registers [lsort -unique $registers]

# One frame a unit, 5 um around its new cells
set margin [expr {5 * $dbu}]
set frames {}
dict for {unit values} $boxes {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $values {
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    dict set frames $unit [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
                                            [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                                            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
                                            [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {
        expr {double($value) / $dbu}
    }]
}

# New cells red, their registers yellow and their nets blue, over the cells
# alone
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach name $::registers {
        gui::highlight_inst $name 1
    }
    foreach name $::nets {
        gui::highlight_net $name 3
    }
    foreach name $::cells {
        gui::highlight_inst $name 0
    }
    dict for {unit area} $::frames {
        save_image -area $area -width 800 [string map [list %unit $unit] $::env(PICTURE_IMAGE)]
    }
}
gui::show $view false
