# CLOCK TREE ANALYSIS
# Stage-by-stage breakdown of a routed layout's clock tree at the slow corner. It reads the
# layout where it stands and rebuilds nothing, so another build's final folder can be read in
# place (CLOCK_ANALYSIS_FROM=/path/to/flow/final), or a DEF and SPEF named one by one.
# CLOCK_ANALYSIS_SINKS adds the path of each named sink pin, and a dollar sign in a name is
# doubled on the make command line.
CLOCK_ANALYSIS_FROM   ?= $(FINAL_DIR)
CLOCK_ANALYSIS_DEF    ?= $(CLOCK_ANALYSIS_FROM)/$(TOP).def
CLOCK_ANALYSIS_SPEF   ?= $(CLOCK_ANALYSIS_FROM)/$(TOP)_slow.spef
CLOCK_ANALYSIS_DIR    ?= $(BUILD)/clock_analysis
CLOCK_ANALYSIS_LAYOUT ?= $(CLOCK_ANALYSIS_DEF)
CLOCK_ANALYSIS_SINKS  ?=

.PHONY: clock-analysis
TARGETS += clock-analysis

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
