# FUNCTIONAL ECO LAYOUT
# The revised design is a metal-only edit of the base's routed block by flow/eco.tcl. The patched
# copy of the RTL is synthesized as the base is, the changed cones of that netlist are mapped
# onto the base's free spares, only the touched nets are routed again, and timing is judged on
# the sign-off corners' parasitics. The base's fill stays, so there is no fill stage. Each stage
# restarts only when the content of its inputs changes. ECO_BASE, ECO_SOURCE and ECO_DIR may
# point elsewhere, for a trial on a copy of the base.

ECO_DIR          ?= $(BUILD)/eco
ECO_BASE         ?= $(FINAL_DIR)
ECO_SOURCE       ?= $(ECO_SRC)
ECO_SOURCE_STAMP ?= $(ECO_SOURCE)/applied
ECO_RTL           = $(sort $(wildcard $(ECO_SOURCE)/rtl/tcr*.sv))

ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH         := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_REPORTS       := $(ECO_DIR)/reports
ECO_LOGS          := $(ECO_DIR)/logs
ECO_PATCH         := $(ECO_DIR)/patch.tcl
ECO_ROUTE_DB      := $(ECO_DIR)/1_eco_route.odb
ECO_NETS          := $(ECO_DIR)/1_eco_nets.txt
ECO_TIMING_DB     := $(ECO_DIR)/2_eco_timing.odb
ECO_FINAL_DIR     := $(ECO_DIR)/final
ECO_FINAL_DEF     := $(ECO_FINAL_DIR)/$(TOP).def
ECO_FINAL_GDS     := $(ECO_FINAL_DIR)/$(TOP).gds
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/$(TOP).v
ECO_FINAL_SPEF    := $(ECO_FINAL_DIR)/$(TOP).spef
ECO_CHECKS        := $(ECO_DIR)/checks
ECO_CONFIG        := flow/eco_config.tcl
ECO_SCENES        := $(FLOW_SCENES) $(ECO_CONFIG)

ECO_SIGNOFF_CONFIG ?= signoff/tcr_eco.toml
ECO_SIGNOFF_OUT    ?= $(BUILD)/signoff/tcr_eco
ECO_SIGNOFF_FLAGS  ?=
ECO_SIGNOFF_CORES  ?= 4

ECO_OWN_CHECKS := eco-check-scan eco-check-four-state eco-check-clock eco-check-flop-clocks eco-check-outline eco-check-pins
ECO_FAULTS     := eco-check-scan-fault eco-check-flop-clocks-fault eco-equiv-fault eco-spare-pool-fault

.PHONY: eco-synth eco-patch eco-route eco-timing eco-final eco-equiv eco-checks eco-signoff \
        $(ECO_OWN_CHECKS) $(ECO_FAULTS)
TARGETS += eco-synth eco-patch eco-route eco-timing eco-final eco-equiv eco-checks eco-signoff \
           $(ECO_OWN_CHECKS) $(ECO_FAULTS)

# SYNTHESIS
# Same script, settings and constraints as the base, on the patched copy.
eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SOURCE_STAMP) $(SYNTH_SCRIPT) $(FUNC_SDC) FORCE
	$(call stamp,$(SYNTH) $(SYNTH_THREADS) $(SLOW_LIBS) $(KEEP_MODULES))

$(ECO_SYNTH): $(ECO_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(ECO_RTL),$(ECO_SOURCE)/rtl,$(ECO_SYNTH_DIR),$(ECO_REPORTS),$(ECO_LOGS))

# PATCH
# The cones of the revised netlist that differ from the base's routed netlist, as cells and
# connections for the ECO script. The patched netlist is simulated against the revision first.
eco-patch: $(ECO_PATCH)

$(ECO_DIR)/patch.sha: $(ECO_BASE)/$(TOP).v $(ECO_BASE)/$(TOP).def $(ECO_SYNTH) scripts/eco_cones.py FORCE
	$(call stamp,$(SLOW_LIBS))

