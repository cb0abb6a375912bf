# REVISED DESIGN FUNCTION CHECKS
# The read-first arbitration on the patched copy that eco-sources writes. The unit runs, the
# top-level runs in the simulator, both again on the own SRAM models, the sign-off function checks
# at level tcr_eco, and the loop delay and throughput checks, each on that copy. The base's own
# targets are left as they are.

ECO_FUNCTION_BUILD  := $(BUILD)/eco-function
ECO_FUNCTION_OUT    := $(BUILD)/signoff/eco-function
ECO_FUNCTION_CONFIG := signoff/tcr_eco.toml
ECO_FUNCTION_CHECKS ?= design,bench,coverage,mutants
ECO_FUNCTION_CORES  ?= 4
ECO_SIM_THREADS     ?= 2
ECO_SEEDS           := 1 2
ECO_VECTORS         := $(ECO_FUNCTION_BUILD)/vectors
ECO_BACK_TESTS      := $(ECO_SRC)/tests/unit/back

# The back-end lists come from unit_back.mk and sim.mk, which are read later, so these expand late.
ECO_BACK_RTL   = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(BACK_RTL))
ECO_BACK_BENCH = $(ECO_BACK_RTL) $(ECO_BACK_TESTS)/tcr_back_tb.sv
ECO_BACK_RUNS  = $(BACK_RUNS) meet
ECO_BACK_SIM   = $(SIM) --threads $(ECO_SIM_THREADS) --timescale 1ns/1ps +incdir+$(ECO_SRC)/rtl +define+FUNCTIONAL
ECO_TB_RTL     = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tcr_eco.json"))["files"]))' 2>/dev/null)

TARGETS += eco-function eco-function-unit eco-function-sim eco-function-sram eco-function-signoff \
           eco-function-loop-delay eco-function-throughput eco-function-fault

.PHONY: eco-function eco-function-unit eco-function-sim eco-function-sram eco-function-signoff \
        eco-function-loop-delay eco-function-throughput eco-function-fault eco-function-vectors

eco-function: eco-sources
	@$(MAKE) --no-print-directory eco-function-unit
	@$(MAKE) --no-print-directory eco-function-sim
	@$(MAKE) --no-print-directory eco-function-sram
	@$(MAKE) --no-print-directory eco-function-signoff
	@$(MAKE) --no-print-directory eco-function-loop-delay
	@$(MAKE) --no-print-directory eco-function-throughput

