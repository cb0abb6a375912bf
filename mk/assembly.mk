# CHIP ASSEMBLY TRIAL
# Two instances of one revision's hand-off in a chip, placed as the arrangement file says. Other
# make files add their checks of the result to ASSEMBLY_CHECKS.
REVISION             ?= tcr
ASSEMBLY_ARRANGEMENT ?= tests/cases/assembly/arrangement.tcl
ASSEMBLY_TOP         := tcr_assembly
ASSEMBLY_ROOT        ?= $(BUILD)/assembly
ASSEMBLY_DIR         ?= $(ASSEMBLY_ROOT)/$(REVISION)
ASSEMBLY_VIEWS       ?= $(BUILD)/views/$(REVISION)
ASSEMBLY_REPORTS     := $(ASSEMBLY_DIR)/reports
ASSEMBLY_LOGS        := $(ASSEMBLY_DIR)/logs
ASSEMBLY_WORK        := $(ASSEMBLY_DIR)/work
ASSEMBLY_THREADS     ?= 4
ASSEMBLY_CHECKS      ?=

ASSEMBLY_NETLIST := $(ASSEMBLY_DIR)/$(ASSEMBLY_TOP).v
ASSEMBLY_DEF     := $(ASSEMBLY_DIR)/$(ASSEMBLY_TOP).def
ASSEMBLY_ODB     := $(ASSEMBLY_DIR)/$(ASSEMBLY_TOP).odb
ASSEMBLY_NOMINAL := $(ASSEMBLY_WORK)/$(ASSEMBLY_TOP)_nominal.spef
ASSEMBLY_SPEFS   := $(foreach corner,slow typ fast,$(ASSEMBLY_DIR)/$(ASSEMBLY_TOP)_$(corner).spef)
ASSEMBLY_GDS     := $(ASSEMBLY_DIR)/$(ASSEMBLY_TOP).gds
ASSEMBLY_BLOCK   := $(ASSEMBLY_VIEWS)/$(TOP)
ASSEMBLY_SCALE_slow := 1.12
ASSEMBLY_SCALE_typ  := 1.00
ASSEMBLY_SCALE_fast := 0.88

.PHONY: assembly-build assembly-picture check-assembly check-assembly-revision check-assembly-supply check-assembly-supply-fault \
        check-assembly-layout-fault check-assembly-netlist-fault check-assembly-gds-fault
TARGETS          += assembly-build assembly-picture check-assembly check-assembly-supply check-assembly-supply-fault \
                    check-assembly-layout-fault check-assembly-netlist-fault check-assembly-gds-fault
OWN_CHECKS       += check-assembly-tcr
ECO_LEVEL_CHECKS += check-assembly-tcr_eco
OWN_CHECK_FAULTS += check-assembly-supply-fault check-assembly-layout-fault check-assembly-netlist-fault check-assembly-gds-fault

# A stage: $(1) name, $(2) command. Its wall time goes to the reports whether it passes or not.
define assembly_stage
	@mkdir -p $(ASSEMBLY_REPORTS) $(ASSEMBLY_LOGS) $(ASSEMBLY_WORK)
	@start=$$EPOCHREALTIME; $(2); status=$$?; \
	awk -v stage=$(1) -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%s\t%.1f\n", stage, end - start }' \
	    > $(ASSEMBLY_REPORTS)/time_$(1).tsv; \
	exit $$status
endef

# HAND-OFF
# The block's views are read where the views stage leaves them and are never rebuilt from here.
# A missing file fails the stamp, and a changed one restarts the trial.
ASSEMBLY_INPUTS := $(ASSEMBLY_BLOCK).v $(ASSEMBLY_BLOCK).lef $(ASSEMBLY_BLOCK).gds

