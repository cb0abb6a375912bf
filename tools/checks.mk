# OWN SIMULATION CHECKS
# Scan shift through every chain of the final netlist, and the four-state check after reset on
# the RTL and the final netlist. Both read the final netlist as it stands and never rebuild it.

CHECKS_DIR      = $(BUILD)/checks
CHECK_TIMEOUT_S ?= 600
CHECK_SIM       = timeout $(CHECK_TIMEOUT_S) $(SIM) --threads $(SIM_THREADS)
CHECK_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELLS     = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAMS     = $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# The kit's SRAM models need FUNCTIONAL, and a netlist runs without its cells' specify blocks.
CHECK_MODELS_F        = printf '%s\n' +define+FUNCTIONAL $(CHECK_CELLS) $(CHECK_SRAMS)
CHECK_NETLIST_OPTIONS = -nospecify

.PHONY: check-scan check-scan-fault check-four-state check-four-state-fault
TARGETS += check-scan check-scan-fault check-four-state check-four-state-fault

# Stops with a FAIL line when the final netlist or a kit model is missing.
define check_inputs
	@for file in $(1) $(CHECK_CELLS) $(CHECK_SRAMS); do \
	    test -f $$file || { echo "FAIL $@: missing $$file"; exit 1; }; \
	done
endef

# SCAN SHIFT
# A shell fragment that clears status on any failure: $(1) netlist, $(2) folder, $(3) more
# options of the chain tracer. The netlist is copied first, so that a rebuild during the run
# cannot give the chain tracer and the simulator different netlists.
SCAN_TB     = tests/scan/tcr_scan_tb.sv
SCAN_CHAINS ?= 8

