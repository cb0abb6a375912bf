# IMPLEMENTATION FLOW: synthesis, floorplan, placement, equivalence and the early sign-off run.
# Each stage restarts only when the content of its inputs changes, not their dates.

TOP        := tcr
FLOW_DIR   ?= $(BUILD)/flow
RTL_FILES  ?= $(sort $(wildcard rtl/tcr*.sv))
RTL_INCLUDE ?= rtl
KEEP_MODULES ?= tcr_pilot_arbiter
FUNC_SDC   := constraints/tcr_func.sdc
SHIFT_SDC  := constraints/tcr_shift.sdc

# KIT
# Cells come from the place-and-route platform's views, as sign-off reads them. The SRAM views
# come from the kit: the platform's single-port Liberty differs from them only in a broken
# A_DOUT capacitance limit.
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
TYP_LIBS  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# RESULTS
SYNTH_DIR      := $(FLOW_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN_DB   := $(FLOW_DIR)/1_floorplan.odb
GLOBAL_DB      := $(FLOW_DIR)/2_place_global.odb
PLACED_DB      := $(FLOW_DIR)/3_place_detail.odb
PLACED_DEF     := $(FLOW_DIR)/3_place_detail.def
PLACED_NETLIST := $(FLOW_DIR)/3_place_detail.v
CTS_DB         := $(FLOW_DIR)/4_cts.odb
REPAIR_DB      := $(FLOW_DIR)/5_repair.odb
ROUTE_DB       := $(FLOW_DIR)/6_route.odb
ECO_DB         := $(FLOW_DIR)/7_timing_eco.odb
FILL_DB        := $(FLOW_DIR)/8_fill.odb
FINAL_DIR      := $(FLOW_DIR)/final
REPORTS        := $(FLOW_DIR)/reports
LOGS           := $(FLOW_DIR)/logs

# A stamp holds the sums of a stage's inputs and settings, and is rewritten only when they change.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE synth floorplan place cts repair route final equiv early check-floorplan layout-picture
TARGETS += synth floorplan place cts repair route final equiv early check-floorplan layout-picture

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) FORCE
	$(call stamp,$(SYNTH) $(SYNTH_THREADS) $(SLOW_LIBS) $(RTL_INCLUDE) $(KEEP_MODULES))

# One synthesis run: $(1) sources, $(2) include folders, $(3) netlist folder, $(4) reports, $(5) logs.
define synthesize
	@mkdir -p $(3)/stages $(4) $(5)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(1)" SYNTH_INCLUDE="$(2)" SYNTH_KEEP_MODULES="$(KEEP_MODULES)" \
	SYNTH_LIBERTY="$(SLOW_LIBS)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(3)/stages \
	SYNTH_REPORTS=$(4) SYNTH_NETLIST=$@ \
	$(SYNTH) $(SYNTH_SCRIPT) > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
	@cat $(4)/synth_summary.txt
	@grep -E "FLOW-040|FLOW-046" $(5)/synth.log
endef

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synthesize,$(RTL_FILES),$(RTL_INCLUDE),$(SYNTH_DIR),$(REPORTS),$(LOGS))

SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

# PLACE AND ROUTE STAGES
PNR_ENV = FLOW_TOP=$(TOP) FLOW_PLATFORM=$(PLATFORM) FLOW_LIBERTY="$(SLOW_LIBS)" FLOW_SDC=$(FUNC_SDC) \
          FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEF=$(CELL_LEF) FLOW_MACRO_LEFS="$(MACRO_LEFS)" FLOW_REPORTS=$(REPORTS) \
          FLOW_ROUTE_HOOK=$(ROUTE_HOOK)
FLOW_COMMON := flow/config.tcl flow/setup.tcl $(FUNC_SDC)
# The router's per-net clock layers, sourced where the routing stages set the clock layers
ROUTE_HOOK  := tools/clock_layers.tcl

# A layout stage: $(1) script in flow/, $(2) settings; $(3) and $(4) are folders for its log and
# reports other than the flow's.
define run_stage
	@mkdir -p $(or $(4),$(REPORTS)) $(or $(3),$(LOGS))
	$(PNR_ENV)$(if $(4), FLOW_REPORTS=$(4)) $(2) FLOW_DB_OUT=$@ $(PNR) -threads $(PNR_THREADS) -log $(or $(3),$(LOGS))/$(1).log flow/$(1).tcl > /dev/null \
	    || { tail -30 $(or $(3),$(LOGS))/$(1).log; exit 1; }
endef

# A layout script in a session of its own that writes no database: $(1) script, $(2) log,
# $(3) settings, which win over those of PNR_ENV.
define pnr_session
	@mkdir -p $(dir $(2))
	$(PNR_ENV) $(3) $(PNR) -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }
endef

floorplan: $(FLOORPLAN_DB)

