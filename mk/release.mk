# CHECKS ADDED TO SIGN-OFF AND CI
# The runs on the own SRAM models, the port-path check, the tilted-spectrum fault, the proof of the
# gating-only RTL against release 1.0, the unit runs that show the surviving mutants and the
# correlation of the flow's timing with sign-off's join the own checks of make signoff. CI, which
# builds no layout, runs those that need none.

OWN_CHECKS       += unit-sram check-port-paths equiv-release unit-survivors check-timing-correlation
OWN_CHECK_FAULTS += unit-sram-fault check-tilt-fault check-port-paths-fault equiv-release-fault \
                    check-timing-correlation-fault
CI_OWN_CHECKS    += unit-sram unit-sram-fault check-tilt-fault check-port-paths check-port-paths-fault \
                    equiv-release equiv-release-fault unit-survivors

# DRC WITH THE KIT'S EXTRA RULES
# The release configuration leaves the extra rules out over 10,000 cells. This run takes a copy of
# a level's configuration with them on and runs the DRC check alone, about 25 minutes a level.
DRC_EXTRA_DIR := $(BUILD)/drc_extra

define drc_extra
	@mkdir -p $(DRC_EXTRA_DIR)
	@grep -q '^extra_rules = false' signoff/$(1).toml || { echo "drc-extra: signoff/$(1).toml sets no extra_rules = false"; exit 1; }
	sed 's/^extra_rules = false/extra_rules = true/' signoff/$(1).toml > $(DRC_EXTRA_DIR)/$(1).toml
	$(SIGNOFF) run $(DRC_EXTRA_DIR)/$(1).toml --only drc -j 4 --out $(BUILD)/signoff/drc-extra-$(1)
endef

.PHONY: drc-extra-tcr drc-extra-tcr_eco
TARGETS += drc-extra-tcr drc-extra-tcr_eco

drc-extra-tcr:
	$(call drc_extra,tcr)

drc-extra-tcr_eco:
	$(call drc_extra,tcr_eco)

# SIGN-OFF OF THE REVISED DESIGN
# The whole sign-off command at level tcr_eco with the revision's own checks, then the revised
# function runs that the command does not make: the unit runs on the patched arbiter, the runs on
# the own SRAM models, both loop delays, the sustained run's figures and their fault runs, the
# proof of the revised routed netlist against the patched RTL, and the layer-by-layer comparison
# of the two GDS files that lists the revision's masks.
SIGNOFF_LEVELS := tcr tcr_eco
ECO_LEVEL_CHECKS += eco-equiv unit-survivors-eco eco-function-unit eco-function-sram eco-function-loop-delay eco-throughput eco-function-fault \
                    check-masks check-masks-fault

.PHONY: signoff-tcr_eco eco-throughput
TARGETS += signoff-tcr_eco eco-throughput

signoff-tcr_eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" ECO_SIGNOFF_CORES=$(SIGNOFF_CORES) || status=1; \
	for check in $(ECO_LEVEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

eco-throughput:
	@$(MAKE) --no-print-directory check-throughput CHECKS_REPORT=$(ECO_SIGNOFF_OUT)/report.json