$(ECO_PATCH): $(ECO_DIR)/patch.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	python3 scripts/eco_cones.py --base $(ECO_BASE)/$(TOP).v --base-def $(ECO_BASE)/$(TOP).def --revised $(ECO_SYNTH) \
	    --liberty $(SLOW_LIBS) --patch-out $@ --report-out $(ECO_REPORTS)/eco_patch.txt > $(ECO_LOGS)/eco_cones.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_cones.log; rm -f $@; exit 1; }
	@grep -E "^(PASS|FAIL)|new cells|move to| tie " $(ECO_LOGS)/eco_cones.log

# ECO ON THE ROUTED BASE
eco-route: $(ECO_ROUTE_DB)

$(ECO_DIR)/route.sha: $(ECO_BASE)/$(TOP).odb $(ECO_PATCH) $(ECO_SCENES) flow/eco.tcl flow/fanout_tree.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS) $(FAST_LIBS))

$(ECO_ROUTE_DB): $(ECO_DIR)/route.sha
	$(call run_stage,eco,$(PNR_ROUTED) FLOW_DB_IN=$(ECO_BASE)/$(TOP).odb FLOW_ECO_PATCH=$(ECO_PATCH) FLOW_ECO_NETS_OUT=$(ECO_NETS),$(ECO_LOGS),$(ECO_REPORTS))
	@grep "^eco:" $(ECO_LOGS)/eco.log
	@cat $(ECO_REPORTS)/eco_route.txt

$(ECO_NETS): $(ECO_ROUTE_DB)

# TIMING
eco-timing: $(ECO_TIMING_DB)

$(ECO_DIR)/timing.sha: $(ECO_ROUTE_DB) $(ECO_NETS) $(ECO_SCENES) flow/eco_timing.tcl flow/fanout_tree.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS) $(FAST_LIBS) $(ECO_ALLOW_MISS))

# A revision that misses timing stops here. ECO_ALLOW_MISS=1 lets a trial go on to the other
# checks with that database.
ECO_ALLOW_MISS ?=

$(ECO_TIMING_DB): $(ECO_DIR)/timing.sha
	$(call run_stage,eco_timing,$(PNR_ROUTED) FLOW_DB_IN=$(ECO_ROUTE_DB) FLOW_ECO_NETS=$(ECO_NETS) $(if $(ECO_ALLOW_MISS),FLOW_ECO_ALLOW_MISS=1) \
	    FLOW_RC_RULES=$(PLATFORM)/rcx_patterns.rules FLOW_SPEF_OUT=$(ECO_DIR)/1_eco_route.spef,$(ECO_LOGS),$(ECO_REPORTS))
	@cat $(ECO_REPORTS)/eco_timing.txt

# FINAL VIEWS AND GDS
# The base's own scripts, on the revised database and into the revised folder.
$(ECO_FINAL_DIR)/final.sha: $(ECO_TIMING_DB) $(FLOW_SCENES) flow/final.tcl FORCE
	$(call stamp,$(PNR) $(PNR_THREADS))

$(ECO_FINAL_DEF): $(ECO_FINAL_DIR)/final.sha
	@mkdir -p $(ECO_FINAL_DIR)
	$(call run_stage,final,$(PNR_ROUTED) FLOW_DB_IN=$(ECO_TIMING_DB) FLOW_FINAL_DIR=$(ECO_FINAL_DIR) \
	    FLOW_RC_RULES=$(PLATFORM)/rcx_patterns.rules,$(ECO_LOGS),$(ECO_REPORTS))
	@cat $(ECO_REPORTS)/final_slack.txt

$(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF): $(ECO_FINAL_DEF)

$(ECO_FINAL_DIR)/stream.sha: $(ECO_FINAL_DEF) flow/stream.py FORCE
	$(call stamp,$(CELL_GDS) $(PLATFORM)/sg13g2.map)

$(ECO_FINAL_GDS): $(ECO_FINAL_DIR)/stream.sha
	$(call stream_gds,$(ECO_FINAL_DEF),$(ECO_LOGS)/stream.log)

eco-final: $(ECO_FINAL_GDS)