$(FLOW_DIR)/floorplan.sha: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/pins.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS))

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sha
	$(call run_stage,floorplan,FLOW_NETLIST=$(SYNTH_NETLIST))

$(FLOW_DIR)/place_global.sha: $(FLOORPLAN_DB) $(FLOW_COMMON) flow/place_global.tcl flow/scan.tcl flow/spares.tcl flow/fanout_tree.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS))

$(GLOBAL_DB): $(FLOW_DIR)/place_global.sha
	$(call run_stage,place_global,FLOW_DB_IN=$(FLOORPLAN_DB))

$(FLOW_DIR)/place_detail.sha: $(GLOBAL_DB) $(FLOW_COMMON) flow/place_detail.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS))

$(PLACED_DB): $(FLOW_DIR)/place_detail.sha
	$(call run_stage,place_detail,FLOW_DB_IN=$(GLOBAL_DB) FLOW_DEF_OUT=$(PLACED_DEF) FLOW_NETLIST_OUT=$(PLACED_NETLIST))
	@cat $(REPORTS)/place_wns.txt

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)

place: $(PLACED_DB)

# Stages from the clock tree on time both modes at the slow and fast corners.
PNR_SCENES = FLOW_CORNERS="slow fast" FLOW_LIBERTY_slow="$(SLOW_LIBS)" FLOW_LIBERTY_fast="$(FAST_LIBS)" \
             FLOW_MODES="func shift" FLOW_SDC_func=$(FUNC_SDC) FLOW_SDC_shift=$(SHIFT_SDC)
FLOW_SCENES := $(FLOW_COMMON) $(SHIFT_SDC)

# CLOCK TREE
# The tree builder builds only below the taps of the designed top. It spends skew on timing
# unless -max_skew bounds it, and copies clock gates unless told not to, where the plan gives
# every gate a tree of its own.
CTS_ARGS ?= -max_skew 0.16 -no_gate_clones

$(FLOW_DIR)/cts.sha: $(PLACED_DB) $(FLOW_SCENES) flow/cts.tcl flow/clock_top.tcl flow/fanout_tree.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS) $(CTS_ARGS) $(FAST_LIBS))

$(CTS_DB): $(FLOW_DIR)/cts.sha
	$(call run_stage,cts,$(PNR_SCENES) FLOW_DB_IN=$(PLACED_DB) FLOW_CTS_ARGS="$(CTS_ARGS)")
	@cat $(REPORTS)/cts_slack.txt

cts: $(CTS_DB)

# TIMING REPAIR
REPAIR_DEF := $(FLOW_DIR)/5_repair.def

$(FLOW_DIR)/repair.sha: $(CTS_DB) $(FLOW_SCENES) flow/repair.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS) $(FAST_LIBS))

$(REPAIR_DB): $(FLOW_DIR)/repair.sha
	$(call run_stage,repair,$(PNR_SCENES) FLOW_DB_IN=$(CTS_DB) FLOW_DEF_OUT=$(REPAIR_DEF))
	@cat $(REPORTS)/repair_slack.txt

$(REPAIR_DEF): $(REPAIR_DB)

repair: $(REPAIR_DB)

# ROUTING
PNR_ROUTED = $(PNR_SCENES) FLOW_TREE_BUILT=1

$(FLOW_DIR)/route.sha: $(REPAIR_DB) $(FLOW_SCENES) flow/route.tcl $(ROUTE_HOOK) FORCE
	$(call stamp,$(PNR) $(PNR_THREADS) $(FAST_LIBS))

$(ROUTE_DB): $(FLOW_DIR)/route.sha
	$(call run_stage,route,$(PNR_ROUTED) FLOW_DB_IN=$(REPAIR_DB))
	@grep -E "GRT-0096|DRT-|ANT-" $(LOGS)/route.log | tail -6

route: $(ROUTE_DB)

# TIMING ECO ON THE ROUTED DATABASE
$(FLOW_DIR)/timing_eco.sha: $(ROUTE_DB) $(FLOW_SCENES) flow/timing_eco.tcl flow/clock_balance.tcl flow/clock_top.tcl \
                              flow/fanout_tree.tcl $(ROUTE_HOOK) FORCE
	$(call stamp,$(PNR) $(PNR_THREADS) $(FAST_LIBS))

$(ECO_DB): $(FLOW_DIR)/timing_eco.sha
	$(call run_stage,timing_eco,$(PNR_ROUTED) FLOW_DB_IN=$(ROUTE_DB) FLOW_RC_RULES=$(PLATFORM)/rcx_patterns.rules FLOW_SPEF_OUT=$(FLOW_DIR)/6_route.spef)
	@cat $(REPORTS)/eco_before.txt
	@grep -E "hold buffers|violations are left|Number of violations" $(LOGS)/timing_eco.log | tail -3

