# ============================================================================
# formal.mk : multicast queue proven against its compacting reference
# ============================================================================

FORMAL_DIR   := $(BUILD)/formal
FORMAL_SBY   := tests/formal/weaver_mcast_queue.sby
FORMAL_SRC   := rtl/weaver_pkg.sv rtl/weaver_mcast_queue.sv $(wildcard tests/formal/*.sv) $(FORMAL_SBY)
FORMAL_TASKS := bmc invariants ports

.PHONY: prove-mcast prove-mcast-selftest

# $(call sby_task,TASK): runs one task of the proof in its own folder
define sby_task
	@echo "formal: $(1)"
	@mkdir -p $(FORMAL_DIR)
	@sby -f -d $(FORMAL_DIR)/$(1) $(FORMAL_SBY) $(1) > $(FORMAL_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E "summary: (engine|successful)|DONE" $(FORMAL_DIR)/$(1).log | sed 's/^.*\] /  /'; \
	exit $$status
endef

# Every task must end in PASS. A timeout or an undecided engine fails.
prove-mcast: $(FORMAL_SRC)
	@failed=0; \
	for task in $(FORMAL_TASKS); do \
	    $(MAKE) --no-print-directory prove-mcast-$$task || failed=1; \
	done; \
	exit $$failed

prove-mcast-%: $(FORMAL_SRC)
	$(call sby_task,$*)

# The same miter on a queue that picks the youngest list instead of the
# oldest. The target passes only when the port check fails on it.
prove-mcast-selftest: $(FORMAL_SRC)
	@mkdir -p $(FORMAL_DIR)/selftest
	sed -e 's/ahead\[i\]\[j\] <= 1.b1;/ahead[i][j] <= YOUNGER;/' \
	    -e 's/ahead\[i\]\[j\] <= 1.b0;/ahead[i][j] <= 1\x27b1;/' \
	    -e 's/YOUNGER/1\x27b0/' \
	    rtl/weaver_mcast_queue.sv > $(FORMAL_DIR)/selftest/weaver_mcast_queue.sv
	@! cmp -s rtl/weaver_mcast_queue.sv $(FORMAL_DIR)/selftest/weaver_mcast_queue.sv
	@sby -f -d $(FORMAL_DIR)/selftest/run $(FORMAL_SBY) selftest > $(FORMAL_DIR)/selftest.log 2>&1; \
	grep -E "Assert failed|DONE" $(FORMAL_DIR)/selftest.log | sed 's/^.*\] /  /'; \
	grep -q "DONE (FAIL" $(FORMAL_DIR)/selftest.log
