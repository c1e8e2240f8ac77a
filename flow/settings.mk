# ============================================================================
# settings.mk
# Level, build folder and thread count
# ============================================================================

# The base lovech_bpu, or its derivative lovech_bpu_deep, each with its own
# make settings in flow/LEVEL/level.mk
LEVEL       ?= lovech_bpu
include flow/$(LEVEL)/level.mk
BUILD_DIR   := build/$(LEVEL)

# Runs repeat exactly only at a fixed thread count
NUM_THREADS := 8

FLOW_HOME   ?= /opt/orfs/flow

export NUM_THREADS FLOW_HOME LEVEL
