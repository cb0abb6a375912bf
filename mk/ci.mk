# CONTINUOUS INTEGRATION
# The function checks of sign-off on the sources, then the flow through placement with its own checks.

SIGNOFF_CONFIG ?= signoff/tcr.toml
CI_CHECKS      ?= lock,design,bench,mutants
SIGNOFF_CORES  ?= 8

.PHONY: ci ci-function ci-flow
TARGETS += ci ci-function ci-flow

ci: ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-function

ci-flow: place check-floorplan equiv early
