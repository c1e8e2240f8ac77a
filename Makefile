# ============================================================================
# Makefile
# Implementation flow, continuous integration and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/settings.mk
include tools/tools.mk

STAMPS := $(BUILD_DIR)/stamps
LOGS   := $(BUILD_DIR)/logs
TIMES  := $(BUILD_DIR)/run_times.txt

VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# The level's RTL files and defines, from its design file
design_key  = $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN_FILE)")).get("$(1)") or [])')
RTL_FILES   := $(call design_key,files)
RTL_DEFINES := $(call design_key,defines)

SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
SETTINGS  := flow/config.tcl flow/$(LEVEL)/config.tcl flow/settings.mk flow/$(LEVEL)/level.mk tools/tools.mk
SETUP     := flow/setup.tcl $(SETTINGS) $(SDC_FILES)

# The level's fixed pin positions, none where its settings leave them empty
PIN_POSITIONS := $(shell sed -n 's/^set pin_positions *\([^ {}]*\)$$/\1/p' flow/$(LEVEL)/config.tcl)

.PHONY: all synth floorplan place picture path-table path-table-repaired check-floorplan \
        check-floorplan-selftest ci-flow ci model-test bench-units bench-units-selftest bench-four-state \
        bench-units-four-state bench-four-state-selftest latency-limit latency-limit-selftest \
        interp-reset interp-reset-verilator interp-reset-selftest signoff-ci signoff-early signoff-full \
        signoff ci-level signoff-level drc-seeds drc-windows clean FORCE

all: place picture check-floorplan

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb
picture:   $(BUILD_DIR)/3_place.png

# ----------------------------------------------------------------------------
# Stage signatures
# ----------------------------------------------------------------------------

# A stage's signature is the hash of its inputs' content. It is rewritten only
# when that content changes, so a stage reruns on an edit and not on a touch.
define signature
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage keeps its log and run time, and shows the log's end if it fails
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@TIMEFORMAT="$(1) %R s"; { time env $(2) > $(LOGS)/$(1).log 2>&1; } 2>> $(TIMES) \
	    || { tail -40 $(LOGS)/$(1).log; exit 1; }
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/synth.sig: $(DESIGN_FILE) $(RTL_FILES) flow/clock_gate_asap7.v tools/synth.tcl $(SETTINGS) \
        $(SDC_FILES) FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_FILE) names no RTL files"; exit 1; }
	$(signature)

$(BUILD_DIR)/synth.v $(BUILD_DIR)/sync_instances.txt &: $(STAMPS)/synth.sig
	$(call run_stage,synth,SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl)
	@if grep -E "$(SYNTH_FATAL)" $(LOGS)/synth.log; then rm -f $(BUILD_DIR)/synth.v; exit 1; fi
	@cat $(BUILD_DIR)/synth_report.txt

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------

$(STAMPS)/floorplan.sig: $(BUILD_DIR)/synth.v $(BUILD_DIR)/sync_instances.txt \
        flow/floorplan.tcl flow/macro_roles.tcl flow/pins.tcl $(PIN_POSITIONS) $(SETUP) FORCE
	$(signature)

$(BUILD_DIR)/2_1_floorplan.odb $(BUILD_DIR)/pin_regions.tcl $(BUILD_DIR)/bands.txt &: $(STAMPS)/floorplan.sig
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)
	@grep "^FLOORPLAN" $(LOGS)/floorplan.log > $(BUILD_DIR)/floorplan_report.txt
	@grep -v "FLOORPLAN macro" $(BUILD_DIR)/floorplan_report.txt

$(STAMPS)/scan_insert.sig: $(BUILD_DIR)/2_1_floorplan.odb $(BUILD_DIR)/sync_instances.txt \
        flow/scan_insert.tcl $(SETUP) FORCE
	$(signature)

$(BUILD_DIR)/2_2_scan.odb: $(STAMPS)/scan_insert.sig
	$(call run_stage,scan_insert,$(PNR) flow/scan_insert.tcl)

