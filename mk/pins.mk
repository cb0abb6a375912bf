# PIN TABLE
# The frozen pin table and the integration notes' copy of it are generated, and both must equal
# what their generators give. The pin check holds the final DEF of each level (check-pins,
# eco-check-pins) and each revision's abstract to the table.
PIN_TABLE      := flow/pin_table.tsv
PIN_TABLE_DOC  := doc/pin_table.rst
PINS_BUILD     := $(BUILD)/pins
PIN_CHECK_LEFS := CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CHECK_CONFIG=flow/config.tcl

.PHONY: pin-table check-pin-table check-pin-table-fault check-pins-table-fault
TARGETS += pin-table check-pin-table check-pin-table-fault check-pins-table-fault
OWN_CHECKS       += check-pin-table
OWN_CHECK_FAULTS += check-pin-table-fault check-pins-table-fault
CI_OWN_CHECKS    += check-pin-table check-pin-table-fault

pin-table:
	python3 scripts/pin_table.py $(PIN_TABLE)
	python3 scripts/pin_table_doc.py $(PIN_TABLE) $(PIN_TABLE_DOC)

# PIN_TABLE_COMMITTED may name another copy of the table, as the fault run does.
PIN_TABLE_COMMITTED ?= $(PIN_TABLE)

check-pin-table:
	@mkdir -p $(PINS_BUILD)
	@python3 scripts/pin_table.py $(PINS_BUILD)/pin_table.tsv
	@python3 scripts/pin_table_doc.py $(PINS_BUILD)/pin_table.tsv $(PINS_BUILD)/pin_table.rst
	@cmp $(PINS_BUILD)/pin_table.tsv $(PIN_TABLE_COMMITTED) \
	    || { echo "FAIL pin-table: $(PIN_TABLE_COMMITTED) is not what scripts/pin_table.py writes"; exit 1; }
	@cmp $(PINS_BUILD)/pin_table.rst $(PIN_TABLE_DOC) \
	    || { echo "FAIL pin-table: $(PIN_TABLE_DOC) is not what scripts/pin_table_doc.py writes"; exit 1; }
	@echo "PASS pin-table: $(PIN_TABLE) and $(PIN_TABLE_DOC) are as generated, $$(grep -c -v -e '^#' -e '^pin' $(PIN_TABLE)) pins"

# A table with one pin moved by a track must differ from the generator's.
PIN_FAULT_PIN := sym_q[11]

check-pin-table-fault:
	@mkdir -p $(PINS_BUILD)/fault
	@awk -F '\t' -v OFS='\t' '$$1 == "$(PIN_FAULT_PIN)" { $$5 += 1; $$7 = sprintf("%.2f", $$7 + 0.42) } { print }' $(PIN_TABLE) \
	    > $(PINS_BUILD)/fault/moved_pin.tsv
	@! $(MAKE) --no-print-directory check-pin-table PIN_TABLE_COMMITTED=$(PINS_BUILD)/fault/moved_pin.tsv > $(PINS_BUILD)/fault/table.log 2>&1 \
	    || { cat $(PINS_BUILD)/fault/table.log; echo "FAIL check-pin-table-fault: a table with a moved pin passed"; exit 1; }
	@grep "^FAIL pin-table" $(PINS_BUILD)/fault/table.log
	@echo "PASS check-pin-table-fault: a table with $(PIN_FAULT_PIN) one track up fails"

# ABSTRACTS
# Each level's abstract, the base's among the base's own checks and the revision's among its own.
.PHONY: check-pins-abstract-revision check-pins-abstract-tcr check-pins-abstract-tcr_eco
TARGETS += check-pins-abstract-tcr check-pins-abstract-tcr_eco
OWN_CHECKS       += check-pins-abstract-tcr
ECO_LEVEL_CHECKS += check-pins-abstract-tcr_eco

check-pins-abstract-tcr check-pins-abstract-tcr_eco: check-pins-abstract-%:
	@$(MAKE) --no-print-directory check-pins-abstract-revision REVISION=$*

