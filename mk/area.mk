# AREA BREAKDOWN
# Standard-cell area of a routed build folder by stage and cause, and the most each cause can
# give. It reads the folder as it stands and rebuilds nothing, so another build can be read in
# place (AREA_FROM=/path/to/build); the dumps and the report are written here.
AREA_FROM    ?= $(BUILD)
AREA_DUMPS   ?= $(BUILD)/area/dumps
AREA_REPORT  ?= $(REPORTS)/area_breakdown.rst
AREA_STAGES  := 1_floorplan 2_place_global 3_place_detail 4_cts 5_repair 6_route 7_timing_eco 8_fill

.PHONY: area-breakdown area-breakdown-fault
TARGETS += area-breakdown area-breakdown-fault

# $(1) flow folder read, $(2) dump folder, $(3) report
define area_breakdown
	@mkdir -p $(2) $(dir $(3))
	@for stage in $(AREA_STAGES); do \
	    AREA_DB=$(1)/$$stage.odb AREA_DUMP=$(2)/$$stage.tsv $(CHECK_PNR) scripts/area_breakdown.tcl > $(2)/$$stage.log 2>&1 \
	        || { grep -h "^FAIL" $(2)/$$stage.log || tail -5 $(2)/$$stage.log; echo "area breakdown: $$stage not read"; exit 1; }; \
	done
	$(PYTHON) scripts/area_breakdown.py --flow $(1) --dumps $(2) --report $(3) --config flow/config.tcl --sdc $(FUNC_SDC) \
	    --setup flow/setup.tcl --wire-rc $(PLATFORM)/setRC.tcl --liberty "$(SLOW_LIBS)" --fast-liberty "$(FAST_LIBS)"
endef

area-breakdown:
	$(call area_breakdown,$(AREA_FROM)/flow,$(AREA_DUMPS),$(AREA_REPORT))

# The breakdown must fail on a build folder without its clock tree database, on one whose global
# placement log has lost the placer's area line, and on one whose routed repair log has lost the
# area recovery's sizing line or its final row, which leaves its resized cells to no step. All are
# links to the folder read, which must be built with the routed area recovery.
AREA_FAULT := $(FLOW_DIR)/fault/area

# $(1) fault name, $(2) line that the failure must print
define area_fault
	! $(MAKE) --no-print-directory area-breakdown AREA_FROM=$(AREA_FAULT)/$(1) AREA_DUMPS=$(AREA_FAULT)/$(1)/dumps \
	    AREA_REPORT=$(AREA_FAULT)/$(1)/area_breakdown.rst > $(AREA_FAULT)/$(1).log 2>&1 \
	    || { cat $(AREA_FAULT)/$(1).log; echo "the area breakdown passed the fault $(1)"; exit 1; }
	@grep "$(2)" $(AREA_FAULT)/$(1).log \
	    || { cat $(AREA_FAULT)/$(1).log; echo "the area breakdown failed, but not on the fault $(1)"; exit 1; }
endef

area-breakdown-fault:
	@rm -rf $(AREA_FAULT)
	@for fault in no_cts no_area_line no_recovery_sizing no_recovery_row; do \
	    mkdir -p $(AREA_FAULT)/$$fault/flow/logs; \
	    for item in $(AREA_FROM)/flow/*.odb $(AREA_FROM)/flow/synth $(AREA_FROM)/flow/logs/*.log; do \
	        ln -s $$(realpath $$item) $(AREA_FAULT)/$$fault/flow/$${item#$(AREA_FROM)/flow/}; \
	    done; \
	done
	rm $(AREA_FAULT)/no_cts/flow/4_cts.odb
	$(call area_fault,no_cts,^FAIL database: .*4_cts.odb is missing)
	rm $(AREA_FAULT)/no_area_line/flow/logs/place_global.log
	grep -v "$(PLACER_AREA_LINE)" $(AREA_FROM)/flow/logs/place_global.log > $(AREA_FAULT)/no_area_line/flow/logs/place_global.log
	$(call area_fault,no_area_line,^FAIL place_global.log: no line for the placer's repair area)
	rm $(AREA_FAULT)/no_recovery_sizing/flow/logs/timing_eco.log
	$(PYTHON) tools/pnr_log.py RESIZED $(AREA_FROM)/flow/logs/timing_eco.log > $(AREA_FAULT)/no_recovery_sizing/flow/logs/timing_eco.log
	$(call area_fault,no_recovery_sizing,^FAIL timing_eco.log: no single line for area recovery's sizing)
	rm $(AREA_FAULT)/no_recovery_row/flow/logs/timing_eco.log
	$(PYTHON) tools/pnr_log.py SETUP_ROW $(AREA_FROM)/flow/logs/timing_eco.log > $(AREA_FAULT)/no_recovery_row/flow/logs/timing_eco.log
	$(call area_fault,no_recovery_row,^FAIL cells resized in post-route repair: the database holds)
