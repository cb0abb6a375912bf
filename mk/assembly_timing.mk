# CHIP TIMING OF THE ASSEMBLY TRIAL
# The trial's chip, one clock on both instances' clock ports and the block's port budgets at
# the chip's ports, is timed at each corner twice: once with every instance as the corner's
# timing view, once as the block's netlist with the corner's SPEF read for each instance path.
# The chip's own wires are read in both. The chip clock ports are timed with ideal edges and
# again with the block's clock port driver on each, as the views check does. Every chip port
# must agree within the views check's bounds in both conditions. The trial's build (netlist,
# routes and SPEF) comes first in check-assembly.
REVISION             ?= tcr
ASSEMBLY_ARRANGEMENT ?= tests/cases/assembly/arrangement.tcl
ASSEMBLY_TOP         ?= tcr_assembly
ASSEMBLY_ROOT        ?= $(BUILD)/assembly
ASSEMBLY_DIR         ?= $(ASSEMBLY_ROOT)/$(REVISION)
ASSEMBLY_VIEWS       ?= $(BUILD)/views/$(REVISION)

ASSEMBLY_TIMING_DIR       ?= $(ASSEMBLY_DIR)/timing
ASSEMBLY_TIMING_CORNERS   := slow typ fast
ASSEMBLY_TIMING_CORNER    ?= slow
ASSEMBLY_TIMING_VIEW      ?= $(ASSEMBLY_TIMING_CORNER)
ASSEMBLY_TIMING_MISSING   ?=
ASSEMBLY_TIMING_TIMEOUT_S ?= 600
ASSEMBLY_TIMING_SDC       := $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TOP)_func.sdc
ASSEMBLY_TIMING_CLOCK_SDC := $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TOP)_clock_driver.sdc
ASSEMBLY_TIMING_VIEW_LIB  ?= $(ASSEMBLY_VIEWS)/$(TOP)_$(ASSEMBLY_TIMING_VIEW).lib
ASSEMBLY_TIMING_NAME       = $(ASSEMBLY_TIMING_CORNER)$(if $(filter-out $(ASSEMBLY_TIMING_CORNER),$(ASSEMBLY_TIMING_VIEW)),_$(ASSEMBLY_TIMING_VIEW)_view)
ASSEMBLY_TIMING_INPUTS     = $(ASSEMBLY_DIR)/$(ASSEMBLY_TOP).v $(ASSEMBLY_DIR)/$(ASSEMBLY_TOP)_$(ASSEMBLY_TIMING_CORNER).spef \
                             $(ASSEMBLY_VIEWS)/$(TOP).v $(ASSEMBLY_VIEWS)/$(TOP)_$(ASSEMBLY_TIMING_CORNER).spef \
                             $(ASSEMBLY_TIMING_VIEW_LIB)
ASSEMBLY_TIMING_ENV        = ASSEMBLY_ARRANGEMENT=$(ASSEMBLY_ARRANGEMENT) ASSEMBLY_SDC=$(ASSEMBLY_TIMING_SDC) \
                             ASSEMBLY_CLOCK_DRIVER_SDC=$(ASSEMBLY_TIMING_CLOCK_SDC) \
                             ASSEMBLY_LABEL="$(REVISION) $(ASSEMBLY_TIMING_CORNER)$(if $(filter-out $(ASSEMBLY_TIMING_CORNER),$(ASSEMBLY_TIMING_VIEW)), with the $(ASSEMBLY_TIMING_VIEW) view)" \
                             ASSEMBLY_LIBS="$(VIEWS_LIBERTY_$(ASSEMBLY_TIMING_CORNER))" ASSEMBLY_NETLIST=$(ASSEMBLY_DIR)/$(ASSEMBLY_TOP).v \
                             ASSEMBLY_CHIP_SPEF=$(ASSEMBLY_DIR)/$(ASSEMBLY_TOP)_$(ASSEMBLY_TIMING_CORNER).spef \
                             ASSEMBLY_BOUNDED_INPUTS="$(VIEWS_BOUNDED_INPUTS)" ASSEMBLY_MISSING_SPEF="$(ASSEMBLY_TIMING_MISSING)" \
                             VIEWS_PESSIMISTIC_PS=$(VIEWS_PESSIMISTIC_PS) VIEWS_OPTIMISTIC_PS=$(VIEWS_OPTIMISTIC_PS)

