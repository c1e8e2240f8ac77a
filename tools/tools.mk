# ============================================================================
# tools.mk
# Synthesis and layout tool commands
# ============================================================================

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr

SYNTH       := $(SYNTH_TOOL)
PNR         := $(PNR_TOOL) -no_init -no_splash -threads $(NUM_THREADS) -exit

# Synthesis only warns of a constraint that it cannot apply or that names
# nothing, so the flow fails on these messages in its log
SYNTH_FATAL := ^Warning: \[SDC-

# The layout tool's tree builder trades skew for timing unless it is
# bounded, so the clock tree stage passes it a skew bound
CTS_TOOL_ARGS     := -max_skew 60

# Simulator for the netlist and four-state checks
SIM                  := poppy sim
SIM_NETLIST_FLAGS    := -nospecify

# Bench runs from a random two-state start, and in four states in the ECO
# copy, whose row address has a reset
SIM_BENCH_FLAGS      := --threads 1 --two-state=random:1 --two-state-module $(DESIGN)
SIM_FOUR_STATE_FLAGS := --threads 1

# Random two-state start of the design, with the seed as argument
SIM_RANDOM_START_FLAGS = --threads 1 --two-state=random:$(1) --two-state-module $(DESIGN)
