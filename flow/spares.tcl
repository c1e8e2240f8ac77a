# ============================================================================
# spares.tcl
# Spare-cell groups after the clock tree
# ============================================================================

source flow/config.tcl
set stage_input  $build_dir/4_cts.odb
set stage_output $build_dir/4_1_spares.odb
source flow/setup.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set data_dir $build_dir/spares
file mkdir $data_dir

proc microns {value} {
    return [format %.4f [expr {$value / double($::dbu)}]]
}

proc centre {box} {
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Flip-flops, rows, macros and fixed cells
# ----------------------------------------------------------------------------

set out [open $data_dir/flops.tsv w]
puts $out "instance\tunit\tx\ty"
foreach cell [all_registers -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    puts $out "[$inst getName]\t$unit\t[join [centre [$inst getBBox]] \t]"
}
close $out

set out [open $data_dir/rows.tsv w]
puts $out "name\torient\tx0\ty0\tx1\ty1\tsite_width"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out [join [list [$row getName] [$row getOrient] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [microns [[$row getSite] getWidth]]] \t]
}
close $out

set macros [open $data_dir/macros.tsv w]
set blocked [open $data_dir/blocked.tsv w]
puts $macros "instance\tx0\ty0\tx1\ty1"
puts $blocked "instance\tx0\ty0\tx1\ty1"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set place [join [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]] \t]
    if {[[$inst getMaster] isBlock]} {
        puts $macros $place
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        puts $blocked $place
    }
}
close $macros
close $blocked

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

set high_pins {}
set out [open $data_dir/masters.tsv w]
puts $out "master\twidth"
set handle [open $spare_group_file]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] kind master count pins
    if {$kind eq "kind"} continue
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 60 "spare cell $master is not in the libraries"
    }
    puts $out "$master\t[microns [$lib_master getWidth]]"
    dict set high_pins $kind [expr {$pins eq "-" ? {} : [split $pins ,]}]
}
close $handle
close $out

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------

exec python3 flow/spare_sites.py $data_dir --group $spare_group_file --units [join $spare_units ,] \
    --radius $spare_radius --capacity $spare_capacity --macro-clearance $spare_macro_clearance \
    >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Cells and tie nets
# ----------------------------------------------------------------------------

# Tie cells come first in each group, so their nets exist for the rest
set places {}
set handle [open $data_dir/places.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master x y orient
    set tie [regexp {_tie(hi|lo)$} $name]
    lappend places [list [expr {!$tie}] $name $master $x $y $orient]
}
close $handle
set places [lsort -index 0 -integer $places]

set spare_insts {}
set spare_nets {}
foreach place $places {
    lassign $place - name master x y orient
    regexp {^(spare_g[0-9]+)_([a-z0-9]+)} $name -> group kind
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst

    if {$kind in {tiehi tielo}} {
        set net [odb::dbNet_create $block [expr {$kind eq "tiehi" ? "${group}_high" : "${group}_low"}]]
        $net setSigType SIGNAL
        lappend spare_nets $net
        [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
        continue
    }

    # Inputs on the group's tie nets, outputs open
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set level [expr {[$mterm getName] in [dict get $high_pins $kind] ? "high" : "low"}]
        [$inst findITerm [$mterm getName]] connect [$block findNet ${group}_$level]
    }
}
global_connect

# Kept from repair and resizing, and set only once connected, since a kept
# cell's pins can no longer be connected
foreach object [concat $spare_insts $spare_nets] {
    $object setDoNotTouch 1
}

# The groups stand on placed logic, which moves aside. The tree stays as it
# was built, so the groups no longer steer it.
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "SPARES [llength $spare_nets] tie nets, [llength $spare_insts] cells"

write_db $stage_output
write_def [file rootname $stage_output].def