.PHONY: check-assembly-timing check-assembly-timing-corner check-assembly-timing-fault
TARGETS          += check-assembly-timing check-assembly-timing-fault
ASSEMBLY_CHECKS  += check-assembly-timing
OWN_CHECK_FAULTS += check-assembly-timing-fault

# CHIP CONSTRAINTS
# Derived from the hand-off's functional constraints, each port command once for each instance.
# The driver of the block's clock port goes to a file of its own for the driven condition.
$(ASSEMBLY_TIMING_SDC) $(ASSEMBLY_TIMING_CLOCK_SDC) &: $(ASSEMBLY_VIEWS)/$(TOP)_func.sdc $(ASSEMBLY_ARRANGEMENT) scripts/assembly_timing_sdc.tcl
	@mkdir -p $(@D)
	@tclsh scripts/assembly_timing_sdc.tcl $(ASSEMBLY_ARRANGEMENT) $< $(ASSEMBLY_TIMING_SDC).new $(ASSEMBLY_TIMING_CLOCK_SDC).new \
	    && mv $(ASSEMBLY_TIMING_SDC).new $(ASSEMBLY_TIMING_SDC) && mv $(ASSEMBLY_TIMING_CLOCK_SDC).new $(ASSEMBLY_TIMING_CLOCK_SDC) \
	    || { rm -f $(ASSEMBLY_TIMING_SDC).new $(ASSEMBLY_TIMING_CLOCK_SDC).new; exit 1; }

check-assembly-timing:
	@status=0; \
	for corner in $(ASSEMBLY_TIMING_CORNERS); do \
	    $(MAKE) --no-print-directory check-assembly-timing-corner ASSEMBLY_TIMING_CORNER=$$corner || status=1; \
	done; \
	[ $$status = 0 ] && echo "PASS check-assembly-timing $(REVISION): every chip port of the views agrees with the netlists at every corner" \
	    || echo "FAIL check-assembly-timing $(REVISION): see the tables in $(ASSEMBLY_TIMING_DIR)"; \
	exit $$status

# One corner: the netlists first, then the views against them. The netlist report is removed
# first, so that a session that fails cannot leave an old one.
check-assembly-timing-corner: $(ASSEMBLY_TIMING_SDC) $(ASSEMBLY_TIMING_CLOCK_SDC) scripts/assembly_timing.tcl
	@for file in $(ASSEMBLY_TIMING_INPUTS); do \
	    test -s $$file || { echo "FAIL assembly-timing $(REVISION) $(ASSEMBLY_TIMING_CORNER): missing $$file"; exit 1; }; \
	done
	@rm -f $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_netlist.tsv $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_view.tsv
	@start=$$EPOCHREALTIME; \
	$(ASSEMBLY_TIMING_ENV) ASSEMBLY_ROLE=netlist ASSEMBLY_BLOCK_NETLIST=$(ASSEMBLY_VIEWS)/$(TOP).v \
	    ASSEMBLY_BLOCK_SPEF=$(ASSEMBLY_VIEWS)/$(TOP)_$(ASSEMBLY_TIMING_CORNER).spef \
	    ASSEMBLY_REPORT=$(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_netlist.tsv \
	    timeout $(ASSEMBLY_TIMING_TIMEOUT_S) $(CHECK_PNR) scripts/assembly_timing.tcl \
	    > $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_netlist.log 2>&1 \
	    || { grep "^FAIL" $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_netlist.log || tail -5 $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_netlist.log; \
	         echo "FAIL assembly-timing $(REVISION) $(ASSEMBLY_TIMING_CORNER): the netlists were not timed"; exit 1; }; \
	middle=$$EPOCHREALTIME; \
	$(ASSEMBLY_TIMING_ENV) ASSEMBLY_ROLE=view ASSEMBLY_VIEW_LIB=$(ASSEMBLY_TIMING_VIEW_LIB) \
	    ASSEMBLY_REPORT=$(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_view.tsv \
	    ASSEMBLY_AGAINST=$(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_netlist.tsv \
	    ASSEMBLY_TABLE=$(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_table.tsv \
	    timeout $(ASSEMBLY_TIMING_TIMEOUT_S) $(CHECK_PNR) scripts/assembly_timing.tcl \
	    > $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME).log 2>&1; status=$$?; \
	awk -v start=$$start -v middle=$$middle -v end=$$EPOCHREALTIME \
	    'BEGIN { printf "netlists\t%.1f\nviews\t%.1f\n", middle - start, end - middle }' \
	    > $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_times.tsv; \
	grep -E "^(CLOCK|WORST|PASS|FAIL)" $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME).log; \
	if [ $$status != 0 ] || ! grep -q "^PASS assembly-timing" $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME).log; then \
	    grep -q "^FAIL assembly-timing" $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME).log || tail -5 $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME).log; \
	    echo "FAIL assembly-timing $(REVISION) $(ASSEMBLY_TIMING_CORNER): table in $(ASSEMBLY_TIMING_DIR)/$(ASSEMBLY_TIMING_NAME)_table.tsv"; exit 1; \
	fi

