# ============================================================================
# equivalence.mk
# Stitched netlist proved equal to the RTL
# ============================================================================

# Included at the end of the Makefile, whose settings and stage macros it
# uses

EQUIV          := eqcheck
REF_WRITER     := $(SYNTH_TOOL) ref

EQUIV_STAGE    := 3_2_scan_stitch
EQUIV_DIR      := $(BUILD_DIR)/equivalence
EQUIV_THREADS  := 4
EQUIV_BUDGET   := 600
GATE_BUDGET    := 60

# Under golden_x: dont_care an undriven net, z, latch or start value of the
# RTL would pass unseen, so the reference may hold no findings but these
REF_FINDINGS_OK := file module wire memory warning x

comma := ,
empty :=
space := $(empty) $(empty)

config_value = $(shell echo 'source flow/config.tcl; puts [concat $(1)]' | tclsh)
yaml_list    = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))

STD_LIBS   = $(call config_value,$$std_libs)
EQUIV_LIBS = $(call config_value,$$std_libs $$macro_libs)
GATE_RTL   = $(call config_value,$$clock_gate_rtl)
GATE_CELL  = $(call config_value,$$clock_gate_cell)

# The reference reads the RTL files and defines of the level's design file
# with the ICG wrapper in place of the behavioural clock gate, as synthesis
# does. Against the latch
# and AND gate the whole design stays undecided within the budget, so the
# two gates are proved equal in a job of their own.
EQUIV_RTL  = $(patsubst $(GATE_RTL),$(GATE_CELL),$(RTL_FILES))

DESIGN_JOB = $(EQUIV_DIR)/design
GATE_JOB   = $(EQUIV_DIR)/clock_gate
BAD_JOB    = $(EQUIV_DIR)/selftest_design
BAD_GATE   = $(EQUIV_DIR)/selftest_clock_gate

DESIGN_INPUTS = $(DESIGN_JOB)/job.yaml $(DESIGN_JOB)/in/ref.v $(DESIGN_JOB)/in/net.v \
                $(DESIGN_JOB)/in/stages/hints.lec
GATE_INPUTS   = $(GATE_JOB)/job.yaml $(GATE_JOB)/in/ref.v $(GATE_JOB)/in/clock_gate.v

.PHONY: equivalence equivalence-selftest

# ----------------------------------------------------------------------------
# Job files and runs
# ----------------------------------------------------------------------------

# Template, libraries, budget
define write_job
	@mkdir -p $(@D)
	@sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBERTY@|$(call yaml_list,$(2))|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(3)|' $(1) > $@
	@if grep -n '@[A-Z]*@' $@ || ! grep -q "^liberty_files: \['/" $@; then \
	    rm -f $@; echo "$@ is not filled in"; exit 1; fi
endef

# Job folder, budget, expected exit code. eqcheck refuses a path through a
# symbolic link, so it runs in the real folder. The time-out backs up the
# job's own wall budget.
define run_job
	@cd "$$(realpath $(1))" || exit 1; \
	    rm -f report.json eqcheck.log run.log; start=$$SECONDS; \
	    timeout $$(( $(2) + 120 )) $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    verdict=$$(grep -h "Verdict:" run.log | tail -1 | sed 's/^.*Verdict: //'); \
	    echo "$(notdir $(1)): exit $$status in $$(( SECONDS - start )) s, $${verdict:-no verdict}"; \
	    test $$status -eq $(3)
endef

# ----------------------------------------------------------------------------
# Design job
# ----------------------------------------------------------------------------

$(DESIGN_JOB)/job.yaml: tools/eqcheck_design.yaml.in tools/equivalence.mk $(SETTINGS)
	$(call write_job,$<,$(EQUIV_LIBS),$(EQUIV_BUDGET))

# The RTL ties the scan outputs to 0 and the layout connects them to the
# chains, so both sides lose them
$(DESIGN_JOB)/in/ref.v: $(RTL_FILES) flow/clock_gate_asap7.v $(DESIGN_FILE) $(SETTINGS) \
        tools/equivalence.mk
	@mkdir -p $(@D)
	$(call run_stage,equivalence_reference,$(REF_WRITER) --top $(DESIGN) \
	    $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(@D)/ref.findings -o $@ $(EQUIV_RTL))
	@awk 'NF && $$1 !~ /^($(subst $(space),|,$(REF_FINDINGS_OK)))$$/ { print "finding: " $$0; bad = 1 } \
	    END { exit bad }' $(@D)/ref.findings || { rm -f $@; exit 1; }

