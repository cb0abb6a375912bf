# CHIP ASSEMBLY: PHYSICAL CHECKS
# Each check takes one revision's assembly (REVISION=tcr or tcr_eco) and writes its report
# lines in its own folder. The trial's check-assembly runs every target of ASSEMBLY_CHECKS once
# a revision.
ASSEMBLY_ROOT        ?= $(BUILD)/assembly
ASSEMBLY_DIR         ?= $(ASSEMBLY_ROOT)/$(REVISION)
ASSEMBLY_TOP         ?= tcr_assembly
ASSEMBLY_GDS         ?= $(ASSEMBLY_DIR)/$(ASSEMBLY_TOP).gds
ASSEMBLY_ARRANGEMENT ?= tests/cases/assembly/arrangement.tcl
ASSEMBLY_CHECKS_DIR  ?= $(BUILD)/assembly_checks/$(REVISION)

ASSEMBLY_CHECKS  += check-assembly-drc check-abstract check-assembly-ir
OWN_CHECK_FAULTS += check-assembly-drc-fault check-abstract-fault check-assembly-ir-fault

.PHONY: check-assembly-drc check-assembly-drc-fault check-abstract check-abstract-fault \
        check-assembly-ir check-assembly-ir-fault
TARGETS += check-assembly-drc check-assembly-drc-fault check-abstract check-abstract-fault \
           check-assembly-ir check-assembly-ir-fault

# Stops with a FAIL line when an input is missing: $(1) name of the check, $(2) files.
define assembly_inputs
	@for file in $(2); do \
	    test -s $$file || { echo "FAIL $(1) $(REVISION): missing $$file"; exit 1; }; \
	done
endef

# DRC
# The kit's deck, main rules only: the density rules are the chip's (the block's TopMetal1 is
# only its supply straps, far below TM1.c's 25%), and the extra rules are left out as the
# block's release run leaves them out. The kit's runner has no black boxes, so it reads a copy
# of the GDS in which the SRAMs keep only their Metal2 to Metal4 shapes, which the block and
# the chip route beside and onto.
ASSEMBLY_DRC_RUNNER    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
ASSEMBLY_DRC_PARTS     ?= 8
ASSEMBLY_DRC_TIMEOUT_S ?= 7200
ASSEMBLY_DRC_OPTIONS   ?= --no_density --disable_extra_rules
# The runner hands its density thread count to every part of the main deck too, and takes
# every core by default, so each part is held to one thread.
ASSEMBLY_DRC_THREADS   ?= 1
ASSEMBLY_DRC_DIR        = $(ASSEMBLY_CHECKS_DIR)/drc

# A fault run: a Metal2 wire of half the 0.20 um minimum width in the chip's routing area,
# in the west margin of tuner 0, where no chip route runs. The deck reads only a window of the
# margin round the wire.
ASSEMBLY_DRC_FAULT_DIR   = $(ASSEMBLY_CHECKS_DIR)/drc_fault
ASSEMBLY_DRC_FAULT_LAYER ?= 10/0
ASSEMBLY_DRC_FAULT_BOX   ?= 10.00 300.00 10.10 305.00
ASSEMBLY_DRC_FAULT_RULE  ?= M2.a
ASSEMBLY_DRC_FAULT_CLIP  ?= 0.00 280.00 38.00 330.00

# $(1) GDS, $(2) folder, $(3) label
define assembly_drc
	@rm -rf $(2)/run && mkdir -p $(2)
	@$(KLAYOUT_PYTHON) scripts/assembly_drc.py blackbox $(1) $(2)/blackbox.gds --macros "$(MACROS)" $(ASSEMBLY_DRC_WINDOW) \
	    || { echo "FAIL $(3): no black-box copy of $(1)"; exit 1; }
	@start=$$(date +%s); \
	timeout $(ASSEMBLY_DRC_TIMEOUT_S) $(KLAYOUT_PYTHON) $(ASSEMBLY_DRC_RUNNER) --path=$(abspath $(2))/blackbox.gds \
	    --topcell=$(ASSEMBLY_TOP) --run_dir=$(abspath $(2))/run --mp=$(ASSEMBLY_DRC_PARTS) --density_thr=$(ASSEMBLY_DRC_THREADS) $(ASSEMBLY_DRC_OPTIONS) \
	    > $(2)/runner.log 2>&1; code=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$code -gt 1 ] || grep -q -E "exception|Traceback" $(2)/runner.log; then \
	    tail -5 $(2)/runner.log; echo "FAIL $(3): the deck did not finish (exit $$code after $$seconds s)"; exit 1; \
	fi; \
	$(KLAYOUT_PYTHON) scripts/assembly_drc.py verdict $(2)/run --label "$(3)" --seconds $$seconds --report $(2)/report.txt