# Must fail on the fast views against the slow netlists, on the late arrivals' optimistic side,
# and on netlists of which the second instance has no SPEF, on its unannotated drivers. Views
# whose clock pin is 40 fF heavier, as in the views check's fault run, must fail every driven
# row. With ideal edges at the chip's clock ports the chip's own clock route still sees the
# heavier pin, so an ideal-edge row that the slow views pass, which are compared first, may
# fail by up to 2 ps: with the release 1.5 pin of 9.7 fF, 28 such rows read 1.05 to 1.12 ps
# optimistic.
ASSEMBLY_TIMING_FAULT_DIR := $(ASSEMBLY_TIMING_DIR)/fault

check-assembly-timing-fault: $(ASSEMBLY_TIMING_SDC) $(ASSEMBLY_TIMING_CLOCK_SDC) scripts/assembly_timing.tcl scripts/views_clock_load.py
	@rm -rf $(ASSEMBLY_TIMING_FAULT_DIR)
	@mkdir -p $(ASSEMBLY_TIMING_FAULT_DIR)
	@! $(MAKE) --no-print-directory check-assembly-timing-corner ASSEMBLY_TIMING_CORNER=slow ASSEMBLY_TIMING_VIEW=fast \
	    ASSEMBLY_TIMING_DIR=$(ASSEMBLY_TIMING_FAULT_DIR) ASSEMBLY_TIMING_SDC=$(ASSEMBLY_TIMING_SDC) ASSEMBLY_TIMING_CLOCK_SDC=$(ASSEMBLY_TIMING_CLOCK_SDC) \
	    > $(ASSEMBLY_TIMING_FAULT_DIR)/fast_view.log 2>&1 \
	    || { cat $(ASSEMBLY_TIMING_FAULT_DIR)/fast_view.log; echo "FAIL check-assembly-timing-fault: the fast views passed against the slow netlists"; exit 1; }
	@grep -m 1 "^FAIL assembly-timing $(REVISION) slow with the fast view: late optimistic " $(ASSEMBLY_TIMING_FAULT_DIR)/fast_view.log \
	    && grep "^FAIL assembly-timing $(REVISION) slow with the fast view: [0-9]* failures" $(ASSEMBLY_TIMING_FAULT_DIR)/fast_view.log \
	    || { tail -20 $(ASSEMBLY_TIMING_FAULT_DIR)/fast_view.log; echo "FAIL check-assembly-timing-fault: the fast views failed, but not on their late arrivals"; exit 1; }
	@$(MAKE) --no-print-directory check-assembly-timing-corner ASSEMBLY_TIMING_CORNER=slow \
	    ASSEMBLY_TIMING_DIR=$(ASSEMBLY_TIMING_FAULT_DIR) ASSEMBLY_TIMING_SDC=$(ASSEMBLY_TIMING_SDC) ASSEMBLY_TIMING_CLOCK_SDC=$(ASSEMBLY_TIMING_CLOCK_SDC) \
	    > $(ASSEMBLY_TIMING_FAULT_DIR)/reference.log 2>&1; \
	grep -E "^(PASS assembly-timing $(REVISION) slow:|FAIL assembly-timing $(REVISION) slow: [0-9]+ failures)" $(ASSEMBLY_TIMING_FAULT_DIR)/reference.log \
	    || { tail -20 $(ASSEMBLY_TIMING_FAULT_DIR)/reference.log; echo "FAIL check-assembly-timing-fault: the slow views themselves were not compared"; exit 1; }
	@grep "^FAIL assembly-timing $(REVISION) slow: " $(ASSEMBLY_TIMING_FAULT_DIR)/reference.log | sed 's/^[^:]*: //' \
	    > $(ASSEMBLY_TIMING_FAULT_DIR)/reference_failures.txt
	python3 scripts/views_clock_load.py --extra-ff 40 $(ASSEMBLY_VIEWS)/$(TOP)_slow.lib $(ASSEMBLY_TIMING_FAULT_DIR)/$(TOP)_clock_load.lib
	@! $(MAKE) --no-print-directory check-assembly-timing-corner ASSEMBLY_TIMING_CORNER=slow ASSEMBLY_TIMING_VIEW=clock_load \
	    ASSEMBLY_TIMING_VIEW_LIB=$(ASSEMBLY_TIMING_FAULT_DIR)/$(TOP)_clock_load.lib \
	    ASSEMBLY_TIMING_DIR=$(ASSEMBLY_TIMING_FAULT_DIR) ASSEMBLY_TIMING_SDC=$(ASSEMBLY_TIMING_SDC) ASSEMBLY_TIMING_CLOCK_SDC=$(ASSEMBLY_TIMING_CLOCK_SDC) \
	    > $(ASSEMBLY_TIMING_FAULT_DIR)/clock_load.log 2>&1 \
	    || { cat $(ASSEMBLY_TIMING_FAULT_DIR)/clock_load.log; echo "FAIL check-assembly-timing-fault: the views with a heavier clock pin passed"; exit 1; }
	@log=$(ASSEMBLY_TIMING_FAULT_DIR)/clock_load.log; table=$(ASSEMBLY_TIMING_FAULT_DIR)/slow_clock_load_view_table.tsv; \
	    grep -m 1 "^CLOCK " $$log; \
	    rows=$$(awk -F'\t' 'NR > 1 && $$1 != "clock ideal" && $$7 != "-"' $$table | wc -l); \
	    failures=$$(grep "^FAIL assembly-timing $(REVISION) slow with the clock_load view: " $$log | sed 's/^[^:]*: //' | grep -v -E "^[0-9]+ failures"); \
	    failed=$$(printf '%s' "$$failures" | grep -c -E "^[a-z]+ (optimistic|pessimistic) .* at clock [^i]"); \
	    others=$$(printf '%s' "$$failures" | grep -v -E " at clock [^i]" | grep -v -x -F -f $(ASSEMBLY_TIMING_FAULT_DIR)/reference_failures.txt); \
	    other=$$(printf '%s' "$$others" | grep -c .); \
	    worst=$$(printf '%s' "$$others" | sed -n 's/.*, \([0-9.]*\) ps [a-z]*$$/\1/p' | sort -g | tail -1); \
	    echo "clock_load views: $$failed of $$rows driven rows failed, $$other ideal-edge rows failed that the slow views pass, by at most $${worst:-0} ps"; \
	    [ $$rows -gt 0 ] && [ $$failed = $$rows ] && awk -v worst=$${worst:-0} 'BEGIN { exit !(worst < 2.0) }' \
	    || { echo "FAIL check-assembly-timing-fault: a clock pin 40 fF heavier did not fail every driven row, or failed an ideal-edge row by 2 ps or more"; exit 1; }
	@instance=$$(sed -n 's/^set instances *{\(.*\)}/\1/p' $(ASSEMBLY_ARRANGEMENT) | awk '{ print $$NF }'); \
	! $(MAKE) --no-print-directory check-assembly-timing-corner ASSEMBLY_TIMING_CORNER=slow ASSEMBLY_TIMING_MISSING=$$instance \
	    ASSEMBLY_TIMING_DIR=$(ASSEMBLY_TIMING_FAULT_DIR) ASSEMBLY_TIMING_SDC=$(ASSEMBLY_TIMING_SDC) ASSEMBLY_TIMING_CLOCK_SDC=$(ASSEMBLY_TIMING_CLOCK_SDC) \
	    > $(ASSEMBLY_TIMING_FAULT_DIR)/missing_spef.log 2>&1 \
	    || { cat $(ASSEMBLY_TIMING_FAULT_DIR)/missing_spef.log; echo "FAIL check-assembly-timing-fault: the netlists passed without $$instance's SPEF"; exit 1; }; \
	grep -m 1 "^FAIL assembly-timing $(REVISION) slow: [0-9]* drivers with loads have no wires, $$instance/" $(ASSEMBLY_TIMING_FAULT_DIR)/missing_spef.log \
	    || { tail -20 $(ASSEMBLY_TIMING_FAULT_DIR)/missing_spef.log; echo "FAIL check-assembly-timing-fault: the netlists failed, but not on $$instance's wires"; exit 1; }
	@echo "PASS check-assembly-timing-fault: the comparison refuses the fast views at the slow corner, views with a clock pin 40 fF heavier and an instance without its SPEF"
