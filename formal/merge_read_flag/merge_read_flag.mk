# -----------------------------------------------------------------------------
# merge_read_flag.mk  proof that no object table read meets a BIST start
# -----------------------------------------------------------------------------

# MERGE_PROOF_RTL names the folder of the RTL, e.g. $(BUILD)/r21/rtl for
# release 2.1. A task that runs past MERGE_PROOF_LIMIT seconds fails.
MERGE_PROOF_RTL   ?= rtl
MERGE_PROOF_DIR   ?= $(BUILD)/formal/merge_read_flag
MERGE_PROOF_LIMIT ?= 1200
MERGE_PROOF_FILES := formal/merge_read_flag/merge_read_flag.sby formal/merge_read_flag/merge_read_flag.sv \
                     formal/merge_read_flag/and_cell.sv

# $(call merge_proof_setup,RTL,DIR)  job file of the proof on the RTL in RTL
define merge_proof_setup
	@rm -rf $(2) && mkdir -p $(2)
	@sed -e 's|@RTL@|$(abspath $(1))|g' -e 's|@FORMAL@|$(abspath formal/merge_read_flag)|g' \
	    formal/merge_read_flag/merge_read_flag.sby > $(2)/merge_read_flag.sby
endef

# $(call merge_proof_task,DIR,TASK,RESULTS[,PROPERTY])  one task of the job in
# DIR, which must end in one of RESULTS (PASS, FAIL or UNKNOWN, joined by |),
# and a FAIL on PROPERTY, a pattern, where one is named
define merge_proof_task
	@start=$$(date +%s); \
	(cd $(1) && timeout $(MERGE_PROOF_LIMIT) sby -f merge_read_flag.sby $(2) > $(2).log 2>&1); status=$$?; \
	result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(1)/$(2).log); \
	echo "$(2): $${result:-no result} (exit $$status) after $$(( $$(date +%s) - start )) s"; \
	if [ "$$result" = FAIL ]; then \
	    sed -n 's/.*summary: *\(failed assertion [^ ]*\).* step \([0-9]*\)$$/    \1 in step \2/p' $(1)/$(2).log; \
	fi; \
	sed -n 's/.*summary: *\(successful proof.*\)/    \1/p' $(1)/$(2).log; \
	echo "$$result" | grep -Eqx '$(3)' $(if $(4),&& grep -Eq "failed assertion merge_read_flag\.($(4)) " $(1)/$(2).log)
endef

.PHONY: merge-read-flag merge-read-flag-test

# k-induction and an unbounded engine must both prove the claims, and the
# same model without them must reach a BIST start just after a read
merge-read-flag: $(MERGE_PROOF_FILES)
	$(call merge_proof_setup,$(MERGE_PROOF_RTL),$(MERGE_PROOF_DIR))
	@echo "object merge read flags against the BIST start, RTL in $(MERGE_PROOF_RTL)"
	$(call merge_proof_task,$(MERGE_PROOF_DIR),induction,PASS)
	$(call merge_proof_task,$(MERGE_PROOF_DIR),pdr,PASS)
	$(call merge_proof_task,$(MERGE_PROOF_DIR),reach,FAIL,no_start_after_read)
	@echo "merge-read-flag: no read in flight where the BIST start is accepted or clear acts"

# An idle output that ignores the sequencer's state, in a copy of the merge,
# lets BIST start while a read is in flight. The unbounded engine must find
# a trace that breaks one of the claims, and k-induction must not prove them.
MERGE_PROOF_TEST := $(MERGE_PROOF_DIR)_test

merge-read-flag-test: $(MERGE_PROOF_FILES)
	@rm -rf $(MERGE_PROOF_TEST)_rtl && mkdir -p $(MERGE_PROOF_TEST)_rtl
	@cp $(MERGE_PROOF_RTL)/*.sv $(MERGE_PROOF_TEST)_rtl/
	@grep -q "^  assign idle = fifo_empty & (state_q == S_IDLE) & " $(MERGE_PROOF_RTL)/object_merge.sv
	@sed 's/^  assign idle = fifo_empty & (state_q == S_IDLE) & /  assign idle = fifo_empty \& /' \
	    $(MERGE_PROOF_RTL)/object_merge.sv > $(MERGE_PROOF_TEST)_rtl/object_merge.sv
	$(call merge_proof_setup,$(MERGE_PROOF_TEST)_rtl,$(MERGE_PROOF_TEST))
	@echo "object merge read flags against the BIST start, idle without the state"
	$(call merge_proof_task,$(MERGE_PROOF_TEST),pdr,FAIL,accepted_without_read|start_without_read|clear_without_read)
	$(call merge_proof_task,$(MERGE_PROOF_TEST),induction,UNKNOWN|FAIL)
	@echo "merge-read-flag-test: the claims fail on an idle output that ignores the state, as they must"