$(ASSEMBLY_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(ASSEMBLY_INPUTS); do test -s $$file || { echo "FAIL assembly $(REVISION): missing $$file"; exit 1; }; done
	@{ sha256sum $(ASSEMBLY_INPUTS) $(ASSEMBLY_ARRANGEMENT); echo '$(PNR) $(OPENROAD) $(ASSEMBLY_THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# NETLIST
$(ASSEMBLY_NETLIST): $(ASSEMBLY_WORK)/inputs.sha scripts/assembly_netlist.py
	$(call assembly_stage,netlist,python3 scripts/assembly_netlist.py $(ASSEMBLY_ARRANGEMENT) \
	    $(ASSEMBLY_BLOCK).v $(ASSEMBLY_BLOCK).lef $@ > $(ASSEMBLY_LOGS)/netlist.log 2>&1; status=$$?; cat $(ASSEMBLY_LOGS)/netlist.log; (exit $$status))

# LAYOUT
# The router's session fails on any violation or unrouted net, and then leaves no database.
ASSEMBLY_LAYOUT_ENV = ASSEMBLY_ARRANGEMENT=$(ASSEMBLY_ARRANGEMENT) ASSEMBLY_REPORTS=$(ASSEMBLY_REPORTS) \
                      ASSEMBLY_BLOCK_LEF=$(ASSEMBLY_BLOCK).lef ASSEMBLY_NETLIST=$(ASSEMBLY_NETLIST)

$(ASSEMBLY_DEF) $(ASSEMBLY_ODB) &: $(ASSEMBLY_NETLIST) $(ASSEMBLY_WORK)/inputs.sha flow/assembly_layout.tcl
	@rm -f $(ASSEMBLY_DEF) $(ASSEMBLY_ODB)
	$(call assembly_stage,layout,$(PNR_ENV) $(ASSEMBLY_LAYOUT_ENV) ASSEMBLY_ODB=$(ASSEMBLY_ODB) ASSEMBLY_DEF=$(ASSEMBLY_DEF) \
	    $(PNR) -threads $(ASSEMBLY_THREADS) -log $(ASSEMBLY_LOGS)/layout.log flow/assembly_layout.tcl > /dev/null \
	    || { grep -E "^FAIL" $(ASSEMBLY_LOGS)/layout.log || tail -20 $(ASSEMBLY_LOGS)/layout.log; rm -f $(ASSEMBLY_DEF) $(ASSEMBLY_ODB); false; })
	@grep -E "^(instance|chip pins|chip grid|ROUTE|PASS)" $(ASSEMBLY_LOGS)/layout.log

# PARASITICS
# One nominal extraction of the chip's wires with the block's extraction rules, read by the
# open extractor as the block's final stage does, then each corner's copy scaled as the block's.
$(ASSEMBLY_NOMINAL): $(ASSEMBLY_DEF) flow/assembly_extract.tcl
	$(call assembly_stage,extract,$(PNR_ENV) ASSEMBLY_BLOCK_LEF=$(ASSEMBLY_BLOCK).lef ASSEMBLY_DEF=$(ASSEMBLY_DEF) \
	    FLOW_RC_RULES=$(PLATFORM)/rcx_patterns.rules ASSEMBLY_SPEF=$@ \
	    $(OPENROAD) -threads $(ASSEMBLY_THREADS) -log $(ASSEMBLY_LOGS)/extract.log flow/assembly_extract.tcl > /dev/null \
	    || { tail -20 $(ASSEMBLY_LOGS)/extract.log; rm -f $@; false; })
	@grep "RCX-0045" $(ASSEMBLY_LOGS)/extract.log

$(ASSEMBLY_DIR)/$(ASSEMBLY_TOP)_%.spef: $(ASSEMBLY_NOMINAL) scripts/assembly_spef.py
	$(call assembly_stage,spef_$*,python3 scripts/assembly_spef.py $< $* $(ASSEMBLY_SCALE_$*) $@)

# GDS
# The chip's wires, grid and pins are streamed from the routed DEF, and each instance becomes a
# reference of the block cell of the hand-off GDS.
$(ASSEMBLY_GDS): $(ASSEMBLY_DEF) $(ASSEMBLY_WORK)/inputs.sha flow/stream.py scripts/assembly_gds.py
	@rm -f $@
	$(call assembly_stage,stream,STREAM_DEF=$(ASSEMBLY_DEF) STREAM_GDS=$@ STREAM_MAP=$(PLATFORM)/sg13g2.map \
	    STREAM_LEFS="$(TECH_LEF) $(ASSEMBLY_BLOCK).lef" STREAM_CELL_GDS=$(ASSEMBLY_BLOCK).gds \
	    $(KLAYOUT_PYTHON) flow/stream.py > $(ASSEMBLY_LOGS)/stream.log 2>&1 \
	    && $(KLAYOUT_PYTHON) scripts/assembly_gds.py $(ASSEMBLY_ARRANGEMENT) $@ $(ASSEMBLY_BLOCK).gds >> $(ASSEMBLY_LOGS)/stream.log 2>&1; \
	    status=$$?; tail -2 $(ASSEMBLY_LOGS)/stream.log; [ $$status = 0 ] || rm -f $@; (exit $$status))

assembly-build: $(ASSEMBLY_NETLIST) $(ASSEMBLY_DEF) $(ASSEMBLY_ODB) $(ASSEMBLY_SPEFS) $(ASSEMBLY_GDS)
	@cat $(ASSEMBLY_REPORTS)/time_*.tsv > $(ASSEMBLY_REPORTS)/times.tsv
	@echo "assembly $(REVISION): $$(cat $(ASSEMBLY_REPORTS)/route_summary.txt); stage times (s): $$(tr '\t\n' '= ' < $(ASSEMBLY_REPORTS)/times.tsv)"

# PICTURE
assembly-picture: $(ASSEMBLY_GDS) scripts/assembly_picture.py
	$(call assembly_stage,picture,QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/assembly_picture.py $(ASSEMBLY_GDS) $(TOP) \
	    $(PLATFORM)/sg13g2.lyp $(ASSEMBLY_REPORTS)/$(ASSEMBLY_TOP).png 600)

# Must fail on an abstract without its first signal pin, and on a GDS whose mirrored instance
# is turned back to R0 or whose block cell has lost a shape.
ASSEMBLY_FAULT_DIR := $(ASSEMBLY_DIR)/fault

check-assembly-netlist-fault: $(ASSEMBLY_WORK)/inputs.sha
	@mkdir -p $(ASSEMBLY_FAULT_DIR)
	@awk '$$1 == "PIN" && !done && $$2 != "VDD" && $$2 != "VSS" { skip = $$2; done = 1 } skip == "" { print } \
	    skip != "" && $$1 == "END" && $$2 == skip { print "dropped " skip > "/dev/stderr"; skip = "" }' \
	    $(ASSEMBLY_BLOCK).lef > $(ASSEMBLY_FAULT_DIR)/missing_pin.lef
	@! python3 scripts/assembly_netlist.py $(ASSEMBLY_ARRANGEMENT) $(ASSEMBLY_BLOCK).v $(ASSEMBLY_FAULT_DIR)/missing_pin.lef \
	    $(ASSEMBLY_FAULT_DIR)/missing_pin.v > $(ASSEMBLY_FAULT_DIR)/missing_pin.log 2>&1 \
	    || { cat $(ASSEMBLY_FAULT_DIR)/missing_pin.log; echo "FAIL check-assembly-netlist-fault: the generator passed an abstract without a pin"; exit 1; }
	@grep "^FAIL assembly netlist: netlist and abstract differ" $(ASSEMBLY_FAULT_DIR)/missing_pin.log \
	    || { cat $(ASSEMBLY_FAULT_DIR)/missing_pin.log; echo "FAIL check-assembly-netlist-fault: the generator failed for another reason"; exit 1; }
	@echo "PASS check-assembly-netlist-fault: the generator refuses an abstract that lacks a port of the netlist"

check-assembly-gds-fault: $(ASSEMBLY_GDS)
	@mkdir -p $(ASSEMBLY_FAULT_DIR)
	@for fault in unmirrored edited; do \
	    $(KLAYOUT_PYTHON) scripts/assembly_gds_fault.py $(ASSEMBLY_GDS) $(TOP) $$fault $(ASSEMBLY_FAULT_DIR)/$$fault.gds \
	        > $(ASSEMBLY_FAULT_DIR)/gds_$$fault.log 2>&1 || { cat $(ASSEMBLY_FAULT_DIR)/gds_$$fault.log; exit 1; }; \
	    ! $(KLAYOUT_PYTHON) scripts/assembly_gds.py $(ASSEMBLY_ARRANGEMENT) $(ASSEMBLY_FAULT_DIR)/$$fault.gds $(ASSEMBLY_BLOCK).gds \
	        >> $(ASSEMBLY_FAULT_DIR)/gds_$$fault.log 2>&1 \
	        || { cat $(ASSEMBLY_FAULT_DIR)/gds_$$fault.log; echo "FAIL check-assembly-gds-fault: the check passed the $$fault copy"; exit 1; }; \
	    rm -f $(ASSEMBLY_FAULT_DIR)/$$fault.gds; \
	done
	@grep -h "^FAIL assembly gds: no reference of $(TOP) for .* (FS)" $(ASSEMBLY_FAULT_DIR)/gds_unmirrored.log \
	    || { cat $(ASSEMBLY_FAULT_DIR)/gds_unmirrored.log; echo "FAIL check-assembly-gds-fault: the unmirrored copy failed for another reason"; exit 1; }
	@grep -h "^FAIL assembly gds: cell $(TOP) differs" $(ASSEMBLY_FAULT_DIR)/gds_edited.log \
	    || { cat $(ASSEMBLY_FAULT_DIR)/gds_edited.log; echo "FAIL check-assembly-gds-fault: the edited copy failed for another reason"; exit 1; }
	@echo "PASS check-assembly-gds-fault: the check refuses an unmirrored upper instance and a block cell unlike the hand-off"

# SUPPLY CONNECTION CHECK
# Read from the routed DEF, with each instance's TopMetal1 straps from the hand-off abstract.
ASSEMBLY_SUPPLY_DEF ?= $(ASSEMBLY_DEF)
ASSEMBLY_SUPPLY_ENV = ASSEMBLY_ARRANGEMENT=$(ASSEMBLY_ARRANGEMENT) CHECK_TECH_LEF=$(TECH_LEF) ASSEMBLY_BLOCK_LEF=$(ASSEMBLY_BLOCK).lef

check-assembly-supply: $(ASSEMBLY_SUPPLY_DEF)
	$(call assembly_stage,supply,$(ASSEMBLY_SUPPLY_ENV) CHECK_DEF=$(ASSEMBLY_SUPPLY_DEF) CHECK_REPORT=$(ASSEMBLY_REPORTS)/supply.tsv \
	    $(CHECK_PNR) scripts/assembly_supply.tcl > $(ASSEMBLY_LOGS)/supply.log 2>&1; status=$$?; \
	    grep -E "^(SUPPLY|PASS|FAIL)" $(ASSEMBLY_LOGS)/supply.log || tail -5 $(ASSEMBLY_LOGS)/supply.log; \
	    [ $$status = 0 ] && grep -q "^PASS assembly supply" $(ASSEMBLY_LOGS)/supply.log)

# Must fail on a copy whose vias on one TopMetal1 strap of the upper instance are on the other
# net, and on one whose strap has lost its vias, each at that strap.
check-assembly-supply-fault: $(ASSEMBLY_DEF)
	@mkdir -p $(ASSEMBLY_FAULT_DIR)
	@for fault in wrong-net unfed; do \
	    python3 scripts/assembly_supply_fault.py $(ASSEMBLY_DEF) $$fault VDD VSS $(ASSEMBLY_FAULT_DIR)/supply_$$fault.def \
	        > $(ASSEMBLY_FAULT_DIR)/supply_$$fault.log 2>&1 || { cat $(ASSEMBLY_FAULT_DIR)/supply_$$fault.log; exit 1; }; \
	    head -1 $(ASSEMBLY_FAULT_DIR)/supply_$$fault.log; \
	    ! $(MAKE) --no-print-directory check-assembly-supply ASSEMBLY_SUPPLY_DEF=$(ASSEMBLY_FAULT_DIR)/supply_$$fault.def \
	        ASSEMBLY_REPORTS=$(ASSEMBLY_FAULT_DIR) ASSEMBLY_LOGS=$(ASSEMBLY_FAULT_DIR)/$$fault >> $(ASSEMBLY_FAULT_DIR)/supply_$$fault.log 2>&1 \
	        || { cat $(ASSEMBLY_FAULT_DIR)/supply_$$fault.log; echo "FAIL check-assembly-supply-fault: the check passed the $$fault copy"; exit 1; }; \
	    grep -m 2 "^FAIL assembly supply: u_tuner1 VDD strap" $(ASSEMBLY_FAULT_DIR)/supply_$$fault.log \
	        || { cat $(ASSEMBLY_FAULT_DIR)/supply_$$fault.log; echo "FAIL check-assembly-supply-fault: the $$fault copy failed, but not at its strap"; exit 1; }; \
	done
	@echo "PASS check-assembly-supply-fault: the check refuses vias of the wrong net and an unfed strap"

# Must fail on an arrangement whose gap between the instances is 1 um narrower, 20.00 um for
# 21.00, which puts every west and east pin of the upper instance off the tracks, and on an
# abstract whose first west pin lies 20 um inside the block's edge, under the obstructions,
# where the router cannot reach it.
define assembly_layout_fault
	@! $(PNR_ENV) $(ASSEMBLY_LAYOUT_ENV) ASSEMBLY_ARRANGEMENT=$(2) ASSEMBLY_BLOCK_LEF=$(3) ASSEMBLY_REPORTS=$(ASSEMBLY_FAULT_DIR)/$(1) \
	    ASSEMBLY_ODB=$(ASSEMBLY_FAULT_DIR)/$(1).odb ASSEMBLY_DEF=$(ASSEMBLY_FAULT_DIR)/$(1).def \
	    $(PNR) -threads 1 -log $(ASSEMBLY_FAULT_DIR)/$(1).log flow/assembly_layout.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ASSEMBLY_FAULT_DIR)/$(1).log; echo "FAIL check-assembly-layout-fault: the layout passed the $(1) case"; exit 1; }
	@grep -m 1 -E "^FAIL assembly layout: ($(4))" $(ASSEMBLY_FAULT_DIR)/$(1).log \
	    || { tail -5 $(ASSEMBLY_FAULT_DIR)/$(1).log; echo "FAIL check-assembly-layout-fault: the $(1) case failed for another reason"; exit 1; }
	@test ! -e $(ASSEMBLY_FAULT_DIR)/$(1).def || { echo "FAIL check-assembly-layout-fault: the $(1) case left a DEF"; exit 1; }