# EQUIVALENCE
# The routed revision against the patched RTL, through the revised synthesis, with scan_en low.
ECO_EQUIV_DIR   := $(ECO_DIR)/equiv
ECO_EQUIV_INPUT ?= $(ECO_FINAL_NETLIST)

eco-equiv: $(ECO_EQUIV_DIR)/pass

$(ECO_EQUIV_DIR)/inputs.sha: $(ECO_EQUIV_INPUT) $(ECO_SYNTH) $(ECO_SOURCE_STAMP) $(EQUIV) FORCE
	$(call stamp,$(EQCHECK) $(EQCHECK_THREADS) $(EQCHECK_WALL_S))

$(ECO_EQUIV_DIR)/pass: $(ECO_EQUIV_DIR)/inputs.sha
	$(call prove_equivalence,$(ECO_EQUIV_DIR)/run,$(ECO_RTL),$(ECO_SOURCE)/rtl,$(ECO_EQUIV_INPUT),$(ECO_SYNTH),$(ECO_SYNTH_DIR)/stages)

# The base's routed netlist must fail the same proof.
eco-equiv-fault: $(ECO_SYNTH) $(ECO_BASE)/$(TOP).v
	@mkdir -p $(ECO_DIR)/fault
	@! $(MAKE) --no-print-directory $(ECO_DIR)/fault/equiv/pass ECO_EQUIV_DIR=$(ECO_DIR)/fault/equiv \
	    ECO_EQUIV_INPUT=$(ECO_BASE)/$(TOP).v > $(ECO_DIR)/fault/equiv.log 2>&1 \
	    || { cat $(ECO_DIR)/fault/equiv.log; echo "FAIL eco-equiv-fault: the base netlist passed as the revision"; exit 1; }
	@grep "^equiv: placed:" $(ECO_DIR)/fault/equiv.log \
	    || { tail -20 $(ECO_DIR)/fault/equiv.log; echo "FAIL eco-equiv-fault: the proof failed before the netlists were compared"; exit 1; }
	@echo "PASS eco-equiv-fault: the base's routed netlist fails the revision's proof"

# OWN CHECKS
# The base's checks on the revised layout and netlist. The scan check also holds every chain to
# the base's order with the new flops inserted, and the clock and layout checks read the ECO's
# settings, which let the leaves beside the arbiter take the new flops.
ECO_CHECK_LAYOUT = CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CHECK_CONFIG=$(ECO_CONFIG) CHECK_DEF=$(ECO_FINAL_DEF)