# FILL
$(FLOW_DIR)/fill.sha: $(ECO_DB) $(FLOW_SCENES) flow/fill.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS))

$(FILL_DB): $(FLOW_DIR)/fill.sha
	$(call run_stage,fill,$(PNR_ROUTED) FLOW_DB_IN=$(ECO_DB))

# FINAL VIEWS AND GDS
# The GDS is streamed from the final DEF by KLayout, with the cells' and SRAMs' layouts from the kit.
FINAL_DEF    := $(FINAL_DIR)/$(TOP).def
FINAL_GDS    := $(FINAL_DIR)/$(TOP).gds
FINAL_SPEF   := $(FINAL_DIR)/$(TOP).spef
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
CELL_GDS     := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(FINAL_DIR)/final.sha: $(FILL_DB) $(FLOW_SCENES) flow/final.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS))

$(FINAL_DEF): $(FINAL_DIR)/final.sha
	@mkdir -p $(FINAL_DIR)
	$(call run_stage,final,$(PNR_ROUTED) FLOW_DB_IN=$(FILL_DB) FLOW_FINAL_DIR=$(FINAL_DIR) FLOW_RC_RULES=$(PLATFORM)/rcx_patterns.rules)
	@cat $(REPORTS)/final_slack.txt

$(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DEF)

$(FINAL_DIR)/stream.sha: $(FINAL_DEF) flow/stream.py FORCE
	$(call stamp,$(CELL_GDS) $(PLATFORM)/sg13g2.map)

# $(1) DEF, $(2) log
define stream_gds
	STREAM_DEF=$(1) STREAM_GDS=$@ STREAM_MAP=$(PLATFORM)/sg13g2.map STREAM_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	STREAM_CELL_GDS="$(CELL_GDS)" $(KLAYOUT_PYTHON) flow/stream.py > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@tail -1 $(2)
endef

$(FINAL_GDS): $(FINAL_DIR)/stream.sha
	$(call stream_gds,$(FINAL_DEF),$(LOGS)/stream.log)

final: $(FINAL_GDS)

# EQUIVALENCE
EQUIV_DIR := $(FLOW_DIR)/equiv

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.sha: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV) FORCE
	$(call stamp,$(EQCHECK) $(EQCHECK_THREADS) $(EQCHECK_WALL_S))

# $(1) work folder, $(2) RTL, $(3) include folders, $(4) netlist, $(5) synthesized netlist, $(6) its stages
define prove_equivalence
	SYNTH_REF="$(SYNTH_REF)" EQCHECK="$(EQCHECK)" EQ_DIR=$(1) EQ_TOP=$(TOP) EQ_RTL="$(2)" \
	EQ_INCLUDE="$(3)" EQ_LIBS="$(SLOW_LIBS)" \
	EQ_NETLIST=$(4) EQ_SYNTH_NETLIST=$(5) EQ_STAGES=$(6) EQ_THREADS=$(EQCHECK_THREADS) EQ_WALL=$(EQCHECK_WALL_S) \
	$(EQUIV)
	@touch $@
endef

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha
	$(call prove_equivalence,$(EQUIV_DIR)/run,$(RTL_FILES),$(RTL_INCLUDE),$(PLACED_NETLIST),$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

# OWN LAYOUT CHECKS
# The checks read DEF and run in the place-and-route tool, one thread a session, since the
# clock check starts six at once. openroad stays for the pictures, which laypnr does not draw.
OPENROAD      ?= openroad -exit -no_splash
CHECK_THREADS ?= 1
CHECK_PNR     ?= $(PNR) -threads $(CHECK_THREADS)

# The placer's line with the area of its own repair, which the area breakdown reads from the
# global placement log. Its fault run removes the line.
PLACER_AREA_LINE ?= GPL-1013

# FLOORPLAN AND SCAN CHECK
CHECK_ENV = CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CHECK_CONFIG=flow/config.tcl

check-floorplan: $(PLACED_DEF)
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) $(CHECK_PNR) scripts/check_floorplan.tcl

