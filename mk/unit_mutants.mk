# SURVIVING MUTANTS
# The sign-off mutant check scores the locked testbench only. Each mutant that it leaves alive is
# a patch in tests/faults, and its unit test under tests/unit/mutants must pass on the RTL and fail
# on a copy of the RTL with the patch applied, printing the message given for it here. Two
# survivors change no value that the design uses, so no test can show them; their reasons are
# printed instead, once their patches are seen to apply. MUTANT_SOURCE names another root with an
# rtl folder, such as the revised design's copy (unit-survivors-eco).

MUTANT_BUILD     := $(BUILD)/survivors
MUTANT_SOURCE    ?= .
MUTANT_TESTS     := tests/unit/mutants
MUTANT_FAULTS    := tests/faults
MUTANT_BACK_ARGS ?=
MUTANT_VECTORS   := $(MUTANT_BUILD)/vectors
MUTANT_OWN_SRAM  := tests/sram/tcr_sram_model_1p.sv tests/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv \
                    tests/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
MUTANT_KIT_2P    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
MUTANT_SIM        = $(SIM) --threads 1 --build-threads 1 --timescale 1ns/1ps +define+FUNCTIONAL
PYTHON           ?= python3

TARGETS += unit-survivors unit-survivors-eco

.PHONY: unit-survivors unit-survivors-eco mutant-inputs

# RUNS
# For each run: its top, its files with $(1) as the RTL folder, its arguments, and the lines that
# a passing log holds from the bench inside and from the watch around it.
mutant_top_phase_step   := tcr_phase_step_gates_tb
mutant_files_phase_step  = $(addprefix $(1)/,tcr_phase_interp.sv tcr_phase_step.sv tcr_clock_gate.sv) \
                           $(BACK_TESTS)/tcr_phase_interp_tb.sv $(MUTANT_TESTS)/tcr_gate_count.sv \
                           $(MUTANT_TESTS)/tcr_phase_step_gates_tb.sv $(BACK_MODELS)
mutant_args_phase_step  := +seed=1
mutant_bench_phase_step := ^PASS$$
mutant_watch_phase_step := ^WATCH PASS$$

mutant_top_ring         := tcr_ring_watch_tb
mutant_files_ring        = $(addprefix $(1)/,$(notdir $(BACK_RTL))) $(BACK_TESTS)/tcr_back_tb.sv \
                           $(MUTANT_TESTS)/tcr_gate_count.sv $(MUTANT_TESTS)/tcr_ring_watch_tb.sv $(BACK_MODELS)
mutant_args_ring         = +test=sustained +seed=1 +vectors=$(MUTANT_VECTORS) $(MUTANT_BACK_ARGS)
mutant_bench_ring       := ^PASS$$
mutant_watch_ring       := ^WATCH PASS$$

mutant_top_ring_sram    := tcr_sram_back_tb
mutant_files_ring_sram   = $(addprefix $(1)/,$(notdir $(BACK_RTL))) $(BACK_TESTS)/tcr_back_tb.sv tb/sg13g2_slgcp_1.v \
                           $(MUTANT_OWN_SRAM) tests/sram/tcr_sram_ring_monitor.sv tests/sram/tcr_sram_back_tb.sv
mutant_args_ring_sram    = +test=sustained +seed=1 +vectors=$(MUTANT_VECTORS) $(MUTANT_BACK_ARGS)
mutant_bench_ring_sram  := ^PASS$$
mutant_watch_ring_sram  := ^SRAM PASS$$

mutant_top_sample       := tcr_sample_gates_tb
mutant_files_sample      = $(MUTANT_KIT_2P) tb/sg13g2_slgcp_1.v \
                           $(addprefix $(1)/,tcr_sram_2p_256x32.sv tcr_clock_gate.sv $(notdir $(FRONT_OWN))) \
                           $(FRONT_BENCH) $(MUTANT_TESTS)/tcr_gate_count.sv $(MUTANT_TESTS)/tcr_sample_gates_tb.sv
mutant_args_sample      := +test=capture +seed=1
mutant_bench_sample     := ^TEST PASS capture$$
mutant_watch_sample     := ^WATCH PASS$$

mutant_top_lock         := tcr_lock_ram_tb
mutant_files_lock        = $(addprefix $(1)/,tcr_lock_detect.sv tcr_sram_1p_64x64.sv tcr_clock_gate.sv tcr_reset_sync.sv) \
                           tb/sg13g2_slgcp_1.v $(MUTANT_OWN_SRAM) $(MUTANT_TESTS)/tcr_gate_count.sv $(MUTANT_TESTS)/tcr_lock_ram_tb.sv
