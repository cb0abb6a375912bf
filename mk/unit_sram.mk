# OWN SRAM MODELS
# The back end and the whole block run on the project's models of the three macros, which give
# read data only where the datasheet states it and X elsewhere, in the simulator's four states.
# SRAM_SOURCE names another checkout or an exported commit to run its RTL and benches instead.

SRAM_BUILD    := $(BUILD)/sram
SRAM_SOURCE   ?= .
SRAM_THREADS  ?= 2
SRAM_LOGS     := $(SRAM_BUILD)/runs$(if $(filter-out .,$(SRAM_SOURCE)),_$(notdir $(SRAM_SOURCE)))
SRAM_MODELS   := tests/sram/tcr_sram_model_1p.sv tests/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv \
                 tests/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tests/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
SRAM_WATCH    := tests/sram/tcr_sram_ring_monitor.sv
SRAM_SEEDS    := 1 2
SRAM_BACK_RUNS := backpressure collide sustained overflow origin bypass model
SRAM_TOP_RUNS := $(TB_RUNS)
SRAM_FAULT    := tests/faults/tcr_sram_1p_256x48_every_cycle.patch
SRAM_GENERATOR := $(SRAM_SOURCE)/tests/unit/back/gen_back_vectors.py
PYTHON        ?= python3

SRAM_SIM := $(SIM) --threads $(SRAM_THREADS) --build-threads $(SRAM_THREADS) --timescale 1ns/1ps

# Sources under a root folder: the bench files of the back-end units, the block's files from the
# source's design.json, and the project's gate model.
SRAM_DESIGN     := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(SRAM_SOURCE)/design.json 2>/dev/null)
sram_back_files = $(addprefix $(1)/,$(BACK_BENCH) tb/sg13g2_slgcp_1.v)
sram_top_files  = $(addprefix $(1)/,tb/sg13g2_slgcp_1.v $(SRAM_DESIGN) tb/tcr_tb.sv)

TARGETS += unit-sram unit-sram-models unit-sram-back unit-sram-top unit-sram-fault

.PHONY: unit-sram unit-sram-models unit-sram-back unit-sram-top unit-sram-fault sram-inputs

# The back-end vectors are made afresh by the source's own generator on every call, because
# they must match its bench.
sram-inputs:
	@test -n "$(BACK_BENCH)" || { echo "unit-sram: the back-end unit file list is not defined"; exit 1; }
	@test -n "$(SRAM_TOP_RUNS)" -a -n "$(TB_PERIOD)" || { echo "unit-sram: the top-level runs are not defined"; exit 1; }
	@test -n "$(SRAM_DESIGN)" || { echo "unit-sram: no RTL files in $(SRAM_SOURCE)/design.json"; exit 1; }
	@for file in $(SRAM_MODELS) $(SRAM_WATCH) $(SRAM_GENERATOR) $(call sram_back_files,$(SRAM_SOURCE)) \
	    $(call sram_top_files,$(SRAM_SOURCE)); do \
	    test -f $$file || { echo "unit-sram: missing $$file"; exit 1; }; \
	done
	@set -e; \
	for seed in $(SRAM_SEEDS); do \
	    mkdir -p $(SRAM_BUILD)/vectors_$$seed; \
	    $(PYTHON) $(SRAM_GENERATOR) --seed $$seed --out $(SRAM_BUILD)/vectors_$$seed > $(SRAM_BUILD)/vectors_$$seed/generate.log 2>&1 \
	        || { cat $(SRAM_BUILD)/vectors_$$seed/generate.log; exit 1; }; \
	done

# RUNS
# Each run sets failed=1 unless the simulator exits 0, its bench prints its pass line and the
# own checks print SRAM PASS. Arguments: root folder, log folder.
define sram_model_runs
	mkdir -p $(2); \
	log=$(2)/models.log; \
	$(SRAM_SIM) --top tcr_sram_model_tb $(SRAM_MODELS) tests/sram/tcr_sram_model_tb.sv > $$log 2>&1 \
	    && grep -q '^PASS$$' $$log \
	    && echo "pass models: $$(grep '^tcr_sram_model_tb' $$log)" \
	    || { echo "FAIL models: $$(grep -m 1 -E '^FAIL|error' $$log || tail -n 1 $$log)"; failed=1; };
