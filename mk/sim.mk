# ============================================================================
# sim.mk : Verilator build and runs of the top-level testbench
# ============================================================================

SIM_DIR      := $(BUILD)/sim
SIM_OBJ      := $(SIM_DIR)/obj
SIM_BIN      := $(SIM_OBJ)/Vweaver_tb
SIM_PERIOD   := 0.938
SIM_JOBS     := 4

# The clk_ctrl gate is the kit's ICG cell, whose library model Verilator reads
SIM_KIT_SEQ  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_RTL      := rtl/weaver_pkg.sv $(filter-out rtl/weaver_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS   := tb/models/weaver_fault_pkg.sv \
                tb/models/fakeram7_64x28.sv \
                tb/models/fakeram_256x128.sv \
                tb/models/fakeram7_64x256.sv
SIM_BENCH    := model/weaver_ref_pkg.sv \
                tb/weaver_tb_pkg.sv \
                tb/weaver_tb_core_agent.sv \
                tb/weaver_tb_port_check.sv \
                tb/weaver_tb_l2_model.sv \
                tb/weaver_tb_csr_master.sv \
                tb/weaver_tb_scoreboard.sv \
                tb/weaver_tb.sv
SIM_INCLUDES := $(wildcard tb/*.svh)

# One run per entry, separated by commas; +period_ns is added last
SIM_RUNS     := +test=workload,+test=latency,+test=bist,+test=random +seed=1,+test=random +seed=2,+test=modes,+test=resets,+test=merge,+test=credit_stall,+test=staging,+test=staging_held_by_stalled_core,+test=l2_reset

# Runs of rules that the RTL does not implement yet, kept out of sign-off
# (none at present)
SIM_OPEN_RUNS :=

# Memories and flops start random, as in gate simulation
SIM_START    ?= +verilator+rand+reset+2 +verilator+seed+7

SIM_FLAGS    := --binary --timing -j $(SIM_JOBS) \
                --top-module weaver_tb -Itb --timescale 1ns/1ps \
                --x-assign unique --x-initial unique \
                -Wno-fatal -Wno-lint -Wno-style \
                -Mdir $(SIM_OBJ)

.PHONY: sim sim-open sim-build sim-one

sim-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_INCLUDES) mk/sim.mk
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) $(SIM_RTL) $(SIM_KIT_SEQ) $(SIM_MODELS) $(SIM_BENCH) \
	    > $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

sim: SIM_LIST = $(SIM_RUNS)
sim-open: SIM_LIST = $(SIM_OPEN_RUNS)

sim sim-open: $(SIM_BIN)
	@failed=0; runs='$(SIM_LIST)'; \
	IFS=','; for run in $$runs; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log="$(SIM_DIR)/$$(echo "$$name" | tr '=,' '_-').log"; \
	    start=$$(date +%s.%N); \
	    IFS=' '; $(SIM_BIN) $(SIM_START) $$run +period_ns=$(SIM_PERIOD) > "$$log" 2>&1; IFS=','; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- \|^$$' "$$log" | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$$log"; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=1; \
	    fi; \
	    printf '%-26s %s %6.1f s  %s\n' "$$name" "$$verdict" "$$seconds" \
	        "$$(grep '^FIGURE' "$$log" | grep -v 'FIGURE cycles \|_ns ' | tr '\n' ' ')"; \
	done; \
	exit $$failed

sim-one: $(SIM_BIN)
	$(SIM_BIN) $(SIM_START) $(TEST) +period_ns=$(SIM_PERIOD)

# ============================================================================
# Code coverage of the RTL over the runs of make sim
# ============================================================================

COV_DIR      := $(BUILD)/coverage
COV_OBJ      := $(COV_DIR)/obj
COV_BIN      := $(COV_OBJ)/Vweaver_tb
COV_MIN      ?= 90
COV_RUNS     ?= $(SIM_RUNS)

COV_FLAGS    := $(filter-out -Mdir $(SIM_OBJ),$(SIM_FLAGS)) \
                --coverage-line --coverage-user -Mdir $(COV_OBJ)

.PHONY: coverage coverage-build

coverage-build: $(COV_BIN)

$(COV_BIN): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_INCLUDES) mk/sim.mk
	@mkdir -p $(COV_DIR)
	verilator $(COV_FLAGS) $(SIM_RTL) $(SIM_KIT_SEQ) $(SIM_MODELS) $(SIM_BENCH) \
	    > $(COV_DIR)/build.log 2>&1 || (tail -40 $(COV_DIR)/build.log; exit 1)

# Each run writes its own data file. Old files are removed first, so that a
# shorter run list never mixes in points from an earlier one.
coverage: $(COV_BIN)
	@rm -rf $(COV_DIR)/runs $(COV_DIR)/annotated
	@mkdir -p $(COV_DIR)/runs
	@failed=0; index=0; runs='$(COV_RUNS)'; \
	IFS=','; for run in $$runs; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    log="$(COV_DIR)/runs/$$index.log"; \
	    IFS=' '; $(COV_BIN) $(SIM_START) $$run +period_ns=$(SIM_PERIOD) \
	        +verilator+coverage+file+$(COV_DIR)/runs/$$index.dat > "$$log" 2>&1; IFS=','; \
	    last=$$(grep -v '^- \|^$$' "$$log" | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$$log"; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=1; \
	    fi; \
	    printf '%-26s %s\n' "$$name" "$$verdict"; \
	    index=$$((index + 1)); \
	done; \
	verilator_coverage --write $(COV_DIR)/merged.dat $(COV_DIR)/runs/*.dat || exit 1; \
	verilator_coverage --annotate $(COV_DIR)/annotated --annotate-min 1 \
	    $(COV_DIR)/merged.dat > $(COV_DIR)/annotate.log 2>&1 || exit 1; \
	python3 tb/coverage_summary.py --data $(COV_DIR)/merged.dat --bank designs/weaver_bank.json \
	    --minimum $(COV_MIN) --uncovered $(COV_DIR)/uncovered.txt || failed=1; \
	exit $$failed