eco-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS) $(ECO_FAULTS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

eco-check-scan: SCAN_TB = $(ECO_SOURCE)/tests/scan/tcr_scan_tb.sv
eco-check-scan:
	$(call check_inputs,$(ECO_FINAL_NETLIST) $(ECO_BASE)/$(TOP).v $(SCAN_TB))
	@mkdir -p $(ECO_CHECKS)/scan
	@status=0; start=$$(date +%s); \
	cp $(ECO_BASE)/$(TOP).v $(ECO_CHECKS)/scan/base.v || status=1; \
	$(call scan_check,$(ECO_FINAL_NETLIST),$(ECO_CHECKS)/scan,--base $(ECO_CHECKS)/scan/base.v); \
	if [ $$status = 0 ]; then \
	    echo "PASS eco-check-scan: every chain of the revised netlist shifts its full length ($$(( $$(date +%s) - start )) s)"; \
	else echo "FAIL eco-check-scan: logs in $(ECO_CHECKS)/scan"; exit 1; fi

# The chain tracer must fail the revision against a base whose chain 5 is one flop short, since
# the revision then holds a flop that the base chain does not, in a place that no ECO put it.
eco-check-scan-fault:
	$(call check_inputs,$(ECO_FINAL_NETLIST) $(ECO_BASE)/$(TOP).v)
	@mkdir -p $(ECO_CHECKS)/scan_fault
	@cp $(ECO_BASE)/$(TOP).v $(ECO_CHECKS)/scan_fault/base.v
	@python3 scripts/scan_chains.py $(ECO_CHECKS)/scan_fault/base.v --order-out $(ECO_CHECKS)/scan_fault/base.order \
	    > $(ECO_CHECKS)/scan_fault/base.log 2>&1 || { cat $(ECO_CHECKS)/scan_fault/base.log; exit 1; }
	@python3 scripts/scan_fault.py $(ECO_CHECKS)/scan_fault/base.v $(ECO_CHECKS)/scan_fault/base.order \
	    $(ECO_CHECKS)/scan_fault/short_base.v --fault bypass --chain 5 --position 100
	@! python3 scripts/scan_chains.py $(ECO_FINAL_NETLIST) --base $(ECO_CHECKS)/scan_fault/short_base.v \
	    > $(ECO_CHECKS)/scan_fault/trace.log 2>&1 \
	    || { cat $(ECO_CHECKS)/scan_fault/trace.log; echo "FAIL eco-check-scan-fault: the revision passed against a short base chain"; exit 1; }
	@grep "^FAIL chain 5 does not keep the base order" $(ECO_CHECKS)/scan_fault/trace.log \
	    || { cat $(ECO_CHECKS)/scan_fault/trace.log; echo "FAIL eco-check-scan-fault: the trace failed for another reason"; exit 1; }
	@echo "PASS eco-check-scan-fault: the chain tracer fails a revision that does not keep the base's chain order"

eco-check-four-state: FOUR_STATE_TB = $(ECO_SOURCE)/tests/four_state/tcr_four_state_tb.sv
eco-check-four-state:
	$(call check_inputs,$(ECO_FINAL_NETLIST) $(FOUR_STATE_TB))
	@mkdir -p $(ECO_CHECKS)/four_state/netlist
	@status=0; start=$$(date +%s); \
	cp $(ECO_FINAL_NETLIST) $(ECO_CHECKS)/four_state/netlist/tcr.v || status=1; \
	$(call four_state_run,$(ECO_CHECKS)/four_state/rtl,+incdir+$(ECO_SOURCE)/rtl $(ECO_RTL),,rtl); \
	$(call four_state_run,$(ECO_CHECKS)/four_state/netlist,$(ECO_CHECKS)/four_state/netlist/tcr.v,$(CHECK_NETLIST_OPTIONS),netlist); \
	if [ $$status = 0 ]; then \
	    echo "PASS eco-check-four-state: no unknown control output after reset in the revised RTL and netlist ($$(( $$(date +%s) - start )) s)"; \
	else echo "FAIL eco-check-four-state: logs in $(ECO_CHECKS)/four_state"; exit 1; fi

# The revision's clock check also holds its sink pins to those that the base's check listed, since
# the ECO takes pool flops that are sinks already and may add none, and every leaf to 8 sinks.
ECO_BASE_SINKS ?= $(FLOW_DIR)/check_clock/sinks.txt
ECO_CLOCK_SETTINGS = CHECK_SPEF=$(ECO_FINAL_SPEF) CHECK_CONFIG=$(ECO_CONFIG) CHECK_RELEASE=$(CLOCK_CHECK_RELEASE)

eco-check-clock: $(ECO_FINAL_DEF)
	$(call check_clock,$(ECO_FINAL_DEF),$(ECO_CHECKS)/clock,$(ECO_CLOCK_SETTINGS) CHECK_BASE_SINKS=$(ECO_BASE_SINKS))

# The revision must fail against a base list without one of its sink pins, with one pin more,
# and with no list.
.PHONY: eco-check-clock-fault eco-check-clock-run
ECO_FAULTS += eco-check-clock-fault
TARGETS    += eco-check-clock-fault
ECO_CLOCK_FAULT := $(ECO_CHECKS)/clock_fault

eco-check-clock-fault: $(ECO_FINAL_DEF)
	@rm -rf $(ECO_CLOCK_FAULT)
	@mkdir -p $(ECO_CLOCK_FAULT)
	@test -s $(ECO_BASE_SINKS) || { echo "FAIL eco-check-clock-fault: no base sink list $(ECO_BASE_SINKS)"; exit 1; }
	@sed 100d $(ECO_BASE_SINKS) > $(ECO_CLOCK_FAULT)/short.txt
	@{ cat $(ECO_BASE_SINKS); echo u_no_such_unit.flop/CLK; } > $(ECO_CLOCK_FAULT)/long.txt
	@for list in short long missing; do \
	    ! $(MAKE) -s eco-check-clock-run CLOCK_CHECKS=func:slow ECO_FAULT_SINKS=$(ECO_CLOCK_FAULT)/$$list.txt \
	        > $(ECO_CLOCK_FAULT)/$$list.log 2>&1 \
	        || { cat $(ECO_CLOCK_FAULT)/$$list.log; echo "FAIL eco-check-clock-fault: the revision passed against the $$list base list"; exit 1; }; \
	    grep "^FAIL func/slow base_sinks" $(ECO_CLOCK_FAULT)/$$list.log \
	        || { cat $(ECO_CLOCK_FAULT)/$$list.log; echo "FAIL eco-check-clock-fault: the $$list list failed, but not on the base's sinks"; exit 1; }; \
	done
	@echo "PASS eco-check-clock-fault: the revision's clock check fails on a base sink list with a pin less, a pin more or no list"

eco-check-clock-run: CLOCK_PENDING = /dev/null
eco-check-clock-run:
	$(call check_clock,$(ECO_FINAL_DEF),$(ECO_CLOCK_FAULT)/check_clock,$(ECO_CLOCK_SETTINGS) CHECK_BASE_SINKS=$(ECO_FAULT_SINKS))

# NEW FLOPS ON THE FREE CLOCK
# Each register of the revision must sit on a pool flop whose clock traces back to the clock
# port through buffers and inverters alone, since a flop behind a clock gate misses every edge
# while the gate is closed.
ECO_FLOP_CLOCKS = $(CHECK_PNR) scripts/check_eco_clock.tcl

eco-check-flop-clocks: $(ECO_FINAL_DEF) $(ECO_PATCH)
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_CHECK_LAYOUT) CHECK_PATCH=$(ECO_PATCH) $(ECO_FLOP_CLOCKS) > $(ECO_CHECKS)/flop_clocks.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)|CHECK" $(ECO_CHECKS)/flop_clocks.log; exit $$status

