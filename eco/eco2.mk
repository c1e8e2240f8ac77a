# ============================================================================
# eco2.mk
# ECO 2, armed receivers of the configuration crossings
# ============================================================================

# Included from the Makefile after its sign-off runs, whose settings, stage
# macros and tool commands it uses. Release 2.1 is still built in
# $(BUILD_DIR) from rtl/ and flow/. The patch is applied to a copy of the
# project, whose own build folder holds the patched synthesis and the fixed
# layout.

ECO2_PATCH   := eco/eco2_config_arm.patch
ECO2_ROOT    := build/$(DESIGN)_eco2
ECO2_BUILD   := $(ECO2_ROOT)/$(BUILD_DIR)
ECO2_CONFIG  := signoff/$(DESIGN)_eco2.toml
ECO2_SIGNOFF := build/signoff/$(DESIGN)-eco2

# The copy's design.json with paths from the project's root, for the
# sign-off run. The bench still reads its cases from tests/cases.
ECO2_DESIGN  := $(ECO2_ROOT)/design_eco2.json

ECO2_COPIED  := Makefile design.json constraints eco flow model rtl signoff tests tools
ECO2_SOURCES := $(shell find $(ECO2_COPIED) -type f ! -path '*/__pycache__/*' | sort)

ECO2_STAGE   := $(addprefix $(ECO2_BUILD)/,final.odb final.def final.v scan_chains.txt eco2_spares.tsv \
                    eco2_nets.txt)

# The copy's make takes the fixed layout as built and never remakes it from
# the copy's own flow
ECO2_LAYOUT  := final.odb final.def final.v final.gds scan_chains.txt
ECO2_MAKE    := $(MAKE) -C $(ECO2_ROOT) --no-print-directory $(addprefix -o $(BUILD_DIR)/,$(ECO2_LAYOUT))

# For the same reason the copy's make does not see that its views or its
# check data are older than the fixed layout. Such a folder is removed
# before the copy's make runs.
define eco2_fresh
	@if [ -n "$$(find $(1) -type f ! -newer $(2) 2>/dev/null | head -1)" ]; then rm -rf $(1); fi
endef

.PHONY: eco2 eco2-source eco2-synth eco2-signoff eco2-signoff-ci eco2-checks eco2-hold-gap \
        eco2-scan-shift eco2-scan-shift-selftest eco2-power-up-sim eco2-power-up-sim-selftest \
        eco2-power-up-sim-random eco2-reset-sim eco2-reset-sim-selftest eco2-bench eco2-views eco2-views-selftest eco2-lef \
        eco2-drc-seeds eco2-drc-windows eco2-m1-mask eco2-timing base-check base-lef

eco2: $(ECO2_BUILD)/final.gds $(ECO2_BUILD)/final.png $(ECO2_BUILD)/eco2_pictures.txt

# ----------------------------------------------------------------------------
# Release 2.1 base
# ----------------------------------------------------------------------------

# Hashes of the release 2.1 files of run r20, named from the build folder
RELEASE_HASHES := eco/release_2_1.sha256

BASE_DEF     ?= $(BUILD_DIR)/final.def
BASE_NETLIST ?= $(BUILD_DIR)/final.v
BASE_SYNTH   ?= $(BUILD_DIR)/synth.v
BASE_LEF     ?= $(VIEWS_DIR)/$(DESIGN).lef