$(STAMPS)/pdn.sig: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl $(SETUP) FORCE
	$(signature)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/pdn.sig
	$(call run_stage,pdn,$(PNR) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

$(STAMPS)/global_place.sig: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/pin_regions.tcl \
        flow/global_place.tcl flow/pins.tcl $(PIN_POSITIONS) $(SETUP) FORCE
	$(signature)

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sig
	$(call run_stage,global_place,$(PNR) flow/global_place.tcl)

$(STAMPS)/scan_stitch.sig: $(BUILD_DIR)/3_1_global_place.odb $(BUILD_DIR)/pin_regions.tcl \
        flow/scan_stitch.tcl $(SETUP) FORCE
	$(signature)

$(BUILD_DIR)/3_2_scan_stitch.odb $(BUILD_DIR)/scan_chains_place.txt &: $(STAMPS)/scan_stitch.sig
	$(call run_stage,scan_stitch,$(PNR) flow/scan_stitch.tcl)

# Netlist with the chains, for the scan flush and the equivalence check
$(BUILD_DIR)/3_2_scan_stitch.v: $(BUILD_DIR)/3_2_scan_stitch.odb flow/write_netlist.tcl
	$(call run_stage,scan_stitch_netlist,NETLIST_INPUT=$< NETLIST_OUTPUT=$@ \
	    $(PNR) flow/write_netlist.tcl)

$(STAMPS)/place.sig: $(BUILD_DIR)/3_2_scan_stitch.odb flow/place.tcl $(SETUP) FORCE
	$(signature)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sig
	$(call run_stage,place,$(PNR) flow/place.tcl)
	@head -5 $(BUILD_DIR)/3_place_report.txt

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	$(call run_stage,picture,PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_IMAGE=$@ $(VIEWER) flow/picture.tcl)
	@test -s $@

# Every setup end within 60 ps on the placed layout, ideal clocks, by unit and
# path class, with the failing register pairs in the log
path-table: $(BUILD_DIR)/3_place.odb flow/path_table.tcl flow/path_classes.py
	$(call run_stage,path_table,PATH_TABLE_ODB=$< PATH_TABLE_BOUND=60 PATH_TABLE_REPAIR=0 \
	    PATH_TABLE_TSV=$(BUILD_DIR)/path_table.tsv $(PNR) flow/path_table.tcl)
	python3 flow/path_classes.py $(BUILD_DIR)/path_table.tsv --near 60 --out $(BUILD_DIR)/path_classes.rst \
	    | tee $(LOGS)/path_classes.log

# The same within 30 ps after a setup repair of the placement, which is not
# kept
path-table-repaired: $(BUILD_DIR)/3_place.odb flow/path_table.tcl flow/path_classes.py
	$(call run_stage,path_table_repaired,PATH_TABLE_ODB=$< PATH_TABLE_BOUND=30 PATH_TABLE_REPAIR=1 \
	    PATH_TABLE_TSV=$(BUILD_DIR)/path_table_repaired.tsv $(PNR) flow/path_table.tcl)
	python3 flow/path_classes.py $(BUILD_DIR)/path_table_repaired.tsv --near 30 \
	    --out $(BUILD_DIR)/path_classes_repaired.rst | tee $(LOGS)/path_classes_repaired.log

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(call run_stage,check_floorplan,CHECK_STAGE=floorplan CHECK_DEF=$(BUILD_DIR)/2_floorplan.def \
	    $(PNR) flow/check_floorplan.tcl)
	@grep "^CHECK" $(LOGS)/check_floorplan.log
	$(call run_stage,check_place,CHECK_STAGE=place CHECK_DEF=$(BUILD_DIR)/3_place.def \
	    $(PNR) flow/check_floorplan.tcl)
	@grep "^CHECK" $(LOGS)/check_place.log

# The check must fail on a floorplan with one bank turned to face its pins
# away from its logic, and on one with a bank moved off the grid onto its
# neighbour
check-floorplan-selftest: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/selftest
	@sed -E '/g_l1_bank(_deep)?\\\[2\\\]\.u_odd_bank\.u_macro fakeram/s/\) N ;/) FN ;/' \
	    $(BUILD_DIR)/3_place.def > $(BUILD_DIR)/selftest/turned_bank.def
	@awk '/g_l1_bank(_deep)?\\\[0\\\]\.u_even_bank\.u_macro fakeram/ { match($$0, /\( [0-9]+ /); \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x - 30 " ") } { print }' \
	    $(BUILD_DIR)/3_place.def > $(BUILD_DIR)/selftest/moved_bank.def
	@for bad in turned_bank moved_bank; do \
	    ! cmp -s $(BUILD_DIR)/3_place.def $(BUILD_DIR)/selftest/$$bad.def || exit 1; \
	    if CHECK_STAGE=place CHECK_DEF=$(BUILD_DIR)/selftest/$$bad.def \
	        $(PNR) flow/check_floorplan.tcl > $(LOGS)/check_$$bad.log 2>&1; then \
	        echo "check_floorplan passed $$bad.def"; exit 1; fi; \
	    grep "^CHECK FAIL" $(LOGS)/check_$$bad.log; \
	done
	@echo "check_floorplan fails on both bad floorplans, as it must"

# Synthesis through global placement and scan stitching. The stages stop on
# a constraint that matches nothing, an illegal macro, an open supply or an
# unconstrained endpoint.
ci-flow: $(BUILD_DIR)/3_2_scan_stitch.v
	$(call run_stage,check_floorplan,CHECK_STAGE=floorplan CHECK_DEF=$(BUILD_DIR)/2_floorplan.def \
	    $(PNR) flow/check_floorplan.tcl)
	@grep "^CHECK" $(LOGS)/check_floorplan.log

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Clock trees, routing and finish
# ----------------------------------------------------------------------------

include flow/backend.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

include tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

SIGNOFF_JOBS   := 4

# The function checks, which need no layout
SIGNOFF_CI     := lock,design,bench,coverage,mutants

# --record or --release for the whole run, given on make's command line
SIGNOFF_FLAGS  ?=

# signoff exits 0 on PASS, OPEN and PARTIAL. A log whose last verdict is
# none of these fails too, also when no verdict was printed.
define signoff_verdict
	@grep -E "^SIGNOFF [A-Z]+ " $(LOGS)/$(1).log | tail -1 | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL) " \
	    || { echo "$(1): no passing verdict"; exit 1; }
