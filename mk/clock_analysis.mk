# CLOCK TREE ANALYSIS
# Stage-by-stage breakdown of a routed layout's clock tree at the slow corner. It fails on
# Metal2 wire of a clock net above the leaves beyond its pins, and on a top net, a tap input
# or one of their cells over a macro or in its halo; a failed run writes its report as
# clock_analysis_failed.rst. It reads the layout where it stands and rebuilds nothing, so
# another build's final folder can be read in place (CLOCK_ANALYSIS_FROM=/path/to/flow/final),
# or a DEF and SPEF named one by one.
# CLOCK_ANALYSIS_SINKS adds the path of each named sink pin, and a dollar sign in a name is
# doubled on the make command line.
CLOCK_ANALYSIS_FROM   ?= $(FINAL_DIR)
CLOCK_ANALYSIS_DEF    ?= $(CLOCK_ANALYSIS_FROM)/$(TOP).def
CLOCK_ANALYSIS_SPEF   ?= $(CLOCK_ANALYSIS_FROM)/$(TOP)_slow.spef
CLOCK_ANALYSIS_DIR    ?= $(BUILD)/clock_analysis
CLOCK_ANALYSIS_LAYOUT ?= $(CLOCK_ANALYSIS_DEF)
CLOCK_ANALYSIS_SINKS  ?=

.PHONY: clock-analysis clock-analysis-fault
TARGETS += clock-analysis clock-analysis-fault
OWN_CHECKS       += clock-analysis
OWN_CHECK_FAULTS += clock-analysis-fault

# $(1) DEF, $(2) slow corner SPEF, $(3) output folder, $(4) layout label, $(5) further settings
define clock_analysis
	@mkdir -p $(3)
	@ANALYSIS_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" ANALYSIS_LIBS="$(SLOW_LIBS)" ANALYSIS_SDC=$(FUNC_SDC) \
	ANALYSIS_CONFIG=flow/config.tcl ANALYSIS_DEF=$(1) ANALYSIS_SPEF=$(2) ANALYSIS_REPORT=$(3)/clock_analysis.rst \
	ANALYSIS_LAYOUT="$(4)" $(5) \
	$(CHECK_PNR) scripts/clock_analysis.tcl > $(3)/clock_analysis.log 2>&1 \
	    || { grep -h "^FAIL" $(3)/clock_analysis.log || tail -5 $(3)/clock_analysis.log; echo "clock analysis failed, log $(3)/clock_analysis.log"; exit 1; }
	@grep "^clock" $(3)/clock_analysis.log
endef

clock-analysis:
	$(call clock_analysis,$(CLOCK_ANALYSIS_DEF),$(CLOCK_ANALYSIS_SPEF),$(CLOCK_ANALYSIS_DIR),$(CLOCK_ANALYSIS_LAYOUT),ANALYSIS_SINKS='$(CLOCK_ANALYSIS_SINKS)')

# FAULT RUNS
# The analysis must fail on a sink name that the layout does not hold, and on a layout whose
# trunk net has lost its routing. The untouched layout must then pass, so that each edit below
# is what fails. A copy whose first trunk net is given a 20 um Metal2 wire 10 um above its
# buffer must fail the layer verdict on that net alone. A copy whose first trunk net is given
# a Metal5 wire 20 um inside the first SRAM in the DEF and a Metal4 wire 5 um from the die's
# west edge from the channel up beside the upper sample bank must fail the halo verdict alone,
# with the net over that SRAM, and its report must show the Metal4 wire in the strip and as a
# net round that bank.
CLOCK_ANALYSIS_FAULT := $(CLOCK_ANALYSIS_DIR)/fault
CLOCK_FAULT_NET      := clk_trunk_0_net
CLOCK_FAULT_CELL     := clk_trunk_0
CLOCK_FAULT_BANK     := u_sample_ring.u_bank_even.u_macro

