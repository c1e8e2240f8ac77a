# ============================================================================
# views.mk
# Hand-off views of the final layout
# ============================================================================

# Included from the Makefile, whose settings, stage macros and tool commands
# it uses

VIEWS_DIR     := $(BUILD_DIR)/views
VIEWS_WORK    := $(BUILD_DIR)/views_work
VIEWS_SOURCE  := $(BUILD_DIR)/final.odb
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEWS_CONFIG  := $(SETTINGS)

# Timing model corners, slowest first. ASAP7 has one set of extraction
# rules, so the two SPEF corners hold the same extraction, and TT takes the
# slow one.
VIEWS_CORNERS := ss tt ff
SPEF_CORNERS  := ss ff
SDC_MODES     := func shift
spef_of        = $(VIEWS_DIR)/$(DESIGN)_$(if $(filter ff,$(1)),ff,ss).spef

LEF_READER    := openroad -no_init -no_splash -exit
LIB_READER    := sta -no_init -no_splash -exit
TIMER         := sta -no_init -no_splash -threads $(NUM_THREADS) -exit

# The project's constraints are read in OpenROAD, as the sign-off run reads
# them. Its helper leaves the SRAM clock pins out of the mean arrival only
# where a layout database is loaded. In sta it counts them in and picks
# another reference flip-flop, which moved port slacks by up to 1.5 ps at SS
# in run r06. The hand-off files are read back in sta.
SDC_READER    := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
VIEWS_TECH    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

HANDOFF_SDC := $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                   $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES  := $(VIEWS_DIR)/$(DESIGN).lef \
               $(VIEWS_NETLIST) \
               $(VIEWS_DIR)/$(DESIGN).gds \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
               $(foreach corner,$(SPEF_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
               $(HANDOFF_SDC) \
               $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt

# Read-back of the views. Scan enable and test mode are held at 0 in the
# functional mode, so the models carry no arcs for them.
VIEWS_CHECK_ARGS = --design $(DESIGN) --tech-lef $(VIEWS_TECH) \
    --lef-reader "$(LEF_READER)" --lib-reader "$(LIB_READER)" \
    --corners $(VIEWS_CORNERS) --spef-corners $(SPEF_CORNERS) \
    --clocks core_clk ring_clk --untimed scan_en test_mode \
    --arc core_clk smp_valid \
    --files $(patsubst $(VIEWS_DIR)/$(DESIGN)%,%,$(VIEW_FILES))
VIEWS_CHECK = python3 flow/checks/views.py $(VIEWS_DIR) $(VIEWS_CHECK_ARGS) --work $(VIEWS_WORK)/check

# ----------------------------------------------------------------------------
# Port slacks of the hand-off constraints
# ----------------------------------------------------------------------------

# Each mode is timed at SS and FF with the project's constraints and with
# the hand-off ones, which must agree at every port and in the worst slack
SLACK_CORNERS := ss ff
SLACK_TOLERANCE_PS := 1.0
SLACK_DIR     := $(VIEWS_WORK)/slacks
SLACK_FILES   := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SLACK_CORNERS),\
                     $(SLACK_DIR)/project_$(mode)_$(corner).tsv $(SLACK_DIR)/handoff_$(mode)_$(corner).tsv))
SLACK_PAIRS   := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SLACK_CORNERS),\
                     --pair $(mode) $(corner) $(SLACK_DIR)/project_$(mode)_$(corner).tsv \
                     $(SLACK_DIR)/handoff_$(mode)_$(corner).tsv))

# ----------------------------------------------------------------------------
# Timing model arcs against flat timing
# ----------------------------------------------------------------------------

ARC_DIR     := $(VIEWS_WORK)/arcs
ARC_CLOCK   := core_clk
ARC_INPUTS  := desc_valid fetch_ret_data[*] rv_ready
ARC_OUTPUTS := smp_valid rv_data[*] fetch_req_valid
ARC_FILES   := $(foreach corner,$(VIEWS_CORNERS),\
                   $(ARC_DIR)/flat_$(corner).tsv $(ARC_DIR)/model_$(corner).tsv $(ARC_DIR)/bare_$(corner).tsv)
ARC_TABLE_ARGS := $(foreach corner,$(VIEWS_CORNERS),\
                      --corner $(corner) $(ARC_DIR)/flat_$(corner).tsv $(ARC_DIR)/model_$(corner).tsv \
                      $(ARC_DIR)/bare_$(corner).tsv)
ARC_ENV = ARC_CLOCK=$(ARC_CLOCK) ARC_INPUTS='$(ARC_INPUTS)' ARC_OUTPUTS='$(ARC_OUTPUTS)'

.PHONY: views views-check views-selftest