endef

model-test:
	python3 model/test_model.py

# The level's sign-off configuration names its design file, whose defines
# set the slot count, and the bench with the unit checks
LEVEL_CONFIG := --config $(SIGNOFF_CONFIG)

# The bench with the P0 read and clock gate checks bound into the units
bench-units:
	python3 tests/bench_units.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_BENCH_FLAGS)" --work $(BUILD_DIR)/bench_units

# Each planted fault must fail a run of the bench (exit code 1), not keep it
# from running (2)
BENCH_FAULTS := p0_extra_read row_gate_open range_unchecked row_early line_entry_open \
                line_entry_closed sample_entry_open sample_entry_closed

bench-units-selftest:
	@for fault in $(BENCH_FAULTS); do \
	    python3 tests/bench_units.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_BENCH_FLAGS)" \
	        --work $(BUILD_DIR)/bench_units_$$fault --plant $$fault; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "bench with $$fault planted ended with $$status, not 1"; exit 1; fi; \
	done
	@echo "bench fails on every planted fault, as it must"

# The bench of the design file and the bench with the unit checks, in four
# states
bench-four-state:
	python3 tests/bench_units.py $(LEVEL_CONFIG) --plain --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" \
	    --work $(BUILD_DIR)/bench_four_state

bench-units-four-state:
	python3 tests/bench_units.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" \
	    --work $(BUILD_DIR)/bench_units_four_state