# The check must fail on a placed design whose first SRAM is turned by 90 degrees, on one
# without the spare group g05, and on one whose spare flop g03 is clocked behind a clock gate.
.PHONY: check-floorplan-fault
TARGETS += check-floorplan-fault
check-floorplan-fault: $(PLACED_DEF)
	@mkdir -p $(FLOW_DIR)/fault
	awk '/^COMPONENTS/ { on = 1 } on && / RM_IHPSG13_/ && !done { sub(/\) [NSEWF]+ ;/, ") W ;"); done = 1 } { print }' \
	    $(PLACED_DEF) > $(FLOW_DIR)/fault/rotated_macro.def
	! $(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/fault/rotated_macro.def $(CHECK_PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/fault/check.log 2>&1 || { cat $(FLOW_DIR)/fault/check.log; echo "the check passed a rotated macro"; exit 1; }
	@grep "FAIL orientation" $(FLOW_DIR)/fault/check.log
	awk '/^ *- spare_(tie_)?g05_/ { next } /^NETS/ { nets = 1 } nets { gsub(/ \( spare_(tie_)?g05_[^ ]+ [^ ]+ \)/, "") } { print }' \
	    $(PLACED_DEF) > $(FLOW_DIR)/fault/missing_spares.def
	! $(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/fault/missing_spares.def $(CHECK_PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/fault/spares.log 2>&1 || { cat $(FLOW_DIR)/fault/spares.log; echo "the check passed a missing spare group"; exit 1; }
	@grep "FAIL spare_grid" $(FLOW_DIR)/fault/spares.log
	awk -v flop="( spare_g03_flop_0 CLK )" 'FNR == NR { if (/ sg13g2_slgcp_1 / && gate == "") gate = "( " $$2 " GCLK )"; next } \
	    /^NETS/ { nets = 1 } nets && (at = index($$0, " " flop)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(flop) + 1) } \
	    nets && (at = index($$0, gate)) { $$0 = substr($$0, 1, at + length(gate) - 1) " " flop substr($$0, at + length(gate)) } { print }' \
	    $(PLACED_DEF) $(PLACED_DEF) > $(FLOW_DIR)/fault/gated_spare.def
	! $(CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/fault/gated_spare.def $(CHECK_PNR) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/fault/gated_spare.log 2>&1 || { cat $(FLOW_DIR)/fault/gated_spare.log; echo "the check passed a gated spare flop"; exit 1; }
	@grep "FAIL spare_flop_clock" $(FLOW_DIR)/fault/gated_spare.log

# CLOCK TREE CHECK
# The clock check runs in a session of its own for each mode and corner; insertion and skew
# are judged at the slow corner, slew and structure at every one. The release layout and its
# revision are also held to release 1.5's skew (CLOCK_CHECK_RELEASE=1), other placements not.
# The func/slow session lists the sink pins in sinks.txt, which a revision's sinks must equal.
CLOCK_CHECKS := func:slow func:typ func:fast shift:slow shift:typ shift:fast
CLOCK_CHECK_RELEASE ?= 1
define check_clock
	@mkdir -p $(2)
	@rm -f $(2)/sinks.txt
	@for scene in $(CLOCK_CHECKS); do \
	    mode=$${scene%%:*}; corner=$${scene##*:}; \
	    case $$corner in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	    sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    budget=0; [ $$corner = slow ] && budget=1; \
	    sinks=/dev/null; [ $$scene = func:slow ] && sinks=$(2)/sinks.txt; \
	    CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CHECK_CONFIG=flow/config.tcl CHECK_DEF=$(1) $(3) \
	    CHECK_LIBS="$$libs" CHECK_SDC=$$sdc CHECK_SCENE=$$mode/$$corner CHECK_BUDGET=$$budget CHECK_SINKS_OUT=$$sinks \
	    $(CHECK_PNR) scripts/check_clock.tcl > $(2)/$$mode-$$corner.log 2>&1 & \
	done; wait
	@grep -h -E "^(PASS|FAIL|NOTE)" $(2)/*.log
	@awk '/^TREE/ && !seen[$$0]++' $(2)/*.log
	@grep -h "^GATE" $(2)/*.log > $(2)/gates.txt || true
	@echo "clock gates by mode and corner: $$(wc -l < $(2)/gates.txt) lines in $(2)/gates.txt"
	@if grep -L "^CLOCK CHECK PASSED" $(2)/*.log | grep -q .; then status=1; echo "clock check failed"; \
	 else status=0; echo "clock check passed in every mode and corner"; fi; \
	 $(PYTHON) scripts/check_pending.py clock $$status $(CLOCK_PENDING)
endef

.PHONY: check-clock check-clock-fault
TARGETS += check-clock check-clock-fault

check-clock: $(FINAL_DEF)
	$(call check_clock,$(FINAL_DEF),$(FLOW_DIR)/check_clock,CHECK_SPEF=$(FINAL_SPEF) CHECK_RELEASE=$(CLOCK_CHECK_RELEASE))

# The clock check must fail on a routed design whose first clock leaf buffer is the smallest one,
# on the design as it stands under a hold uncertainty of 2 ns, which no clock gate's enable meets,
# on a reset tree whose first leaf buffer also takes the loads of the second, on one whose
# first leaf buffer hangs below the second, a level deeper than the load count needs, on a
# scan enable tree whose root buffer is the smallest one, whose edges then break the 0.5 ns limit,
# on the trunk buffers' inputs where the trunk driver (the last repeater from the pin) is a buf_2,
# and on release 1.5's skew where the leaf of the latest sink is one drive step weaker at a time,
# until that verdict fails while the 300 ps skew limit still holds.
check-clock-fault: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/fault
	awk '/^COMPONENTS/ { on = 1 } on && /clkbuf_leaf_.* sg13g2_buf_(8|16) / && !done { sub(/sg13g2_buf_(8|16)/, "sg13g2_buf_1"); done = 1 } { print }' \
	    $(FINAL_DEF) > $(FLOW_DIR)/fault/weak_clock_leaf.def
	! $(MAKE) -s check-clock-run FAULT_DEF=$(FLOW_DIR)/fault/weak_clock_leaf.def > $(FLOW_DIR)/fault/clock.log 2>&1 \
	    || { cat $(FLOW_DIR)/fault/clock.log; echo "the clock check passed a weak clock leaf"; exit 1; }
	@grep -m 3 "^FAIL" $(FLOW_DIR)/fault/clock.log
	{ cat $(FUNC_SDC); echo 'set_clock_uncertainty -hold 2.0 [get_clocks clk]'; } > $(FLOW_DIR)/fault/late_hold.sdc
	! $(MAKE) -s check-clock-run FAULT_DEF=$(FINAL_DEF) CLOCK_CHECKS=func:fast FUNC_SDC=$(FLOW_DIR)/fault/late_hold.sdc \
	    > $(FLOW_DIR)/fault/clock_gates.log 2>&1 \
	    || { cat $(FLOW_DIR)/fault/clock_gates.log; echo "the clock check passed clock gate enables that miss hold"; exit 1; }
	@grep "^FAIL func/fast gate_enables" $(FLOW_DIR)/fault/clock_gates.log \
	    || { cat $(FLOW_DIR)/fault/clock_gates.log; echo "the clock check failed, but not on the gate enables"; exit 1; }
	awk 'NR == FNR { \
	        if ($$1 == "-") inside = ($$2 == "rst_n_sync_tree_0_1_net"); \
	        if (inside) { head = index($$0, " + ") ? substr($$0, 1, index($$0, " + ")) : $$0; \
	            while (match(head, /\( [^)]* \)/)) { pin = substr(head, RSTART, RLENGTH); head = substr(head, RSTART + RLENGTH); \
	                if (pin !~ /^\( rst_n_sync_tree_0_1 /) moved = moved " " pin } \
	            if (index($$0, " + ") || index($$0, ";")) inside = 0 } \
	        next } \
	    $$1 == "-" { entry = $$2; first = 1 } \
	    entry == "rst_n_sync_tree_0_0_net" && first { at = index($$0, " + "); $$0 = at ? substr($$0, 1, at - 1) moved substr($$0, at) : $$0 moved } \
	    entry == "rst_n_sync_tree_0_1_net" { at = index($$0, " + "); head = at ? substr($$0, 1, at - 1) : $$0; tail = at ? substr($$0, at) : ""; kept = ""; \
	        while (match(head, /\( [^)]* \)/)) { pin = substr(head, RSTART, RLENGTH); \
	            kept = kept substr(head, 1, RSTART - 1) (pin ~ /^\( rst_n_sync_tree_0_1 / ? pin : ""); head = substr(head, RSTART + RLENGTH) } \
	        $$0 = kept head tail } \
	    { first = 0; if (index($$0, " + ") || index($$0, ";")) entry = ""; print }' \
	    $(FINAL_DEF) $(FINAL_DEF) > $(FLOW_DIR)/fault/wide_reset_leaf.def
	awk '$$1 == "-" { entry = $$2; first = 1 } \
	    { at = index($$0, " ( rst_n_sync_tree_0_0 A )"); if (at) $$0 = substr($$0, 1, at - 1) substr($$0, at + 26) } \
	    entry == "rst_n_sync_tree_0_1_net" && first { at = index($$0, " + "); \
	        $$0 = at ? substr($$0, 1, at - 1) " ( rst_n_sync_tree_0_0 A )" substr($$0, at) : $$0 " ( rst_n_sync_tree_0_0 A )" } \
	    { first = 0; if (index($$0, " + ") || index($$0, ";")) entry = ""; print }' \
	    $(FINAL_DEF) > $(FLOW_DIR)/fault/chained_reset_leaf.def
	@for fault in wide chained; do \
	    rm -rf $(FLOW_DIR)/fault/check_clock; \
	    ! $(MAKE) -s check-clock-run FAULT_DEF=$(FLOW_DIR)/fault/$${fault}_reset_leaf.def CLOCK_CHECKS=func:slow \
	        > $(FLOW_DIR)/fault/reset_tree_$$fault.log 2>&1 \
	        || { cat $(FLOW_DIR)/fault/reset_tree_$$fault.log; echo "the clock check passed a $$fault reset tree leaf"; exit 1; }; \
	    grep -E "^(FAIL func/slow reset_tree|TREE reset)" $(FLOW_DIR)/fault/reset_tree_$$fault.log \
	        || { cat $(FLOW_DIR)/fault/reset_tree_$$fault.log; echo "the clock check failed, but not on the reset tree"; exit 1; }; \
	done
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$2 == "scan_en_root_buffer" { sub(/sg13g2_buf_[0-9]+/, "sg13g2_buf_1") } { print }' \
	    $(FINAL_DEF) > $(FLOW_DIR)/fault/weak_scan_root.def
	@rm -rf $(FLOW_DIR)/fault/check_clock
	! $(MAKE) -s check-clock-run FAULT_DEF=$(FLOW_DIR)/fault/weak_scan_root.def CLOCK_CHECKS=func:slow \
	    > $(FLOW_DIR)/fault/scan_tree_slew.log 2>&1 \
	    || { cat $(FLOW_DIR)/fault/scan_tree_slew.log; echo "the clock check passed a weak scan enable root"; exit 1; }
	@grep "^FAIL func/slow scan_enable_tree_slew" $(FLOW_DIR)/fault/scan_tree_slew.log \
	    || { cat $(FLOW_DIR)/fault/scan_tree_slew.log; echo "the clock check failed, but not on the scan enable tree's edges"; exit 1; }
	@rm -rf $(FLOW_DIR)/fault/check_clock
	@$(MAKE) -s check-clock-run FAULT_DEF=$(FINAL_DEF) CLOCK_CHECKS=func:slow > $(FLOW_DIR)/fault/clock_reference.log 2>&1 || true
	@cp $(FLOW_DIR)/fault/check_clock/func-slow.log $(FLOW_DIR)/fault/reference_func-slow.log
	@driver=$$(sed -n 's/^[A-Z]* func\/slow trunk_inputs: .* driven by \([^ ]*\) (.*$$/\1/p' $(FLOW_DIR)/fault/reference_func-slow.log); \
	test -n "$$driver" || { cat $(FLOW_DIR)/fault/reference_func-slow.log; echo "the clock check named no trunk driver"; exit 1; }; \
	awk -v name="$$driver" '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	    on && $$2 == name && sub(/ sg13g2_[a-z0-9_]+ /, " sg13g2_buf_2 ") { done = 1 } { print } END { exit !done }' \
	    $(FINAL_DEF) > $(FLOW_DIR)/fault/weak_trunk_driver.def || { echo "no component $$driver in $(FINAL_DEF)"; exit 1; }; \
	echo "trunk driver $$driver made sg13g2_buf_2"; \
	rm -rf $(FLOW_DIR)/fault/check_clock; \
	! $(MAKE) -s check-clock-run FAULT_DEF=$(FLOW_DIR)/fault/weak_trunk_driver.def CLOCK_CHECKS=func:slow \
	    > $(FLOW_DIR)/fault/trunk_inputs.log 2>&1 \
	    || { cat $(FLOW_DIR)/fault/trunk_inputs.log; echo "the clock check passed a weak trunk driver"; exit 1; }; \
	grep "^FAIL func/slow trunk_inputs" $(FLOW_DIR)/fault/trunk_inputs.log \
	    || { cat $(FLOW_DIR)/fault/trunk_inputs.log; echo "the clock check failed, but not on the trunk buffers' inputs"; exit 1; }
	@rm $(FLOW_DIR)/fault/weak_trunk_driver.def
	@set -- $$(sed -n 's/^NOTE func\/slow latest_leaf: \([^ ]*\) (\(sg13g2_buf_[0-9]*\)) .*$$/\1 \2/p' $(FLOW_DIR)/fault/reference_func-slow.log); \
	test $$# = 2 || { cat $(FLOW_DIR)/fault/reference_func-slow.log; echo "the clock check named no buffer as the latest sink's leaf"; exit 1; }; \
	leaf=$$1; size=$${2#sg13g2_buf_}; failed=0; \
	for weaker in 8 4 2 1; do \
	    [ $$weaker -lt $$size ] || continue; \
	    awk -v name="$$leaf" -v cell=sg13g2_buf_$$weaker '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	        on && $$2 == name { sub(/ sg13g2_[a-z0-9_]+ /, " " cell " ") } { print }' $(FINAL_DEF) > $(FLOW_DIR)/fault/slow_leaf.def; \
	    rm -rf $(FLOW_DIR)/fault/check_clock; \
	    $(MAKE) -s check-clock-run FAULT_DEF=$(FLOW_DIR)/fault/slow_leaf.def CLOCK_CHECKS=func:slow > $(FLOW_DIR)/fault/skew_release.log 2>&1; \
	    echo "latest sink's leaf $$leaf made sg13g2_buf_$$weaker"; \
	    if grep -q "^FAIL func/slow skew_release" $(FLOW_DIR)/fault/skew_release.log; then failed=1; break; fi; \
	done; \
	rm -f $(FLOW_DIR)/fault/slow_leaf.def; \
	grep -E "^(PASS|FAIL) func/slow skew(_release)?:" $(FLOW_DIR)/fault/skew_release.log; \
	[ $$failed = 1 ] || { echo "the clock check passed release 1.5's skew with the latest sink's leaf at every smaller size"; exit 1; }; \
	grep -q "^PASS func/slow skew:" $(FLOW_DIR)/fault/skew_release.log \
	    || { echo "the slower leaf broke the 300 ps skew limit too, so the run does not tell the two limits apart"; exit 1; }

# Fault runs judge the check alone, without the open-items list.
.PHONY: check-clock-run
check-clock-run: CLOCK_PENDING = /dev/null
check-clock-run:
	$(call check_clock,$(FAULT_DEF),$(FLOW_DIR)/fault/check_clock,CHECK_SPEF=$(FINAL_SPEF) CHECK_RELEASE=$(CLOCK_CHECK_RELEASE))

# ROUTED PICTURES
# The layout with its upper metals for the documents, and the congestion of a fresh global
# route of the final netlist.
.PHONY: final-pictures
TARGETS += final-pictures
FINAL_PICTURE ?= doc/layout.png

final-pictures: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_CONFIG=flow/config.tcl \
	PICTURE_WIDTH=1000 PICTURE_PNG=$(FLOW_DIR)/layout_full.png PICTURE_CONGESTION=$(FLOW_DIR)/congestion.png \
	$(OPENROAD) flow/picture_routed.tcl > $(LOGS)/picture_routed.log 2>&1
	$(CONVERT) $(FLOW_DIR)/layout_full.png -resize 800x -colors 32 PNG8:$(FINAL_PICTURE)
	@ls -l $(FINAL_PICTURE) $(FLOW_DIR)/congestion.png

# OUTLINE AND PIN CHECKS
CHECK_FINAL = CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CHECK_CONFIG=flow/config.tcl CHECK_DEF=$(FINAL_DEF)

.PHONY: check-outline check-pins power-sources
TARGETS += check-outline check-pins power-sources

check-outline: $(FINAL_DEF)
	@$(CHECK_FINAL) $(CHECK_PNR) scripts/check_outline.tcl > $(LOGS)/check_outline.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|NOTE|FIGURE)|CHECK" $(LOGS)/check_outline.log; exit $$status

check-pins: $(FINAL_DEF)
	@$(CHECK_FINAL) $(CHECK_PNR) scripts/check_pins.tcl > $(LOGS)/check_pins.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)|CHECK" $(LOGS)/check_pins.log; exit $$status

# Both checks must fail on a bad input. The outline check must fail on a square die, and on
# utilization where fill_8 cells have become buf_4 cells of the same width, just enough of them
# to take the cells past the area allowed; the pin check where the clock pin has moved along the
# south edge.
.PHONY: check-outline-fault check-pins-fault
TARGETS += check-outline-fault check-pins-fault

check-outline-fault: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/fault
	awk '/^DIEAREA/ { $$8 = $$7 } { print }' $(FINAL_DEF) > $(FLOW_DIR)/fault/square_die.def
	! $(CHECK_FINAL:$(FINAL_DEF)=$(FLOW_DIR)/fault/square_die.def) $(CHECK_PNR) scripts/check_outline.tcl > $(FLOW_DIR)/fault/outline.log 2>&1 \
	    || { cat $(FLOW_DIR)/fault/outline.log; echo "the outline check passed a square die"; exit 1; }
	@grep "^FAIL die" $(FLOW_DIR)/fault/outline.log || { cat $(FLOW_DIR)/fault/outline.log; echo "the outline check failed, but not on the die"; exit 1; }
	@$(CHECK_FINAL) $(CHECK_PNR) scripts/check_outline.tcl > $(FLOW_DIR)/fault/present.log 2>&1; \
	swaps=$$(awk '/^(PASS|FAIL) utilization:/ { room = $$12 - $$9; print (room > 0 ? int(room / 14.5152) + 2 : 1) }' \
	    $(FLOW_DIR)/fault/present.log); \
	test -n "$$swaps" || { cat $(FLOW_DIR)/fault/present.log; echo "the outline check gave no utilization"; exit 1; }; \
	echo "fill_8 cells turned to buf_4: $$swaps"; \
	awk -v swaps=$$swaps '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	    on && swaps > 0 && sub(/ sg13g2_fill_8 /, " sg13g2_buf_4 ") { swaps-- } { print }' $(FINAL_DEF) > $(FLOW_DIR)/fault/fill_as_logic.def
	! $(CHECK_FINAL:$(FINAL_DEF)=$(FLOW_DIR)/fault/fill_as_logic.def) $(CHECK_PNR) scripts/check_outline.tcl > $(FLOW_DIR)/fault/utilization.log 2>&1 \
	    || { cat $(FLOW_DIR)/fault/utilization.log; echo "the outline check passed fill cells turned to logic"; exit 1; }
	@grep "^FAIL utilization" $(FLOW_DIR)/fault/utilization.log \
	    || { cat $(FLOW_DIR)/fault/utilization.log; echo "the outline check failed, but not on utilization"; exit 1; }

check-pins-fault: $(FINAL_DEF)
	@mkdir -p $(FLOW_DIR)/fault
	awk '/^ *- clk / { clock = 1 } clock && /FIXED|PLACED/ { sub(/\( [0-9]+ /, "( 100000 "); clock = 0 } { print }' $(FINAL_DEF) > $(FLOW_DIR)/fault/moved_clock.def
	! $(CHECK_FINAL:$(FINAL_DEF)=$(FLOW_DIR)/fault/moved_clock.def) $(CHECK_PNR) scripts/check_pins.tcl > $(FLOW_DIR)/fault/pins.log 2>&1 \
	    || { cat $(FLOW_DIR)/fault/pins.log; echo "the pin check passed a moved clock pin"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/fault/pins.log

# Rewrites the [power] table of the sign-off configuration for the present outline.
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) flow/config.tcl $(SIGNOFF_CONFIG)

# SIGN-OFF
# Every check of the sign-off command on the routed block, then the project's own checks and
# their runs on bad inputs. Each runs even where an earlier one failed, and the target fails if
# any did. An own check that misses passes only under a row of the open-items list.
SIGNOFF_CORES ?= 8
OWN_CHECKS       := check-clock check-outline check-pins check-scan check-four-state check-loop-delay check-throughput
OWN_CHECK_FAULTS := check-clock-fault check-outline-fault check-pins-fault check-scan-fault check-four-state-fault \
                    check-loop-delay-fault check-throughput-fault
SIGNOFF_OUT   ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS ?=

# The router's line that opens the final congestion table in the route log, which the route
# overflow check reads beside the congestion report.
ROUTE_CONGESTION_LINE ?= GRT-0096

.PHONY: signoff signoff-tcr
TARGETS += signoff signoff-tcr

# Both levels: the base, then the functional ECO on its routed database (SIGNOFF_LEVELS in mk/).
# The clock variants' layouts and verdicts run beside them, in folders of their own, and their
# lines are printed once both levels are done. A failed variant fails the run.
CLOCK_VARIANTS_LOG ?= $(BUILD)/clock_variants.log

signoff:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory clock-variants > $(CLOCK_VARIANTS_LOG) 2>&1 & variants=$$!; \
	status=0; \
	for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory signoff-$$level || status=1; done; \
	wait $$variants && { result=passed; variants=0; } || { result=failed; variants=1; }; \
	grep "^clock variant " $(CLOCK_VARIANTS_LOG) || tail -20 $(CLOCK_VARIANTS_LOG); \
	echo "clock variants $$result, log $(CLOCK_VARIANTS_LOG)"; \
	$(PYTHON) scripts/check_pending.py clock_variants $$variants || status=1; \
	exit $$status

signoff-tcr: $(FINAL_GDS) $(FINAL_DEF) $(SYNTH_NETLIST)
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS) $(OWN_CHECK_FAULTS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# EARLY SIGN-OFF

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# LAYOUT PICTURE
# openroad draws no standard cells in a small picture, so it draws a large one, which is
# scaled down and reduced to 32 colours.
LAYOUT_PICTURE ?= doc/layout_placed.png
CONVERT        ?= convert

layout-picture: $(PLACED_DEF)
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" PICTURE_DEF=$(PLACED_DEF) \
	PICTURE_WIDTH=1000 PICTURE_PNG=$(FLOW_DIR)/layout_placed_full.png $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	$(CONVERT) $(FLOW_DIR)/layout_placed_full.png -resize 800x -colors 32 PNG8:$(LAYOUT_PICTURE)
	@ls -l $(LAYOUT_PICTURE)

# CONGESTION ESTIMATE
.PHONY: congestion
TARGETS += congestion
congestion: $(PLACED_DB)
	@mkdir -p $(REPORTS) $(LOGS)
	$(PNR_ENV) FLOW_DB_IN=$(PLACED_DB) $(PNR) -threads $(PNR_THREADS) -log $(LOGS)/congestion.log flow/congestion.tcl > /dev/null \
	    || { tail -30 $(LOGS)/congestion.log; exit 1; }
	@grep -E "GRT-0096|GRT-0101|GRT-0102|GRT-0103|Total|^Metal" $(LOGS)/congestion.log | tail -14