# Every check runs, and the target fails if any of them does
views: $(VIEW_FILES) $(SLACK_FILES) $(ARC_FILES) $(BUILD_DIR)/final.def
	@status=0; \
	$(VIEWS_CHECK) || status=1; \
	python3 flow/checks/port_slacks.py $(SLACK_PAIRS) --tolerance $(SLACK_TOLERANCE_PS) \
	    --table $(BUILD_DIR)/port_slacks.rst || status=1; \
	python3 flow/checks/model_arcs.py compare $(ARC_TABLE_ARGS) --table $(BUILD_DIR)/model_arcs.rst \
	    || status=1; \
	python3 flow/checks/handoff_tables.py --def $(BUILD_DIR)/final.def \
	    --chains $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt --table $(BUILD_DIR)/handoff.rst || status=1; \
	exit $$status

views-check:
	$(VIEWS_CHECK)

# The read-back must fail on a Liberty and a LEF that each lack one port, on
# a slow and a fast model that have changed places and on constraints that
# source the sign-off helper. The constraint filter must refuse a driving
# cell that it cannot drop. The port slack comparison must fail on hand-off
# constraints with one input budget 20 ps longer.
SELFTEST_DIR := $(VIEWS_WORK)/selftest

views-selftest: $(VIEW_FILES) $(SLACK_DIR)/project_func_ss.tsv
	python3 flow/checks/views_selftest.py $(VIEWS_DIR) $(VIEWS_CHECK_ARGS) \
	    --pin smp_last --slow ss --fast ff --work $(SELFTEST_DIR)
	@printf 'if {1} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs] }\n' \
	    > $(SELFTEST_DIR)/hidden_driver.sdc
	@if tclsh flow/views_sdc.tcl $(SELFTEST_DIR)/hidden_driver.sdc \
	    $(SELFTEST_DIR)/hidden_driver_model.sdc; then \
	    echo "views_sdc kept a driving cell"; exit 1; fi
	@echo "views_sdc refuses a driving cell that it cannot drop, as it must"
	@awk '!done && /^set_input_delay .* -max [0-9.]+ / { for (i = 1; i < NF; i++) if ($$i == "-max") \
	    { $$(i + 1) = sprintf("%.3f", $$(i + 1) + 20); done = 1; break } } { print }' \
	    $(VIEWS_DIR)/$(DESIGN)_func_ss.sdc > $(SELFTEST_DIR)/budget_changed.sdc
	@! cmp -s $(VIEWS_DIR)/$(DESIGN)_func_ss.sdc $(SELFTEST_DIR)/budget_changed.sdc
	$(call run_stage,selftest_budget_changed,PORTS_CORNER=ss PORTS_PROJECT=0 \
	    PORTS_SDC=$(SELFTEST_DIR)/budget_changed.sdc PORTS_NETLIST=$(VIEWS_NETLIST) \
	    PORTS_SPEF=$(call spef_of,ss) PORTS_OUTPUT=$(SELFTEST_DIR)/budget_changed.tsv \
	    $(TIMER) flow/checks/port_slacks.tcl)
	@if python3 flow/checks/port_slacks.py --pair func ss $(SLACK_DIR)/project_func_ss.tsv \
	    $(SELFTEST_DIR)/budget_changed.tsv --tolerance $(SLACK_TOLERANCE_PS); then \
	    echo "port slack comparison passed a changed budget"; exit 1; fi
	@echo "port slack comparison fails on a changed budget, as it must"

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).lef $(foreach corner,$(SPEF_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) &: \
        $(VIEWS_SOURCE) flow/views.tcl $(VIEWS_CONFIG)
	$(call run_stage,views_layout,VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE) $(PNR) flow/views.tcl)

# ----------------------------------------------------------------------------
# Hand-off constraints, one mode and corner a session
# ----------------------------------------------------------------------------

define handoff_sdc
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc: constraints/$(1).sdc /opt/signoff/sdc.tcl $(VIEWS_NETLIST) \
        $(call spef_of,$(2)) flow/views_resolve.tcl flow/config.tcl
	$$(call run_stage,views_sdc_$(1)_$(2),VIEWS_CORNER=$(2) RESOLVE_MODE=$(1) RESOLVE_SDC=constraints/$(1).sdc \
	    RESOLVE_OUTPUT=$$@ VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(call spef_of,$(2)) \
	    $(SDC_READER) flow/views_resolve.tcl)
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call handoff_sdc,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/func_model_$(corner).sdc)

$(VIEWS_WORK)/func_model_%.sdc: $(VIEWS_DIR)/$(DESIGN)_func_%.sdc flow/views_sdc.tcl
	@mkdir -p $(@D)
	tclsh flow/views_sdc.tcl $< $@

# Each session loads the corner's cells and its own SPEF, and nothing of the
# other corners
define timing_model
$(VIEWS_DIR)/$(DESIGN)_$(1).lib: $(VIEWS_SOURCE) $(call spef_of,$(1)) $(VIEWS_WORK)/func_model_$(1).sdc \
        flow/views_timing.tcl $(VIEWS_CONFIG)
	$$(call run_stage,views_$(1),VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE) \
	    VIEWS_SDC=$(VIEWS_WORK)/func_model_$(1).sdc VIEWS_SPEF=$(call spef_of,$(1)) VIEWS_CORNER=$(1) \
	    $(PNR) flow/views_timing.tcl)
	@test -s $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call timing_model,$(corner))))