# The four-state bench must fail (exit code 1) on RTL whose row address has
# no reset, as in release 1.0
bench-four-state-selftest:
	@python3 tests/bench_units.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" --plant row_unreset \
	    --work $(BUILD_DIR)/bench_units_row_unreset; status=$$?; \
	if [ $$status -ne 1 ]; then echo "bench with row_unreset planted ended with $$status, not 1"; exit 1; fi
	@echo "four-state bench fails on a row address without reset, as it must"

# The rate of 96 cycles a block holds up to the return latency that the
# specification gives (section 7.3), and not one cycle beyond it
LATENCY_LIMIT   ?= 163
BENCH_FILE_LIST ?= tests/bench.f

latency-limit:
	@mkdir -p $(BUILD_DIR)/latency
	@status=0; \
	for latency in $(LATENCY_LIMIT) $$(($(LATENCY_LIMIT) + 1)); do \
	    log=$(BUILD_DIR)/latency/run_$$latency.log; \
	    $(SIM) $(SIM_FOUR_STATE_FLAGS) -f $(BENCH_FILE_LIST) --top tb_lovech_bpu \
	        +test=long_latency +case=workload +latency=$$latency > $$log 2>&1; \
	    figure=$$(awk '$$1 == "FIGURE" && $$2 == "cycles_per_block" { print $$3 }' $$log); \
	    if [ -z "$$figure" ]; then echo "FAIL latency $$latency: no cycles_per_block in $$log"; status=1; continue; fi; \
	    echo "latency $$latency: $$figure cycles a block"; \
	    if [ $$latency -eq $(LATENCY_LIMIT) ]; then \
	        [ "$$figure" = "96.00" ] || { echo "FAIL latency $$latency misses the rate"; status=1; }; \
	    else \
	        [ "$$figure" != "96.00" ] || { echo "FAIL latency $$latency still holds the rate"; status=1; }; \
	    fi; \
	done; \
	exit $$status

# A limit one cycle higher must fail the check
latency-limit-selftest:
	@if $(MAKE) --no-print-directory latency-limit LATENCY_LIMIT=$$(($(LATENCY_LIMIT) + 1)) \
	    BENCH_FILE_LIST=$(BENCH_FILE_LIST); then \
	    echo "latency check passed a limit one cycle too high"; exit 1; fi
	@echo "latency check fails on a limit one cycle too high, as it must"

# The deep level's bench is made from the locked one by its generator, and
# the committed copy must be the generator's output
deep-bench-check:
	python3 tests/deep/make_bench.py --check

# A copy with one line changed by hand must fail the comparison (exit code 1)
deep-bench-check-selftest:
	@mkdir -p $(BUILD_DIR)/deep_bench_edited
	@sed 's/more than sixteen/more than seventeen/' tests/deep/tb_lovech_bpu.sv \
	    > $(BUILD_DIR)/deep_bench_edited/tb_lovech_bpu.sv
	@cmp -s tests/deep/tb_lovech_bpu.sv $(BUILD_DIR)/deep_bench_edited/tb_lovech_bpu.sv \
	    && { echo "the edit left the copy unchanged"; exit 1; } || true
	@python3 tests/deep/make_bench.py --check --output $(BUILD_DIR)/deep_bench_edited/tb_lovech_bpu.sv; \
	status=$$?; if [ $$status -ne 1 ]; then echo "check of an edited copy ended with $$status, not 1"; exit 1; fi
	@echo "bench check fails on an edited copy, as it must"

# Rows of the first block after a reset, in the interpolator alone
interp-reset:
	python3 tests/reset/interp_reset.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" \
	    --work $(BUILD_DIR)/interp_reset

# The same case in Verilator, where no value is unknown
interp-reset-verilator:
	python3 tests/reset/interp_reset.py $(LEVEL_CONFIG) --sim verilator --work $(BUILD_DIR)/interp_reset_verilator

