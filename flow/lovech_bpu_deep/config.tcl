# ============================================================================
# config.tcl
# Flow settings of the deep-window derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name    lovech_bpu_deep

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set macro_masters  {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline and bands of the derivative's RTL freeze (run r30): the netlist
# of that freeze fills the core to 53.97%
set frozen_core           {271.188 180.900}
# A later netlist may fill the frozen core up to this utilization, as in
# the base
set utilization_max       0.60
set frozen_bands {
    west 0.000 35.041 l0 35.041 53.975 list0 53.975 75.346 banks 75.346 111.054
    matcher 111.054 200.515 odd 200.515 244.637 east 244.637 271.188
}

# A 256x64 bank is 42.0 um tall, so four stacked with their keep-outs and
# the south strip would need 187.4 um of a core about 180 um high. Stacks
# hold three banks at most, and two columns carry two stacks each, one
# facing west and one east. A column's stacks are listed west to east, each
# as one role or as roles stacked from the south.
#   band     kind    units                                         macros
set bands {
    west     logic   {u_desc_queue u_vector_unit u_fetch_ctrl u_rv_port
                      top u_ring_node u_config_sync}               {queue}
    l0       column  {}                                            {l0}
    list0    logic   {u_interp_l0}                                 {}
    banks    column  {}                                            {l0_l1_even l1_even}
    matcher  logic   {u_matcher u_window_store}                    {}
    odd      column  {}                                            {l1_odd l1_odd_high p0}
    east     logic   {u_interp_l1 u_averager u_pred_store}         {}
}

# Macros by wrapper path. The fakeram pins are all on the macro's left edge,
# so R0 faces them west and MY east. The offset is from the column bottom,
# or from the role below in a stack. The L0 stack starts two keep-outs above
# the queue macro (46.8 + 2 x 1.08 - 10.8 = 38.16 um over the column
# bottom), so that the queue's pins face rows and not the stack's back.
#   role         patterns                                     orientation  offset (um)
set macro_roles {
    queue        *u_desc_queue*u_macro                        MY           0
    l0           *g_l0_bank*?[012]?*u_macro                   MY           38.16
    l0_l1_even   {*g_l0_bank*?3?*u_macro
                  *g_l1_bank*?[34]?.u_even_bank*u_macro}      R0           0
    l1_even      *g_l1_bank*?[012]?.u_even_bank*u_macro       MY           0
    l1_odd       *g_l1_bank*?[012]?.u_odd_bank*u_macro        R0           0
    l1_odd_high  *g_l1_bank*?[34]?.u_odd_bank*u_macro         MY           0
    p0           *u_pred_store*u_macro                        MY           88.32
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins of run r31, fixed so that a later netlist keeps them
set pin_positions         flow/lovech_bpu_deep/pin_positions.tcl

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

# rv_ready reaches the rv_valid capture register through one gate
# (port_split_port), and the register is clocked for the widest window
# rather than for a lead (port_tap_basis): run r31's lead of 48 ps at SS
# became 3 ps at FF, and its data path had two gates where the base has one
# (window table of run r31, specification section 11.14). The search for its
# clock starts 20 ps ahead of the mean. Sign-off holds a port register within
# 41.7 ps of the mean; 38 ps leaves room for the 3 ps by which its arrivals
# may stray from the tree stage's.
set port_tap_lead         20.0
set port_tap_basis        window
set port_split_port       rv_ready
set port_lead_limit       38.0

# The second macro tap trial aims at the macro lead (cts.tcl)
set tap_retrial_aim       macro

# The list 1 read registers launch into the matcher's group sums. Run r31
# clocked them 48 ps after the sums (a clock gate behind a leaf buffer of
# its own, and two buffer levels), and 33 sums missed setup. Their gates
# are hung higher on the tree, so that the read registers come at least
# early_gate_margin ahead of the sums.
#   clock gate                               launching registers               capturing registers
set early_gates {
    u_window_store.u_even_read_gate.u_icg    u_window_store.even_read_data*    u_matcher.g_distance_dy*sum*
    u_window_store.u_odd_read_gate.u_icg     u_window_store.odd_read_data*     u_matcher.g_distance_dy*sum*
}
set early_gate_margin     5.0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# A second setup repair after the hold buffers, without the rv_valid end
set eco_setup_after_hold  1
set eco_setup_skip        {u_rv_port.rv_valid*/D}