# Each NAME=FILE pair must have its hash in the list. A missing file fails.
define release_hashes
	@status=0; \
	for pair in $(1); do \
	    name=$${pair%%=*}; file=$${pair#*=}; \
	    expected=$$(awk -v name="$$name" '$$2 == name { print $$1 }' $(RELEASE_HASHES)); \
	    if [ -z "$$expected" ]; then echo "FAIL $$name has no hash in $(RELEASE_HASHES)"; status=1; \
	    elif [ ! -f "$$file" ]; then echo "FAIL $$file is missing"; status=1; \
	    elif [ "$$(sha256sum < $$file | cut -c1-64)" != "$$expected" ]; then \
	        echo "FAIL $$file differs from $$name of release 2.1"; status=1; \
	    else echo "PASS $$file is $$name of release 2.1"; fi; \
	done; \
	exit $$status
endef

# The fix is made on the database that make rebuilds from the frozen RTL and
# flow. It must be that of the release.
base-check:
	$(call release_hashes,final.def=$(BASE_DEF) final.v=$(BASE_NETLIST) synth.v=$(BASE_SYNTH))

# The abstract of release 2.1 is byte for byte that of release 2.0
base-lef: $(BASE_LEF)
	$(call release_hashes,views/$(DESIGN).lef=$(BASE_LEF))

# ----------------------------------------------------------------------------
# Patched copy and its synthesis
# ----------------------------------------------------------------------------

$(STAMPS)/eco2_source.sig: $(ECO2_SOURCES) $(ECO2_PATCH) FORCE
	$(signature)

$(ECO2_ROOT)/patched.txt: $(STAMPS)/eco2_source.sig
	@mkdir -p $(ECO2_ROOT)
	@cd $(ECO2_ROOT) && rm -rf $(ECO2_COPIED)
	@cp -r $(ECO2_COPIED) $(ECO2_ROOT)/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_ROOT) < $(ECO2_PATCH) | tee $@.new
	@sed -E 's#"(rtl/|tests/[a-z_]+\.sv")#"$(ECO2_ROOT)/\1#' $(ECO2_ROOT)/design.json > $(ECO2_DESIGN)
	@mv $@.new $@

eco2-source: $(ECO2_ROOT)/patched.txt

# The copy's synthesis runs with the settings of release 2.1 and gives the
# reference netlist of the fix
eco2-synth: $(ECO2_ROOT)/patched.txt
	+@$(MAKE) -C $(ECO2_ROOT) --no-print-directory synth

$(ECO2_BUILD)/synth.v: eco2-synth

# ----------------------------------------------------------------------------
# Fix on the final layout of release 2.1
# ----------------------------------------------------------------------------

$(STAMPS)/eco2.sig: $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt $(ECO2_BUILD)/synth.v \
        eco/eco2.tcl $(BACKEND) FORCE
	$(signature)

# The stage runs in the copy, from its flow and constraints. Its report is
# written last, so that a stage that fails after it has written the layout
# runs again.
$(ECO2_STAGE) $(ECO2_BUILD)/eco2_report.txt &: $(STAMPS)/eco2.sig
	@mkdir -p $(ECO2_BUILD)
	@rm -f $(ECO2_STAGE) $(ECO2_BUILD)/eco2_report.txt
	$(call run_stage,eco2,-C $(ECO2_ROOT) ECO2_START=$(CURDIR)/$(BUILD_DIR)/final.odb \
	    ECO2_CHAINS=$(CURDIR)/$(BUILD_DIR)/scan_chains.txt ECO2_OUT=$(CURDIR)/$(ECO2_BUILD) \
	    $(PNR) eco/eco2.tcl)
	@for file in $(ECO2_STAGE); do test -s $$file || { echo "eco2: $$file was not written"; exit 1; }; done
	@grep -E "^ECO2" $(LOGS)/eco2.log > $(ECO2_BUILD)/eco2_report.txt.new \
	    || { echo "eco2: its log holds no ECO2 line"; exit 1; }
	@mv $(ECO2_BUILD)/eco2_report.txt.new $(ECO2_BUILD)/eco2_report.txt
	@cat $(ECO2_BUILD)/eco2_report.txt

# The planned spare places are those of release 2.1, as the fix moves none
$(ECO2_BUILD)/spares/places.tsv: $(BUILD_DIR)/spares/places.tsv
	@mkdir -p $(@D)
	cp $< $@

