# ============================================================================
# backend.mk
# Clock trees, routing, finish, GDS and back-end checks
# ============================================================================

# Included at the end of the Makefile, whose stamps, logs and stage macros
# it uses

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BACKEND      := flow/corners.tcl $(SETTINGS) $(SDC_FILES)
PYTHON_EXE   ?= python3

MACRO_NAMES  := $(call design_key,macros)
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# Limits of the specification for the checks
MAX_SKEW_PS      := 80
MAX_INSERTION_PS := 350
MAX_HOLD_SHARE   := 10
MAX_SLVT_SHARE   := 28

# Goals of release 3.0: hold buffers at most 2.0% of logic cell area without
# the spares, and insertion at SS at most 320 ps. The logic area goal is the
# level's.
GOAL_HOLD_SHARE  := 2.0
GOAL_INSERTION_PS := 320

# Spare cells: every logic flop within 25 um of a complete group, and spare
# area at most 3% of logic cell area
SPARE_MAX_DISTANCE := 25
SPARE_MAX_SHARE    := 3
SPARE_UNITS        := $(shell sed -n '/^set spare_units {/,/}/p' flow/config.tcl | tr -s ' \n{}' ' ' | \
                        sed 's/^ *set spare_units *//; s/ *$$//; s/ /,/g')

# Goal of release 3.0: each SRAM clock tap leads its earliest launching flop
# at the fast corner by this much at the tree stage, as the stage aims. Each
# level lists its misses (TAP_LEAD_MISSES).
TAP_LEAD_PS      := 65
TAP_TOLERANCE_PS := 10
SCAN_CHAIN_COUNT := 17

# The margin of the flow's hold repair, against which the hold buffers are
# counted
FLOW_HOLD_MARGIN := $(shell sed -n 's/^set hold_margin *\([0-9.]*\)$$/\1/p' flow/config.tcl)

FINISH_INPUT ?= 5_eco
CHECK_STAGE  ?= final
CHECK_DIR    := $(BUILD_DIR)/checks/$(CHECK_STAGE)
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAINS  ?= $(BUILD_DIR)/scan_chains.txt

.PHONY: cts spares grt dataflow route eco finish gds checks checks-selftest hold-gap scan-shift scan-shift-selftest \
        reset-sim reset-sim-selftest power-up-sim power-up-sim-selftest power-up-sim-random

cts:    $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts_tree.png
spares: $(BUILD_DIR)/4_1_spares.odb $(BUILD_DIR)/4_1_spares.png
grt:    $(BUILD_DIR)/5_1_congestion.png
route:  $(BUILD_DIR)/5_route.odb
eco:    $(BUILD_DIR)/5_eco.odb
finish: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.png
gds:    $(BUILD_DIR)/final.gds

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

$(STAMPS)/cts.sig: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/scan_chains_place.txt flow/cts.tcl \
        flow/scan_order.tcl $(BACKEND) FORCE
	$(signature)