# ----------------------------------------------------------------------------
# Port slack and arc runs
# ----------------------------------------------------------------------------

define slack_runs
$(SLACK_DIR)/project_$(1)_$(2).tsv: constraints/$(1).sdc /opt/signoff/sdc.tcl $(VIEWS_NETLIST) \
        $(call spef_of,$(2)) flow/checks/port_slacks.tcl flow/config.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,slacks_project_$(1)_$(2),PORTS_CORNER=$(2) PORTS_PROJECT=1 PORTS_SDC=constraints/$(1).sdc \
	    PORTS_NETLIST=$(VIEWS_NETLIST) PORTS_SPEF=$(call spef_of,$(2)) PORTS_OUTPUT=$$@ \
	    $(SDC_READER) flow/checks/port_slacks.tcl)

$(SLACK_DIR)/handoff_$(1)_$(2).tsv: $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc $(VIEWS_NETLIST) \
        $(call spef_of,$(2)) flow/checks/port_slacks.tcl flow/config.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,slacks_handoff_$(1)_$(2),PORTS_CORNER=$(2) PORTS_PROJECT=0 PORTS_SDC=$$< \
	    PORTS_NETLIST=$(VIEWS_NETLIST) PORTS_SPEF=$(call spef_of,$(2)) PORTS_OUTPUT=$$@ \
	    $(TIMER) flow/checks/port_slacks.tcl)
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SLACK_CORNERS),\
    $(eval $(call slack_runs,$(mode),$(corner)))))

$(ARC_DIR)/wrapper.v: $(VIEWS_NETLIST) flow/checks/model_arcs.py
	@mkdir -p $(@D)
	python3 flow/checks/model_arcs.py wrapper --netlist $< --design $(DESIGN) --top $(DESIGN)_model --out $@

define arc_runs
$(ARC_DIR)/flat_$(1).tsv: $(VIEWS_DIR)/$(DESIGN)_func_$(1).sdc $(VIEWS_NETLIST) $(call spef_of,$(1)) \
        flow/checks/model_arcs.tcl flow/config.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,arcs_flat_$(1),ARC_CORNER=$(1) ARC_KIND=flat ARC_SDC=$$< ARC_NETLIST=$(VIEWS_NETLIST) \
	    ARC_SPEF=$(call spef_of,$(1)) ARC_OUTPUT=$$@ $(ARC_ENV) $(TIMER) flow/checks/model_arcs.tcl)

$(ARC_DIR)/model_$(1).tsv $(ARC_DIR)/bare_$(1).tsv &: $(VIEWS_DIR)/$(DESIGN)_func_$(1).sdc \
        $(VIEWS_DIR)/$(DESIGN)_$(1).lib $(ARC_DIR)/wrapper.v flow/checks/model_arcs.tcl
	$$(call run_stage,arcs_model_$(1),ARC_CORNER=$(1) ARC_KIND=model ARC_DERATE=1 ARC_SDC=$$< \
	    ARC_LIB=$(VIEWS_DIR)/$(DESIGN)_$(1).lib ARC_NETLIST=$(ARC_DIR)/wrapper.v ARC_TOP=$(DESIGN)_model \
	    ARC_OUTPUT=$(ARC_DIR)/model_$(1).tsv $(ARC_ENV) $(TIMER) flow/checks/model_arcs.tcl)
	$$(call run_stage,arcs_bare_$(1),ARC_CORNER=$(1) ARC_KIND=model ARC_DERATE=0 ARC_SDC=$$< \
	    ARC_LIB=$(VIEWS_DIR)/$(DESIGN)_$(1).lib ARC_NETLIST=$(ARC_DIR)/wrapper.v ARC_TOP=$(DESIGN)_model \
	    ARC_OUTPUT=$(ARC_DIR)/bare_$(1).tsv $(ARC_ENV) $(TIMER) flow/checks/model_arcs.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call arc_runs,$(corner))))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

$(VIEWS_NETLIST): $(BUILD_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract against the released one
# ----------------------------------------------------------------------------

# The level's released abstract and its hash (flow/LEVEL/level.mk). A level
# with none recorded fails before any view is built.
.PHONY: lef-check
ifeq ($(RELEASED_LEF_SHA256),)
lef-check:
	@echo "FAIL $(LEVEL) has no release abstract recorded yet"; exit 1
else
lef-check: $(VIEWS_DIR)/$(DESIGN).lef
	@if [ "$$(sha256sum < $< | cut -c1-64)" = "$(RELEASED_LEF_SHA256)" ]; then \
	    echo "PASS $< is byte for byte the abstract of $(LEF_RELEASE)"; \
	else \
	    echo "FAIL $< differs from the abstract of $(LEF_RELEASE)"; exit 1; \
	fi
endif