# $(1) run, $(2) verdict that alone must fail, $(3) pattern that its FAIL line must hold
define clock_analysis_fails
	! $(MAKE) --no-print-directory clock-analysis CLOCK_ANALYSIS_DIR=$(CLOCK_ANALYSIS_FAULT)/$(1) CLOCK_ANALYSIS_DEF=$(CLOCK_ANALYSIS_FAULT)/$(1).def \
	    CLOCK_ANALYSIS_LAYOUT="$(1) fault on $(CLOCK_ANALYSIS_LAYOUT)" > $(CLOCK_ANALYSIS_FAULT)/$(1).log 2>&1 \
	    || { cat $(CLOCK_ANALYSIS_FAULT)/$(1).log; echo "the analysis passed the $(1) fault"; exit 1; }
	@grep -E "^FAIL $(2): $(3)" $(CLOCK_ANALYSIS_FAULT)/$(1)/clock_analysis.log \
	    || { grep "^FAIL" $(CLOCK_ANALYSIS_FAULT)/$(1)/clock_analysis.log; echo "the $(1) fault did not fail the $(2) verdict on $(CLOCK_FAULT_NET)"; exit 1; }
	@! grep "^FAIL" $(CLOCK_ANALYSIS_FAULT)/$(1)/clock_analysis.log | grep -v "^FAIL $(2): " \
	    || { echo "the $(1) fault failed more than the $(2) verdict"; exit 1; }
	@test -e $(CLOCK_ANALYSIS_FAULT)/$(1)/clock_analysis_failed.rst && test ! -e $(CLOCK_ANALYSIS_FAULT)/$(1)/clock_analysis.rst \
	    || { echo "the $(1) fault left no failed report, or a passing one"; exit 1; }
	@rm $(CLOCK_ANALYSIS_FAULT)/$(1).def
endef