mutant_args_lock        := +seed=1
mutant_bench_lock       := ^tcr_lock_ram_tb:
mutant_watch_lock       := ^WATCH PASS$$

mutant_top_cfg_address   := tcr_cfg_address_tb
mutant_files_cfg_address  = $(addprefix $(1)/,tcr_cfg.sv tcr_clock_gate.sv tcr_reset_sync.sv) tb/sg13g2_slgcp_1.v \
                            $(MUTANT_TESTS)/tcr_cfg_address_tb.sv
mutant_args_cfg_address  := +seed=1
mutant_bench_cfg_address := ^tcr_cfg_address_tb:
mutant_watch_cfg_address := ^PASS$$

# One run: $(1) run, $(2) RTL folder, $(3) log. Leaves passed=1 only when the simulator exits 0
# and the log holds both pass lines.
define mutant_run
$(MUTANT_SIM) +incdir+$(2) --top $(mutant_top_$(1)) $(call mutant_files_$(1),$(2)) $(mutant_args_$(1)) > $(3) 2>&1 \
    && grep -q '$(mutant_bench_$(1))' $(3) && grep -q '$(mutant_watch_$(1))' $(3) && passed=1 || passed=0;
endef

MUTANT_RUNS := phase_step ring ring_sram sample lock cfg_address

# SURVIVORS
# A survivor is shown when every one of its runs fails on the patched copy with its message, and
# passed on the RTL. Arguments: $(1) number, $(2) patch name; for a run also $(3) run and
# $(4) message, an extended regular expression without commas or quotes.
define survivor_copy
root=$(MUTANT_BUILD)/$(2); rm -rf $$root; mkdir -p $$root; cp -r $(MUTANT_SOURCE)/rtl $$root/; shown=""; \
patch -p1 -d $$root --quiet --no-backup-if-mismatch --reject-file=- < $(MUTANT_FAULTS)/$(2).patch > $$root/patch.log 2>&1 \
    && applied=1 || { applied=0; failed=1; echo "FAIL survivor $(1): $(2).patch does not apply to $(MUTANT_SOURCE)/rtl"; };
endef

define survivor_run
if [ $$applied = 1 ]; then \
    log=$$root/$(3).log; $(call mutant_run,$(3),$$root/rtl,$$log) \
    message=$$(grep -m 1 -E '$(4)' $$log); \
    if [ $$clean_$(3) != 1 ]; then \
        echo "FAIL survivor $(1): the $(3) run does not pass on the RTL"; failed=1; applied=0; \
    elif [ $$passed = 1 ]; then \
        echo "FAIL survivor $(1): the $(3) run passes with $(2).patch, see $$log"; failed=1; applied=0; \
    elif [ -z "$$message" ]; then \
        echo "FAIL survivor $(1): the $(3) run failed with $(2).patch for another reason, see $$log"; failed=1; applied=0; \
    else \
        shown="$$shown, $(mutant_top_$(3)): $$message"; \
    fi; \
fi;
endef

define survivor_shown
if [ $$applied = 1 ]; then echo "survivor $(1) ($(2).patch) shown$$shown"; fi;
endef

define survivor_reason
if [ $$applied = 1 ]; then echo "survivor $(1) ($(2).patch applies) shown by no test: $(MUTANT_REASON_$(1))"; fi;
endef

# REASONS
MUTANT_REASON_0 = gen_state is reset to GEN_IDLE and loads only GEN_IDLE to GEN_DRAIN (0 to 4), so a GEN_DATA \
    compare that ignores bit 2 differs only in state 6, which is never reached.
MUTANT_REASON_2 = the timing NCO registers nco_base0 as 2'b10 only with nco_valid[0] low, when lane 0 lies two or \
    more samples past w[2]. Lane 0 of such a cycle reaches only far_i0 and rot_i0 with their valid bits low, and \
    neither the band-edge line nor the estimator takes them then.