# Each planted fault must fail the case (exit code 1). The row address reset
# to row 0 runs twice, the second time with the window full at offset 0,
# where only the first row's latency shows it.
INTERP_RESET_FAULTS := reset_row_low reset_row_low,--offset,0,--case,window_full \
                       blk_slot_unreset out_reserve_unreset

interp-reset-selftest:
	@for fault in $(INTERP_RESET_FAULTS); do \
	    python3 tests/reset/interp_reset.py $(LEVEL_CONFIG) --sim "$(SIM) $(SIM_FOUR_STATE_FLAGS)" \
	        --work $(BUILD_DIR)/interp_reset_$${fault//[,-]/} --plant $${fault//,/ }; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "reset case with $${fault//,/ } planted ended with $$status, not 1"; exit 1; fi; \
	done
	@echo "reset case fails on every planted fault, as it must"

signoff-ci:
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff-ci \
	    2>&1 | tee $(LOGS)/signoff_ci.log
	$(call signoff_verdict,signoff_ci)

# Constraints and taps on the placed layout
signoff-early: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD_DIR)/signoff-early 2>&1 | tee $(LOGS)/signoff_early.log
	$(call signoff_verdict,signoff_early)

signoff-full: $(BUILD_DIR)/final.gds
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff_full.log
	$(call signoff_verdict,signoff_full)

# Further DRC draws on the final layout, each with its own folder, and the
# union of the windows that the deck ran on. The seeds are those whose
# draws, seen before the deck ran in run r18, added the most windows to the
# sign-off run's own.
DRC_SEEDS     := 2 7 9
DRC_SEED_JOBS := 3

drc-seeds: $(BUILD_DIR)/final.gds
	@mkdir -p $(LOGS)
	@for seed in $(DRC_SEEDS); do \
	    signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_SEED_JOBS) \
	        --out $(BUILD_DIR)/signoff-drc-seed$$seed > $(LOGS)/signoff_drc_seed$$seed.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for seed in $(DRC_SEEDS); do \
	    tail -1 $(LOGS)/signoff_drc_seed$$seed.log; \
	    grep -qE "^SIGNOFF (PASS|PARTIAL) " $(LOGS)/signoff_drc_seed$$seed.log || status=1; \
	done; \
	exit $$status

drc-windows:
	python3 flow/checks/drc_windows.py --def $(BUILD_DIR)/final.def --drc sign-off build/signoff/$(LEVEL)/drc \
	    $(foreach seed,$(DRC_SEEDS),--drc seed-$(seed) $(BUILD_DIR)/signoff-drc-seed$(seed)/drc) \
	    --table $(BUILD_DIR)/drc_windows.rst

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

# The steps of make ci and make signoff are the level's (flow/LEVEL/level.mk)
CI_ARGS  := SCAN_NETLIST=$(BUILD_DIR)/3_2_scan_stitch.v SCAN_CHAINS=$(BUILD_DIR)/scan_chains_place.txt

define count_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step $(3); then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "$(1) step $$step: $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# The steps of one level, and of both, the base first
LEVELS := lovech_bpu lovech_bpu_deep

ci-level:
	+$(call count_steps,ci $(LEVEL),$(CI_STEPS),$(CI_ARGS))

signoff-level:
	$(MAKE) --no-print-directory gds
	+$(call count_steps,signoff $(LEVEL),$(SIGNOFF_STEPS),)

# CI runs the levels side by side, each into a log of its own that is
# printed when both have ended; each keeps the pinned thread count. Sign-off
# runs them one after the other, since a full sign-off run takes most of
# the machine's memory.
ci:
	@mkdir -p build
	@pids=""; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level ci-level > build/ci_$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for level in $(LEVELS); do echo "==== ci $$level"; cat build/ci_$$level.log; done; \
	echo "ci: $$failed of $(words $(LEVELS)) levels failed"; \
	test $$failed -eq 0

signoff:
	@failed=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level $@-level || failed=$$((failed + 1)); \
	done; \
	echo "$@: $$failed of $(words $(LEVELS)) levels failed"; \
	test $$failed -eq 0