clock-analysis-fault:
	@rm -rf $(CLOCK_ANALYSIS_FAULT)
	@mkdir -p $(CLOCK_ANALYSIS_FAULT)
	! $(MAKE) --no-print-directory clock-analysis CLOCK_ANALYSIS_DIR=$(CLOCK_ANALYSIS_FAULT)/sink CLOCK_ANALYSIS_SINKS=u_no_such_unit.flop/CLK \
	    > $(CLOCK_ANALYSIS_FAULT)/sink.log 2>&1 || { cat $(CLOCK_ANALYSIS_FAULT)/sink.log; echo "the analysis passed a sink that does not exist"; exit 1; }
	@grep "^FAIL sinks: u_no_such_unit.flop/CLK" $(CLOCK_ANALYSIS_FAULT)/sink.log \
	    || { cat $(CLOCK_ANALYSIS_FAULT)/sink.log; echo "the analysis failed, but not on the missing sink"; exit 1; }
	awk '$$1 == "-" && $$2 ~ /^clk_trunk_.*net/ && !done { cut = 1; done = 1; print; next } \
	    cut { if (/;[ ]*$$/) { print "      ;"; cut = 0 } next } { print }' \
	    $(CLOCK_ANALYSIS_DEF) > $(CLOCK_ANALYSIS_FAULT)/unrouted_trunk.def
	! $(MAKE) --no-print-directory clock-analysis CLOCK_ANALYSIS_DIR=$(CLOCK_ANALYSIS_FAULT)/unrouted CLOCK_ANALYSIS_DEF=$(CLOCK_ANALYSIS_FAULT)/unrouted_trunk.def \
	    > $(CLOCK_ANALYSIS_FAULT)/unrouted.log 2>&1 || { cat $(CLOCK_ANALYSIS_FAULT)/unrouted.log; echo "the analysis passed an unrouted trunk"; exit 1; }
	@grep "^FAIL wire: clk_trunk_.* has no routed wire" $(CLOCK_ANALYSIS_FAULT)/unrouted.log \
	    || { cat $(CLOCK_ANALYSIS_FAULT)/unrouted.log; echo "the analysis failed, but not on the unrouted trunk"; exit 1; }
	@test ! -e $(CLOCK_ANALYSIS_FAULT)/unrouted/clock_analysis.rst || { echo "a failed analysis left a passing report"; exit 1; }
	@rm $(CLOCK_ANALYSIS_FAULT)/unrouted_trunk.def
	$(call clock_analysis,$(CLOCK_ANALYSIS_DEF),$(CLOCK_ANALYSIS_SPEF),$(CLOCK_ANALYSIS_FAULT)/clean,$(CLOCK_ANALYSIS_LAYOUT),)
	awk -v net=$(CLOCK_FAULT_NET) -v cell=$(CLOCK_FAULT_CELL) ' \
	    $$1 == "UNITS" && $$2 == "DISTANCE" { unit = $$4 } \
	    $$1 == "-" && $$2 == cell { for (i = 4; i < NF; i++) if ($$i == "FIXED" || $$i == "PLACED") { x = $$(i + 2); y = $$(i + 3) } } \
	    $$1 == "-" && $$2 == net { cut = 1 } \
	    cut && /;[ ]*$$/ { sub(/;[ ]*$$/, ""); print; \
	        printf "      NEW Metal2 ( %d %d ) ( %d * ) ;\n", x, y + 10 * unit, x + 20 * unit; \
	        cut = 0; done = 1; next } \
	    { print } \
	    END { if (!done || x == "" || !unit) { print "no " net " or " cell " to edit" > "/dev/stderr"; exit 1 } }' \
	    $(CLOCK_ANALYSIS_DEF) > $(CLOCK_ANALYSIS_FAULT)/metal2.def
	$(call clock_analysis_fails,metal2,layers,Metal2 beyond .* on 1 clock nets above the leaves .*: $(CLOCK_FAULT_NET) [0-9.]+ um)
	awk -v net=$(CLOCK_FAULT_NET) -v bank=$(CLOCK_FAULT_BANK) -v masters="$(MACROS)" -v names=$(CLOCK_ANALYSIS_FAULT)/added.txt ' \
	    BEGIN { split(masters, list, " "); for (i in list) macro[list[i]] = 1 } \
	    $$1 == "UNITS" && $$2 == "DISTANCE" { unit = $$4 } \
	    $$1 == "-" && (($$3 in macro) || $$2 == bank) { for (i = 4; i < NF; i++) if ($$i == "FIXED" || $$i == "PLACED") { x = $$(i + 2); y = $$(i + 3) } } \
	    $$1 == "-" && ($$3 in macro) && sram == "" { sram = $$2; sram_x = x; sram_y = y } \
	    $$1 == "-" && $$2 == bank { bank_y = y } \
	    $$1 == "-" && $$2 == net { cut = 1 } \
	    cut && /;[ ]*$$/ { sub(/;[ ]*$$/, ""); print; \
	        printf "      NEW Metal5 ( %d %d ) ( %d * )\n", sram_x + 20 * unit, sram_y + 20 * unit, sram_x + 50 * unit; \
	        printf "      NEW Metal4 ( %d %d ) ( * %d ) ;\n", 5 * unit, bank_y - 2 * unit, bank_y + 20 * unit; \
	        cut = 0; done = 1; next } \
	    { print } \
	    END { if (!done || sram == "" || bank_y == "" || !unit) { print "no " net ", SRAM or " bank " to edit" > "/dev/stderr"; exit 1 } print sram > names }' \
	    $(CLOCK_ANALYSIS_DEF) > $(CLOCK_ANALYSIS_FAULT)/added_wire.def
	$(call clock_analysis_fails,added_wire,halos,top net $(CLOCK_FAULT_NET) over $$(sed 's/[.]/[.]/g' $(CLOCK_ANALYSIS_FAULT)/added.txt) .M5)
	@for run in clean added_wire; do \
	    report=$(CLOCK_ANALYSIS_FAULT)/$$run/clock_analysis.rst; \
	    test $$run = clean || report=$(CLOCK_ANALYSIS_FAULT)/$$run/clock_analysis_failed.rst; \
	    sed -n '/^West strip and sample banks$$/,/^Latest sink below each gate$$/p' $$report > $(CLOCK_ANALYSIS_FAULT)/$$run/strip.txt; \
	    grep -q "^\`\`$(CLOCK_FAULT_NET)\`\`  *\`\`[^ ]*\`\`  *[0-9.]*  *M4" $(CLOCK_ANALYSIS_FAULT)/$$run/strip.txt && strip=1 || strip=0; \
	    grep -q "^\`\`$(CLOCK_FAULT_NET)\`\`.*\`\`$(CLOCK_FAULT_BANK)\`\`  *M4" $(CLOCK_ANALYSIS_FAULT)/$$run/strip.txt && round=1 || round=0; \
	    echo "$$run: in the west strip $$strip, round $(CLOCK_FAULT_BANK) $$round"; \
	    expected=$$(test $$run = clean && echo 00 || echo 11); \
	    test "$$strip$$round" = $$expected || { echo "the $$run layout should read $$expected for $(CLOCK_FAULT_NET)"; exit 1; }; \
	done
