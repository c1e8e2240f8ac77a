# ============================================================================
# eco2.tcl
# Armed receivers of the crossings on spare cells
# ============================================================================

source flow/corners.tcl
load_design $::env(ECO2_START)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $::env(ECO2_OUT)
file mkdir $out_dir

proc inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO2: no cell $name in the start layout"
    }
    return $inst
}

proc pin {inst_name pin_name} {
    set iterm [[inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO2: no pin $pin_name on $inst_name"
    }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "ECO2: pin $inst_name/$pin_name is open"
    }
    return $net
}

# The cell that drives a net, checked against the master that the base holds
proc driver {net master} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $master [[$inst getMaster] getName]]} {
                error "ECO2: [$net getName] is driven by [[$inst getMaster] getName], not $master"
            }
            return [$inst getName]
        }
    }
    error "ECO2: [$net getName] has no driver"
}

# Every net whose pins change, and the reason
set changed_nets {}
proc note_net {net reason} {
    global changed_nets
    dict lappend changed_nets [$net getName] $reason
}

proc reconnect {inst_name pin_name net reason} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        note_net $old "$inst_name/$pin_name off"
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net "$inst_name/$pin_name on"
    puts "ECO2 connect $inst_name/$pin_name to [$net getName]\
          (was [expr {$old eq "NULL" ? "open" : [$old getName]}])"
}

# Every load of a net but those named moves to another net
proc move_loads {from to keep reason} {
    foreach iterm [$from getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] || $name in $keep} continue
        reconnect $name [[$iterm getMTerm] getName] $to $reason
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "ECO2: net $name exists already"
    }
    $net setSigType SIGNAL
    return $net
}

# ----------------------------------------------------------------------------
# Logic that changes, found from the registers of the base
# ----------------------------------------------------------------------------

# CTRL receiver in the core domain. core_ctrl_seen's next state is
# AOI21(~seen, no_toggle, reset), core_ctrl_refine's is
# AO21(refine, no_toggle, AO21(hold, toggle, reset)).
set ctrl_ack    {u_config_sync.ctrl_ack$_DFFE_PP_}
set ctrl_seen   {u_config_sync.core_ctrl_seen$_SDFFE_PP0P_}
set ctrl_refine {u_config_sync.core_ctrl_refine$_SDFFE_PP1P_}
set ctrl_sync   {u_config_sync.u_ctrl_request_sync.stage2$_DFF_P_}

set seen_next   [driver [pin_net $ctrl_seen D] AOI21x1_*]
set refine_next [driver [pin_net $ctrl_refine D] AO21x1_*]
set refine_load [driver [pin_net $refine_next B] AO21x1_*]
set ctrl_no_toggle [pin_net $seen_next A2]
set ctrl_toggle    [pin_net $refine_load A2]
set core_reset     [pin_net $seen_next B]
set ctrl_request   [pin_net $ctrl_ack D]
if {[pin_net $refine_next A2] ne $ctrl_no_toggle} {
    error "ECO2: core_ctrl_refine and core_ctrl_seen do not share the no-toggle term"
}
puts "ECO2 CTRL receiver: no toggle [$ctrl_no_toggle getName], toggle [$ctrl_toggle getName],\
      request [$ctrl_request getName], reset [$core_reset getName]"

# STATUS receiver in the ring domain. Each output's next state is
# AO32(capture, hold, hold, output, keep), capture = AND(toggle, run) and
# keep = AND(run, ~toggle), where run is the synchronized ring reset
# inverted.
set status_ack  {u_config_sync.status_ack$_DFFE_PP_}
set status_err  {u_config_sync.ring_status_err$_SDFFE_PP0P_}
set status_sync {u_config_sync.u_status_request_sync.stage2$_DFF_P_}

