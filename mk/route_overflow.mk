# ROUTE OVERFLOW
# Release 1.5 left four Metal2 gcell edges one track over capacity at global route, in the strip
# between the die's west edge and the odd sample bank, where the detailed route was clean. Any
# overflow beyond those fails: more edges, another layer, more tracks or another place. The
# check reads the congestion report and the route log of a flow folder where it stands
# (ROUTE_OVERFLOW_FROM, the own flow by default).
ROUTE_OVERFLOW_FROM   ?= $(FLOW_DIR)
ROUTE_OVERFLOW_REPORT ?= $(ROUTE_OVERFLOW_FROM)/reports/route_congestion.rpt
ROUTE_OVERFLOW_LOG    ?= $(ROUTE_OVERFLOW_FROM)/logs/route.log
ROUTE_OVERFLOW_OUT    ?= $(BUILD)/route_overflow
ROUTE_OVERFLOW_LAYER  ?= Metal2
ROUTE_OVERFLOW_EDGES  ?= 4
ROUTE_OVERFLOW_TRACKS ?= 1
# Lower left and upper right corners of the strip's gcells, um
ROUTE_OVERFLOW_AREA   ?= 0.0 583.2 14.4 612.0
TCLSH                 ?= tclsh

.PHONY: check-route-overflow check-route-overflow-fault
TARGETS += check-route-overflow check-route-overflow-fault
OWN_CHECKS       += check-route-overflow
OWN_CHECK_FAULTS += check-route-overflow-fault

ROUTE_OVERFLOW_ENV = OVERFLOW_TABLE="$(ROUTE_CONGESTION_LINE)" OVERFLOW_LAYER=$(ROUTE_OVERFLOW_LAYER) \
                     OVERFLOW_EDGES=$(ROUTE_OVERFLOW_EDGES) OVERFLOW_TRACKS=$(ROUTE_OVERFLOW_TRACKS) \
                     OVERFLOW_AREA="$(ROUTE_OVERFLOW_AREA)"

# The own flow is routed first; another folder is read as it is.
ROUTE_OVERFLOW_ROUTED = $(if $(filter $(FLOW_DIR),$(ROUTE_OVERFLOW_FROM)),$(ROUTE_DB))

check-route-overflow: $(ROUTE_OVERFLOW_ROUTED)
	@mkdir -p $(ROUTE_OVERFLOW_OUT)
	@$(ROUTE_OVERFLOW_ENV) OVERFLOW_REPORT=$(ROUTE_OVERFLOW_REPORT) OVERFLOW_LOG=$(ROUTE_OVERFLOW_LOG) \
	    $(TCLSH) scripts/check_route_overflow.tcl > $(ROUTE_OVERFLOW_OUT)/check.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)|CHECK" $(ROUTE_OVERFLOW_OUT)/check.log || tail -5 $(ROUTE_OVERFLOW_OUT)/check.log; exit $$status

# FAULT RUNS
# Copies of the route log whose congestion tables read no overflow, each with a report and table
# rows that add one fault: a fifth edge, an edge on another layer, one two tracks over, one
# outside the strip, a report line or a table line that is not understood, and no report beside
# an edge in the table. Each must fail on its own verdict, while the clean copy and one with
# release 1.5's four edges pass.
ROUTE_OVERFLOW_FAULT := $(ROUTE_OVERFLOW_OUT)/fault

check-route-overflow-fault: $(ROUTE_OVERFLOW_ROUTED)
	@rm -rf $(ROUTE_OVERFLOW_FAULT)
	@mkdir -p $(ROUTE_OVERFLOW_FAULT)
	@$(ROUTE_OVERFLOW_ENV) OVERFLOW_LOG=$(ROUTE_OVERFLOW_LOG) FAULT_DIR=$(ROUTE_OVERFLOW_FAULT) $(TCLSH) scripts/route_overflow_fault.tcl
	@while read name verdict; do \
	    $(ROUTE_OVERFLOW_ENV) OVERFLOW_REPORT=$(ROUTE_OVERFLOW_FAULT)/$$name/route_congestion.rpt OVERFLOW_LOG=$(ROUTE_OVERFLOW_FAULT)/$$name/route.log \
	        $(TCLSH) scripts/check_route_overflow.tcl > $(ROUTE_OVERFLOW_FAULT)/$$name/check.log 2>&1; status=$$?; \
	    if [ $$verdict = none ]; then \
	        [ $$status = 0 ] || { cat $(ROUTE_OVERFLOW_FAULT)/$$name/check.log; echo "FAIL check-route-overflow-fault: the $$name copy failed"; exit 1; }; \
	        echo "$$name: passes"; \
	    else \
	        [ $$status != 0 ] || { cat $(ROUTE_OVERFLOW_FAULT)/$$name/check.log; echo "FAIL check-route-overflow-fault: the $$name copy passed"; exit 1; }; \
	        grep "^FAIL route_overflow $$verdict:" $(ROUTE_OVERFLOW_FAULT)/$$name/check.log | sed "s/^/$$name: /" | grep . \
	            || { cat $(ROUTE_OVERFLOW_FAULT)/$$name/check.log; echo "FAIL check-route-overflow-fault: the $$name copy failed, but not on $$verdict"; exit 1; }; \
	    fi; \
	done < $(ROUTE_OVERFLOW_FAULT)/cases.txt
	@echo "PASS check-route-overflow-fault: every doctored copy fails on its own verdict"
