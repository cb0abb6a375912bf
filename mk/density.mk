# DENSITY RECORD
# The kit's density rules on each revision's final GDS, kept as a record and not as a gate of
# sign-off. The block carries no fill, so its minimum rules are left to the chip's fill, while a
# marker of a maximum rule is the block's to fix. The SRAMs are black boxes as in the block's
# DRC: the deck reads a copy in which they keep only their Metal2 to Metal4 shapes, and the
# figures with their interiors are measured on the GDS itself, beside the deck. A level takes
# about 6 minutes on 4 threads, and make density runs both levels at once in that time.
DENSITY_DIR       := $(BUILD)/density
DENSITY_RUNNER    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_THREADS   ?= 4
DENSITY_TIMEOUT_S ?= 3600
DENSITY_GDS_tcr     ?= $(FINAL_GDS)
DENSITY_GDS_tcr_eco ?= $(ECO_FINAL_GDS)

.PHONY: density density-tcr density-tcr_eco density-fault
TARGETS += density density-tcr density-tcr_eco density-fault

# $(1) label, $(2) GDS, $(3) top cell, $(4) folder, $(5) black-box copy (yes or no)
define density_run
	@test -s $(2) || { echo "FAIL density $(1): missing $(2)"; exit 1; }
	@test -f $(DENSITY_RUNNER) || { echo "FAIL density $(1): missing $(DENSITY_RUNNER)"; exit 1; }
	@rm -rf $(4) && mkdir -p $(4)
	@start=$$(date +%s); \
	if [ "$(5)" = yes ]; then \
	    $(KLAYOUT_PYTHON) scripts/assembly_drc.py blackbox $(2) $(4)/blackbox.gds --macros "$(MACROS)" \
	        || { echo "FAIL density $(1): no black-box copy of $(2)"; exit 1; }; \
	    deck_gds=$(abspath $(4))/blackbox.gds; \
	    $(KLAYOUT_PYTHON) scripts/density_measure.py $(2) $(4)/interiors.json --top $(3) > $(4)/interiors.log 2>&1 & interiors=$$!; \
	else \
	    deck_gds=$(abspath $(2)); interiors=; \
	fi; \
	$(KLAYOUT_PYTHON) scripts/density_measure.py $$deck_gds $(4)/measure.json --top $(3) > $(4)/measure.log 2>&1 & measure=$$!; \
	timeout $(DENSITY_TIMEOUT_S) $(KLAYOUT_PYTHON) $(DENSITY_RUNNER) --path=$$deck_gds --topcell=$(3) \
	    --run_dir=$(abspath $(4))/run --density_only --density_thr=$(DENSITY_THREADS) > $(4)/runner.log 2>&1; code=$$?; \
	if [ $$code -gt 1 ] || grep -q -E "exception|Traceback" $(4)/runner.log; then \
	    kill $$measure $$interiors 2>/dev/null; tail -5 $(4)/runner.log; echo "FAIL density $(1): the deck did not finish (exit $$code)"; exit 1; \
	fi; \
	for job in $$measure $$interiors; do \
	    wait $$job || { tail -3 $(4)/*.log; echo "FAIL density $(1): a measure of the GDS failed"; exit 1; }; \
	done; \
	$(KLAYOUT_PYTHON) scripts/density_record.py $(4)/run --measure $(4)/measure.json \
	    $(if $(filter yes,$(5)),--interiors $(4)/interiors.json) --label $(1) \
	    --record $(4)/record.rst --report $(4)/report.txt --seconds $$(( $$(date +%s) - start ))
endef

density:
	@mkdir -p $(DENSITY_DIR)
	@status=0; \
	$(MAKE) --no-print-directory density-tcr > $(DENSITY_DIR)/tcr.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory density-tcr_eco > $(DENSITY_DIR)/tcr_eco.log 2>&1 || status=1; \
	wait $$base || status=1; \
	grep -h -E "^(DENSITY|FAIL)" $(DENSITY_DIR)/tcr.log $(DENSITY_DIR)/tcr_eco.log; \
	exit $$status

density-tcr:
	$(call density_run,tcr,$(DENSITY_GDS_tcr),$(TOP),$(DENSITY_DIR)/tcr,yes)

density-tcr_eco:
	$(call density_run,tcr_eco,$(DENSITY_GDS_tcr_eco),$(TOP),$(DENSITY_DIR)/tcr_eco,yes)

# FAULT RUNS
# A small layout whose Metal3 covers nine tenths of it must give the maximum rules' markers and
# the block's verdict. Copies of its reports then lose the marker database, half of the deck's
# log or of its markers, one rule's line or one window's marker, or gain a line that nothing
# reads, and each must fail.
DENSITY_FAULT_DIR    := $(DENSITY_DIR)/fault
DENSITY_FAULT_TOP    := density_fault
DENSITY_FAULT_CASES  := missing_report truncated_log unparsed_line missing_rule truncated_markers dropped_marker
DENSITY_FAULT_missing_report    := missing report
DENSITY_FAULT_truncated_log     := the deck did not finish
DENSITY_FAULT_unparsed_line     := unparsed line
DENSITY_FAULT_missing_rule      := rule missing from the report: M3Fil.k
DENSITY_FAULT_truncated_markers := does not parse
DENSITY_FAULT_dropped_marker    := M3Fil.k: window .* the deck has no marker there

# $(1) case
define density_fault_case
	@$(KLAYOUT_PYTHON) scripts/density_fault.py $(1) $(DENSITY_FAULT_DIR)/dense/run $(DENSITY_FAULT_DIR)/$(1)
	@! $(KLAYOUT_PYTHON) scripts/density_record.py $(DENSITY_FAULT_DIR)/$(1) --measure $(DENSITY_FAULT_DIR)/dense/measure.json \
	    --label $(1) --record $(DENSITY_FAULT_DIR)/$(1).rst > $(DENSITY_FAULT_DIR)/$(1).log 2>&1 \
	    || { cat $(DENSITY_FAULT_DIR)/$(1).log; echo "FAIL density-fault: the record passed $(1)"; exit 1; }
	@grep -E "^FAIL density $(1): .*$(DENSITY_FAULT_$(1))" $(DENSITY_FAULT_DIR)/$(1).log \
	    || { cat $(DENSITY_FAULT_DIR)/$(1).log; echo "FAIL density-fault: $(1) failed for another cause"; exit 1; }

endef

density-fault:
	@mkdir -p $(DENSITY_FAULT_DIR)
	@$(KLAYOUT_PYTHON) scripts/density_fault.py layout $(DENSITY_FAULT_DIR)/dense_metal3.gds --top $(DENSITY_FAULT_TOP)
	@$(MAKE) --no-print-directory density-fault-run > $(DENSITY_FAULT_DIR)/run.log 2>&1 \
	    || { cat $(DENSITY_FAULT_DIR)/run.log; echo "FAIL density-fault: the dense layout gave no record"; exit 1; }
	@grep -q -E "^M3\.k +.* max rule: block's to fix" $(DENSITY_FAULT_DIR)/dense/record.rst \
	    && grep -q -E "^M3Fil\.k +.* max rule: block's to fix" $(DENSITY_FAULT_DIR)/dense/record.rst \
	    && grep -q -E "^Slt\.i_M3 +.* slit rule: block's to fix" $(DENSITY_FAULT_DIR)/dense/record.rst \
	    || { cat $(DENSITY_FAULT_DIR)/run.log; echo "FAIL density-fault: dense Metal3 gave no maximum-rule verdict"; exit 1; }
	$(foreach case,$(DENSITY_FAULT_CASES),$(call density_fault_case,$(case)))
	@echo "PASS density-fault: maximum-rule markers on dense Metal3 are the block's, and $(words $(DENSITY_FAULT_CASES)) broken reports fail"

.PHONY: density-fault-run
density-fault-run:
	$(call density_run,dense,$(DENSITY_FAULT_DIR)/dense_metal3.gds,$(DENSITY_FAULT_TOP),$(DENSITY_FAULT_DIR)/dense,no)