define scan_check
mkdir -p $(2); rm -f $(2)/*.log $(2)/chains.*; \
cp $(1) $(2)/tcr.v || status=1; \
{ $(CHECK_MODELS_F); printf '%s\n' $(2)/tcr.v $(SCAN_TB); } > $(2)/files.f; \
python3 scripts/scan_chains.py $(2)/tcr.v --chains $(SCAN_CHAINS)$(if $(3), $(3)) --args-out $(2)/chains.args \
    --order-out $(2)/chains.order > $(2)/trace.log 2>&1 || status=1; \
touch $(2)/chains.args; \
$(CHECK_SIM) -f $(2)/files.f --top tcr_scan_tb $(CHECK_NETLIST_OPTIONS) $$(cat $(2)/chains.args) \
    > $(2)/shift.log 2>&1 || status=1; \
grep -q "^PASS scan shift" $(2)/shift.log || status=1; \
grep -h -E "^(PASS|FAIL|FIGURE)" $(2)/trace.log $(2)/shift.log; \
grep -q -E "^(PASS|FAIL)" $(2)/shift.log || { echo "FAIL scan shift: the simulation gave no verdict"; tail -5 $(2)/shift.log; }
endef

check-scan:
	$(call check_inputs,$(FINAL_NETLIST))
	@status=0; start=$$(date +%s); \
	$(call scan_check,$(FINAL_NETLIST),$(CHECKS_DIR)/scan); \
	if [ $$status = 0 ]; then \
	    echo "PASS check-scan: every chain of the final netlist shifts its full length ($$(( $$(date +%s) - start )) s)"; \
	else echo "FAIL check-scan: logs in $(CHECKS_DIR)/scan"; exit 1; fi

# Two bad copies of the final netlist must each fail in the simulation: chain 3 cut by a scan
# input tied low, and chain 5 one flop short because a scan input is fed from ahead of its
# predecessor.
SCAN_FAULT_DIR = $(CHECKS_DIR)/scan_fault

check-scan-fault:
	$(call check_inputs,$(FINAL_NETLIST))
	@mkdir -p $(SCAN_FAULT_DIR)
	@cp $(FINAL_NETLIST) $(SCAN_FAULT_DIR)/good.v
	@python3 scripts/scan_chains.py $(SCAN_FAULT_DIR)/good.v --order-out $(SCAN_FAULT_DIR)/good.order > $(SCAN_FAULT_DIR)/good.log 2>&1 \
	    || { cat $(SCAN_FAULT_DIR)/good.log; echo "FAIL check-scan-fault: the final netlist's chains do not trace"; exit 1; }
	@for fault in cut:3 bypass:5; do \
	    kind=$${fault%%:*}; chain=$${fault##*:}; status=0; \
	    python3 scripts/scan_fault.py $(SCAN_FAULT_DIR)/good.v $(SCAN_FAULT_DIR)/good.order $(SCAN_FAULT_DIR)/$$kind.v \
	        --fault $$kind --chain $$chain --position 100 || exit 1; \
	    ( $(call scan_check,$(SCAN_FAULT_DIR)/$$kind.v,$(SCAN_FAULT_DIR)/$$kind); exit $$status ) > $(SCAN_FAULT_DIR)/$$kind.log 2>&1 \
	        && { cat $(SCAN_FAULT_DIR)/$$kind.log; echo "FAIL check-scan-fault: the check passed chain $$chain with a $$kind"; exit 1; }; \
	    grep -q -E "^FAIL (chain|scan shift)" $(SCAN_FAULT_DIR)/$$kind/shift.log \
	        || { cat $(SCAN_FAULT_DIR)/$$kind.log; echo "FAIL check-scan-fault: the simulation passed chain $$chain with a $$kind"; exit 1; }; \
	    grep -h "^FAIL" $(SCAN_FAULT_DIR)/$$kind/trace.log $(SCAN_FAULT_DIR)/$$kind/shift.log | sed "s/^/  $$kind: /"; \
	done
	@echo "PASS check-scan-fault: the check fails on a cut chain and on a chain one flop short"

# FOUR-STATE CHECK
# A shell fragment that clears status on any failure: $(1) folder, $(2) design files,
# $(3) options, $(4) name of the run.
FOUR_STATE_TB  = tests/four_state/tcr_four_state_tb.sv
FOUR_STATE_RTL ?= $(sort $(wildcard rtl/tcr*.sv))

define four_state_run
mkdir -p $(1); rm -f $(1)/run.log; \
{ $(CHECK_MODELS_F); printf '%s\n' $(2) $(FOUR_STATE_TB); } > $(1)/files.f; \
$(CHECK_SIM) -f $(1)/files.f --top tcr_four_state_tb $(3) > $(1)/run.log 2>&1 || status=1; \
grep -q "^PASS four-state" $(1)/run.log || status=1; \
grep -E "^(PASS|FAIL|FIGURE)" $(1)/run.log | sed -e "s/^FIGURE four_state_/FIGURE four_state_$(4)_/" -e "s/^\(PASS\|FAIL\) /\1 $(4): /"; \
grep -q -E "^(PASS|FAIL)" $(1)/run.log || { echo "FAIL $(4): the simulation gave no verdict"; tail -5 $(1)/run.log; }
endef

check-four-state:
	$(call check_inputs,$(FINAL_NETLIST))
	@mkdir -p $(CHECKS_DIR)/four_state/netlist
	@status=0; start=$$(date +%s); \
	cp $(FINAL_NETLIST) $(CHECKS_DIR)/four_state/netlist/tcr.v || status=1; \
	$(call four_state_run,$(CHECKS_DIR)/four_state/rtl,+incdir+rtl $(FOUR_STATE_RTL),,rtl); \
	$(call four_state_run,$(CHECKS_DIR)/four_state/netlist,$(CHECKS_DIR)/four_state/netlist/tcr.v,$(CHECK_NETLIST_OPTIONS),netlist); \
	if [ $$status = 0 ]; then \
	    echo "PASS check-four-state: no unknown control output after reset in the RTL and the final netlist ($$(( $$(date +%s) - start )) s)"; \
	else echo "FAIL check-four-state: logs in $(CHECKS_DIR)/four_state"; exit 1; fi

# A copy of the RTL whose sym_valid register has lost its reset must fail on sym_valid.
FOUR_STATE_FAULT_DIR = $(CHECKS_DIR)/four_state_fault

check-four-state-fault:
	$(call check_inputs,)
	@rm -rf $(FOUR_STATE_FAULT_DIR)
	@mkdir -p $(FOUR_STATE_FAULT_DIR)
	@cp -r rtl $(FOUR_STATE_FAULT_DIR)/rtl
	@sed -i "s/sym_valid <= 1'b0;/sym_valid <= sym_valid;/" $(FOUR_STATE_FAULT_DIR)/rtl/tcr_symbol_out.sv
	@! cmp -s rtl/tcr_symbol_out.sv $(FOUR_STATE_FAULT_DIR)/rtl/tcr_symbol_out.sv \
	    || { echo "FAIL check-four-state-fault: the reset of sym_valid was not found"; exit 1; }
	@status=0; \
	( $(call four_state_run,$(FOUR_STATE_FAULT_DIR)/run,+incdir+$(FOUR_STATE_FAULT_DIR)/rtl $(patsubst rtl/%,$(FOUR_STATE_FAULT_DIR)/rtl/%,$(FOUR_STATE_RTL)),,rtl); \
	  exit $$status ) > $(FOUR_STATE_FAULT_DIR)/check.log 2>&1 \
	    && { cat $(FOUR_STATE_FAULT_DIR)/check.log; echo "FAIL check-four-state-fault: the check passed RTL without the reset of sym_valid"; exit 1; }; \
	grep -q "^FAIL rtl: sym_valid unknown" $(FOUR_STATE_FAULT_DIR)/check.log \
	    || { cat $(FOUR_STATE_FAULT_DIR)/check.log; echo "FAIL check-four-state-fault: the check failed, but not on sym_valid"; exit 1; }; \
	grep "^FAIL rtl: sym_valid" $(FOUR_STATE_FAULT_DIR)/check.log | sed "s/^/  /"
	@echo "PASS check-four-state-fault: the check fails on RTL without the reset of sym_valid"
