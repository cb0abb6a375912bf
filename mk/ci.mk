# CONTINUOUS INTEGRATION
# The function checks of sign-off on the sources with the own checks that need only them, the
# same checks on the revised design with the early sign-off run of its synthesized netlist, then
# the flow through placement with its own checks.

SIGNOFF_CONFIG ?= signoff/tcr.toml
CI_CHECKS      ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES  ?= 8

.PHONY: ci ci-function ci-eco ci-flow
TARGETS += ci ci-function ci-eco ci-flow

ci: ci-function ci-eco ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-function
	$(MAKE) --no-print-directory check-loop-delay check-loop-delay-fault
	$(MAKE) --no-print-directory check-throughput check-throughput-fault CHECKS_REPORT=$(BUILD)/signoff/ci-function/report.json
	$(MAKE) --no-print-directory $(CI_OWN_CHECKS)

ci-flow: place check-floorplan equiv early

ci-eco: eco-sources
	signoff run signoff/tcr_eco.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-eco
	$(MAKE) --no-print-directory eco-synth
	signoff run signoff/tcr_eco.toml --early $(ECO_SYNTH)
	$(MAKE) --no-print-directory unit-survivors-eco
