# ============================================================================
# config.tcl
# Flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

set sdc_file       constraints/lovech_bpu.sdc
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set lef_dir        $platform_dir/lef

# The level names the build folder and the file of settings that differ
# between the base and the derivative, the top module's name among them
set level          [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "lovech_bpu"}]
set build_dir      build/$level
source flow/$level/config.tcl

# ----------------------------------------------------------------------------
# Libraries, slow corner (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

# RVT and LVT only. SLVT is left out, so its share stays far below the
# specification's limit of 28% of the cells.
set std_libs {}
foreach vt {RVT LVT} {
    lappend std_libs \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The SRAM views are in ns and must follow the cells, which set ps
set macro_libs     {}
set macro_lefs     {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef       $lef_dir/asap7_tech_1x_201209.lef
set std_lefs       [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                         $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef]

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins. Scan
# cells come in by the swap after the floorplan.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    SDF*
    DHL*
    DLL*
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Units and two-flop synchronizers stay as modules, so every cell carries its
# unit's instance path and the synchronizer registers can be found by name.
# The reset synchronizers' flops have an asynchronous reset and stay plain
# in any case.
set kept_modules {
    desc_queue vector_unit fetch_ctrl window_store interp pred_store
    matcher averager rv_port ring_node config_sync sync_2ff
}
set sync_modules   {sync_2ff}

# The behavioural clock gate of the RTL is replaced by the kit's ICG
set clock_gate_rtl  rtl/clock_gate.v
set clock_gate_cell flow/clock_gate_asap7.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name             asap7sc7p5t
set row_height            0.270
set site_width            0.054

set core_utilization      0.54
set core_aspect           1.5
# The die margin holds the core ring and 1 um for the pins' escape on M4 and
# M5. Ring wires of 1 um and wider need 1 um between them on M8 and M9.
set ring_offset           0.500
set ring_width            1.600
set ring_spacing          1.000
set pin_clearance         1.000

# Bands run from west to east. A logic band holds units, and may hold a
# macro in its south-west corner. A column band holds stacks of macros side
# by side. Logic is sized at band_density after growth, and the width left
# over in the core goes to the logic bands by their logic area.
set band_density          0.65
set band_growth           1.15

# Keep-out around every macro for standard-cell rows. The bank columns
# start above a south strip for the ring node and the scan ports.
set macro_halo            1.080
# M4 and M5 track pitch, on which the SRAM pins sit
set macro_pin_pitch       0.048
# Offsets of a macro's pin edge above an M5 track (nm) that routed clean
set pin_track_window      {R0 {0 30} MY {32 47}}
set south_strip           10.800
set tap_distance          25
set tap_cell              TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_corner_avoidance  2.0
set pin_min_distance      2

# Edge of each port group. Within an edge the floorplan puts each group
# beside the logic that it serves.
set pin_sides {
    left    {desc_* rv_*}
    top     {fetch_req_* fetch_ret_*}
    right   {smp_*}
    bottom  {ring_* core_clk core_rst_n scan_* test_mode}
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The register that rv_ready reaches, and the gate stage of rv_valid, are
# clocked port_tap_lead (each level's settings) ahead of the registers' mean
# arrival at the slow corner (specification, section 10.4). The stage's
# index is matched by ?3?, since the brackets of its name are no pattern.
set port_tap_registers    {u_rv_port.rv_valid* u_core_reset_sync.g_gate.gate_stage?3?*}
set port_capture_registers {u_rv_port.rv_valid*}
set port_capture_cell     SDFHx4_ASAP7_75t_L

# Sign-off holds a port register within 5% of the period of the mean (41.7
# ps), and its arrivals lie up to 3 ps from the tree stage's, so the lead
# may stray by 3 ps. Hold at FF wants the lead as long as that allows. A register with no tree net near enough gets a buffer
# of its own, whose size sets its delay.
set port_tap_tolerance    3.0
set port_tap_trials       6
set port_tap_cells        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
                           BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set port_tap_buffer_delay 20.0
set port_tap_reach        60.0

# ----------------------------------------------------------------------------
# Routing layers and power grid
# ----------------------------------------------------------------------------

# Signals stay within M1 to M7, and M8 and M9 carry only the supply mesh.
# M1 is left to the cells' pins, as the platform does.
set signal_layers         M2-M7
set clock_layers          M4-M7
set trunk_layers          M6-M7
set top_signal_layer      M7
set supply_only_layers    {M8 M9}

set supply_net            VDD
set ground_net            VSS

# Straps of the core grid, the two nets spread evenly over each pitch. The
# M9 pitch puts a strap of each net over every bank column.
#   layer  width   pitch    offset (um)
set grid_straps {
    M5     0.120    5.400   0.300
    M6     0.288    5.400   0.513
    M7     0.544   10.800   1.000
    M8     1.600   21.600   2.000
    M9     1.600   12.000   2.000
}
set grid_rails            {M1 M2}
set rail_width            0.018

# The default via arrays from M6 up break the cut spacing rules, so these
# pairs take a wider cut pitch (um)
set grid_cut_pitch {
    {M6 M7}  {0.080 0.080}
    {M7 M8}  {0.080 0.080}
    {M8 M9}  {0.114 0.114}
}

# Macros take M5 straps over their M4 supply pins. The offset keeps the
# last strap inside the pins' ends.
set macro_strap_width     0.120
set macro_strap_pitch     2.700
set macro_strap_offset    1.000
set macro_grid_halo       0.000

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_chains           16
set ring_chain            16
set scan_enable           scan_en

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.65

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups are placed to reach every flop within 16 um at global placement,
# so that most flops have three or more groups within the 25 um limit. A
# group counts at most 500 flops, so dense logic gets more groups.
set spare_group_file      flow/spare_group.tsv
set spare_units {
    u_desc_queue u_vector_unit u_fetch_ctrl u_rv_port u_ring_node u_config_sync
    u_window_store u_interp_l0 u_interp_l1 u_pred_store u_matcher u_averager
}
set spare_radius          16.0
set spare_capacity        500
set spare_macro_clearance 5.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired only on the routed layout, on extracted parasitics, to
# this margin (ps). Run r18 compared the flow's hold slack at FF with
# sign-off's end by end in both modes. Sign-off was at most 7.8 ps worse, so
# the margin is that gap rounded up.
set hold_margin           8.0