# A run passes only when the simulator exits 0 and the testbench printed its PASS line.
define eco_run
	$(1) > $(ECO_FUNCTION_BUILD)/$(2).log 2>&1 || { tail -20 $(ECO_FUNCTION_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep -q '^PASS$$' $(ECO_FUNCTION_BUILD)/$(2).log || { tail -20 $(ECO_FUNCTION_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep '^tcr_' $(ECO_FUNCTION_BUILD)/$(2).log
endef

# A fault run must print the given message and no pass line. The top-level testbench reports a
# failure in its log only, so the simulator's exit code is not read.
define eco_fault
	$(1) > $(ECO_FUNCTION_BUILD)/faults/$(2).log 2>&1 || true; \
	! grep -q -x 'PASS\|BENCH PASS' $(ECO_FUNCTION_BUILD)/faults/$(2).log || { echo "eco-function-fault: $(2) passed"; exit 1; }; \
	grep -q '$(3)' $(ECO_FUNCTION_BUILD)/faults/$(2).log \
	    || { tail -20 $(ECO_FUNCTION_BUILD)/faults/$(2).log; echo "eco-function-fault: $(2) failed for another reason"; exit 1; }; \
	echo "$(2): $$(grep -m 1 '$(3)' $(ECO_FUNCTION_BUILD)/faults/$(2).log)"
endef

# MODEL VECTORS
# The patched copy holds no model, so the vectors come from the base's generator.
eco-function-vectors:
	@mkdir -p $(ECO_FUNCTION_BUILD)
	@set -e; \
	for seed in $(ECO_SEEDS); do \
	    $(PYTHON) $(BACK_TESTS)/gen_back_vectors.py --seed $$seed --out $(ECO_VECTORS)_$$seed \
	        > $(ECO_FUNCTION_BUILD)/vectors_$$seed.log; \
	    grep 'arbiter vectors' $(ECO_FUNCTION_BUILD)/vectors_$$seed.log; \
	done

# UNIT RUNS
# The patched arbiter against the model's read-first rule, then every back-end run and the meet
# run with the patched arbiter, each held to the read-first rule.
eco-function-unit: eco-sources eco-function-vectors
	@set -e; \
	for seed in $(ECO_SEEDS); do \
	    $(call eco_run,$(ECO_BACK_SIM) --top tcr_pilot_arbiter_tb $(ECO_SRC)/rtl/tcr_pilot_arbiter.sv \
	        $(ECO_BACK_TESTS)/tcr_pilot_arbiter_tb.sv +arbitration=read_first +vectors=$(ECO_VECTORS)_$$seed,arbiter_$$seed); \
	done; \
	for run in $(ECO_BACK_RUNS); do \
	    for seed in $(ECO_SEEDS); do \
	        $(call eco_run,$(ECO_BACK_SIM) --top tcr_back_tb $(ECO_BACK_BENCH) $(BACK_MODELS) +test=$$run +seed=$$seed \
	            +arbitration=read_first +vectors=$(ECO_VECTORS)_$$seed,back_$${run}_$$seed); \
	    done; \
	done
	@echo "eco-function-unit: all runs passed"

# TOP-LEVEL TESTBENCH
# Every run of the patched testbench in the simulator, judged as the base's sim target judges.
$(ECO_FUNCTION_BUILD)/sim/files.f: eco-sources designs/tcr_eco.json
	@mkdir -p $(@D)
	@test -n "$(ECO_TB_RTL)" || { echo "eco-function-sim: no RTL files in designs/tcr_eco.json"; exit 1; }
	@for file in $(TB_MACROS) $(ECO_SRC)/$(TB_CELLS) $(ECO_TB_RTL) $(ECO_SRC)/$(TB_BENCH); do \
	    test -f $$file || { echo "eco-function-sim: missing $$file"; exit 1; }; \
	done
	@printf '%s\n' +incdir+$(ECO_SRC)/tb +incdir+$(ECO_SRC)/rtl +define+FUNCTIONAL $(TB_MACROS) $(ECO_SRC)/$(TB_CELLS) \
	    $(ECO_TB_RTL) $(ECO_SRC)/$(TB_BENCH) > $@

eco-function-sim: $(ECO_FUNCTION_BUILD)/sim/files.f
	@failed=0; \
	for run in $(TB_RUNS); do \
	    log=$(ECO_FUNCTION_BUILD)/sim/$$run.log; \
	    $(SIM) --threads $(ECO_SIM_THREADS) -f $< --top $(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    $(call tb_verdict,$$log,$$run); \
	done; \
	exit $$failed

# OWN SRAM MODELS
# Under the read-first rule every meeting is a read followed by a write on the same bank, the case
# that the own models give X for. Their runs take a source folder with a design.json, so the
# patched copy is laid out as one, with the base's model and design list.
ECO_SRAM_SOURCE := $(ECO_FUNCTION_BUILD)/source

eco-function-sram: eco-sources
	@rm -rf $(ECO_SRAM_SOURCE)
	@mkdir -p $(ECO_SRAM_SOURCE)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests model design.json $(ECO_SRAM_SOURCE)/
	@$(MAKE) --no-print-directory unit-sram-back unit-sram-top SRAM_SOURCE=$(ECO_SRAM_SOURCE) \
	    SRAM_BUILD=$(ECO_FUNCTION_BUILD)/sram SRAM_THREADS=$(ECO_SIM_THREADS) SRAM_BACK_RUNS="$(SRAM_BACK_RUNS) meet"

# SIGN-OFF AND TARGET CHECKS
eco-function-signoff: eco-sources
	signoff run $(ECO_FUNCTION_CONFIG) --only $(ECO_FUNCTION_CHECKS) -j $(ECO_FUNCTION_CORES) --out $(ECO_FUNCTION_OUT)

eco-function-loop-delay: eco-sources
	@$(MAKE) --no-print-directory check-loop-delay CHECKS_RTL_DIR=$(ECO_SRC)/rtl CHECKS_BUILD=$(ECO_FUNCTION_BUILD)/checks \
	    CHECKS_JOBS=$(ECO_FUNCTION_CORES) LOOP_DELAY_BENCH=$(ECO_SRC)/tests/unit/loops/tcr_loop_delay_tb.sv

eco-function-throughput:
	@$(MAKE) --no-print-directory check-throughput CHECKS_REPORT=$(ECO_FUNCTION_OUT)/report.json

# FAULTS
# The read-first checks must fail on the base arbiter, on a patched arbiter that never holds the
# write, and, in the patched top-level testbench, on the base arbiter's ring read stalls.
ECO_FAULT_ARBITER = $(ECO_FUNCTION_BUILD)/faults/tcr_pilot_arbiter_no_hold.sv

eco-function-fault: eco-sources eco-function-vectors $(ECO_FUNCTION_BUILD)/sim/files.f
	@mkdir -p $(ECO_FUNCTION_BUILD)/faults
	@sed 's/write_held <= collide;/write_held <= 1'"'"'b0;/' $(ECO_SRC)/rtl/tcr_pilot_arbiter.sv > $(ECO_FAULT_ARBITER)
	@! cmp -s $(ECO_FAULT_ARBITER) $(ECO_SRC)/rtl/tcr_pilot_arbiter.sv \
	    || { echo "eco-function-fault: the patched arbiter has no held write to remove"; exit 1; }
	@set -e; \
	$(call eco_fault,$(ECO_BACK_SIM) --top tcr_pilot_arbiter_tb rtl/tcr_pilot_arbiter.sv $(ECO_BACK_TESTS)/tcr_pilot_arbiter_tb.sv \
	    +arbitration=read_first +vectors=$(ECO_VECTORS)_1,arbiter_base,a read waited under the read-first rule); \
	$(call eco_fault,$(ECO_BACK_SIM) --top tcr_back_tb $(filter-out %/tcr_pilot_arbiter.sv,$(ECO_BACK_RTL)) rtl/tcr_pilot_arbiter.sv \
	    $(ECO_BACK_TESTS)/tcr_back_tb.sv $(BACK_MODELS) +test=meet +seed=1 +arbitration=read_first +vectors=$(ECO_VECTORS)_1,meet_base,waits); \
	$(call eco_fault,$(ECO_BACK_SIM) --top tcr_back_tb $(filter-out %/tcr_pilot_arbiter.sv,$(ECO_BACK_RTL)) $(ECO_FAULT_ARBITER) \
	    $(ECO_BACK_TESTS)/tcr_back_tb.sv $(BACK_MODELS) +test=meet +seed=1 +arbitration=read_first +vectors=$(ECO_VECTORS)_1,meet_no_hold,did not land); \
	sed 's#^$(ECO_SRC)/rtl/tcr_pilot_arbiter.sv$$#rtl/tcr_pilot_arbiter.sv#' $(ECO_FUNCTION_BUILD)/sim/files.f \
	    > $(ECO_FUNCTION_BUILD)/faults/files_base_arbiter.f; \
	! cmp -s $(ECO_FUNCTION_BUILD)/faults/files_base_arbiter.f $(ECO_FUNCTION_BUILD)/sim/files.f \
	    || { echo "eco-function-fault: the testbench file list names no patched arbiter"; exit 1; }; \
	$(call eco_fault,$(SIM) --threads $(ECO_SIM_THREADS) -f $(ECO_FUNCTION_BUILD)/faults/files_base_arbiter.f --top $(TB_TOP) \
	    +test=workload +period_ns=$(TB_PERIOD),workload_base,BENCH FAIL: .*RING_STALLS reads)
	@echo "eco-function-fault: the bad inputs failed"
