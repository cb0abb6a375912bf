# TARGET CHECKS
# Targets that the sign-off command does not judge, each with its own script. A check that misses
# passes here only while the open-items list carries a row under its key.

CHECKS_BUILD   := $(BUILD)/checks-targets
CHECKS_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_MACROS  := $(addprefix $(CHECKS_SRAM)/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
# The patched copy of the revised design is checked with CHECKS_RTL_DIR=build/eco/src/rtl.
CHECKS_RTL_DIR ?= rtl
CHECKS_RTL     := $(patsubst rtl/%,$(CHECKS_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
CHECKS_JOBS    ?= 8
CHECKS_REPORT  ?= $(or $(SIGNOFF_OUT),$(BUILD)/signoff/tcr)/report.json
VERILATOR      ?= verilator
PYTHON         ?= python3

# The design's prototype length and the longest one accepted
LOOP_DELAY_TAPS  := 5 11
LOOP_DELAY_BENCH := tests/unit/loops/tcr_loop_delay_tb.sv
LOOP_DELAY_LOGS  := $(foreach taps,$(LOOP_DELAY_TAPS),$(CHECKS_BUILD)/loop_delay/run_$(taps).log)

TARGETS += check-loop-delay check-loop-delay-fault check-throughput check-throughput-fault

.PHONY: check-loop-delay check-loop-delay-fault check-throughput check-throughput-fault loop-delay-runs

# LOOP DELAY
# Every copy of the block in the testbench shares one clock and one sample stream, so a run takes
# well under a second; most of the time is the build.
loop-delay-runs:
	@test -n "$(CHECKS_RTL)" || { echo "check-loop-delay: no RTL files in design.json"; exit 1; }
	@for file in $(CHECKS_MACROS) $(CHECKS_RTL); do test -f $$file || { echo "check-loop-delay: missing $$file"; exit 1; }; done
	@mkdir -p $(CHECKS_BUILD)/loop_delay
	@set -e; \
	for taps in $(LOOP_DELAY_TAPS); do \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL +incdir+$(CHECKS_RTL_DIR) \
	        --top-module tcr_loop_delay_tb -GBE_TAPS=$$taps -Mdir $(CHECKS_BUILD)/loop_delay/obj_$$taps -j $(CHECKS_JOBS) \
	        $(CHECKS_MACROS) tb/sg13g2_slgcp_1.v $(CHECKS_RTL) $(LOOP_DELAY_BENCH) \
	        > $(CHECKS_BUILD)/loop_delay/build_$$taps.log 2>&1 \
	        || { tail -n 20 $(CHECKS_BUILD)/loop_delay/build_$$taps.log; exit 1; }; \
	    $(CHECKS_BUILD)/loop_delay/obj_$$taps/Vtcr_loop_delay_tb > $(CHECKS_BUILD)/loop_delay/run_$$taps.log 2>&1 || true; \
	done

check-loop-delay: loop-delay-runs
	@status=0; \
	$(PYTHON) scripts/check_loop_delay.py $(LOOP_DELAY_LOGS) || status=$$?; \
	$(PYTHON) scripts/check_pending.py loop_delay $$status

# A log that gives the timing loop 21 cycles must fail.
check-loop-delay-fault:
	@mkdir -p $(CHECKS_BUILD)/faults
	@printf '%s\n' 'timing loop delay: 21 cycles (BE_TAPS 5, 22 with the wait for the next filter output)' \
	    'carrier loop delay: 14 cycles (BE_TAPS 5, 15 with the wait for the next filter output)' PASS \
	    > $(CHECKS_BUILD)/faults/loop_delay_21.log
	@! $(PYTHON) scripts/check_loop_delay.py $(CHECKS_BUILD)/faults/loop_delay_21.log > $(CHECKS_BUILD)/faults/loop_delay.out 2>&1 \
	    || { cat $(CHECKS_BUILD)/faults/loop_delay.out; echo "check-loop-delay-fault: a delay of 21 cycles passed"; exit 1; }
	@grep -q "^FAIL .*timing loop delay 21 cycles is over 20" $(CHECKS_BUILD)/faults/loop_delay.out \
	    || { cat $(CHECKS_BUILD)/faults/loop_delay.out; echo "check-loop-delay-fault: failed for another reason"; exit 1; }
	@cat $(CHECKS_BUILD)/faults/loop_delay.out
	@printf 'loop_delay  timing loop 21 cycles\n' > $(CHECKS_BUILD)/faults/pending
	@! $(PYTHON) scripts/check_pending.py loop_delay 0 $(CHECKS_BUILD)/faults/pending \
	    || { echo "check-loop-delay-fault: a row over a passing check was accepted"; exit 1; }
	@! $(PYTHON) scripts/check_pending.py loop_delay 1 /dev/null \
	    || { echo "check-loop-delay-fault: a miss without a row was accepted"; exit 1; }
	@echo "check-loop-delay-fault: the bad inputs failed"

# THROUGHPUT AND RING STALLS
# Read from the sign-off report of the sustained run, whose goals judge the throughput.
check-throughput:
	@status=0; \
	$(PYTHON) scripts/check_bench_figures.py $(CHECKS_REPORT) || status=$$?; \
	$(PYTHON) scripts/check_pending.py throughput $$status

# A report without the stall figure must fail.
check-throughput-fault:
	@test -f $(CHECKS_REPORT) || { echo "check-throughput-fault: no sign-off report at $(CHECKS_REPORT)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/faults
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"].pop("bench_ring_read_stalls", None); \
	    json.dump(report, open(sys.argv[2], "w"))' $(CHECKS_REPORT) $(CHECKS_BUILD)/faults/report_no_stalls.json
	@! $(PYTHON) scripts/check_bench_figures.py $(CHECKS_BUILD)/faults/report_no_stalls.json > $(CHECKS_BUILD)/faults/throughput.out 2>&1 \
	    || { cat $(CHECKS_BUILD)/faults/throughput.out; echo "check-throughput-fault: a report without ring stalls passed"; exit 1; }
	@grep -q "^FAIL .*no bench_ring_read_stalls" $(CHECKS_BUILD)/faults/throughput.out \
	    || { cat $(CHECKS_BUILD)/faults/throughput.out; echo "check-throughput-fault: failed for another reason"; exit 1; }
	@cat $(CHECKS_BUILD)/faults/throughput.out
	@echo "check-throughput-fault: the bad report failed"
