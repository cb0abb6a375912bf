# HOLD CELLS BY ENDPOINT
# The hold cells of a routed layout counted by the class of endpoint that each one serves, with
# their area and the clock tree's area by group beside them. It reads the layout where it
# stands, so another build's final folder can be read in place (HOLD_CELLS_FROM=/path/to/final).
HOLD_CELLS_FROM ?= $(FINAL_DIR)
HOLD_CELLS_DEF  ?= $(HOLD_CELLS_FROM)/$(TOP).def
HOLD_CELLS_DIR  ?= $(BUILD)/hold_cells

.PHONY: hold-cells hold-cells-fault
TARGETS += hold-cells hold-cells-fault

# $(1) DEF, $(2) output folder, $(3) layout label
define hold_cells
	@mkdir -p $(2)
	@HOLD_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" HOLD_LIBS_slow="$(SLOW_LIBS)" HOLD_LIBS_fast="$(FAST_LIBS)" \
	HOLD_CONFIG=flow/config.tcl HOLD_DEF=$(1) HOLD_SPEF=$(HOLD_CELLS_FROM)/$(TOP).spef HOLD_SDC=$(HOLD_CELLS_FROM)/$(TOP) \
	HOLD_REPORT=$(2)/hold_cells.rst HOLD_LAYOUT="$(3)" \
	$(CHECK_PNR) scripts/hold_cells.tcl > $(2)/hold_cells.log 2>&1 \
	    || { grep -h "^FAIL" $(2)/hold_cells.log || tail -5 $(2)/hold_cells.log; echo "hold cell count failed, log $(2)/hold_cells.log"; exit 1; }
	@grep -E "^(hold cells|clock tree area)" $(2)/hold_cells.log
endef

hold-cells:
	$(call hold_cells,$(HOLD_CELLS_DEF),$(HOLD_CELLS_DIR),$(HOLD_CELLS_FROM))

# FAULT RUNS
# The count must fail on a copy of the layout whose hold cells are renamed, so that it finds
# none, and on one whose first hold cell drives nothing, so that no hold path runs through it.
HOLD_CELLS_FAULT := $(HOLD_CELLS_DIR)/fault

hold-cells-fault:
	@rm -rf $(HOLD_CELLS_FAULT)
	@mkdir -p $(HOLD_CELLS_FAULT)
	sed -E 's/([-(] )hold([0-9]+) /\1held\2 /g' $(HOLD_CELLS_DEF) > $(HOLD_CELLS_FAULT)/renamed.def
	! $(MAKE) --no-print-directory hold-cells HOLD_CELLS_DIR=$(HOLD_CELLS_FAULT)/renamed HOLD_CELLS_DEF=$(HOLD_CELLS_FAULT)/renamed.def \
	    > $(HOLD_CELLS_FAULT)/renamed.log 2>&1 || { cat $(HOLD_CELLS_FAULT)/renamed.log; echo "the count passed a layout without hold cells"; exit 1; }
	@grep "^FAIL cells: the layout has no hold cell" $(HOLD_CELLS_FAULT)/renamed.log \
	    || { cat $(HOLD_CELLS_FAULT)/renamed.log; echo "the count failed, but not on the missing hold cells"; exit 1; }
	awk '/^NETS/ { nets = 1 } \
	    nets && !done && (at = match($$0, /\( hold[0-9]+ X \)/)) { cell = substr($$0, at + 2); sub(/ .*/, "", cell); \
	        $$0 = substr($$0, 1, at - 1) substr($$0, at + RLENGTH + 1); done = 1 } { print } \
	    END { if (!done) { print "no hold cell output to detach" > "/dev/stderr"; exit 1 } print cell > "$(HOLD_CELLS_FAULT)/detached.txt" }' \
	    $(HOLD_CELLS_DEF) > $(HOLD_CELLS_FAULT)/detached.def
	! $(MAKE) --no-print-directory hold-cells HOLD_CELLS_DIR=$(HOLD_CELLS_FAULT)/detached HOLD_CELLS_DEF=$(HOLD_CELLS_FAULT)/detached.def \
	    > $(HOLD_CELLS_FAULT)/detached.log 2>&1 || { cat $(HOLD_CELLS_FAULT)/detached.log; echo "the count passed a hold cell that drives nothing"; exit 1; }
	@grep "^FAIL endpoints: $$(cat $(HOLD_CELLS_FAULT)/detached.txt) has no hold path" $(HOLD_CELLS_FAULT)/detached.log \
	    || { cat $(HOLD_CELLS_FAULT)/detached.log; echo "the count failed, but not on the detached hold cell"; exit 1; }
	@test ! -e $(HOLD_CELLS_FAULT)/renamed/hold_cells.rst && test ! -e $(HOLD_CELLS_FAULT)/detached/hold_cells.rst \
	    || { echo "a failed count left its report"; exit 1; }
	@rm $(HOLD_CELLS_FAULT)/renamed.def $(HOLD_CELLS_FAULT)/detached.def
