# CONTROL UNITS
# Configuration port and lock detector, each in its own testbench.

CONTROL_BUILD    := $(BUILD)/control
CONTROL_TESTS    := tests/unit/control
CONTROL_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CONTROL_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CONTROL_MODELS   := -v $(CONTROL_CELLS)/sg13g2_stdcell.v -v $(CONTROL_CELLS)/sg13g2_udp.v \
                    $(CONTROL_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(CONTROL_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CONTROL_CFG_RTL  := rtl/tcr_cfg.sv rtl/tcr_clock_gate.sv rtl/tcr_reset_sync.sv
CONTROL_LOCK_RTL := rtl/tcr_lock_detect.sv rtl/tcr_sram_1p_64x64.sv rtl/tcr_clock_gate.sv rtl/tcr_reset_sync.sv
CONTROL_TAPS     := 5 7 9 11
CONTROL_SEEDS    := 1 2 3
VERILATOR        ?= verilator

TARGETS += unit-control unit-control-verilator lint-top check-port-paths check-port-paths-fault

.PHONY: unit-control unit-control-verilator lint-control lint-top check-port-paths check-port-paths-fault

# LINT
# Warnings from the kit's models are switched off by file; every warning in our RTL stops the build.
lint-control:
	@for file in $(CONTROL_CELLS)/sg13g2_stdcell.v $(CONTROL_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v; do \
	    test -f $$file || { echo "lint-control: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(CONTROL_BUILD)
	@printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\n' "$(CONTROL_CELLS)" "$(CONTROL_SRAM)" \
	    > $(CONTROL_BUILD)/models.vlt
	@set -e; \
	for taps in $(CONTROL_TAPS); do \
	    $(VERILATOR) --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -GBE_TAPS=$$taps \
	        --top-module tcr_cfg $(CONTROL_BUILD)/models.vlt $(CONTROL_CFG_RTL) $(CONTROL_MODELS); \
	done; \
	$(VERILATOR) --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
	    --top-module tcr_lock_detect $(CONTROL_BUILD)/models.vlt $(CONTROL_LOCK_RTL) $(CONTROL_MODELS)
	@echo "lint-control: clean"

# The whole block, with three waivers: scan_in is read only by the chains that are stitched
# after placement, the carrier NCO takes its loop outputs in every cycle and leaves the
# update pulse unread, and the two-port wrapper leaves the write port's read data open.
CONTROL_TOP_RTL    := $(sort $(wildcard rtl/tcr*.sv))
CONTROL_TOP_MODELS := $(CONTROL_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(CONTROL_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                      $(CONTROL_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

lint-top:
	@mkdir -p $(CONTROL_BUILD)
	@printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/*"\n%s\n%s\n%s\n' \
	    "$(CONTROL_CELLS)" "$(CONTROL_SRAM)" \
	    'lint_off -rule UNUSEDSIGNAL -file "*rtl/tcr.sv" -match "*scan_in*"' \
	    'lint_off -rule UNUSEDSIGNAL -file "*rtl/tcr.sv" -match "*car_upd*"' \
	    'lint_off -rule PINCONNECTEMPTY -file "*rtl/tcr_sram_2p_256x32.sv" -match "*A_DOUT*"' \
	    > $(CONTROL_BUILD)/top.vlt
	$(VERILATOR) --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL +incdir+rtl \
	    --top-module tcr $(CONTROL_BUILD)/top.vlt $(CONTROL_TOP_RTL) $(CONTROL_MODELS) $(CONTROL_TOP_MODELS)
	@echo "lint-top: clean"

# PORT PATHS
# No input port may reach an output port without passing a register. Synthesis lists them from
# the elaborated design, with the kit's cells and macros from their Liberty: $(1) folder,
# $(2) include folder, $(3) sources.
CONTROL_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

define port_paths
	@mkdir -p $(1)
	@rm -f $(1)/port_paths.txt
	@PORT_PATHS_CELLS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	 PORT_PATHS_RAMS="$(foreach macro,$(CONTROL_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)" \
	 PORT_PATHS_INCLUDE=$(2) PORT_PATHS_RTL="$(3)" PORT_PATHS_OUT=$(1)/port_paths.txt \
	 $(SYNTH_PORT_PATHS) > $(1)/port_paths.log 2>&1 || { tail -20 $(1)/port_paths.log; exit 1; }
	@test -f $(1)/port_paths.txt || { echo "check-port-paths: no list written"; exit 1; }
endef

check-port-paths:
	@test -n "$(SYNTH_PORT_PATHS)" || { echo "check-port-paths: the tools include sets no SYNTH_PORT_PATHS command"; exit 1; }
	$(call port_paths,$(CONTROL_BUILD),rtl,$(CONTROL_TOP_RTL))
	@if grep -q . $(CONTROL_BUILD)/port_paths.txt; then \
	    echo "check-port-paths: inputs with a combinational path to an output:"; \
	    cat $(CONTROL_BUILD)/port_paths.txt; exit 1; \
	fi
	@echo "check-port-paths: no path from an input port to an output port"

# A copy of the RTL that drives scan_out[0] from cfg_in_valid and sym_ready must list both.
PORT_PATHS_FAULT := $(CONTROL_BUILD)/port_paths_fault

check-port-paths-fault:
	@rm -rf $(PORT_PATHS_FAULT)
	@mkdir -p $(PORT_PATHS_FAULT)
	@cp -r rtl $(PORT_PATHS_FAULT)/rtl
	@sed -i "s/assign scan_out = 8'd0;/assign scan_out = {7'd0, cfg_in_valid \& sym_ready};/" $(PORT_PATHS_FAULT)/rtl/tcr.sv
	@! cmp -s rtl/tcr.sv $(PORT_PATHS_FAULT)/rtl/tcr.sv \
	    || { echo "FAIL check-port-paths-fault: the tie of scan_out was not found"; exit 1; }
	$(call port_paths,$(PORT_PATHS_FAULT),$(PORT_PATHS_FAULT)/rtl,$(patsubst rtl/%,$(PORT_PATHS_FAULT)/rtl/%,$(CONTROL_TOP_RTL)))
	@grep -qx cfg_in_valid $(PORT_PATHS_FAULT)/port_paths.txt && grep -qx sym_ready $(PORT_PATHS_FAULT)/port_paths.txt \
	    || { cat $(PORT_PATHS_FAULT)/port_paths.txt; echo "FAIL check-port-paths-fault: the check missed cfg_in_valid or sym_ready"; exit 1; }
	@echo "PASS check-port-paths-fault: the check lists both inputs of a combinational scan_out"

# SIMULATION
# A run passes only when the simulator exits 0 and the testbench printed its PASS line.
define control_run
	$(1) > $(CONTROL_BUILD)/$(2).log 2>&1 || { tail -20 $(CONTROL_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep -q '^PASS$$' $(CONTROL_BUILD)/$(2).log || { tail -20 $(CONTROL_BUILD)/$(2).log; echo "$(2) failed"; exit 1; }; \
	grep -h '^unit ' $(CONTROL_BUILD)/$(2).log
endef

unit-control: lint-control
	@set -e; \
	for seed in $(CONTROL_SEEDS); do \
	    $(call control_run,$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps --top tcr_cfg_tb \
	        $(CONTROL_CFG_RTL) $(CONTROL_TESTS)/tcr_cfg_tb.sv $(CONTROL_MODELS) +seed=$$seed,cfg_$$seed); \
	    $(call control_run,$(SIM) --threads $(SIM_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL --top tcr_lock_detect_tb \
	        $(CONTROL_LOCK_RTL) $(CONTROL_TESTS)/tcr_lock_detect_tb.sv $(CONTROL_MODELS) +seed=$$seed,lock_$$seed); \
	done
	@echo "unit-control: all runs passed"

# The same testbenches built by the open simulator, whose registers start at zero. A gated
# register that missed its reset shows here and not in the four-state runs.
unit-control-verilator: lint-control
	@set -e; \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	    --top-module tcr_cfg_tb -Mdir $(CONTROL_BUILD)/obj_cfg \
	    $(CONTROL_CFG_RTL) $(CONTROL_TESTS)/tcr_cfg_tb.sv $(CONTROL_MODELS) > $(CONTROL_BUILD)/build_cfg.log 2>&1 \
	    || { tail -20 $(CONTROL_BUILD)/build_cfg.log; exit 1; }; \
	$(call control_run,$(CONTROL_BUILD)/obj_cfg/Vtcr_cfg_tb +seed=1,verilator_cfg); \
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
	    --top-module tcr_lock_detect_tb -Mdir $(CONTROL_BUILD)/obj_lock \
	    $(CONTROL_LOCK_RTL) $(CONTROL_TESTS)/tcr_lock_detect_tb.sv $(CONTROL_MODELS) > $(CONTROL_BUILD)/build_lock.log 2>&1 \
	    || { tail -20 $(CONTROL_BUILD)/build_lock.log; exit 1; }; \
	$(call control_run,$(CONTROL_BUILD)/obj_lock/Vtcr_lock_detect_tb +seed=1,verilator_lock)
	@echo "unit-control-verilator: all runs passed"