endef

check-assembly-drc:
	$(call assembly_inputs,check-assembly-drc,$(ASSEMBLY_GDS) $(ASSEMBLY_DRC_RUNNER))
	$(call assembly_drc,$(ASSEMBLY_GDS),$(ASSEMBLY_DRC_DIR),assembly-drc $(REVISION) $(notdir $(ASSEMBLY_GDS)))

check-assembly-drc-fault:
	$(call assembly_inputs,check-assembly-drc-fault,$(ASSEMBLY_GDS) $(ASSEMBLY_DRC_RUNNER))
	@mkdir -p $(ASSEMBLY_DRC_FAULT_DIR)
	@$(KLAYOUT_PYTHON) scripts/assembly_drc.py inject $(ASSEMBLY_GDS) $(ASSEMBLY_DRC_FAULT_DIR)/narrow_metal2.gds \
	    --layer $(ASSEMBLY_DRC_FAULT_LAYER) --box $(ASSEMBLY_DRC_FAULT_BOX) --clip $(ASSEMBLY_DRC_FAULT_CLIP)
	@! $(MAKE) --no-print-directory check-assembly-drc ASSEMBLY_GDS=$(ASSEMBLY_DRC_FAULT_DIR)/narrow_metal2.gds \
	    ASSEMBLY_DRC_DIR=$(ASSEMBLY_DRC_FAULT_DIR)/check ASSEMBLY_DRC_WINDOW=--window > $(ASSEMBLY_DRC_FAULT_DIR)/check.log 2>&1 \
	    || { cat $(ASSEMBLY_DRC_FAULT_DIR)/check.log; echo "FAIL check-assembly-drc-fault: the check passed a Metal2 wire of half the width"; exit 1; }
	@grep -E "^FAIL assembly-drc $(REVISION) narrow_metal2.gds: [0-9]+ markers: (.*, )?$(subst .,\.,$(ASSEMBLY_DRC_FAULT_RULE)) [0-9]+" \
	    $(ASSEMBLY_DRC_FAULT_DIR)/check.log \
	    || { cat $(ASSEMBLY_DRC_FAULT_DIR)/check.log; echo "FAIL check-assembly-drc-fault: the check failed, but not on $(ASSEMBLY_DRC_FAULT_RULE)"; exit 1; }
	@echo "PASS check-assembly-drc-fault: the check refuses a Metal2 wire of half the width with $(ASSEMBLY_DRC_FAULT_RULE)"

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

# STATIC DROP AT THE CHIP'S STRAP OFFSETS
# Each instance meets the chip's TopMetal2 straps at its own block heights (tuner 1 is
# mirrored). A copy of the revision's sign-off configuration for each instance feeds both rails
# at those crossings, and the sign-off command's own IR check runs on it. Its figure for each
# rail is then held to the block's share of the chip's 3% per rail: the chip's straps, bumps
# and package take the rest, since the drops add.
ASSEMBLY_IR_CONFIG    ?= signoff/$(REVISION).toml
ASSEMBLY_IR_LEF       ?= $(VIEWS_OUT)/$(TOP).lef
ASSEMBLY_IR_ONLY      ?= ir
ASSEMBLY_IR_CORES     ?= 4
ASSEMBLY_IR_SHARE_PCT ?= 0.5
ASSEMBLY_IR_TIMEOUT_S ?= 5400
ASSEMBLY_IR_DIR        = $(ASSEMBLY_CHECKS_DIR)/ir
ASSEMBLY_IR_FAULT_DIR  = $(ASSEMBLY_CHECKS_DIR)/ir_fault
ASSEMBLY_IR_FAULT_INSTANCE ?= u_tuner1