# The views' rules come later in the make files, so the abstract is made from the recipe.
check-pins-abstract-revision:
	@$(MAKE) --no-print-directory $(VIEWS_OUT)/$(TOP).lef REVISION=$(REVISION)
	@mkdir -p $(PINS_BUILD)
	@CHECK_LEFS="$(TECH_LEF)" CHECK_CONFIG=flow/config.tcl CHECK_ABSTRACT=$(VIEWS_OUT)/$(TOP).lef \
	    $(CHECK_PNR) scripts/check_pins.tcl > $(PINS_BUILD)/abstract_$(REVISION).log 2>&1; status=$$?; \
	    echo "$(REVISION) abstract:"; grep -E "^(PASS|FAIL)|CHECK" $(PINS_BUILD)/abstract_$(REVISION).log; exit $$status

# The check must fail on the final DEF against a table with one pin moved by a track, on a DEF
# with that pin moved, and on an abstract with it moved, each on the table's verdict.
check-pins-table-fault: $(FINAL_DEF)
	@$(MAKE) --no-print-directory $(VIEWS_OUT)/$(TOP).lef
	@mkdir -p $(PINS_BUILD)/fault
	@awk -F '\t' -v OFS='\t' '$$1 == "$(PIN_FAULT_PIN)" { $$5 += 1; $$7 = sprintf("%.2f", $$7 + 0.42) } { print }' $(PIN_TABLE) \
	    > $(PINS_BUILD)/fault/moved_pin.tsv
	@! $(PIN_CHECK_LEFS) CHECK_DEF=$(FINAL_DEF) CHECK_PIN_TABLE=$(PINS_BUILD)/fault/moved_pin.tsv $(CHECK_PNR) scripts/check_pins.tcl \
	    > $(PINS_BUILD)/fault/table_pin.log 2>&1 || { cat $(PINS_BUILD)/fault/table_pin.log; echo "FAIL check-pins-table-fault: a moved table pin passed"; exit 1; }
	@grep "^FAIL pin_table" $(PINS_BUILD)/fault/table_pin.log | cut -c1-160
	@awk -v pin='- $(PIN_FAULT_PIN) ' 'index($$0, pin) { found = 1 } found && /PLACED|FIXED/ { $$5 += 420; found = 0 } { print }' $(FINAL_DEF) \
	    > $(PINS_BUILD)/fault/moved_pin.def
	@! $(PIN_CHECK_LEFS) CHECK_DEF=$(PINS_BUILD)/fault/moved_pin.def $(CHECK_PNR) scripts/check_pins.tcl \
	    > $(PINS_BUILD)/fault/def_pin.log 2>&1 || { cat $(PINS_BUILD)/fault/def_pin.log; echo "FAIL check-pins-table-fault: a DEF with a moved pin passed"; exit 1; }
	@grep "^FAIL pin_table" $(PINS_BUILD)/fault/def_pin.log | cut -c1-160
	@awk -v pin='$(PIN_FAULT_PIN)' '$$1 == "PIN" && $$2 == pin { found = 1 } found && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; found = 0 } { print }' \
	    $(VIEWS_OUT)/$(TOP).lef > $(PINS_BUILD)/fault/moved_pin.lef
	@! CHECK_LEFS="$(TECH_LEF)" CHECK_CONFIG=flow/config.tcl CHECK_ABSTRACT=$(PINS_BUILD)/fault/moved_pin.lef $(CHECK_PNR) scripts/check_pins.tcl \
	    > $(PINS_BUILD)/fault/lef_pin.log 2>&1 || { cat $(PINS_BUILD)/fault/lef_pin.log; echo "FAIL check-pins-table-fault: an abstract with a moved pin passed"; exit 1; }
	@grep "^FAIL pin_table" $(PINS_BUILD)/fault/lef_pin.log | cut -c1-160
	@echo "PASS check-pins-table-fault: the table, a DEF and an abstract with $(PIN_FAULT_PIN) one track up each fail"
