# ============================================================================
# config.tcl
# Flow settings of the deep-window derivative
# ============================================================================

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

# No fixed positions: pins are placed within their edge regions
set pin_positions         {}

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

# The derivative's tree has no net or buffer trial within 3 ps of the base's
# 35 ps lead for the rv_valid capture register; its best is 31.9 ps (run
# r31). A lead of 34 ps keeps that tap, and 37 ps at most stays well inside
# the 41.7 ps that sign-off allows a port register.
set port_tap_lead         34.0
