# ============================================================================
# config.tcl
# Flow settings of the base level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name    lovech_bpu

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macro_masters  {fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# From the RTL freeze on the outline is fixed, and the netlist may grow up to
# this utilization of that core. Release 3.0's netlist, built for 833 ps,
# fills 56.4% (run r25).
set utilization_max       0.60
# Core of the RTL freeze, width and height in um (run r05)
set frozen_core           {239.328 159.570}

# A column's stacks are listed west to east, each as one role or as roles
# stacked from the south
#   band     kind    units                                         macros
set bands {
    west     logic   {u_desc_queue u_vector_unit u_fetch_ctrl u_rv_port
                      top u_ring_node u_config_sync}               {queue}
    list0    logic   {u_interp_l0}                                 {}
    banks    column  {}                                            {l0 l1_even}
    matcher  logic   {u_matcher u_window_store}                    {}
    odd      column  {}                                            {l1_odd p0}
    east     logic   {u_interp_l1 u_averager u_pred_store}         {}
}

# Band edges of the released floorplan (releases 2.0 to 2.2, run r20), in um
# from the core's west edge. With these set the bands, and with them the
# macros, stay where they were released, whatever the logic area; the
# larger logic of release 3.0 would need a density of 0.68 to size them
# afresh (run r25).
set frozen_bands {
    west 0.000 34.855 list0 34.855 57.887 banks 57.887 93.595
    matcher 93.595 183.238 odd 183.238 210.586 east 210.586 239.328
}

# Macros by wrapper path. The fakeram pins are all on the macro's left edge,
# so R0 faces them west and MY east. The offset is from the column bottom,
# or from the role below in a stack.
#   role     patterns                     orientation  offset (um)
set macro_roles {
    queue    *u_desc_queue*u_macro        MY           0
    l0       *g_l0_bank*u_macro           R0           0
    l1_even  *u_even_bank*u_macro         MY           0
    l1_odd   *u_odd_bank*u_macro          R0           0
    p0       *u_pred_store*u_macro        MY           21.6
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins of release 1.1
set pin_positions         flow/pin_positions.tcl

# North port groups over the bands from first to last: the requests over
# the west band, the returns over the bank columns and the matcher
#   ports         first   last
set pin_bands {
    fetch_req_*   west    west
    fetch_ret_*   banks   odd
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Lead of the rv_valid capture register and its gate stage (run r27)
set port_tap_lead         35.0
set port_tap_basis        lead
set port_split_port       {}
set port_lead_limit       38.0

# Release 3.0's second macro tap trial aims at the last port register's
# lead (cts.tcl), which its layout keeps
set tap_retrial_aim       port

# No clock gate is moved
set early_gates           {}
set early_gate_margin     5.0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# No setup repair after the hold buffers
set eco_setup_after_hold  0
set eco_setup_skip        {}
