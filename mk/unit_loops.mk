# LOOP UNITS
# Band-edge filters, detector and loop filters, each against its formulas in its own testbench,
# and the three in a chain against the model's outputs.

LOOPS_BUILD   := $(BUILD)/loops
LOOPS_TESTS   := tests/unit/loops
LOOPS_RTL     := rtl/tcr_band_edge.sv rtl/tcr_detector.sv rtl/tcr_loop_filter.sv rtl/tcr_clock_gate.sv
LOOPS_SEEDS   := 1 2 3
LOOPS_TAPS    := 5 7 9 11
VERILATOR     ?= verilator
PYTHON        ?= python3

# Carrier gains of the chain runs by BE_TAPS: acquisition for the short prototypes, tracking for the long ones
LOOPS_CARRIER_GAIN_5  := 12 9
LOOPS_CARRIER_GAIN_7  := 12 9
LOOPS_CARRIER_GAIN_9  := 16 23
LOOPS_CARRIER_GAIN_11 := 16 23

# The clock gate instantiates the kit's gating cell, whose model is read from the PDK in place.
LOOPS_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LOOPS_MODELS  := -v $(LOOPS_CELLS)/sg13g2_stdcell.v -v $(LOOPS_CELLS)/sg13g2_udp.v

TARGETS += unit-loops unit-loops-verilator

.PHONY: unit-loops unit-loops-verilator lint-loops

# LINT
# Warnings from the kit's models are switched off by file; every warning in our RTL stops the build.
lint-loops:
	@test -f $(LOOPS_CELLS)/sg13g2_stdcell.v || { echo "cell models not found under PDK_ROOT"; exit 1; }
	@mkdir -p $(LOOPS_BUILD)
	@printf '`verilator_config\nlint_off -file "%s/*"\n' "$(LOOPS_CELLS)" > $(LOOPS_BUILD)/cells.vlt
	@set -e; \
	for taps in $(LOOPS_TAPS); do \
	    $(VERILATOR) --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -GBE_TAPS=$$taps \
	        --top-module tcr_band_edge $(LOOPS_BUILD)/cells.vlt $(LOOPS_RTL) $(LOOPS_MODELS); \
	done; \
	$(VERILATOR) --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --top-module tcr_detector $(LOOPS_BUILD)/cells.vlt $(LOOPS_RTL) $(LOOPS_MODELS); \
	$(VERILATOR) --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --top-module tcr_loop_filter $(LOOPS_BUILD)/cells.vlt rtl/tcr_loop_filter.sv rtl/tcr_clock_gate.sv $(LOOPS_MODELS)
	@echo "lint-loops: clean"

# SIMULATION
# A run passes only when the simulator exits 0 and the testbench printed its PASS line.
define loops_run
	$(1) > $(LOOPS_BUILD)/$(2).log 2>&1 || { tail -20 $(LOOPS_BUILD)/$(2).log; exit 1; }; \
	grep -q '^PASS$$' $(LOOPS_BUILD)/$(2).log || { tail -20 $(LOOPS_BUILD)/$(2).log; exit 1; }; \
	grep '^tcr_' $(LOOPS_BUILD)/$(2).log
endef

unit-loops: lint-loops
	@set -e; \
	for taps in $(LOOPS_TAPS); do \
	    for seed in $(LOOPS_SEEDS); do \
	        $(call loops_run,$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps --top tcr_band_edge_tb \
	            -G BE_TAPS=$$taps $(LOOPS_RTL) $(LOOPS_TESTS)/tcr_band_edge_tb.sv $(LOOPS_MODELS) \
	            +seed=$$seed,band_edge_$${taps}_$${seed}); \
	    done; \
	done; \
	$(foreach taps,$(LOOPS_TAPS),\
	    $(PYTHON) $(LOOPS_TESTS)/gen_loop_vectors.py --taps $(taps) --seed $(taps) \
	        --carrier-gain $(LOOPS_CARRIER_GAIN_$(taps)) --out $(LOOPS_BUILD)/vectors_$(taps); \
	    $(call loops_run,$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps --top tcr_loops_chain_tb \
	        -G BE_TAPS=$(taps) $(LOOPS_RTL) $(LOOPS_TESTS)/tcr_loops_chain_tb.sv $(LOOPS_MODELS) \
	        +vectors=$(LOOPS_BUILD)/vectors_$(taps),chain_$(taps)); \
	) \
	for seed in $(LOOPS_SEEDS); do \
	    $(call loops_run,$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps --top tcr_detector_tb \
	        $(LOOPS_RTL) $(LOOPS_TESTS)/tcr_detector_tb.sv $(LOOPS_MODELS) +seed=$$seed,detector_$$seed); \
	    $(call loops_run,$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps --top tcr_loop_filter_tb \
	        rtl/tcr_loop_filter.sv rtl/tcr_clock_gate.sv $(LOOPS_TESTS)/tcr_loop_filter_tb.sv $(LOOPS_MODELS) \
	        +seed=$$seed,loop_filter_$$seed); \
	done
	@echo "unit-loops: all runs passed"

# The same testbenches built by the open simulator, one seed each.
unit-loops-verilator: lint-loops
	@set -e; \
	for taps in $(LOOPS_TAPS); do \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	        --top-module tcr_band_edge_tb -GBE_TAPS=$$taps -Mdir $(LOOPS_BUILD)/obj_band_edge_$$taps \
	        $(LOOPS_RTL) $(LOOPS_TESTS)/tcr_band_edge_tb.sv $(LOOPS_MODELS) > $(LOOPS_BUILD)/build_band_edge_$$taps.log 2>&1; \
	    $(call loops_run,$(LOOPS_BUILD)/obj_band_edge_$$taps/Vtcr_band_edge_tb +seed=1,verilator_band_edge_$$taps); \
	done; \
	$(PYTHON) $(LOOPS_TESTS)/gen_loop_vectors.py --taps 7 --seed 7 --carrier-gain $(LOOPS_CARRIER_GAIN_7) \
	    --out $(LOOPS_BUILD)/vectors_7; \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --top-module tcr_loops_chain_tb -GBE_TAPS=7 -Mdir $(LOOPS_BUILD)/obj_chain_7 \
	    $(LOOPS_RTL) $(LOOPS_TESTS)/tcr_loops_chain_tb.sv $(LOOPS_MODELS) > $(LOOPS_BUILD)/build_chain_7.log 2>&1; \
	$(call loops_run,$(LOOPS_BUILD)/obj_chain_7/Vtcr_loops_chain_tb +vectors=$(LOOPS_BUILD)/vectors_7,verilator_chain_7); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --top-module tcr_detector_tb -Mdir $(LOOPS_BUILD)/obj_detector \
	    $(LOOPS_RTL) $(LOOPS_TESTS)/tcr_detector_tb.sv $(LOOPS_MODELS) > $(LOOPS_BUILD)/build_detector.log 2>&1; \
	$(call loops_run,$(LOOPS_BUILD)/obj_detector/Vtcr_detector_tb +seed=1,verilator_detector); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --top-module tcr_loop_filter_tb -Mdir $(LOOPS_BUILD)/obj_loop_filter \
	    rtl/tcr_loop_filter.sv rtl/tcr_clock_gate.sv $(LOOPS_TESTS)/tcr_loop_filter_tb.sv $(LOOPS_MODELS) \
	    > $(LOOPS_BUILD)/build_loop_filter.log 2>&1; \
	$(call loops_run,$(LOOPS_BUILD)/obj_loop_filter/Vtcr_loop_filter_tb +seed=1,verilator_loop_filter)
	@echo "unit-loops-verilator: all runs passed"