set err_next       [driver [pin_net $status_err D] AO32x1_*]
set capture_gate   [driver [pin_net $err_next A1] AND2x*]
set keep_gate      [driver [pin_net $err_next B2] AND2x*]
set status_toggle  [pin_net $capture_gate A]
set ring_run       [pin_net $capture_gate B]
set status_no_toggle [pin_net $keep_gate B]
set status_request_n [pin_net $status_sync QN]
set inverters [lmap iterm [$status_request_n getITerms] {
    expr {[string match INVx* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}]
if {[llength $inverters] != 1} {
    error "ECO2: the STATUS request synchronizer drives [llength $inverters] inverters, not one"
}
set status_request [[[lindex $inverters 0] findITerm Y] getNet]
if {[pin_net $keep_gate A] ne $ring_run} {
    error "ECO2: capture and keep terms of the STATUS receiver use different resets"
}
puts "ECO2 STATUS receiver: toggle [$status_toggle getName], no toggle [$status_no_toggle getName],\
      request [$status_request getName], run [$ring_run getName]"

# Load enables of the holding registers. ctrl_hold's next state is
# AO32(~load, hold, hold, ctrl_bit, load) with load = AO32(request, run,
# ack, ~request, AND(run, ~ack)). Each status_hold bit's next state is
# AO32(no_load, hold, hold, count, ~no_load) with no_load =
# OR3(~settled, pending, reset).
set ctrl_hold_flop {u_config_sync.ctrl_hold$_DFFE_PP_}
set ctrl_hold_next [driver [pin_net $ctrl_hold_flop D] AO32x1_*]
set ctrl_load_gate [driver [pin_net $ctrl_hold_next B2] AO32x1_*]
set ctrl_send_gate [driver [pin_net $ctrl_load_gate B2] AND2x*]
if {[pin_net $ctrl_load_gate A2] ne $ring_run || [pin_net $ctrl_send_gate A] ne $ring_run} {
    error "ECO2: the ctrl_hold load enable does not take the ring reset where expected"
}
set ctrl_ack_n [pin_net $ctrl_send_gate B]

set status_hold_flop {u_config_sync.status_hold[0]$_DFFE_PP_}
set status_hold_next [driver [pin_net $status_hold_flop D] AO32x1_*]
set status_load_gate [driver [pin_net $status_hold_next A1] OR3x*]
if {[pin_net $status_load_gate C] ne $core_reset} {
    error "ECO2: the status_hold load enable does not take the core reset where expected"
}
puts "ECO2 load enables: ctrl_hold by $ctrl_load_gate, status_hold by $status_load_gate"

# ----------------------------------------------------------------------------
# Spare groups nearest the changed logic
# ----------------------------------------------------------------------------

# Each receiver takes one scan flip-flop and four or five gates from the complete
# group nearest its registers
set groups {}
foreach spare [$block getInsts] {
    if {[regexp {^(spare_g\d+)_([a-z0-9]+)_(\d+)$} [$spare getName] -> group kind index]} {
        lassign [$spare getLocation] x y
        dict lappend groups $group [list $kind [$spare getName] $x $y]
    }
}
puts "ECO2 spare groups found: [dict size $groups]"

proc nearest_group {groups names kinds} {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [[inst $name] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $names]}]
    set centre_y [expr {$sum_y / [llength $names]}]
    set best {}
    dict for {group cells} $groups {
        set found [lsort -unique [lmap cell $cells { lindex $cell 0 }]]
        if {[llength [lmap kind $kinds { expr {$kind in $found ? $kind : [continue]} }]] < [llength $kinds]} {
            continue
        }
        set distance 0.0
        foreach cell $cells {
            set distance [expr {$distance + abs([lindex $cell 2] - $centre_x) + abs([lindex $cell 3] - $centre_y)}]
        }
        set distance [expr {$distance / [llength $cells] / 1000.0}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $group $distance]
        }
    }
    return $best
}

set used_spares {}
proc take_spare {group kind index function} {
    global used_spares
    set name ${group}_${kind}_$index
    set spare [inst $name]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    lappend used_spares [list $name $group $kind $function]
    return $name
}

set ctrl_group [nearest_group $groups [list $ctrl_ack $ctrl_seen $ctrl_refine $seen_next $refine_next] \
                    {sdff aoi22 nor2 inv}]
set status_group [nearest_group $groups [list $status_ack $status_err $capture_gate $keep_gate] \
                      {sdff oai22 nand2 inv}]
puts "ECO2 CTRL receiver takes [lindex $ctrl_group 0], [format %.1f [lindex $ctrl_group 1]] um away"
puts "ECO2 STATUS receiver takes [lindex $status_group 0], [format %.1f [lindex $status_group 1]] um away"
set ctrl_group [lindex $ctrl_group 0]
set status_group [lindex $status_group 0]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# The router learns of every connection made from here on
global_route -start_incremental

# CTRL: ctrl_armed is held as Q of a spare SDFH, whose QN gives ~armed.
# armed_next = ~reset & (armed | ~request) = AOI22(~armed, request, reset, reset)
# capture    = toggle & armed = NOR2(no_toggle, ~armed)
set armed_flop   [take_spare $ctrl_group sdff 0 u_config_sync.ctrl_armed]
set armed_gate   [take_spare $ctrl_group aoi22 0 "u_config_sync.ctrl_armed next state"]
set capture_gate_ctrl [take_spare $ctrl_group nor2 0 "CTRL capture, toggle and armed"]
set capture_inv  [take_spare $ctrl_group inv 0 "CTRL capture, inverted"]

