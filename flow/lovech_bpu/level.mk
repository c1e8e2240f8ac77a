# ============================================================================
# level.mk
# Make settings of the base level
# ============================================================================

DESIGN          := lovech_bpu
DESIGN_FILE     := design.json
SIGNOFF_CONFIG  := signoff/lovech_bpu.toml

# ----------------------------------------------------------------------------
# Goals and listed misses of the own checks
# ----------------------------------------------------------------------------

MACRO_COUNT     := 17

# Goal of release 3.0: logic cell area at most 16,100 um2 with the spares
GOAL_LOGIC_AREA := 16100

# Listed misses of the SRAM tap lead goal (run r27), each of which must
# still miss. The setup repair after the tree takes the launching flops of
# these macros' inputs earlier, and no tap comes earlier than the roots at
# the trunk's end (specification, section 10.7).
TAP_LEAD_MISSES := u_desc_queue.u_queue.u_macro, \
                   u_pred_store.g_bank\[0\].u_bank.u_macro, \
                   u_pred_store.g_bank\[1\].u_bank.u_macro, \
                   u_window_store.g_l0_bank\[0\].u_bank.u_macro, \
                   u_window_store.g_l0_bank\[1\].u_bank.u_macro, \
                   u_window_store.g_l0_bank\[2\].u_bank.u_macro, \
                   u_window_store.g_l0_bank\[3\].u_bank.u_macro, \
                   u_window_store.g_l1_bank\[0\].u_even_bank.u_macro, \
                   u_window_store.g_l1_bank\[0\].u_odd_bank.u_macro, \
                   u_window_store.g_l1_bank\[1\].u_even_bank.u_macro, \
                   u_window_store.g_l1_bank\[1\].u_odd_bank.u_macro, \
                   u_window_store.g_l1_bank\[2\].u_even_bank.u_macro, \
                   u_window_store.g_l1_bank\[2\].u_odd_bank.u_macro, \
                   u_window_store.g_l1_bank\[3\].u_even_bank.u_macro, \
                   u_window_store.g_l1_bank\[3\].u_odd_bank.u_macro, \
                   u_window_store.g_l1_bank\[4\].u_odd_bank.u_macro

# ----------------------------------------------------------------------------
# Released abstract
# ----------------------------------------------------------------------------

# Release 3.0 keeps the outline, pins and edges of releases 2.0 to 2.2, whose
# abstract was byte for byte the same in all three (hash of run r20)
LEF_RELEASE         := releases 2.0 to 2.2
RELEASED_LEF_SHA256 := 85f7518faaf1287e00e9fd2d1c23a19dd3f7f3cab89792128f61f4beababf2a6

# ----------------------------------------------------------------------------
# Steps of make ci and make signoff
# ----------------------------------------------------------------------------

# Every step runs, also after a failure, and counts once. The scan flush
# runs on the stitched netlist, as CI builds no routed design.
CI_STEPS := model-test bench-units bench-units-selftest signoff-ci bench-four-state \
            bench-units-four-state bench-four-state-selftest latency-limit latency-limit-selftest \
            interp-reset interp-reset-verilator \
            interp-reset-selftest ci-flow check-floorplan check-floorplan-selftest equivalence \
            signoff-early checks-selftest reset-sim reset-sim-selftest power-up-sim \
            power-up-sim-selftest power-up-sim-random scan-shift scan-shift-selftest sync-proof \
            sync-proof-selftest

# The layout to GDS, then the own checks, the whole sign-off run, the hold
# comparison with that run, the scan flush, the reset, power-up and
# four-state runs and the hand-off views. The checks come first because the
# sign-off run compares their tables with the committed ones.
SIGNOFF_STEPS := checks-selftest checks signoff-full hold-gap scan-shift scan-shift-selftest \
                 reset-sim reset-sim-selftest power-up-sim power-up-sim-selftest power-up-sim-random \
                 bench-four-state bench-units-four-state interp-reset views views-selftest lef-check