# The fakeram macros have no layout and stay black boxes
$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.def flow/stream_gds.py
	$(call run_stage,eco2_gds,$(PYTHON_EXE) flow/stream_gds.py --def $< --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fake.*' --out $@)
	@tail -3 $(LOGS)/eco2_gds.log

$(ECO2_BUILD)/final.png: $(ECO2_BUILD)/final.def flow/picture.tcl
	$(call run_stage,eco2_picture,PICTURE_DEF=$< PICTURE_IMAGE=$@ $(VIEWER) flow/picture.tcl)
	@test -s $@

# The spare cells in use and the rerouted nets, a picture for each group
# used, listed in eco2_pictures.txt
$(ECO2_BUILD)/eco2_pictures.txt: $(ECO2_BUILD)/final.def $(ECO2_BUILD)/eco2_spares.tsv \
        $(ECO2_BUILD)/eco2_nets.txt eco/eco2_picture.tcl
	$(call run_stage,eco2_region_picture,PICTURE_DEF=$< PICTURE_IMAGE=$(ECO2_BUILD)/eco2_%group.png \
	    ECO2_CELLS=$(ECO2_BUILD)/eco2_spares.tsv ECO2_NETS=$(ECO2_BUILD)/eco2_nets.txt \
	    $(VIEWER) eco/eco2_picture.tcl)
	@sed -n 's/^ECO2 picture \(spare_g[0-9]*\) .*/$(subst /,\/,$(ECO2_BUILD))\/eco2_\1.png/p' \
	    $(LOGS)/eco2_region_picture.log > $@.new
	@test -s $@.new || { echo "eco2: no picture was written"; exit 1; }
	@for file in $$(cat $@.new); do test -s $$file || { echo "eco2: $$file was not written"; exit 1; }; done
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Sign-off runs of the fix
# ----------------------------------------------------------------------------

eco2-signoff: $(ECO2_BUILD)/final.gds
	@mkdir -p $(LOGS)
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/eco2_signoff.log
	$(call signoff_verdict,eco2_signoff)

# The bench, coverage and mutants of the patched RTL, in CI
eco2-signoff-ci: eco2-source
	@mkdir -p $(LOGS)
	signoff run $(ECO2_CONFIG) --only $(SIGNOFF_CI) -j $(SIGNOFF_JOBS) --out build/signoff-ci-eco2 \
	    2>&1 | tee $(LOGS)/eco2_signoff_ci.log
	$(call signoff_verdict,eco2_signoff_ci)

# ----------------------------------------------------------------------------
# Own checks of the fixed layout
# ----------------------------------------------------------------------------

# The copy's own checks with the list of used spares, the M1 mask against
# the base, and the timing of the changed nets in both modes. Every part
# runs, and the target fails if any of them does.
eco2-checks: $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/eco2_spares.tsv $(ECO2_BUILD)/spares/places.tsv
	$(call eco2_fresh,$(ECO2_BUILD)/checks/final,$(ECO2_BUILD)/final.odb)
	@status=0; \
	$(ECO2_MAKE) checks SPARE_USED=$(BUILD_DIR)/eco2_spares.tsv || status=1; \
	$(MAKE) --no-print-directory eco2-m1-mask || status=1; \
	$(MAKE) --no-print-directory eco2-timing || status=1; \
	exit $$status

# A V1 via on a spare's pin has an M1 landing pad. The M1 mask is unchanged
# when every added or removed pad lies inside the pin's own M1 shape.
eco2-m1-mask: $(ECO2_BUILD)/final.def $(BUILD_DIR)/final.def
	python3 flow/checks/m1_mask.py --start $(BUILD_DIR)/final.def --final $(ECO2_BUILD)/final.def \
	    $(addprefix --lef ,$(GDS_LEFS)) --table $(ECO2_BUILD)/m1_mask.rst

# Every path through a changed net, setup at SS and hold at FF, in each mode
eco2-timing: $(ECO2_BUILD)/final.odb
	$(call run_stage,eco2_timing_func,-C $(ECO2_ROOT) ECO2_OUT=$(CURDIR)/$(ECO2_BUILD) ECO2_MODE=func \
	    $(PNR) eco/eco2_timing.tcl)
	$(call run_stage,eco2_timing_shift,-C $(ECO2_ROOT) ECO2_OUT=$(CURDIR)/$(ECO2_BUILD) ECO2_MODE=shift \
	    $(PNR) eco/eco2_timing.tcl)
	@grep -h "^ECO2 timing .* worst" $(LOGS)/eco2_timing_func.log $(LOGS)/eco2_timing_shift.log

eco2-hold-gap: $(ECO2_BUILD)/final.odb
	$(call eco2_fresh,$(ECO2_BUILD)/checks/final,$(ECO2_BUILD)/final.odb)
	+$(ECO2_MAKE) hold-gap SIGNOFF_TIMING=$(CURDIR)/$(ECO2_SIGNOFF)/timing

# ----------------------------------------------------------------------------
# Scan flush, reset and power-up runs of the fix
# ----------------------------------------------------------------------------

ECO2_SCAN_ARGS := SCAN_NETLIST=$(BUILD_DIR)/final.v SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt

eco2-scan-shift: $(ECO2_BUILD)/final.v $(ECO2_BUILD)/scan_chains.txt
	+$(ECO2_MAKE) scan-shift $(ECO2_SCAN_ARGS)

eco2-scan-shift-selftest: $(ECO2_BUILD)/final.v $(ECO2_BUILD)/scan_chains.txt
	+$(ECO2_MAKE) scan-shift-selftest $(ECO2_SCAN_ARGS)

eco2-power-up-sim: eco2-source
	+$(ECO2_MAKE) power-up-sim

eco2-power-up-sim-selftest: eco2-source
	+$(ECO2_MAKE) power-up-sim-selftest

eco2-power-up-sim-random: eco2-source
	+$(ECO2_MAKE) power-up-sim-random

eco2-reset-sim: eco2-source
	+$(ECO2_MAKE) reset-sim

eco2-reset-sim-selftest: eco2-source
	+$(ECO2_MAKE) reset-sim-selftest

# The four-state benches and the interpolator's reset case, each run even
# after another has failed
eco2-bench: eco2-source
	+$(ECO2_MAKE) -k bench-four-state bench-units-four-state interp-reset

# ----------------------------------------------------------------------------
# Hand-off views of the fix
# ----------------------------------------------------------------------------

eco2-views: $(ECO2_BUILD)/final.gds
	$(call eco2_fresh,$(ECO2_BUILD)/views $(ECO2_BUILD)/views_work,$(ECO2_BUILD)/final.gds)
	+$(ECO2_MAKE) views

eco2-views-selftest: $(ECO2_BUILD)/final.gds
	$(call eco2_fresh,$(ECO2_BUILD)/views $(ECO2_BUILD)/views_work,$(ECO2_BUILD)/final.gds)
	+$(ECO2_MAKE) views-selftest

# The abstract alone, from the fixed layout
$(ECO2_BUILD)/views/$(DESIGN).lef: $(ECO2_BUILD)/final.odb
	rm -f $@
	+$(ECO2_MAKE) $(BUILD_DIR)/views/$(DESIGN).lef

# A metal-only fix keeps the abstract of release 2.1 byte for byte. The pin
# comparison names what differs.
ECO2_LEF ?= $(ECO2_BUILD)/views/$(DESIGN).lef

eco2-lef: $(BASE_LEF) $(ECO2_LEF)
	@status=0; \
	python3 flow/checks/lef_pins.py $(BASE_LEF) $(ECO2_LEF) --macro $(DESIGN) || status=1; \
	if cmp $(BASE_LEF) $(ECO2_LEF); then echo "PASS $(ECO2_LEF) is byte for byte $(BASE_LEF)"; \
	else echo "FAIL $(ECO2_LEF) differs from $(BASE_LEF)"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# DRC windows of the fix
# ----------------------------------------------------------------------------

# The sign-off run checks a fifth of the die's DRC windows, and further
# seeds draw others. The changed wires lie in 11 windows. Of 52 seeds whose
# draws were listed, these four with the sign-off run's own draw take the 7
# of them that any draw took. The table lists the windows that hold the
# rerouted nets with the draws that checked each, and fails while one is
# unchecked.
ECO2_DRC_SEEDS := 30 31 42 52

eco2-drc-seeds: $(ECO2_BUILD)/final.gds
	@mkdir -p $(LOGS)
	@for seed in $(ECO2_DRC_SEEDS); do \
	    signoff run $(ECO2_CONFIG) --only drc --seed $$seed -j $(DRC_SEED_JOBS) \
	        --out build/signoff-eco2-drc-seed$$seed > $(LOGS)/eco2_drc_seed$$seed.log 2>&1 & \
	done; \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for seed in $(ECO2_DRC_SEEDS); do \
	    tail -1 $(LOGS)/eco2_drc_seed$$seed.log; \
	    grep -qE "^SIGNOFF (PASS|PARTIAL) " $(LOGS)/eco2_drc_seed$$seed.log || status=1; \
	done; \
	exit $$status

eco2-drc-windows: $(ECO2_BUILD)/final.def $(ECO2_BUILD)/eco2_nets.txt
	python3 flow/checks/drc_windows.py --def $(ECO2_BUILD)/final.def --start-def $(BUILD_DIR)/final.def \
	    --nets $(ECO2_BUILD)/eco2_nets.txt --drc sign-off $(ECO2_SIGNOFF)/drc \
	    $(foreach seed,$(ECO2_DRC_SEEDS),--drc seed-$(seed) build/signoff-eco2-drc-seed$(seed)/drc) \
	    --table $(ECO2_BUILD)/drc_windows.rst