endef

check-assembly-layout-fault: $(ASSEMBLY_NETLIST)
	@rm -rf $(ASSEMBLY_FAULT_DIR)/narrow_gap* $(ASSEMBLY_FAULT_DIR)/buried_pin*
	@mkdir -p $(ASSEMBLY_FAULT_DIR)
	@awk '$$1 == "set" && $$2 == "instance_gap" { $$3 = sprintf("%.2f", $$3 - 1) } \
	    $$1 == "set" && $$2 == "u_tuner1_origin" { sub(/[0-9.]+\}$$/, sprintf("%.2f}", $$4 - 1)) } { print }' \
	    $(ASSEMBLY_ARRANGEMENT) > $(ASSEMBLY_FAULT_DIR)/narrow_gap.tcl
	@grep -E "^set (instance_gap|u_tuner1_origin) " $(ASSEMBLY_FAULT_DIR)/narrow_gap.tcl
	$(call assembly_layout_fault,narrow_gap,$(ASSEMBLY_FAULT_DIR)/narrow_gap.tcl,$(ASSEMBLY_BLOCK).lef,u_tuner1/.* is on no Metal3 track)
	@awk '$$1 == "PIN" { pin = $$2 } $$1 == "RECT" && $$2 == 0 && pin != "" && !moved { \
	        $$2 += 20; $$4 += 20; $$0 = "        " $$0; moved = 1; print "moved " pin " 20 um into the block" > "/dev/stderr" } { print }' \
	    $(ASSEMBLY_BLOCK).lef > $(ASSEMBLY_FAULT_DIR)/buried_pin.lef
	$(call assembly_layout_fault,buried_pin,$(ASSEMBLY_ARRANGEMENT),$(ASSEMBLY_FAULT_DIR)/buried_pin.lef,(global|detailed) route|the router left|[0-9]+ nets not routed)
	@echo "PASS check-assembly-layout-fault: the layout refuses pins of the upper instance off the tracks and a pin that the router cannot reach"