# A copy of the revised layout whose pool flop taken by the ECO is clocked from a clock gate's
# output must fail.
eco-check-flop-clocks-fault: $(ECO_FINAL_DEF) $(ECO_PATCH)
	@mkdir -p $(ECO_CHECKS)/flop_clocks_fault
	@flop=$$(sed -n 's/^register [^ ]* //p' $(ECO_REPORTS)/eco_route.txt | head -1); \
	[ -n "$$flop" ] || { echo "FAIL eco-check-flop-clocks-fault: $(ECO_REPORTS)/eco_route.txt names no pool flop"; exit 1; }; \
	FLOP="$$flop" GATE_CELL=$$(sed -n 's/^set clock_gate_cell *//p' flow/config.tcl) awk ' \
	    /^COMPONENTS/ { parts = 1 } /^END COMPONENTS/ { parts = 0 } \
	    parts && $$3 == ENVIRON["GATE_CELL"] { gates["( " $$2 " GCLK )"] = 1 } \
	    /^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets { pin = "( " ENVIRON["FLOP"] " CLK )"; at = index($$0, pin); \
	           if (at) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(pin) + 1); moved = 1 } \
	           if (!placed) for (gate in gates) if ((at = index($$0, gate))) { \
	               $$0 = substr($$0, 1, at + length(gate)) pin " " substr($$0, at + length(gate) + 1); placed = 1; break } } \
	    { print } END { if (!moved || !placed) exit 1 }' \
	    $(ECO_FINAL_DEF) > $(ECO_CHECKS)/flop_clocks_fault/gated_flop.def \
	    || { echo "FAIL eco-check-flop-clocks-fault: the pool flop's clock pin or a clock gate output was not found"; exit 1; }
	@! $(ECO_CHECK_LAYOUT:$(ECO_FINAL_DEF)=$(ECO_CHECKS)/flop_clocks_fault/gated_flop.def) CHECK_PATCH=$(ECO_PATCH) $(ECO_FLOP_CLOCKS) \
	    > $(ECO_CHECKS)/flop_clocks_fault/check.log 2>&1 \
	    || { cat $(ECO_CHECKS)/flop_clocks_fault/check.log; echo "FAIL eco-check-flop-clocks-fault: a flop behind a clock gate passed"; exit 1; }
	@grep "^FAIL .*passes clock gate" $(ECO_CHECKS)/flop_clocks_fault/check.log \
	    || { cat $(ECO_CHECKS)/flop_clocks_fault/check.log; echo "FAIL eco-check-flop-clocks-fault: the check failed for another reason"; exit 1; }
	@echo "PASS eco-check-flop-clocks-fault: the check fails on a pool flop clocked from a clock gate"

