# ============================================================================
# formal.mk
# Reset synchronizer proof in test mode
# ============================================================================

# Included from the Makefile, which sets BUILD_DIR. Both targets run from the
# repository root.

FORMAL_DIR       := $(BUILD_DIR)/formal
SYNC_PROOF       := tests/formal/reset_sync_test_mode.sby
SYNC_PROOF_TASKS := register free_stages register_four free_stages_four register_none free_stages_none

# The proof has a time-out of 60 s per task. The outer bound also stops a
# hung sby.
SYNC_PROOF_LIMIT := 180

# Each task runs in a sby of its own with two jobs, the base case and the
# induction. With one job sby waits for ever on the induction once the base
# case has failed or the time-out is reached.
define sync_proof
rtl=$$(realpath -e $(1)) && RESET_SYNC_RTL=$$rtl timeout $(SYNC_PROOF_LIMIT) \
    sby -f -j 2 -d $(2) $(SYNC_PROOF) $(3) > $(2).log 2>&1
endef

.PHONY: sync-proof sync-proof-selftest

# Every task must end in PASS
sync-proof:
	@mkdir -p $(FORMAL_DIR)
	@for task in $(SYNC_PROOF_TASKS); do \
	    $(call sync_proof,rtl/reset_sync.v,$(FORMAL_DIR)/sync_proof_$$task,$$task) \
	        || { tail -20 $(FORMAL_DIR)/sync_proof_$$task.log; echo "sync proof $$task did not pass"; exit 1; }; \
	    grep -q "^PASS " $(FORMAL_DIR)/sync_proof_$$task/status \
	        || { echo "sync proof $$task did not pass"; exit 1; }; \
	    grep " DONE " $(FORMAL_DIR)/sync_proof_$$task.log; \
	done

# Synchronizers without the test-mode bypass and with the port gate closed in
# test mode. Every task must end in FAIL (sby status 2), and an error does
# not count. A synchronizer without gates has no gate to close, so its tasks
# are left out for that fault.
SYNC_PROOF_FAULTS := no_bypass gate_closed

sync-proof-selftest:
	@mkdir -p $(FORMAL_DIR)/selftest
	@sed 's/assign rst_n_out = stages\[1\] | (test_mode & rst_n_in);/assign rst_n_out = stages[1];/' \
	    rtl/reset_sync.v > $(FORMAL_DIR)/selftest/no_bypass.v
	@sed 's/assign gate_n = gate_stage | {GATES{test_mode}};/assign gate_n = gate_stage;/' \
	    rtl/reset_sync.v > $(FORMAL_DIR)/selftest/gate_closed.v
	@for fault in $(SYNC_PROOF_FAULTS); do \
	    ! cmp -s rtl/reset_sync.v $(FORMAL_DIR)/selftest/$$fault.v \
	        || { echo "$$fault.v is the RTL unchanged"; exit 1; }; \
	    for task in $(SYNC_PROOF_TASKS); do \
	        case $$fault/$$task in gate_closed/*_none) continue ;; esac; \
	        work=$(FORMAL_DIR)/selftest/$${fault}_$$task; \
	        $(call sync_proof,$(FORMAL_DIR)/selftest/$$fault.v,$$work,$$task); status=$$?; \
	        if [ $$status -ne 2 ]; then echo "sync proof $$task on $$fault.v ended with $$status, not 2"; exit 1; fi; \
	        grep -q "^FAIL " $$work/status || { echo "sync proof $$task on $$fault.v did not fail"; exit 1; }; \
	        grep " DONE " $$work.log; \
	    done; \
	done
	@echo "sync proof fails on both broken synchronizers, as it must"