endef

define sram_back_runs
	mkdir -p $(2); \
	for run in $(SRAM_BACK_RUNS); do \
	    for seed in $(SRAM_SEEDS); do \
	        log=$(2)/back_$${run}_$$seed.log; \
	        $(SRAM_SIM) +incdir+$(1)/rtl --top tcr_sram_back_tb $(SRAM_MODELS) $(SRAM_WATCH) \
	            tests/sram/tcr_sram_back_tb.sv $(call sram_back_files,$(1)) \
	            +test=$$run +seed=$$seed +vectors=$(SRAM_BUILD)/vectors_$$seed > $$log 2>&1; \
	        status=$$?; \
	        if [ $$status -eq 0 ] && grep -q '^PASS$$' $$log && grep -q '^SRAM PASS$$' $$log; then \
	            echo "pass back $$run $$seed: $$(grep '^tcr_sram_back_tb' $$log | cut -d: -f2-)"; \
	        else \
	            echo "FAIL back $$run $$seed (exit $$status): $$(grep -m 1 -E '^FAIL|^ring monitor|error' $$log || tail -n 1 $$log)"; \
	            failed=1; \
	        fi; \
	    done; \
	done;
endef

define sram_top_runs
	mkdir -p $(2); \
	for run in $(SRAM_TOP_RUNS); do \
	    log=$(2)/top_$$run.log; \
	    $(SRAM_SIM) +incdir+$(1)/tb +incdir+$(1)/rtl --top tcr_sram_tb $(SRAM_MODELS) $(SRAM_WATCH) tests/sram/tcr_sram_tb.sv \
	        $(call sram_top_files,$(1)) +test=$$run +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log \
	        && grep -q '^SRAM PASS$$' $$log; then \
	        echo "pass top $$run:$$(grep '^tcr_sram_tb pilot ring' $$log | cut -d: -f2-)"; \
	    else \
	        echo "FAIL top $$run (exit $$status): $$(grep -m 1 'BENCH FAIL' $$log || grep -m 1 -i error $$log || tail -n 1 $$log)"; \
	        failed=1; \
	    fi; \
	    grep '^tcr_sram_tb' $$log | grep -E '[ (][1-9][0-9]* (unknown|more|cycles|offering|with) ' | sed 's/^tcr_sram_tb/   /'; \
	done;
endef

unit-sram-models:
	@failed=0; $(call sram_model_runs,$(SRAM_SOURCE),$(SRAM_LOGS)) exit $$failed

unit-sram-back: sram-inputs
	@failed=0; $(call sram_back_runs,$(SRAM_SOURCE),$(SRAM_LOGS)) exit $$failed

unit-sram-top: sram-inputs
	@failed=0; $(call sram_top_runs,$(SRAM_SOURCE),$(SRAM_LOGS)) exit $$failed

unit-sram: sram-inputs
	@failed=0; \
	$(call sram_model_runs,$(SRAM_SOURCE),$(SRAM_LOGS)) \
	$(call sram_back_runs,$(SRAM_SOURCE),$(SRAM_LOGS)) \
	$(call sram_top_runs,$(SRAM_SOURCE),$(SRAM_LOGS)) \
	if [ $$failed -eq 0 ]; then echo "unit-sram: all runs passed"; else echo "unit-sram: failed"; fi; \
	exit $$failed

# FAULTS
# The ring bank's wrapper patched to load its read register in every cycle must fail the
# back-pressure run and a top-level run with unknown symbols taken from the banks, and a model
# given DLY low or a BIST input high must stop the run.
SRAM_FAULT_ROOT := $(SRAM_BUILD)/fault/source

