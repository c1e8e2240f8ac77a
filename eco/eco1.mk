# ============================================================================
# eco1.mk
# ECO 1, reset of the interpolators' row address
# ============================================================================

# Included at the end of the Makefile, whose settings, stage macros and tool
# commands it uses. Release 1.0 is still built in $(BUILD_DIR) from rtl/ and
# flow/. The patch is applied to a copy of the project, whose own build
# folder holds the patched synthesis and the ECO layout.

ECO1_PATCH   := eco/eco1_row_reset.patch
ECO1_ROOT    := build/$(DESIGN)_eco1
ECO1_BUILD   := $(ECO1_ROOT)/$(BUILD_DIR)
ECO1_LOGS    := $(ECO1_BUILD)/logs
ECO1_CONFIG  := signoff/$(DESIGN)_eco1.toml

# The copy's design.json with paths from the project's root, for the
# sign-off run. The bench still reads its cases from tests/cases.
ECO1_DESIGN  := $(ECO1_ROOT)/design_eco1.json

ECO1_COPIED  := Makefile design.json constraints eco flow model rtl signoff tests tools
ECO1_SOURCES := $(shell find $(ECO1_COPIED) -type f ! -path '*/__pycache__/*' | sort)

# The copy's make takes the ECO layout as built and never remakes it from
# the copy's own flow. It does not see a new ECO layout either, so the
# checks and views of the ECO are made afresh each time.
ECO1_LAYOUT  := final.odb final.def final.v final.gds scan_chains.txt
ECO1_MAKE    := $(MAKE) -C $(ECO1_ROOT) --no-print-directory $(addprefix -o $(BUILD_DIR)/,$(ECO1_LAYOUT))

.PHONY: eco1 eco1-source eco1-synth eco1-checks eco1-signoff eco1-scan-shift eco1-reset-sim \
        eco1-drc-seeds eco1-drc-windows \
        eco1-views eco1-views-selftest eco1-bench eco1-bench-selftest eco1-signoff-ci

ECO1_PICTURES := $(foreach unit,u_interp_l0 u_interp_l1,$(ECO1_BUILD)/eco1_cells_$(unit).png)

eco1: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.png $(ECO1_PICTURES)

# ----------------------------------------------------------------------------
# Patched copy and its synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/eco1_source.sig: $(ECO1_SOURCES) $(ECO1_PATCH) FORCE
	$(signature)

$(ECO1_ROOT)/patched.txt: $(STAMPS)/eco1_source.sig
	@mkdir -p $(ECO1_ROOT)
	@cd $(ECO1_ROOT) && rm -rf $(ECO1_COPIED)
	@cp -r $(ECO1_COPIED) $(ECO1_ROOT)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_ROOT) < $(ECO1_PATCH) > $@.new
	@sed -E 's#"(rtl/|tests/[a-z_]+\.sv")#"$(ECO1_ROOT)/\1#' $(ECO1_ROOT)/design.json > $(ECO1_DESIGN)
	@mv $@.new $@

eco1-source: $(ECO1_ROOT)/patched.txt

# The copy's synthesis runs with the settings of release 1.0 and gives the
# reference netlist of the ECO
eco1-synth: $(ECO1_ROOT)/patched.txt
	+@$(MAKE) -C $(ECO1_ROOT) --no-print-directory synth

$(ECO1_BUILD)/synth.v: eco1-synth

# ----------------------------------------------------------------------------
# ECO on the final layout of release 1.0
# ----------------------------------------------------------------------------

$(STAMPS)/eco1.sig: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt $(ECO1_BUILD)/synth.v \
        eco/eco1.tcl $(BACKEND) FORCE
	$(signature)

$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v &: $(STAMPS)/eco1.sig
	@mkdir -p $(ECO1_BUILD)
	$(call run_stage,eco1,-C $(ECO1_ROOT) ECO1_START=$(CURDIR)/$(BUILD_DIR)/final.odb \
	    $(PNR) eco/eco1.tcl)
	@grep -E "^ECO1" $(LOGS)/eco1.log
	@cp $(BUILD_DIR)/scan_chains.txt $(ECO1_BUILD)/scan_chains.txt

$(ECO1_BUILD)/final.png: $(ECO1_BUILD)/final.def flow/picture.tcl
	$(call run_stage,eco1_picture,PICTURE_DEF=$< PICTURE_IMAGE=$@ $(VIEWER) flow/picture.tcl)
	@test -s $@