# The tree stage stitches the scan chains again, in the order of its leaves
$(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.def $(BUILD_DIR)/scan_chains.txt &: $(STAMPS)/cts.sig
	$(call run_stage,cts,CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" $(PNR) flow/cts.tcl)
	@grep -E "^(4_cts |WARNING)" $(LOGS)/cts.log || true

# Arrival times down the core clock's tree
$(BUILD_DIR)/4_cts_tree.png: $(BUILD_DIR)/4_cts.def flow/clock_tree_picture.tcl
	$(call run_stage,cts_picture,PICTURE_DEF=$< PICTURE_IMAGE=$@ $(VIEWER) -gui flow/clock_tree_picture.tcl)
	@test -s $@

# Spare-cell groups, fixed in place after the tree is built, with the logic
# under them moved aside
$(STAMPS)/spares.sig: $(BUILD_DIR)/4_cts.odb flow/spares.tcl flow/spare_sites.py \
        flow/spare_group.tsv $(SETUP) FORCE
	$(signature)

$(BUILD_DIR)/4_1_spares.odb $(BUILD_DIR)/4_1_spares.def &: $(STAMPS)/spares.sig
	$(call run_stage,spares,$(PNR) flow/spares.tcl)
	@grep "^SPARES" $(LOGS)/spares.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing alone, to judge a placement or a tree before the hour of
# detailed routing
$(STAMPS)/grt.sig: $(BUILD_DIR)/4_1_spares.odb flow/route.tcl $(BACKEND) FORCE
	$(signature)

$(BUILD_DIR)/5_1_grt.def: $(STAMPS)/grt.sig
	$(call run_stage,grt,GLOBAL_ROUTE_ONLY=1 $(PNR) flow/route.tcl)
	@grep -E "^5_1_grt |GRT-9038" $(LOGS)/grt.log | tail -6

$(BUILD_DIR)/5_1_congestion.png: $(BUILD_DIR)/5_1_grt.def flow/congestion.tcl
	$(call run_stage,congestion,PICTURE_DEF=$< PICTURE_IMAGE=$@ $(VIEWER) flow/congestion.tcl)
	@test -s $@

# Unit places and the wire and slack of the data-flow nets, on the placement
# and on the global route
dataflow: $(BUILD_DIR)/5_1_grt.def
	$(call run_stage,dataflow_place,DATAFLOW_STAGE=place $(PNR) flow/dataflow.tcl)
	$(call run_stage,dataflow_grt,DATAFLOW_STAGE=grt $(PNR) flow/dataflow.tcl)
	@cat $(BUILD_DIR)/reports/dataflow_grt.txt

$(STAMPS)/route.sig: $(BUILD_DIR)/4_1_spares.odb flow/route.tcl $(BACKEND) FORCE
	$(signature)

$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.def &: $(STAMPS)/route.sig
	$(call run_stage,route,$(PNR) flow/route.tcl)
	@grep -E "^5_route |took" $(LOGS)/route.log

$(STAMPS)/eco.sig: $(BUILD_DIR)/5_route.odb flow/eco.tcl tools/repair_options.tcl $(BACKEND) FORCE
	$(signature)

$(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.def &: $(STAMPS)/eco.sig
	$(call run_stage,eco,ECO_INPUT=5_route ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(PNR) flow/eco.tcl)
	@grep -E "^(5_eco|ECO)" $(LOGS)/eco.log

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

$(STAMPS)/finish.sig: $(BUILD_DIR)/$(FINISH_INPUT).odb flow/finish.tcl $(SETTINGS) FORCE
	$(signature)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(STAMPS)/finish.sig
	$(call run_stage,finish,FINISH_INPUT=$(FINISH_INPUT) $(PNR) flow/finish.tcl)

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def flow/picture.tcl
	$(call run_stage,final_picture,PICTURE_DEF=$< PICTURE_IMAGE=$@ $(VIEWER) flow/picture.tcl)
	@test -s $@

# The spare groups on the placement after the tree, named by number
$(BUILD_DIR)/4_1_spares.png: $(BUILD_DIR)/4_1_spares.odb flow/picture.tcl
	$(call run_stage,spare_picture,PICTURE_DEF=$(BUILD_DIR)/4_1_spares.def PICTURE_IMAGE=$@ PICTURE_SPARES=1 \
	    $(VIEWER) flow/picture.tcl)
	@test -s $@

# The fakeram macros have no layout and stay black boxes
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/stream_gds.py
	$(call run_stage,gds,$(PYTHON_EXE) flow/stream_gds.py --def $< --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --out $@)
	@tail -3 $(LOGS)/gds.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(CHECK_DIR)/source.tsv: $(BUILD_DIR)/$(CHECK_STAGE).odb flow/checks/collect.tcl $(BACKEND)
	$(call run_stage,collect_$(CHECK_STAGE),CHECK_STAGE=$(CHECK_STAGE) CHECK_DIR=$(CHECK_DIR) \
	    $(PNR) flow/checks/collect.tcl)

# Every check runs, and the target fails if any of them does. SPARE_USED
# names the spare cells that a metal-only fix has put to use.
checks: $(CHECK_DIR)/source.tsv
	@status=0; \
	python3 flow/checks/clock_tree.py $(CHECK_DIR) --max-skew $(MAX_SKEW_PS) \
	    --max-insertion $(MAX_INSERTION_PS) --goal-insertion $(GOAL_INSERTION_PS) || status=1; \
	python3 flow/checks/cell_area.py $(CHECK_DIR) --table $(BUILD_DIR)/hold_buffers.rst \
	    --max-hold-share $(MAX_HOLD_SHARE) --max-slvt-share $(MAX_SLVT_SHARE) \
	    --goal-hold-share $(GOAL_HOLD_SHARE) --goal-logic-area $(GOAL_LOGIC_AREA) --spare-prefix spare_ \
	    || status=1; \
	python3 flow/checks/macro_clocks.py $(CHECK_DIR) --table $(BUILD_DIR)/macro_clocks.rst \
	    --macros $(MACRO_COUNT) || status=1; \
	python3 flow/checks/tap_leads.py $(BUILD_DIR)/reports --aim $(TAP_LEAD_PS) --tolerance $(TAP_TOLERANCE_PS) \
	    --macros $(MACRO_COUNT) --listed-misses "$(TAP_LEAD_MISSES)" || status=1; \
	python3 flow/checks/hold_paths.py $(CHECK_DIR) --table $(BUILD_DIR)/hold_paths.rst \
	    --flow-margin "$(FLOW_HOLD_MARGIN)" --spare-prefix spare_ || status=1; \
	python3 flow/checks/spares.py $(CHECK_DIR) --group flow/spare_group.tsv --chains $(SCAN_CHAINS) \
	    --max-distance $(SPARE_MAX_DISTANCE) --max-share $(SPARE_MAX_SHARE) --units $(SPARE_UNITS) \
	    --places $(BUILD_DIR)/spares/places.tsv --table $(BUILD_DIR)/spare_groups.rst \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) || status=1; \
	exit $$status

checks-selftest:
	python3 flow/checks/selftest.py $(BUILD_DIR)/checks/selftest

# The flow's hold slack at FF against the sign-off run's, end by end, once
# the sign-off run has timed the final layout
SIGNOFF_TIMING ?= build/signoff/$(LEVEL)/timing

hold-gap: $(CHECK_DIR)/source.tsv
	python3 flow/checks/hold_gap.py $(CHECK_DIR) $(SIGNOFF_TIMING) --margin $(FLOW_HOLD_MARGIN) \
	    --table $(BUILD_DIR)/hold_gap.rst

# ----------------------------------------------------------------------------
# Scan shift and reset simulations
# ----------------------------------------------------------------------------

SCAN_ARGS = --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --design $(DESIGN) \
    --cell-models $(PLATFORM_DIR)/verilog/stdcell \
    $(addprefix --macro-model ,$(wildcard rtl/models/*.v)) \
    --expect-chains $(SCAN_CHAIN_COUNT) --sim "$(SIM) $(SIM_NETLIST_FLAGS)"

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	python3 tests/scan/scan_shift.py $(SCAN_ARGS) --work $(BUILD_DIR)/scan_shift

# The flush must fail on a netlist with one chain cut in the middle
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@if python3 tests/scan/scan_shift.py $(SCAN_ARGS) --work $(BUILD_DIR)/scan_shift_broken \
	    --break-chain 5; then echo "scan shift passed a broken chain"; exit 1; fi
	@echo "scan shift fails on a broken chain, as it must"

reset-sim:
	python3 tests/reset/reset_x.py $(LEVEL_CONFIG) --sim "$(SIM)" --work $(BUILD_DIR)/reset_x

# The reset simulation must fail on an RTL copy whose valid register has no
# reset
# The sample count without reset must fail the run. smp_valid without reset
# is a listed miss: it loads a known value one edge before its port gate
# opens, so the port never shows it, and the run must still pass.
reset-sim-selftest:
	@if python3 tests/reset/reset_x.py $(LEVEL_CONFIG) --sim "$(SIM)" --work $(BUILD_DIR)/reset_x_broken \
	    --break-reset fifo_count; then echo "reset simulation passed a register without reset"; exit 1; fi
	@if ! python3 tests/reset/reset_x.py $(LEVEL_CONFIG) --sim "$(SIM)" --work $(BUILD_DIR)/reset_x_smp_valid \
	    --break-reset smp_valid; then echo "listed miss smp_valid is now caught; take it off the list"; exit 1; fi
	@echo "known miss: smp_valid without reset is not seen at the port"
	@echo "reset simulation fails on a register without reset, as it must"

# Power-up orders, the early orders of a domain reset alone, and each
# domain reset alone in mid-transfer with the other clock running or stopped
POWER_UP_ORDERS := core-first ring-first together core-clock-first ring-clock-first clocks-before-resets \
                   ring-early core-early core-alone ring-alone core-alone-ring-stopped ring-alone-core-stopped

# Listed misses, which must fail (exit code 1). Each breaks the rule of the
# specification, section 6.2: a clock stops while a rising request sits
# between its synchronizer and the capture, the other domain is reset, and
# the clock restarts without its own reset just after the other side reloads
# its holding register, so the capture takes that register as it changes.
POWER_UP_MISSES := ring-stopped-reload core-stopped-reload

power-up-sim:
	@status=0; \
	for order in $(POWER_UP_ORDERS); do \
	    python3 tests/reset/power_up.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" --order $$order \
	        --work $(BUILD_DIR)/power_up_$$order || status=1; \
	done; \
	for order in $(POWER_UP_MISSES); do \
	    python3 tests/reset/power_up.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" --order $$order \
	        --work $(BUILD_DIR)/power_up_$$order; miss=$$?; \
	    if [ $$miss -eq 1 ]; then echo "known miss: $$order"; \
	    else echo "listed miss $$order ended with $$miss, not 1"; status=1; fi; \
	done; \
	exit $$status

# Early orders, and seeds of their random two-state starts
POWER_UP_EARLY := ring-early core-early
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

# Known misses of the random starts, as order/seed
POWER_UP_RANDOM_MISSES :=

# A branch on a register that was never reset goes either way, as in silicon
power-up-sim-random:
	@status=0; \
	for order in $(POWER_UP_EARLY); do \
	    for seed in $(POWER_UP_SEEDS); do \
	        echo "seed $$seed"; \
	        python3 tests/reset/power_up.py $(LEVEL_CONFIG) --sim "$(SIM) $(call SIM_RANDOM_START_FLAGS,$$seed)" \
	            --order $$order --work $(BUILD_DIR)/power_up_random_$${order}_$$seed; result=$$?; \
	        case " $(POWER_UP_RANDOM_MISSES) " in \
	            *" $$order/$$seed "*) \
	                if [ $$result -eq 1 ]; then echo "known miss: $$order seed $$seed"; \
	                else echo "listed miss $$order seed $$seed ended with $$result, not 1"; status=1; fi ;; \
	            *) if [ $$result -ne 0 ]; then status=1; fi ;; \
	        esac; \
	    done; \
	done; \
	exit $$status

# Receivers armed from reset, as in release 2.1, must fail the early orders
# (exit code 1): in four states with an unknown output, and from a random
# start with a wrong value at one seed or more, known misses left out.
# Receivers that never arm must fail on copies that stop following.
power-up-sim-selftest:
	@for order in $(POWER_UP_EARLY); do \
	    work=$(BUILD_DIR)/power_up_armed_set_$$order; mkdir -p $$work; log=$$work/verdict.txt; \
	    python3 tests/reset/power_up.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" --order $$order \
	        --plant armed_set --work $$work > $$log; status=$$?; \
	    cat $$log; \
	    if [ $$status -ne 1 ]; then echo "power-up run $$order with armed_set ended with $$status, not 1"; exit 1; fi; \
	    if ! grep -q "^FAIL [a-z_]*: unknown" $$log; then echo "power-up run $$order with armed_set shows no unknown output"; exit 1; fi; \
	    caught=0; \
	    for seed in $(POWER_UP_SEEDS); do \
	        case " $(POWER_UP_RANDOM_MISSES) " in *" $$order/$$seed "*) continue ;; esac; \
	        work=$(BUILD_DIR)/power_up_armed_set_$${order}_$$seed; mkdir -p $$work; log=$$work/verdict.txt; \
	        python3 tests/reset/power_up.py $(LEVEL_CONFIG) --sim "$(SIM) $(call SIM_RANDOM_START_FLAGS,$$seed)" --order $$order \
	            --plant armed_set --work $$work > $$log; status=$$?; \
	        if [ $$status -eq 1 ] && grep -q "^FAIL [a-z_]*: wrong" $$log; then caught=$$((caught + 1)); \
	        elif [ $$status -ne 0 ]; then cat $$log; echo "power-up run $$order seed $$seed ended with $$status"; exit 1; fi; \
	    done; \
	    echo "armed_set caught in $$order from $$caught random starts"; \
	    if [ $$caught -eq 0 ]; then exit 1; fi; \
	done
	@work=$(BUILD_DIR)/power_up_arm_never; mkdir -p $$work; log=$$work/verdict.txt; \
	python3 tests/reset/power_up.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" --order together \
	    --plant arm_never --work $$work > $$log; status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ]; then echo "power-up run with arm_never ended with $$status, not 1"; exit 1; fi; \
	if ! grep -q "^FAIL [a-z_]*: wrong .*not taken within" $$log; then echo "power-up run with arm_never shows no copy left behind"; exit 1; fi
	@echo "power-up check fails on receivers armed from reset and on receivers that never arm, as it must"