unit-sram-fault: sram-inputs
	@rm -rf $(SRAM_FAULT_ROOT)
	@mkdir -p $(SRAM_FAULT_ROOT)/tests/unit
	@head -n 1 $(SRAM_FAULT) | grep -q '^deliberate test bug' \
	    || { echo "unit-sram-fault: $(SRAM_FAULT) does not begin with its deliberate test bug line"; exit 1; }
	@cp -r $(SRAM_SOURCE)/rtl $(SRAM_SOURCE)/tb $(SRAM_SOURCE)/design.json $(SRAM_FAULT_ROOT)/
	@cp -r $(SRAM_SOURCE)/tests/unit/back $(SRAM_FAULT_ROOT)/tests/unit/
	@patch -p1 -d $(SRAM_FAULT_ROOT) --quiet --no-backup-if-mismatch --reject-file=- < $(SRAM_FAULT) \
	    || { echo "unit-sram-fault: the patch no longer applies to the wrapper"; exit 1; }
	@mkdir -p $(SRAM_BUILD)/fault
	@set -e; \
	log=$(SRAM_BUILD)/fault/back.log; \
	! $(SRAM_SIM) +incdir+$(SRAM_FAULT_ROOT)/rtl --top tcr_sram_back_tb $(SRAM_MODELS) $(SRAM_WATCH) \
	    tests/sram/tcr_sram_back_tb.sv $(call sram_back_files,$(SRAM_FAULT_ROOT)) \
	    +test=backpressure +seed=1 +vectors=$(SRAM_BUILD)/vectors_1 > $$log 2>&1 \
	    || { tail -n 20 $$log; echo "unit-sram-fault: the back-pressure run passed on the every-cycle register"; exit 1; }; \
	grep -q '^SRAM FAIL$$' $$log && grep -q '^ring monitor: unknown symbol' $$log \
	    || { tail -n 20 $$log; echo "unit-sram-fault: the back-pressure run failed for another reason"; exit 1; }; \
	echo "failed as expected, back backpressure 1: $$(grep -m 1 '^FAIL' $$log), $$(grep '^tcr_sram_back_tb' $$log | cut -d: -f2-)"; \
	log=$(SRAM_BUILD)/fault/top.log; \
	$(SRAM_SIM) +incdir+$(SRAM_FAULT_ROOT)/tb +incdir+$(SRAM_FAULT_ROOT)/rtl --top tcr_sram_tb $(SRAM_MODELS) $(SRAM_WATCH) \
	    tests/sram/tcr_sram_tb.sv $(call sram_top_files,$(SRAM_FAULT_ROOT)) +test=workload +period_ns=$(TB_PERIOD) \
	    > $$log 2>&1 || true; \
	grep -q 'BENCH FAIL' $$log && grep -q '^SRAM FAIL$$' $$log && grep -q '^ring monitor: unknown symbol' $$log \
	    || { tail -n 20 $$log; echo "unit-sram-fault: the workload run did not fail on unknown ring symbols"; exit 1; }; \
	echo "failed as expected, top workload: $$(grep -m 1 'BENCH FAIL' $$log | cut -c1-120)"; \
	for tie in dly bist; do \
	    log=$(SRAM_BUILD)/fault/models_$$tie.log; \
	    if [ $$tie = dly ]; then message='DLY is 0, it must be tied to 1'; else message='a BIST input is not tied low'; fi; \
	    ! $(SRAM_SIM) --top tcr_sram_model_tb $(SRAM_MODELS) tests/sram/tcr_sram_model_tb.sv +fault=$$tie > $$log 2>&1 \
	        || { cat $$log; echo "unit-sram-fault: a model took the wrong $$tie tie"; exit 1; }; \
	    grep -q "FATAL.*$$message" $$log \
	        || { cat $$log; echo "unit-sram-fault: the $$tie tie run failed for another reason"; exit 1; }; \
	    echo "failed as expected, models with a wrong $$tie tie: $$message"; \
	done
	@echo "unit-sram-fault: every bad input failed"