# SPARE POOL
# The ECO script must stop, before it edits anything, when the base has no free spare of a kind
# that the patch needs and that no equivalent in spare kinds can stand in for. The first such
# kind of the patch is hidden from the script.
ECO_POOL_FAULT := $(ECO_DIR)/fault/spare_pool

eco-spare-pool-fault: $(ECO_PATCH) $(ECO_BASE)/$(TOP).odb
	@mkdir -p $(ECO_POOL_FAULT)
	@kind=$$(printf 'source flow/eco_config.tcl\nsource $(ECO_PATCH)\nforeach item $$eco_cells {\n lassign $$item name master\n if {$$name ni $$eco_registers && ![dict exists $$spare_equivalents $$master]} { puts $$master; break }\n}\n' \
	    | FLOW_PLATFORM=$(PLATFORM) tclsh); \
	[ -n "$$kind" ] || { echo "FAIL eco-spare-pool-fault: every kind of the patch has an equivalent"; exit 1; }; \
	echo "$$kind" > $(ECO_POOL_FAULT)/kind; \
	! $(MAKE) --no-print-directory $(ECO_POOL_FAULT)/1_eco_route.odb ECO_POOL_KIND=$$kind > $(ECO_POOL_FAULT)/run.log 2>&1 \
	    || { echo "FAIL eco-spare-pool-fault: the ECO ran with no free $$kind"; exit 1; }; \
	grep -q "no free $$kind spare left for .*the ECO would have to add a cell" $(ECO_POOL_FAULT)/eco.log \
	    || { tail -20 $(ECO_POOL_FAULT)/run.log; echo "FAIL eco-spare-pool-fault: the ECO stopped for another reason"; exit 1; }; \
	echo "PASS eco-spare-pool-fault: $$(grep -o "eco: no free $$kind spare left.*" $(ECO_POOL_FAULT)/eco.log)"

$(ECO_POOL_FAULT)/1_eco_route.odb: FORCE
	$(call run_stage,eco,$(PNR_ROUTED) FLOW_DB_IN=$(ECO_BASE)/$(TOP).odb FLOW_ECO_PATCH=$(ECO_PATCH) \
	    FLOW_ECO_NETS_OUT=$(ECO_POOL_FAULT)/nets.txt FLOW_ECO_HIDE_KIND=$(ECO_POOL_KIND),$(ECO_POOL_FAULT),$(ECO_POOL_FAULT))

eco-check-outline: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_CHECK_LAYOUT) $(CHECK_PNR) scripts/check_outline.tcl > $(ECO_CHECKS)/outline.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|NOTE|FIGURE)|CHECK" $(ECO_CHECKS)/outline.log; exit $$status

eco-check-pins: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_CHECK_LAYOUT) $(CHECK_PNR) scripts/check_pins.tcl > $(ECO_CHECKS)/pins.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL)|CHECK" $(ECO_CHECKS)/pins.log; exit $$status

# SIGN-OFF
# Every check of the sign-off command on the revision, in a folder of its own, then the own
# checks and their faults.
eco-signoff: $(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_SYNTH)
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) -j $(ECO_SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status