set ctrl_armed_n     [new_net u_config_sync.ctrl_armed_n]
set ctrl_armed_next  [new_net u_config_sync.ctrl_armed_next]
set ctrl_capture     [new_net u_config_sync.ctrl_capture]
set ctrl_capture_n   [new_net u_config_sync.ctrl_capture_n]

reconnect $armed_gate A1 $ctrl_armed_n   "~armed"
reconnect $armed_gate A2 $ctrl_request   "request"
reconnect $armed_gate B1 $core_reset     "reset"
reconnect $armed_gate B2 $core_reset     "reset"
reconnect $armed_gate Y  $ctrl_armed_next "armed next"
reconnect $armed_flop D  $ctrl_armed_next "armed next"
reconnect $armed_flop QN $ctrl_armed_n   "~armed"
reconnect $capture_gate_ctrl A $ctrl_no_toggle "no toggle"
reconnect $capture_gate_ctrl B $ctrl_armed_n   "~armed"
reconnect $capture_gate_ctrl Y $ctrl_capture   "capture"
reconnect $capture_inv A $ctrl_capture   "capture"
reconnect $capture_inv Y $ctrl_capture_n "no capture"

# The outputs now load on capture in place of the raw toggle. The raw
# terms keep only the inverter between them and the new gate.
set ctrl_toggle_inverter [driver $ctrl_toggle INVx*]
move_loads $ctrl_no_toggle $ctrl_capture_n [list $ctrl_toggle_inverter $capture_gate_ctrl] "no capture"
move_loads $ctrl_toggle    $ctrl_capture   {} "capture"

# ctrl_ack is cleared in reset: ack_next = ~reset & request = NOR2(reset, ~request)
set ctrl_request_n [pin_net $ctrl_sync QN]
set ack_gate [take_spare $ctrl_group nor2 1 "u_config_sync.ctrl_ack next state"]
set ctrl_ack_next [new_net u_config_sync.ctrl_ack_next]
reconnect $ack_gate A $core_reset     "reset"
reconnect $ack_gate B $ctrl_request_n "~request"
reconnect $ack_gate Y $ctrl_ack_next  "ack next"
reconnect $ctrl_ack D $ctrl_ack_next  "ack next"

# STATUS: status_armed is held inverted, so QN of the spare SDFH gives armed.
# ~armed_next = ~(run & (armed | ~request)) = OAI22(armed, ~request, run, run)
# capture     = toggle & armed = INV(NAND2(toggle, armed))
set status_flop  [take_spare $status_group sdff 0 u_config_sync.status_armed]
set status_gate  [take_spare $status_group oai22 0 "u_config_sync.status_armed next state"]
set status_nand  [take_spare $status_group nand2 0 "STATUS capture, inverted"]
set status_inv   [take_spare $status_group inv 0 "STATUS capture"]

set status_armed        [new_net u_config_sync.status_armed]
set status_armed_next_n [new_net u_config_sync.status_armed_next_n]
set status_capture      [new_net u_config_sync.status_capture]
set status_capture_n    [new_net u_config_sync.status_capture_n]

reconnect $status_gate A1 $status_armed     "armed"
reconnect $status_gate A2 $status_request_n "~request"
reconnect $status_gate B1 $ring_run         "run"
reconnect $status_gate B2 $ring_run         "run"
reconnect $status_gate Y  $status_armed_next_n "~armed next"
reconnect $status_flop D  $status_armed_next_n "~armed next"
reconnect $status_flop QN $status_armed     "armed"
reconnect $status_nand A $status_toggle     "toggle"
reconnect $status_nand B $status_armed      "armed"
reconnect $status_nand Y $status_capture_n  "no capture"
reconnect $status_inv A $status_capture_n   "no capture"
reconnect $status_inv Y $status_capture     "capture"

set status_toggle_inverter [driver $status_no_toggle INVx*]
move_loads $status_toggle    $status_capture   [list $status_toggle_inverter $status_nand] "capture"
move_loads $status_no_toggle $status_capture_n {} "no capture"

# status_ack is cleared in reset: ack_next = run & request = INV(NAND2(run, request))
set ack_nand [take_spare $status_group nand2 1 "u_config_sync.status_ack next state, inverted"]
set ack_inv  [take_spare $status_group inv   1 "u_config_sync.status_ack next state"]
set status_ack_next_n [new_net u_config_sync.status_ack_next_n]
set status_ack_next   [new_net u_config_sync.status_ack_next]
reconnect $ack_nand A $ring_run          "run"
reconnect $ack_nand B $status_request    "request"
reconnect $ack_nand Y $status_ack_next_n "~ack next"
reconnect $ack_inv A $status_ack_next_n  "~ack next"
reconnect $ack_inv Y $status_ack_next    "ack next"
reconnect $status_ack D $status_ack_next "ack next"

