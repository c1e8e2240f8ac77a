# ============================================================================
# level.mk
# Make settings of the deep-window derivative
# ============================================================================

# The design file sets the define that gives eight window slots, the 256x64
# banks and the top's own name
DESIGN          := lovech_bpu_deep
DESIGN_FILE     := designs/lovech_bpu_deep.json
SIGNOFF_CONFIG  := signoff/lovech_bpu_deep.toml
BENCH_FILE_LIST := tests/deep/bench.f

# Highest return latency at 96 cycles a block, 96.08 one cycle beyond
# (specification, section 11.3)
LATENCY_LIMIT   := 547

# ----------------------------------------------------------------------------
# Goals and listed misses of the own checks
# ----------------------------------------------------------------------------

MACRO_COUNT     := 17

# The derivative's goal: logic cell area at most 16,900 um2 with the spares
GOAL_LOGIC_AREA := 16900

# The two P0 banks miss the tap lead aim of 65 +/- 10 ps at FF, by leading
# too little (53.2 and 43.8 ps at the tree stage of run r36). The base's
# three attempts (specification, section 10.7) and the derivative's own,
# which aimed the second tap trial at the macro lead in place of the port
# register's (runs r34 to r36: 15 of 17 within the aim, against 5 of 17 in
# run r31), leave no tree net earlier near the P0 stack, whose launching
# flops the setup repair takes earlier. Their read-path hold buffers and
# hold slack are in the closing run's record.
TAP_LEAD_MISSES := u_pred_store.g_bank\[0\].u_bank.u_macro, \
                   u_pred_store.g_bank\[1\].u_bank.u_macro

# ----------------------------------------------------------------------------
# Released abstract
# ----------------------------------------------------------------------------

# The abstract of release 4.0, from the views of run r38
LEF_RELEASE         := release 4.0 (run r38)
RELEASED_LEF_SHA256 := 07169dd2c443649e51baf37986f640f83d6c263bc0e3795d433ad126f1ee312e

# ----------------------------------------------------------------------------
# Steps of make ci and make signoff
# ----------------------------------------------------------------------------

# The model and the checks' selftests do not depend on the level and run
# with the base. The unit checks and the interpolator reset case take the
# level's configuration and run here as on the base. The abstract check
# (lef-check) holds the LEF of release 4.0.
CI_STEPS := deep-bench-check deep-bench-check-selftest bench-units signoff-ci bench-four-state \
            bench-units-four-state latency-limit latency-limit-selftest \
            interp-reset interp-reset-verilator \
            ci-flow check-floorplan check-floorplan-selftest equivalence signoff-early \
            scan-shift scan-shift-selftest reset-sim reset-sim-selftest power-up-sim \
            power-up-sim-selftest power-up-sim-random

SIGNOFF_STEPS := checks signoff-full hold-gap scan-shift scan-shift-selftest \
                 bench-four-state bench-units-four-state interp-reset reset-sim reset-sim-selftest \
                 power-up-sim power-up-sim-selftest power-up-sim-random views lef-check
