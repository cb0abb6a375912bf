# FRONT-END UNITS
# Sample ring, timing and carrier NCOs, Farrow, sine table and derotator in one testbench.

FRONT_BUILD  := $(BUILD)/front
FRONT_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRONT_MODELS := $(FRONT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(FRONT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FRONT_RTL    := rtl/tcr_sram_2p_256x32.sv rtl/tcr_clock_gate.sv tb/sg13g2_slgcp_1.v rtl/tcr_sample_ring.sv rtl/tcr_timing_nco.sv rtl/tcr_carrier_nco.sv \
                rtl/tcr_sine_table.sv rtl/tcr_farrow.sv rtl/tcr_derotator.sv
FRONT_OWN    := rtl/tcr_sample_ring.sv rtl/tcr_timing_nco.sv rtl/tcr_carrier_nco.sv rtl/tcr_sine_table.sv \
                rtl/tcr_farrow.sv rtl/tcr_derotator.sv
FRONT_BENCH  := tests/unit/front/tcr_front_tb.sv
FRONT_TESTS  := window capture loop_delay reset lane1_idle
FRONT_SEEDS  := 1 2
VERILATOR    ?= verilator

TARGETS += unit-front unit-front-verilator

.PHONY: unit-front unit-front-verilator lint-front

# LINT
# The SRAM models are read under FUNCTIONAL with their warnings off; every warning in the front-end RTL stops the build.
lint-front:
	@for file in $(FRONT_MODELS) rtl/tcr_sine_rom.svh; do \
	    test -f $$file || { echo "lint-front: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(FRONT_BUILD)
	@printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "*/tcr_sram_2p_256x32.sv"\n' "$(FRONT_SRAM)" \
	    > $(FRONT_BUILD)/models.vlt
	@set -e; \
	for file in $(FRONT_OWN); do \
	    $(VERILATOR) --lint-only --quiet -Wall +define+FUNCTIONAL +incdir+rtl --top-module $$(basename $$file .sv) \
	        $(FRONT_BUILD)/models.vlt $(FRONT_MODELS) rtl/tcr_sram_2p_256x32.sv rtl/tcr_clock_gate.sv tb/sg13g2_slgcp_1.v $$file; \
	done
	@echo "lint-front: clean"

# SIMULATION
# A run passes only when the simulator exits 0 and the testbench printed its PASS line.
define front_run
	$(1) > $(FRONT_BUILD)/$(2).log 2>&1 || { tail -20 $(FRONT_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep -q "^TEST PASS" $(FRONT_BUILD)/$(2).log || { tail -20 $(FRONT_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep -h "loop:" $(FRONT_BUILD)/$(2).log || true
endef

unit-front: lint-front
	@set -e; \
	for test in $(FRONT_TESTS); do \
	    for seed in $(FRONT_SEEDS); do \
	        $(call front_run,$(SIM) --threads $(SIM_THREADS) +define+FUNCTIONAL +incdir+rtl \
	            $(FRONT_MODELS) $(FRONT_RTL) $(FRONT_BENCH) +test=$$test +seed=$$seed,$${test}_$$seed); \
	    done; \
	done
	@echo "unit-front: all runs passed"

# The same testbench built by the open simulator.
unit-front-verilator: lint-front
	@set -e; \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL +incdir+rtl \
	    --top-module tcr_front_tb -Mdir $(FRONT_BUILD)/obj_front \
	    $(FRONT_MODELS) $(FRONT_RTL) $(FRONT_BENCH) > $(FRONT_BUILD)/build_front.log 2>&1 \
	    || { tail -20 $(FRONT_BUILD)/build_front.log; exit 1; }; \
	for test in $(FRONT_TESTS); do \
	    $(call front_run,$(FRONT_BUILD)/obj_front/Vtcr_front_tb +test=$$test +seed=1,verilator_$$test); \
	done
	@echo "unit-front-verilator: all runs passed"
