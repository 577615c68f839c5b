# ============================================================================
# sim_gate.mk : BIST exit runs on the RTL and the final netlists
# ============================================================================

EXIT_DIR          := $(BUILD)/exit_bist
EXIT_GATE         := $(EXIT_DIR)/gate
EXIT_GATE_OBJ     := $(EXIT_GATE)/obj
EXIT_GATE_BIN     := $(EXIT_GATE_OBJ)/Vweaver_tb

# The flow's final netlists. The top can be pointed at another netlist, and
# neither is a prerequisite, so that a missing one fails the run instead of
# starting the flow.
EXIT_TOP_NETLIST  ?= $(TOP)/weaver_gc.v
EXIT_BANK_NETLIST ?= $(BANK)/weaver_bank.v

EXIT_JOBS         ?= 2
EXIT_OPT          ?= -O1
EXIT_TIMEOUT      ?= 5400

# One stuck bit in a tag, a data and a staging macro (PATH:ADDRESS:BIT:VALUE),
# and the failures the run must report for them (MACRO:ADDRESS)
EXIT_FAULTS       ?= u_bank1/u_tag2.u_ram:19:5:1 \
                     u_bank2/u_data1.u_ram:90:17:0 \
                     u_staging.u_stage1.u_ram:33:200:1
EXIT_EXPECT       ?= 10:19 21:90 33:33

EXIT_PLUSARGS      = $(shell i=0; for fault in $(EXIT_FAULTS); do echo "+fault$$i=$$fault"; i=$$((i + 1)); done)

# The bench's flags without its own build, so that Verilator's memory is
# free before the compiler starts on the gate-level model
EXIT_FLAGS         = $(filter-out --binary -j $(SIM_JOBS) -Mdir $(SIM_OBJ),$(SIM_FLAGS)) \
                     --cc --exe --main --output-split 5000 --output-split-cfuncs 5000 \
                     -Mdir $(EXIT_GATE_OBJ)

.PHONY: exit-bist exit-bist-build

exit-bist-build: $(EXIT_GATE_BIN)

# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

# The copies are replaced only when one of them changes, so that the model
# is not rebuilt for an unchanged netlist. The record of the netlists' paths
# and digests is always replaced.
$(EXIT_GATE)/sources.txt: scripts/exit_bist.py scripts/gate_sim.py $(SIM_MODELS) FORCE
	@rm -rf $(EXIT_GATE)/next
	@python3 scripts/exit_bist.py prepare --top-netlist $(EXIT_TOP_NETLIST) \
	    --bank-netlist $(EXIT_BANK_NETLIST) --out $(EXIT_GATE)/next
	@sed -i 's|/next/|/|' $(EXIT_GATE)/next/sources.txt
	@mv -f $(EXIT_GATE)/next/netlists.txt $(EXIT_GATE)/
	@changed=0; for file in $(EXIT_GATE)/next/*; do \
	    cmp -s $$file $(EXIT_GATE)/$$(basename $$file) || changed=1; \
	done; \
	if [ $$changed = 1 ]; then mv -f $(EXIT_GATE)/next/* $(EXIT_GATE)/; fi; \
	rm -rf $(EXIT_GATE)/next

$(EXIT_GATE_BIN): $(EXIT_GATE)/sources.txt $(SIM_BENCH) $(SIM_INCLUDES) mk/sim.mk
	@mkdir -p $(EXIT_GATE_OBJ)
	verilator $(EXIT_FLAGS) $$(cat $(EXIT_GATE)/sources.txt) $(SIM_BENCH) \
	    > $(EXIT_GATE)/verilator.log 2>&1 || (tail -40 $(EXIT_GATE)/verilator.log; exit 1)
	$(MAKE) --no-print-directory -C $(EXIT_GATE_OBJ) -f Vweaver_tb.mk -j $(EXIT_JOBS) \
	    OPT_FAST=$(EXIT_OPT) OPT_SLOW=-O0 Vweaver_tb > $(EXIT_GATE)/compile.log 2>&1 || \
	    (tail -40 $(EXIT_GATE)/compile.log; exit 1)

# ----------------------------------------------------------------------------
# Runs and verdict
# ----------------------------------------------------------------------------

# $(call exit_run,BINARY,PLUSARGS): the log of a run that did not end with
# exit status 0 is dated back, so that the next make runs it again
define exit_run
	@mkdir -p $(EXIT_DIR)
	@echo "exit-bist: $(notdir $@)"
	@start=$$(date +%s); \
	timeout $(EXIT_TIMEOUT) stdbuf -oL $(1) $(SIM_START) $(2) +period_ns=$(SIM_PERIOD) > $@ 2>&1; \
	status=$$?; echo "- exit $$status after $$(( $$(date +%s) - start )) s" >> $@; \
	if [ $$status != 0 ]; then touch -d @0 $@; fi
endef

$(EXIT_DIR)/faults.txt: FORCE
	@mkdir -p $(EXIT_DIR)
	@echo "$(EXIT_FAULTS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EXIT_DIR)/rtl_bist.log: $(SIM_BIN)
	$(call exit_run,$(SIM_BIN),+test=bist)

$(EXIT_DIR)/rtl_planted.log: $(SIM_BIN) $(EXIT_DIR)/faults.txt
	$(call exit_run,$(SIM_BIN),+test=bist_planted $(EXIT_PLUSARGS))

$(EXIT_DIR)/gate_bist.log: $(EXIT_GATE_BIN)
	$(call exit_run,$(EXIT_GATE_BIN),+test=bist)

$(EXIT_DIR)/gate_planted.log: $(EXIT_GATE_BIN) $(EXIT_DIR)/faults.txt
	$(call exit_run,$(EXIT_GATE_BIN),+test=bist_planted $(EXIT_PLUSARGS))

$(EXIT_DIR)/macro_map.txt: $(EXIT_GATE)/sources.txt flow/macro_map.py
	@python3 flow/macro_map.py --top $(EXIT_GATE)/weaver_gc.v --bank $(EXIT_GATE)/weaver_bank.v \
	    --output $@ > /dev/null

EXIT_LOGS := $(addprefix $(EXIT_DIR)/,rtl_bist.log rtl_planted.log gate_bist.log gate_planted.log)

exit-bist: $(EXIT_LOGS) $(EXIT_DIR)/macro_map.txt
	@python3 scripts/exit_bist.py check --netlists $(EXIT_GATE)/netlists.txt \
	    --macro-map $(EXIT_DIR)/macro_map.txt --faults $(EXIT_FAULTS) --expect $(EXIT_EXPECT) \
	    --clean rtl=$(EXIT_DIR)/rtl_bist.log --clean gate=$(EXIT_DIR)/gate_bist.log \
	    --planted rtl=$(EXIT_DIR)/rtl_planted.log --planted gate=$(EXIT_DIR)/gate_planted.log \
	    | tee $(EXIT_DIR)/verdict.txt; exit $${PIPESTATUS[0]}
