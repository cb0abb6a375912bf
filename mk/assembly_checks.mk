# CHIP ASSEMBLY: PHYSICAL CHECKS
# Each check takes one revision's assembly (REVISION=tcr or tcr_eco) and writes its report
# lines in its own folder. The trial's check-assembly runs every target of ASSEMBLY_CHECKS once
# a revision.
ASSEMBLY_ROOT        ?= $(BUILD)/assembly
ASSEMBLY_OUT         ?= $(ASSEMBLY_ROOT)/$(REVISION)
ASSEMBLY_TOP         ?= tcr_assembly
ASSEMBLY_GDS         ?= $(ASSEMBLY_OUT)/$(ASSEMBLY_TOP).gds
ASSEMBLY_ARRANGEMENT ?= tests/cases/assembly/arrangement.tcl
ASSEMBLY_CHECKS_DIR  ?= $(BUILD)/assembly_checks/$(REVISION)

ASSEMBLY_CHECKS  += check-abstract
OWN_CHECK_FAULTS += check-abstract-fault

.PHONY: check-abstract check-abstract-fault
TARGETS += check-abstract check-abstract-fault

# Stops with a FAIL line when an input is missing: $(1) name of the check, $(2) files.
define assembly_inputs
	@for file in $(2); do \
	    test -s $$file || { echo "FAIL $(1) $(REVISION): missing $$file"; exit 1; }; \
	done
endef

# ABSTRACT AGAINST LAYOUT
# The sign-off command's lef check belongs to the cell library kind and asks for a schematic of
# each cell, which a routed block does not ship, so this check holds the hand-off's abstract to
# its GDS itself.
ABSTRACT_LEF  ?= $(VIEWS_OUT)/$(TOP).lef
ABSTRACT_GDS  ?= $(VIEWS_OUT)/$(TOP).gds
ABSTRACT_MAP  := $(PLATFORM)/sg13g2.map
ABSTRACT_DIR   = $(ASSEMBLY_CHECKS_DIR)/abstract

# A fault run: the abstract with adc_i0[0] one Metal3 track (0.42 um) higher than drawn.
ABSTRACT_FAULT_DIR  = $(ASSEMBLY_CHECKS_DIR)/abstract_fault
ABSTRACT_FAULT_PIN  ?= adc_i0[0]
ABSTRACT_FAULT_STEP ?= 0.42

# $(1) LEF, $(2) report, $(3) label
define check_abstract
	@mkdir -p $(dir $(2))
	@$(KLAYOUT_PYTHON) scripts/check_abstract.py $(1) $(ABSTRACT_GDS) $(ABSTRACT_MAP) --cell $(TOP) --label "$(3)" --report $(2) \
	    > $(2:.txt=.log) 2>&1; status=$$?; \
	grep -h -E "^(PASS|FAIL|NOTE)" $(2:.txt=.log) || tail -5 $(2:.txt=.log); \
	grep -q "^PASS $(3): " $(2:.txt=.log) && [ $$status = 0 ]
endef

check-abstract:
	$(call assembly_inputs,check-abstract,$(ABSTRACT_LEF) $(ABSTRACT_GDS) $(ABSTRACT_MAP))
	$(call check_abstract,$(ABSTRACT_LEF),$(ABSTRACT_DIR)/report.txt,abstract $(REVISION))

check-abstract-fault:
	$(call assembly_inputs,check-abstract-fault,$(ABSTRACT_LEF) $(ABSTRACT_GDS) $(ABSTRACT_MAP))
	@mkdir -p $(ABSTRACT_FAULT_DIR)
	@awk -v pin='$(ABSTRACT_FAULT_PIN)' -v step=$(ABSTRACT_FAULT_STEP) \
	    '$$1 == "PIN" { inside = ($$2 == pin) } \
	     inside && $$1 == "RECT" && !done { $$3 = sprintf("%.3f", $$3 + step); $$5 = sprintf("%.3f", $$5 + step); done = 1; $$0 = "        " $$0 } \
	     { print } END { if (!done) exit 1 }' $(ABSTRACT_LEF) > $(ABSTRACT_FAULT_DIR)/moved_pin.lef \
	    || { echo "FAIL check-abstract-fault: no pin $(ABSTRACT_FAULT_PIN) in $(ABSTRACT_LEF)"; exit 1; }
	@! $(MAKE) --no-print-directory check-abstract ABSTRACT_DIR=$(ABSTRACT_FAULT_DIR) ABSTRACT_LEF=$(ABSTRACT_FAULT_DIR)/moved_pin.lef \
	    > $(ABSTRACT_FAULT_DIR)/check.log 2>&1 \
	    || { cat $(ABSTRACT_FAULT_DIR)/check.log; echo "FAIL check-abstract-fault: the check passed a pin moved by a track"; exit 1; }
	@grep -F "$(ABSTRACT_FAULT_PIN) Metal3" $(ABSTRACT_FAULT_DIR)/check.log | grep "^FAIL abstract $(REVISION) pins:" \
	    || { cat $(ABSTRACT_FAULT_DIR)/check.log; echo "FAIL check-abstract-fault: the check failed, but not on $(ABSTRACT_FAULT_PIN)"; exit 1; }
	@grep "^FAIL" $(ABSTRACT_FAULT_DIR)/check.log | grep -v "^FAIL abstract $(REVISION) pins:" | sed "s/^/  /"
	@echo "PASS check-abstract-fault: the check refuses $(ABSTRACT_FAULT_PIN) moved by $(ABSTRACT_FAULT_STEP) um"