# The load enables lose the reset. OR3(~settled, pending, ~settled) drops
# the reset term of status_hold's, and ctrl_hold's becomes
# AO32(request, request, ack, ~request, ~ack), the compare alone.
reconnect $status_load_gate C [pin_net $status_load_gate A] "no reset in the load enable"
reconnect $ctrl_load_gate A2 [pin_net $ctrl_load_gate A1] "no reset in the load enable"
reconnect $ctrl_load_gate B2 $ctrl_ack_n "no reset in the load enable"

# ----------------------------------------------------------------------------
# Clock, scan enable and chain of the new registers
# ----------------------------------------------------------------------------

# Each flip-flop takes the leaf and scan enable of its receiver's
# acknowledgement, and follows it in its scan chain
set chain_file $::env(ECO2_CHAINS)
set chain_in [open $chain_file]
set chain_lines [split [read $chain_in] \n]
close $chain_in

foreach {flop ack} [list $armed_flop $ctrl_ack $status_flop $status_ack] {
    reconnect $flop CLK [pin_net $ack CLK] "clock leaf"
    reconnect $flop SE  [pin_net $ack SE]  "scan enable"
    set ack_out [pin_net $ack QN]
    set next_flop ""
    foreach iterm [$ack_out getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set next_flop [[$iterm getInst] getName]
        }
    }
    if {$next_flop eq ""} {
        error "ECO2: $ack ends its scan chain"
    }
    reconnect $next_flop SI [pin_net $flop QN] "scan chain"
    reconnect $flop SI $ack_out "scan chain"

    # The chain list gains the flip-flop after the acknowledgement, and its
    # polarity turns, because the SDFH shifts out of QN
    set escaped [string map {[ \\[ ] \\]} $ack]
    set found 0
    set lines {}
    foreach line $chain_lines {
        if {[string first "{$escaped}" $line] >= 0} {
            lassign $line chain domain length polarity
            set flops [lrange $line 4 end]
            set position [lsearch -exact $flops $escaped]
            set flops [linsert $flops [expr {$position + 1}] $flop]
            set polarity [expr {$polarity eq "inverting" ? "non-inverting" : "inverting"}]
            set line "$chain $domain [llength $flops] $polarity [join [lmap f $flops { string cat "{" $f "}" }] { }]"
            puts "ECO2 chain $chain: $flop after $ack, [llength $flops] flip-flops, $polarity"
            incr found
        }
        lappend lines $line
    }
    if {$found != 1} {
        error "ECO2: $ack found in $found scan chains"
    }
    set chain_lines $lines
}

set chain_out [open $out_dir/scan_chains.txt w]
puts -nonewline $chain_out [join $chain_lines \n]
close $chain_out

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

# A net that lost a pin loses its wires and is routed again. A net that only
# gained pins keeps its wires, and the router adds the branches, so the
# reset, scan enable and clock nets are not rerouted in full.
set rerouted 0
set extended 0
dict for {name reasons} $changed_nets {
    set net [$block findNet $name]
    set lost [llength [lsearch -all $reasons "* off"]]
    set wire [$net getWire]
    if {$lost > 0 && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    } elseif {$wire ne "NULL"} {
        incr extended
    }
}
puts "ECO2 nets changed: [dict size $changed_nets], wires removed from $rerouted, extended $extended"
global_route -end_incremental

set nets_out [open $out_dir/eco2_nets.txt w]
puts $nets_out "# net\tchange"
dict for {name reasons} $changed_nets {
    puts $nets_out "$name\t[join $reasons {, }]"
}
close $nets_out

set spares_out [open $out_dir/eco2_spares.tsv w]
puts $spares_out "# cell\tgroup\tkind\tfunction"
foreach spare $used_spares {
    puts $spares_out [join $spare \t]
}
close $spares_out

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $out_dir/eco2_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_signal_layer \
    -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO2 detailed route violations: $violations"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $out_dir/final.v
if {$violations > 0} {
    error "ECO2: detailed route leaves $violations violations, see $out_dir/eco2_drc.rpt"
}

# ----------------------------------------------------------------------------
# Timing of the changed nets
# ----------------------------------------------------------------------------

# The fixed layout is extracted again, and every path through a changed
# net is timed, setup at SS and hold at FF, in the functional mode. The
# shift mode is timed by eco2_timing.tcl and by sign-off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef
dict for {name reasons} $changed_nets {
    if {[string match spare_g* $name]} continue
    set slacks {}
    foreach {delay scene} {max slow min fast} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene]
        lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts [format "ECO2 timing %-44s setup SS %8s  hold FF %8s" $name {*}$slacks]
}