$(DESIGN_JOB)/in/net.v: $(BUILD_DIR)/$(EQUIV_STAGE).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	$(call run_stage,equivalence_netlist,NETLIST_INPUT=$< NETLIST_OUTPUT=$@ \
	    NETLIST_REMOVE_PORTS='scan_out*' $(PNR) flow/write_netlist.tcl)

$(DESIGN_JOB)/in/stages/hints.lec: $(BUILD_DIR)/synth.v
	@rm -rf $(@D) && mkdir -p $(dir $(@D))
	cp -r $(BUILD_DIR)/synth_stages $(@D)
	@test -s $@

# ----------------------------------------------------------------------------
# Clock gate job
# ----------------------------------------------------------------------------

$(GATE_JOB)/job.yaml: tools/eqcheck_clock_gate.yaml.in tools/equivalence.mk flow/config.tcl
	$(call write_job,$<,$(STD_LIBS),$(GATE_BUDGET))

$(GATE_JOB)/in/ref.v: rtl/clock_gate.v
	@mkdir -p $(@D)
	$(call run_stage,equivalence_gate_reference,$(REF_WRITER) --top clock_gate -o $@ $<)

$(GATE_JOB)/in/clock_gate.v: flow/clock_gate_asap7.v
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Only exit 0 passes. Exit 1 is a difference, 2 no answer within the
# budget, and 3 to 5 a refused netlist, job or library.
equivalence: $(GATE_INPUTS) $(DESIGN_INPUTS)
	$(call run_job,$(GATE_JOB),$(GATE_BUDGET),0)
	$(call run_job,$(DESIGN_JOB),$(EQUIV_BUDGET),0)

# Each job must find a difference (exit 1), in a netlist whose gate at
# desc_ready is turned from AND to OR, and in a behavioural clock gate
# without the reset term
equivalence-selftest: $(GATE_INPUTS) $(DESIGN_INPUTS)
	@rm -rf $(BAD_JOB) $(BAD_GATE)
	@mkdir -p $(BAD_JOB)/in $(BAD_GATE)/in
	@cp $(DESIGN_JOB)/job.yaml $(BAD_JOB)
	@cp -r $(DESIGN_JOB)/in/ref.v $(DESIGN_JOB)/in/ref.v.boxes $(DESIGN_JOB)/in/stages $(BAD_JOB)/in
	@awk 'NR == FNR { if ($$0 ~ /^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]+ /) last = FNR; \
	    if (index($$0, ".Y(desc_ready)")) line = last; next } \
	    FNR == line { if (!sub(/AND2x/, "OR2x")) sub(/OR2x/, "AND2x") } { print }' \
	    $(DESIGN_JOB)/in/net.v $(DESIGN_JOB)/in/net.v > $(BAD_JOB)/in/net.v
	@diff $(DESIGN_JOB)/in/net.v $(BAD_JOB)/in/net.v | grep '^[<>]' ; \
	    test "$$(diff $(DESIGN_JOB)/in/net.v $(BAD_JOB)/in/net.v | grep -c '^>')" -eq 1 \
	    || { echo "no gate at desc_ready was changed"; exit 1; }
	$(call run_job,$(BAD_JOB),$(EQUIV_BUDGET),1)
	@cp $(GATE_JOB)/job.yaml $(GATE_JOB)/in/clock_gate.v $(BAD_GATE)
	@mv $(BAD_GATE)/clock_gate.v $(BAD_GATE)/in
	@sed 's/ | !rst_n;/;/' rtl/clock_gate.v > $(BAD_GATE)/clock_gate_no_reset.v
	@! cmp -s rtl/clock_gate.v $(BAD_GATE)/clock_gate_no_reset.v \
	    || { echo "the reset term of the clock gate was not found"; exit 1; }
	$(call run_stage,equivalence_gate_selftest,$(REF_WRITER) --top clock_gate \
	    -o $(BAD_GATE)/in/ref.v $(BAD_GATE)/clock_gate_no_reset.v)
	$(call run_job,$(BAD_GATE),$(GATE_BUDGET),1)
	@echo "eqcheck finds both changed gates, as it must"
