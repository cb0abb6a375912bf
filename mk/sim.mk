# TOP-LEVEL TESTBENCH
# Every run of tcr_tb in the simulator, and in Verilator built as sign-off builds it.

TB_BUILD  := $(BUILD)/tb
TB_TOP    := tcr_tb
TB_BENCH  := tb/tcr_tb.sv
TB_CELLS  := tb/sg13g2_slgcp_1.v
TB_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MACROS := $(addprefix $(TB_SRAM)/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
TB_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TB_RUNS   := workload open_loop open_restart slow_10 frames_mix frames_late pilots_off grid_origin backpressure \
             reset capture coef_reload
TB_PERIOD := 7.41
TB_JOBS   ?= 8
VERILATOR ?= verilator

TARGETS += sim sim-verilator check-tilt-fault

.PHONY: sim sim-verilator check-tilt-fault

# A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL. Verilator's
# closing report lines start with "- " and are left out.
define tb_verdict
	if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v '^- ' $(1) | grep -v 'warning' | tail -n 1)" != "BENCH PASS" ]; then \
	    echo "FAIL $(2): $$(grep -m 1 'BENCH FAIL' $(1) || tail -n 1 $(1))"; failed=1; \
	else \
	    echo "pass $(2) $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
	fi
endef

$(TB_BUILD)/files.f: design.json $(TB_CELLS) | $(TB_BUILD)/
	@test -n "$(TB_RTL)" || { echo "sim: no RTL files in design.json"; exit 1; }
	@for file in $(TB_MACROS) $(TB_CELLS) $(TB_RTL) $(TB_BENCH); do \
	    test -f $$file || { echo "sim: missing $$file"; exit 1; }; \
	done
	@printf '%s\n' +incdir+tb +incdir+rtl +define+FUNCTIONAL $(TB_MACROS) $(TB_CELLS) $(TB_RTL) $(TB_BENCH) > $@

$(TB_BUILD)/:
	@mkdir -p $@

# SIMULATOR
sim: $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/sim
	@failed=0; \
	for run in $(TB_RUNS); do \
	    log=$(TB_BUILD)/sim/$$run.log; \
	    $(SIM) -f $(TB_BUILD)/files.f --top $(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    $(call tb_verdict,$$log,$$run); \
	done; \
	exit $$failed

# VERILATOR
$(TB_BUILD)/verilator/$(TB_TOP): $(TB_BUILD)/files.f $(TB_RTL) $(wildcard tb/*.sv tb/*.svh)
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --top-module $(TB_TOP) -f $(TB_BUILD)/files.f -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) -j $(TB_JOBS) \
	    > $(TB_BUILD)/verilator/build.log 2>&1 || { tail -n 20 $(TB_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(TB_BUILD)/verilator/$(TB_TOP)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	    log=$(TB_BUILD)/verilator/$$run.log; \
	    $(TB_BUILD)/verilator/$(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    $(call tb_verdict,$$log,$$run); \
	done; \
	echo "all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed

# CARRIER RESIDUAL FAULT
# slow_10 with FREQ 1 kHz above the case's preset: the fine loop then holds about -1 kHz over the
# first span between references, so the run must fail on the residual before any other check.
TB_FAULT_LOG := $(TB_BUILD)/verilator/slow_10_fault.log

check-tilt-fault: $(TB_BUILD)/verilator/$(TB_TOP)
	@$(TB_BUILD)/verilator/$(TB_TOP) +test=slow_10 +fault_freq_hz=1000 +period_ns=$(TB_PERIOD) > $(TB_FAULT_LOG) 2>&1 || true
	@grep -q 'BENCH FAIL' $(TB_FAULT_LOG) \
	    || { tail -n 5 $(TB_FAULT_LOG); echo "check-tilt-fault: slow_10 1 kHz off gave no BENCH FAIL"; exit 1; }
	@grep -q '^BENCH FAIL: 10 Msym/s: mean residual .* between references 0 and 1, over the bound' $(TB_FAULT_LOG) \
	    || { grep -m 1 'BENCH FAIL' $(TB_FAULT_LOG); echo "check-tilt-fault: failed for another reason"; exit 1; }
	@grep 'mean residual\|BENCH FAIL' $(TB_FAULT_LOG)
	@echo "check-tilt-fault: slow_10 1 kHz off failed on the residual"
