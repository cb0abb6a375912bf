# CLOCK TREE ON OTHER PLACEMENTS
# The clock tree's insertion delay must hold on more than the release layout, so the netlist is
# laid out again at two lower placement densities, each in a flow folder of its own, and the
# clock check runs on each. The release layout is the one at the configured 0.90. At 0.91 the
# timing repair after global placement stopped on a kept tap cell (RSZ-3006). The target
# judges the insertion delay, which must hold on every placement, and lists every other item
# that the clock check fails there; those are judged on the release layout.

CLOCK_VARIANT_DENSITIES ?= 0.89 0.88
CLOCK_VARIANTS_DIR      := $(BUILD)/clock_variants

.PHONY: clock-variants
TARGETS += clock-variants

clock-variants:
	@mkdir -p $(CLOCK_VARIANTS_DIR)
	@for density in $(CLOCK_VARIANT_DENSITIES); do \
	    FLOW_PLACE_DENSITY=$$density $(MAKE) --no-print-directory check-clock FLOW_DIR=$(CLOCK_VARIANTS_DIR)/density_$$density \
	        > $(CLOCK_VARIANTS_DIR)/density_$$density.log 2>&1; \
	done; \
	status=0; \
	for density in $(CLOCK_VARIANT_DENSITIES); do \
	    log=$(CLOCK_VARIANTS_DIR)/density_$$density/check_clock/func-slow.log; \
	    test -f $$log || { echo "clock-variants: no clock check at density $$density"; tail -5 $(CLOCK_VARIANTS_DIR)/density_$$density.log; status=1; continue; }; \
	    grep -q "^PASS func/slow insertion:" $$log || status=1; \
	    grep -h -E "^(PASS|FAIL) func/slow (insertion|skew|slew):" $$log | sed "s/^/density $$density: /"; \
	    grep -h "^FAIL" $(CLOCK_VARIANTS_DIR)/density_$$density/check_clock/*.log | grep -v " insertion:" | sort -u | sed "s/^/density $$density: other than insertion, /"; \
	done; \
	exit $$status
