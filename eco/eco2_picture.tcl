# ============================================================================
# eco2_picture.tcl
# Reconnected spare cells of the fix in place
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $std_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc table_names {path} {
    set names {}
    set file [open $path r]
    foreach line [split [read $file] \n] {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names [lindex [split $line \t] 0]
        }
    }
    close $file
    return $names
}

# Used spares, the cells that their nets reach, and the changed nets
set spares [table_names $::env(ECO2_CELLS)]
set nets {}
foreach name [table_names $::env(ECO2_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(PICTURE_DEF)"
    }
    if {![string match spare_g* $name] && ![string match clknet* $name]} {
        lappend nets $name
    }
}
set neighbours {}
set boxes {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in $::env(PICTURE_DEF)"
    }
    regexp {^(spare_g\d+)_} $name -> group
    set box [$inst getBBox]
    dict lappend boxes $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 8} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {![string match spare_* [$cell getName]]} {
                lappend neighbours [$cell getName]
                set box [$cell getBBox]
                dict lappend boxes $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
set neighbours [lsort -unique $neighbours]

# One frame a group, 2 um around its spares and the cells that they join
set margin [expr {2 * $dbu}]
set frames {}
dict for {group values} $boxes {
    set xs {}
    set ys {}
    foreach {x0 y0 x1 y1} $values {
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set frame [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
                                [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                                [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
                                [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {
        expr {double($value) / $dbu}
    }]
    dict set frames $group $frame
    puts "ECO2 picture $group frame (um): $frame"
}

# Used spares green, the cells that they join yellow, the changed nets magenta
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    foreach name $::neighbours {
        gui::highlight_inst $name 1
    }
    foreach name $::nets {
        gui::highlight_net $name 3
    }
    foreach name $::spares {
        gui::highlight_inst $name 0
    }
    dict for {group area} $::frames {
        save_image -area $area -width 900 [string map [list %group $group] $::env(PICTURE_IMAGE)]
    }
}
gui::show $view false
