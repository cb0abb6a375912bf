# CLOCK TREE ON OTHER PLACEMENTS
# The clock targets must hold on more than the release layout, so the netlist is laid out again at
# two lower placement densities, each in a flow folder of its own, one after the other. The
# release layout is the one at the configured 0.90; at 0.91 the timing repair after global
# placement stopped on a kept tap cell. Each other placement is judged on every item that the
# release layout is held to: the whole clock check without release 1.5's skew, the clock
# analysis and the route overflow. One line an item and placement, and any FAIL fails the target.

CLOCK_VARIANT_DENSITIES ?= 0.89 0.88
CLOCK_VARIANTS_DIR      := $(BUILD)/clock_variants
CLOCK_VARIANT_THREADS   ?= 4

.PHONY: clock-variants clock-variant clock-variant-clock
TARGETS += clock-variants clock-variant

clock-variants:
	@mkdir -p $(CLOCK_VARIANTS_DIR)
	@status=0; \
	for density in $(CLOCK_VARIANT_DENSITIES); do \
	    folder=$(CLOCK_VARIANTS_DIR)/density_$$density; \
	    FLOW_PLACE_DENSITY=$$density $(MAKE) --no-print-directory $$folder/final/$(TOP).def FLOW_DIR=$$folder \
	        PNR_THREADS=$(CLOCK_VARIANT_THREADS) > $$folder.log 2>&1 \
	        || { tail -5 $$folder.log; echo "clock variant density $$density: FAIL layout: no final layout, log $$folder.log"; status=1; continue; }; \
	    $(MAKE) --no-print-directory clock-variant VARIANT_FROM=$$folder VARIANT_LABEL="density $$density" || status=1; \
	done; \
	exit $$status

# ONE PLACEMENT
# Judges a flow folder where it stands (VARIANT_FROM, with final/ and the route's report and log),
# so that another build's layouts can be read in place. Results go to VARIANT_OUT.
VARIANT_FROM  ?=
VARIANT_LABEL ?= $(notdir $(VARIANT_FROM))
VARIANT_OUT   ?= $(CLOCK_VARIANTS_DIR)/verdicts/$(notdir $(VARIANT_FROM))

clock-variant:
	@test -n "$(VARIANT_FROM)" || { echo "clock-variant: VARIANT_FROM names no flow folder"; exit 1; }
	@rm -rf $(VARIANT_OUT)
	@mkdir -p $(VARIANT_OUT)
	@status=0; prefix="clock variant $(VARIANT_LABEL):"; \
	$(MAKE) --no-print-directory clock-variant-clock > $(VARIANT_OUT)/check_clock.log 2>&1; \
	for scene in $(CLOCK_CHECKS); do \
	    log=$(VARIANT_OUT)/check_clock/$${scene%%:*}-$${scene##*:}.log; \
	    grep -q "^CLOCK CHECK" $$log 2>/dev/null || { echo "$$prefix FAIL clock check $$scene: no result, log $$log"; status=1; }; \
	done; \
	awk -v prefix="$$prefix" ' \
	    /^(PASS|FAIL) [a-z]+\/[a-z]+ [a-z_]+: / { \
	        item = substr($$3, 1, length($$3) - 1); detail = $$2 substr($$0, index($$0, ":")); \
	        if (!(item in scenes)) order[++items] = item; \
	        scenes[item]++; \
	        if ($$1 == "FAIL") { if (!failed[item]++) shown[item] = detail } \
	        else if (!(item in shown) || $$2 == "func/slow" && !failed[item]) shown[item] = detail } \
	    END { \
	        for (i = 1; i <= items; i++) { item = order[i]; \
	            count = failed[item] ? failed[item] " of " scenes[item] : scenes[item]; \
	            printf "%s %s clock %s (%s scenes): %s\n", prefix, failed[item] ? "FAIL" : "PASS", item, count, shown[item]; \
	            if (failed[item]) bad = 1 } \
	        exit bad || !items }' \
	    $(VARIANT_OUT)/check_clock/*.log || status=1; \
	$(MAKE) --no-print-directory clock-analysis CLOCK_ANALYSIS_FROM=$(VARIANT_FROM)/final CLOCK_ANALYSIS_DIR=$(VARIANT_OUT)/clock_analysis \
	    > $(VARIANT_OUT)/clock_analysis.log 2>&1 && result=PASS || result=FAIL; \
	test -s $(VARIANT_OUT)/clock_analysis/clock_analysis.rst || result=FAIL; \
	grep -E "^(PASS|FAIL) " $(VARIANT_OUT)/clock_analysis.log | sed "s|^|$$prefix clock analysis |"; \
	echo "$$prefix $$result clock analysis: report $(VARIANT_OUT)/clock_analysis/clock_analysis.rst, log $(VARIANT_OUT)/clock_analysis.log"; \
	[ $$result = PASS ] || status=1; \
	$(MAKE) --no-print-directory check-route-overflow ROUTE_OVERFLOW_FROM=$(VARIANT_FROM) ROUTE_OVERFLOW_OUT=$(VARIANT_OUT)/route_overflow \
	    > $(VARIANT_OUT)/route_overflow.log 2>&1 && result=PASS || result=FAIL; \
	grep -E "^(PASS|FAIL) " $(VARIANT_OUT)/route_overflow.log | sed "s|^|$$prefix |"; \
	grep -q "^ROUTE OVERFLOW CHECK" $(VARIANT_OUT)/route_overflow.log \
	    || { echo "$$prefix FAIL route overflow: no result, log $(VARIANT_OUT)/route_overflow.log"; result=FAIL; }; \
	[ $$result = PASS ] || status=1; \
	exit $$status

# The clock check of one placement, which the lines above judge from its logs.
clock-variant-clock: CLOCK_PENDING = /dev/null
clock-variant-clock:
	$(call check_clock,$(VARIANT_FROM)/final/$(TOP).def,$(VARIANT_OUT)/check_clock,CHECK_SPEF=$(VARIANT_FROM)/final/$(TOP).spef CHECK_RELEASE=0)