$(ECO1_PICTURES) &: $(ECO1_BUILD)/final.def eco/eco1_picture.tcl
	$(call run_stage,eco1_cells_picture,PICTURE_DEF=$< PICTURE_IMAGE=$(ECO1_BUILD)/eco1_cells_%unit.png \
	    ECO1_CELLS=$(ECO1_BUILD)/eco1_cells.txt $(VIEWER) eco/eco1_picture.tcl)
	@ls $(ECO1_PICTURES) > /dev/null

# The fakeram macros have no layout and stay black boxes
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def flow/stream_gds.py
	$(call run_stage,eco1_gds,$(PYTHON_EXE) flow/stream_gds.py --def $< --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --out $@)
	@tail -3 $(LOGS)/eco1_gds.log

# ----------------------------------------------------------------------------
# Sign-off run and own checks of the ECO layout
# ----------------------------------------------------------------------------

eco1-signoff: $(ECO1_BUILD)/final.gds
	@mkdir -p $(LOGS)
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/eco1_signoff.log
	$(call signoff_verdict,eco1_signoff)

# The bench, coverage and mutants of the patched RTL, in CI
eco1-signoff-ci: eco1-source
	@mkdir -p $(LOGS)
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff-ci-eco1 2>&1 | tee $(LOGS)/eco1_signoff_ci.log
	$(call signoff_verdict,eco1_signoff_ci)

eco1-checks: $(ECO1_BUILD)/final.odb
	rm -rf $(ECO1_BUILD)/checks/final
	+$(ECO1_MAKE) checks

eco1-scan-shift: $(ECO1_BUILD)/final.v
	+$(ECO1_MAKE) scan-shift

eco1-reset-sim: eco1-source
	+$(ECO1_MAKE) reset-sim

# ----------------------------------------------------------------------------
# Four-state benches of the patched copy
# ----------------------------------------------------------------------------

eco1-bench: eco1-source
	+$(ECO1_MAKE) bench-four-state
	+$(ECO1_MAKE) bench-units-four-state
	+$(ECO1_MAKE) interp-reset
	+$(ECO1_MAKE) interp-reset-verilator

# The copy's bench must fail on the RTL of release 1.0 in this folder, and
# its reset case on each planted fault, the row address reset low among them
eco1-bench-selftest: eco1-source
	+$(ECO1_MAKE) bench-release-selftest RELEASE_ROOT=$(CURDIR)
	+$(ECO1_MAKE) interp-reset-selftest

eco1-views: $(ECO1_BUILD)/final.gds
	rm -rf $(ECO1_BUILD)/views $(ECO1_BUILD)/views_work
	+$(ECO1_MAKE) views

eco1-views-selftest: $(ECO1_BUILD)/final.gds
	+$(ECO1_MAKE) views-selftest

# ----------------------------------------------------------------------------
# DRC windows of the ECO
# ----------------------------------------------------------------------------

# The sign-off run checks a fifth of the die's DRC windows. These runs draw
# others, and the table lists the windows that hold the ECO's cells or
# changed wires with the runs that checked each. It fails while one is
# unchecked.
ECO1_DRC_SEEDS := 2 3
ECO1_DRC_RUNS  := sign-off build/signoff/$(DESIGN)-eco1/drc \
                  $(foreach seed,$(ECO1_DRC_SEEDS),seed-$(seed) build/signoff-drc-s$(seed)/drc)

eco1-drc-seeds: $(ECO1_BUILD)/final.gds
	@mkdir -p $(LOGS)
	@for seed in $(ECO1_DRC_SEEDS); do \
	    signoff run $(ECO1_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) --out build/signoff-drc-s$$seed \
	        > $(LOGS)/eco1_drc_s$$seed.log 2>&1 & \
	done; wait
	@for seed in $(ECO1_DRC_SEEDS); do grep -E "^(PASS|FAIL|ERROR)  drc" $(LOGS)/eco1_drc_s$$seed.log \
	    | sed "s/^/seed $$seed: /"; grep -q "^PASS  drc" $(LOGS)/eco1_drc_s$$seed.log || exit 1; done

eco1-drc-windows: $(ECO1_BUILD)/final.def
	$(PYTHON_EXE) eco/drc_windows.py --def $(ECO1_BUILD)/final.def --start-def $(BUILD_DIR)/final.def \
	    --cells $(ECO1_BUILD)/eco1_cells.txt --nets $(ECO1_BUILD)/eco1_nets.txt \
	    $(foreach index,$(shell seq 1 2 $(words $(ECO1_DRC_RUNS))),\
	        --drc $(word $(index),$(ECO1_DRC_RUNS)) $(word $(shell expr $(index) + 1),$(ECO1_DRC_RUNS))) \
	    --table $(ECO1_BUILD)/drc_windows.rst