# TARGETS
mutant-inputs:
	@test -n "$(BACK_RTL)" -a -n "$(FRONT_OWN)" || { echo "unit-survivors: the unit file lists are not defined"; exit 1; }
	@for file in $(addprefix $(MUTANT_SOURCE)/rtl/,$(notdir $(BACK_RTL) $(FRONT_OWN))) $(MUTANT_KIT_2P) $(MUTANT_OWN_SRAM); do \
	    test -f $$file || { echo "unit-survivors: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(MUTANT_VECTORS)
	@$(PYTHON) $(BACK_TESTS)/gen_back_vectors.py --seed 1 --out $(MUTANT_VECTORS) > $(MUTANT_BUILD)/vectors.log 2>&1 \
	    || { cat $(MUTANT_BUILD)/vectors.log; exit 1; }

unit-survivors: mutant-inputs
	@failed=0; \
	$(foreach run,$(MUTANT_RUNS),\
	    $(call mutant_run,$(run),$(MUTANT_SOURCE)/rtl,$(MUTANT_BUILD)/clean_$(run).log) \
	    clean_$(run)=$$passed; \
	    if [ $$passed = 1 ]; then echo "pass $(mutant_top_$(run)) $(strip $(filter-out +vectors=%,$(mutant_args_$(run)))) on $(MUTANT_SOURCE)/rtl"; \
	    else failed=1; echo "FAIL $(mutant_top_$(run)) $(strip $(filter-out +vectors=%,$(mutant_args_$(run)))) on $(MUTANT_SOURCE)/rtl, see $(MUTANT_BUILD)/clean_$(run).log"; fi;) \
	$(call survivor_copy,0,tcr_cfg_response_data_state_bit2_low) \
	$(call survivor_reason,0,tcr_cfg_response_data_state_bit2_low) \
	$(call survivor_copy,2,tcr_farrow_lane0_base_two_as_zero) \
	$(call survivor_reason,2,tcr_farrow_lane0_base_two_as_zero) \
	$(call survivor_copy,16,tcr_phase_step_remainder_load_high) \
	$(call survivor_run,16,tcr_phase_step_remainder_load_high,phase_step,^GATE FAIL: the remainder gate) \
	$(call survivor_shown,16,tcr_phase_step_remainder_load_high) \
	$(call survivor_copy,18,tcr_pilot_ring_bank3_read_on_write) \
	$(call survivor_run,18,tcr_pilot_ring_bank3_read_on_write,ring,^GATE FAIL: the read gate of bank 3) \
	$(call survivor_run,18,tcr_pilot_ring_bank3_read_on_write,ring_sram,^ring monitor: unknown symbol .* from bank 3) \
	$(call survivor_shown,18,tcr_pilot_ring_bank3_read_on_write) \
	$(call survivor_copy,20,tcr_lock_detect_record_write_through) \
	$(call survivor_run,20,tcr_lock_detect_record_write_through,lock,^WRITE FAIL: [0-9]+ record writes were write-throughs) \
	$(call survivor_shown,20,tcr_lock_detect_record_write_through) \
	$(call survivor_copy,24,tcr_sample_ring_odd_read_gate_open) \
	$(call survivor_run,24,tcr_sample_ring_odd_read_gate_open,sample,^GATE FAIL: the read gate of the odd bank) \
	$(call survivor_shown,24,tcr_sample_ring_odd_read_gate_open) \
	$(call survivor_copy,28,tcr_pilot_ring_interpolate_mode_three) \
	$(call survivor_run,28,tcr_pilot_ring_interpolate_mode_three,ring,^MODE FAIL: [0-9]+ period commands with mode 3) \
	$(call survivor_shown,28,tcr_pilot_ring_interpolate_mode_three) \
	$(call survivor_copy,30,tcr_cfg_address_increment_bit5_low) \
	$(call survivor_run,30,tcr_cfg_address_increment_bit5_low,cfg_address,^ADDRESS FAIL: write packet at 01e: 0 DESC pushes) \
	$(call survivor_shown,30,tcr_cfg_address_increment_bit5_low) \
	$(call survivor_copy,96,tcr_lock_detect_read_pending_no_reset) \
	$(call survivor_run,96,tcr_lock_detect_read_pending_no_reset,lock,^RESET FAIL: [0-9]+ cycles with an unknown RAM enable) \
	$(call survivor_shown,96,tcr_lock_detect_read_pending_no_reset) \
	if [ $$failed = 0 ]; then echo "unit-survivors: every test passed on $(MUTANT_SOURCE)/rtl and failed on its mutant"; \
	else echo "unit-survivors: failed"; fi; \
	exit $$failed

# The revised design's copy, with the back-end runs held to the read-first rule.
unit-survivors-eco: eco-sources
	@$(MAKE) --no-print-directory unit-survivors MUTANT_SOURCE=$(ECO_SRC) MUTANT_BUILD=$(BUILD)/survivors-eco \
	    MUTANT_BACK_ARGS=+arbitration=read_first