# $(1) folder with one configuration an instance, $(2) instances, $(3) label
define assembly_ir
	@status=0; \
	for instance in $(2); do \
	    start=$$(date +%s); \
	    timeout $(ASSEMBLY_IR_TIMEOUT_S) $(SIGNOFF) run $(1)/$$instance.toml --only $(ASSEMBLY_IR_ONLY) -j $(ASSEMBLY_IR_CORES) \
	        --out $(abspath $(1))/$$instance > $(1)/$$instance.log 2>&1; \
	    echo "$(3) $$instance: signoff --only $(ASSEMBLY_IR_ONLY) took $$(( $$(date +%s) - start )) s"; \
	    python3 scripts/assembly_ir.py verdict $$instance $(1)/$$instance/report.json --limit $(ASSEMBLY_IR_SHARE_PCT) \
	        --label "$(3)" --report $(1)/$$instance.verdict || status=1; \
	done; \
	cat $(1)/sources.txt $(1)/*.verdict > $(1)/report.txt 2>/dev/null; \
	[ $$status = 0 ] && echo "PASS $(3): every rail of every instance within $(ASSEMBLY_IR_SHARE_PCT) %" \
	    || echo "FAIL $(3): report in $(1)/report.txt"; \
	exit $$status
endef

# The revision's sign-off configuration reads the patched sources.
ASSEMBLY_IR_SOURCES = $(if $(filter tcr_eco,$(REVISION)),eco-sources)

check-assembly-ir: $(ASSEMBLY_IR_SOURCES)
	$(call assembly_inputs,check-assembly-ir,$(ASSEMBLY_ARRANGEMENT) $(ASSEMBLY_IR_LEF) $(ASSEMBLY_IR_CONFIG))
	@rm -rf $(ASSEMBLY_IR_DIR) && mkdir -p $(ASSEMBLY_IR_DIR)
	@python3 scripts/assembly_ir.py sources $(ASSEMBLY_ARRANGEMENT) $(ASSEMBLY_IR_LEF) $(ASSEMBLY_IR_CONFIG) $(ASSEMBLY_IR_DIR) \
	    > $(ASSEMBLY_IR_DIR)/sources.txt; status=$$?; cat $(ASSEMBLY_IR_DIR)/sources.txt; exit $$status
	$(call assembly_ir,$(ASSEMBLY_IR_DIR),$$(basename -a -s .toml $(ASSEMBLY_IR_DIR)/*.toml),assembly-ir $(REVISION))

# A fault run: each rail of one instance fed at a single point in the block's lower-left
# corner must give a drop over the share.
check-assembly-ir-fault: $(ASSEMBLY_IR_SOURCES)
	$(call assembly_inputs,check-assembly-ir-fault,$(ASSEMBLY_ARRANGEMENT) $(ASSEMBLY_IR_LEF) $(ASSEMBLY_IR_CONFIG))
	@rm -rf $(ASSEMBLY_IR_FAULT_DIR) && mkdir -p $(ASSEMBLY_IR_FAULT_DIR)
	@python3 scripts/assembly_ir.py sources $(ASSEMBLY_ARRANGEMENT) $(ASSEMBLY_IR_LEF) $(ASSEMBLY_IR_CONFIG) $(ASSEMBLY_IR_FAULT_DIR) --corner \
	    > $(ASSEMBLY_IR_FAULT_DIR)/sources.txt; status=$$?; cat $(ASSEMBLY_IR_FAULT_DIR)/sources.txt; exit $$status
	@! $(MAKE) --no-print-directory assembly-ir-run ASSEMBLY_IR_RUN_DIR=$(ASSEMBLY_IR_FAULT_DIR) \
	    ASSEMBLY_IR_RUN_INSTANCES=$(ASSEMBLY_IR_FAULT_INSTANCE) > $(ASSEMBLY_IR_FAULT_DIR)/check.log 2>&1 \
	    || { cat $(ASSEMBLY_IR_FAULT_DIR)/check.log; echo "FAIL check-assembly-ir-fault: the check passed a corner feed"; exit 1; }
	@grep -E "^FAIL assembly-ir-fault $(REVISION) $(ASSEMBLY_IR_FAULT_INSTANCE) (VDD|VSS): [0-9.]+ %" $(ASSEMBLY_IR_FAULT_DIR)/check.log \
	    || { cat $(ASSEMBLY_IR_FAULT_DIR)/check.log; echo "FAIL check-assembly-ir-fault: the check failed, but not on a rail's drop"; exit 1; }
	@echo "PASS check-assembly-ir-fault: a corner feed of $(ASSEMBLY_IR_FAULT_INSTANCE) fails the $(ASSEMBLY_IR_SHARE_PCT) % share"

.PHONY: assembly-ir-run
assembly-ir-run:
	$(call assembly_ir,$(ASSEMBLY_IR_RUN_DIR),$(ASSEMBLY_IR_RUN_INSTANCES),assembly-ir-fault $(REVISION))
