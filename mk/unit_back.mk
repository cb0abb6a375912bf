# BACK-END UNITS
# Frame grid, reference phase estimator, phase interpolator, and the pilot ring with the output
# buffer, each against its rules in its own testbench. The model writes the symbol streams, the
# scrambler codes and its estimates, slopes and output phases into the build folder first.

BACK_BUILD   := $(BUILD)/back
BACK_TESTS   := tests/unit/back
BACK_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BACK_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BACK_KIT     := $(BACK_CELLS)/sg13g2_stdcell.v $(BACK_CELLS)/sg13g2_udp.v \
                $(BACK_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(BACK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BACK_MODELS  := $(foreach file,$(BACK_KIT),-v $(file))
BACK_GRID    := rtl/tcr_frame_grid.sv rtl/tcr_clock_gate.sv
BACK_PHASE   := rtl/tcr_pilot_phase.sv rtl/tcr_frame_grid.sv rtl/tcr_pilot_cordic.sv rtl/tcr_clock_gate.sv
BACK_INTERP  := rtl/tcr_phase_interp.sv rtl/tcr_phase_step.sv
BACK_GATE    := rtl/tcr_clock_gate.sv
BACK_RING    := rtl/tcr_pilot_ring.sv rtl/tcr_pilot_arbiter.sv rtl/tcr_sram_1p_256x48.sv rtl/tcr_symbol_out.sv
BACK_RTL     := $(BACK_PHASE) $(BACK_INTERP) $(BACK_RING)
BACK_TOPS    := tcr_pilot_phase tcr_pilot_ring tcr_phase_interp tcr_symbol_out tcr_pilot_arbiter
BACK_SEEDS   := 1 2 3
BACK_RUNS    := sustained backpressure collide overflow origin bypass header model model_header
BACK_VECTORS := $(BACK_BUILD)/vectors
BACK_BENCH   := $(BACK_RTL) $(BACK_TESTS)/tcr_back_tb.sv
# The revised arbitration rule of the functional change, as a stand-in for the shipped arbiter.
BACK_REVISED := $(filter-out rtl/tcr_pilot_arbiter.sv,$(BACK_RTL)) $(BACK_TESTS)/tcr_pilot_arbiter_read_first.sv \
                $(BACK_TESTS)/tcr_back_tb.sv
VERILATOR    ?= verilator
PYTHON       ?= python3

TARGETS += unit-back unit-back-verilator lint-back-synth

.PHONY: unit-back unit-back-verilator lint-back lint-back-synth back-vectors

# MODEL VECTORS
# One folder per seed: its own scrambler code, EST_MIN and streams.
back-vectors:
	@set -e; \
	for seed in $(BACK_SEEDS); do \
	    $(PYTHON) $(BACK_TESTS)/gen_back_vectors.py --seed $$seed --out $(BACK_VECTORS)_$$seed; \
	done

# LINT
# The kit's models are read under FUNCTIONAL with their warnings off; every warning in the
# back-end RTL stops the build.
lint-back:
	@for file in $(BACK_KIT) rtl/tcr_sine_rom.svh; do \
	    test -f $$file || { echo "lint-back: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(BACK_BUILD)
	@printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\n' "$(BACK_CELLS)" "$(BACK_SRAM)" \
	    > $(BACK_BUILD)/kit.vlt
	@set -e; \
	for top in $(BACK_TOPS); do \
	    $(VERILATOR) --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL +incdir+rtl \
	        --top-module $$top $(BACK_BUILD)/kit.vlt $(BACK_RTL) $(BACK_MODELS); \
	done
	@echo "lint-back: clean"

# The synthesis tool reads each unit with its own rules; its command stands in the tools include.
lint-back-synth:
	@test -n "$(SYNTH_LINT)" || { echo "lint-back-synth: the tools include sets no SYNTH_LINT command"; exit 1; }
	@set -e; \
	for top in $(BACK_TOPS); do \
	    LINT_TOP=$$top LINT_SOURCES="$(BACK_RTL)" LINT_INCLUDE=rtl LINT_MODELS="$(BACK_KIT)" \
	        $(SYNTH_LINT) > $(BACK_BUILD)/lint_$$top.log 2>&1 || { cat $(BACK_BUILD)/lint_$$top.log; exit 1; }; \
	done
	@echo "lint-back-synth: clean"

# SIMULATION
# A run passes only when the simulator exits 0 and the testbench printed its PASS line.
define back_run
	$(1) > $(BACK_BUILD)/$(2).log 2>&1 || { tail -20 $(BACK_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep -q '^PASS$$' $(BACK_BUILD)/$(2).log || { tail -20 $(BACK_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep '^tcr_' $(BACK_BUILD)/$(2).log
endef

BACK_SIM := $(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps +incdir+rtl +define+FUNCTIONAL

unit-back: lint-back back-vectors
	@set -e; \
	for seed in $(BACK_SEEDS); do \
	    $(call back_run,$(BACK_SIM) --top tcr_frame_grid_tb $(BACK_GRID) $(BACK_TESTS)/tcr_frame_grid_tb.sv \
	        $(BACK_MODELS) +seed=$$seed +vectors=$(BACK_VECTORS)_$$seed,frame_grid_$$seed); \
	    $(call back_run,$(BACK_SIM) --top tcr_pilot_phase_tb $(BACK_PHASE) $(BACK_TESTS)/tcr_pilot_phase_tb.sv \
	        $(BACK_MODELS) +seed=$$seed +vectors=$(BACK_VECTORS)_$$seed,pilot_phase_$$seed); \
	    $(call back_run,$(BACK_SIM) --top tcr_phase_interp_tb $(BACK_INTERP) $(BACK_GATE) $(BACK_TESTS)/tcr_phase_interp_tb.sv \
	        $(BACK_MODELS) +seed=$$seed,phase_interp_$$seed); \
	done; \
	for run in $(BACK_RUNS); do \
	    for seed in 1 2; do \
	        $(call back_run,$(BACK_SIM) --top tcr_back_tb $(BACK_BENCH) $(BACK_MODELS) +test=$$run +seed=$$seed \
	            +vectors=$(BACK_VECTORS)_$$seed,back_$${run}_$$seed); \
	    done; \
	done; \
	for run in sustained collide; do \
	    $(call back_run,$(BACK_SIM) --top tcr_back_tb $(BACK_REVISED) $(BACK_MODELS) +test=$$run +seed=1 \
	        +vectors=$(BACK_VECTORS)_1,back_revised_$$run); \
	done
	@echo "unit-back: all runs passed"

# The same testbenches built by the open simulator, one seed each.
BACK_VERILATE := $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
                 +incdir+rtl +define+FUNCTIONAL

unit-back-verilator: lint-back back-vectors
	@set -e; \
	$(BACK_VERILATE) --top-module tcr_frame_grid_tb -Mdir $(BACK_BUILD)/obj_frame_grid \
	    $(BACK_GRID) $(BACK_TESTS)/tcr_frame_grid_tb.sv $(BACK_MODELS) > $(BACK_BUILD)/build_frame_grid.log 2>&1; \
	$(call back_run,$(BACK_BUILD)/obj_frame_grid/Vtcr_frame_grid_tb +seed=1 +vectors=$(BACK_VECTORS)_1,verilator_frame_grid); \
	$(BACK_VERILATE) --top-module tcr_pilot_phase_tb -Mdir $(BACK_BUILD)/obj_pilot_phase \
	    $(BACK_PHASE) $(BACK_TESTS)/tcr_pilot_phase_tb.sv $(BACK_MODELS) > $(BACK_BUILD)/build_pilot_phase.log 2>&1; \
	$(call back_run,$(BACK_BUILD)/obj_pilot_phase/Vtcr_pilot_phase_tb +seed=1 +vectors=$(BACK_VECTORS)_1,verilator_pilot_phase); \
	$(BACK_VERILATE) --top-module tcr_phase_interp_tb -Mdir $(BACK_BUILD)/obj_phase_interp \
	    $(BACK_INTERP) $(BACK_GATE) $(BACK_TESTS)/tcr_phase_interp_tb.sv $(BACK_MODELS) > $(BACK_BUILD)/build_phase_interp.log 2>&1; \
	$(call back_run,$(BACK_BUILD)/obj_phase_interp/Vtcr_phase_interp_tb +seed=1,verilator_phase_interp); \
	$(BACK_VERILATE) --top-module tcr_back_tb -Mdir $(BACK_BUILD)/obj_back \
	    $(BACK_BENCH) $(BACK_MODELS) > $(BACK_BUILD)/build_back.log 2>&1; \
	for run in $(BACK_RUNS); do \
	    $(call back_run,$(BACK_BUILD)/obj_back/Vtcr_back_tb +test=$$run +seed=1 +vectors=$(BACK_VECTORS)_1,verilator_back_$$run); \
	done
	@echo "unit-back-verilator: all runs passed"