# WHOLE TRIAL
# Each revision in turn: the build, the supply check and every check in ASSEMBLY_CHECKS, each
# made with REVISION set and timed.
CHECK_ASSEMBLY_LEVELS := check-assembly-tcr check-assembly-tcr_eco

.PHONY: $(CHECK_ASSEMBLY_LEVELS)
TARGETS += $(CHECK_ASSEMBLY_LEVELS)

check-assembly:
	@status=0; \
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory check-assembly-revision REVISION=$$revision || status=1; \
	done; \
	exit $$status

$(CHECK_ASSEMBLY_LEVELS): check-assembly-%:
	@$(MAKE) --no-print-directory check-assembly-revision REVISION=$*

# The revision's views are made first, since the trial reads nothing else of the build.
check-assembly-revision:
	@$(MAKE) --no-print-directory views-revision REVISION=$(REVISION) > /dev/null
	@mkdir -p $(ASSEMBLY_REPORTS)
	@status=0; \
	for target in assembly-build check-assembly-supply $(ASSEMBLY_CHECKS); do \
	    start=$$EPOCHREALTIME; \
	    $(MAKE) --no-print-directory $$target REVISION=$(REVISION) || { echo "FAIL check-assembly $(REVISION): $$target"; status=1; }; \
	    awk -v stage=$$target -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%s\t%.1f\n", stage, end - start }' \
	        > $(ASSEMBLY_REPORTS)/time_$$target.tsv; \
	done; \
	cat $(ASSEMBLY_REPORTS)/time_*.tsv > $(ASSEMBLY_REPORTS)/times.tsv; \
	[ $$status = 0 ] && echo "PASS check-assembly $(REVISION): $$(tr '\t\n' '= ' < $(ASSEMBLY_REPORTS)/times.tsv)" \
	    || echo "FAIL check-assembly $(REVISION)"; \
	exit $$status
