# RELEASE EQUIVALENCE
# Proves a candidate RTL equal to the release 1.0 RTL, register by register, for changes that
# only move holding registers behind clock gates. Every register of the base pairs with one
# register of the candidate, and every output and SRAM pin is compared, with scan_en held at 0.
# A library clock gate may stand for the enable of its flip-flops, so a gate must open in exactly
# the cycles in which release 1.0 loaded its registers. The claim holds from every state in
# which the pairs agree, so an enable that differs only in states that no run reaches fails too.
#
# Left out: scan shift, glitches and timing of the gated clocks, the latches of new clock gates
# (taken as enables, with no partner), x (the candidate's x constants are proved at 0 alone), and
# the inside of the SRAM macros. A widened enable that needs a long run to show ends as no answer
# (exit 2), which fails as well. Renamed or split registers pair by behaviour only, and a
# difference in them also ends as no answer.

# The candidate is a folder, or a commit whose rtl/ is taken.
EQ_RELEASE_BASE     ?= 7c76292
# The candidate is the working tree's RTL with the files of the idle-lane change taken from the
# commit before it (8bce45a), since holding the idle lane changes values in idle cycles and is left
# to the testbench. The frame grid is taken from the commit before its period-mode mend (057c199),
# which changes function on purpose and is left to the back-end bench; that copy holds the frame
# grid's own gating. The rest of the tree, every gate of the gating-only change included, is proved.
EQ_RELEASE_REV      ?= rtl
EQ_RELEASE_KEEP     ?= 8bce45a
EQ_RELEASE_KEEP_FILES ?= rtl/tcr.sv rtl/tcr_farrow.sv rtl/tcr_sine_table.sv rtl/tcr_derotator.sv \
                         057c199:rtl/tcr_frame_grid.sv
EQ_RELEASE_DIR      ?= $(BUILD)/equiv_release
EQ_RELEASE_THREADS  ?= 4
EQ_RELEASE_WALL_S   ?= $(EQCHECK_WALL_S)
EQ_RELEASE_YOSYS    ?= yosys
EQ_RELEASE_SCRIPT   ?= tools/equiv_release.sh

# The fault patch must widen one gate's enable in the candidate, and the proof must then find a
# difference at that gate's registers.
EQ_RELEASE_FAULT          ?= tests/faults/tcr_cfg_address_gate_open.patch
EQ_RELEASE_FAULT_REGISTER ?= u_cfg.dec_addr

.PHONY: equiv-release equiv-release-fault
TARGETS += equiv-release equiv-release-fault

# $(1) work folder, $(2) fault patch or nothing
define equiv_release
	SYNTH_REF="$(SYNTH_REF)" EQCHECK="$(EQCHECK)" EQ_YOSYS="$(EQ_RELEASE_YOSYS)" EQ_DIR=$(1) EQ_TOP=$(TOP) \
	EQ_BASE=$(EQ_RELEASE_BASE) EQ_REV=$(EQ_RELEASE_REV) EQ_KEEP_COMMIT=$(EQ_RELEASE_KEEP) \
	EQ_KEEP_FILES="$(EQ_RELEASE_KEEP_FILES)" EQ_FAULT=$(2) EQ_LIBS="$(SLOW_LIBS)" \
	EQ_THREADS=$(EQ_RELEASE_THREADS) EQ_WALL=$(EQ_RELEASE_WALL_S) $(EQ_RELEASE_SCRIPT)
endef

equiv-release:
	@$(call equiv_release,$(EQ_RELEASE_DIR)/proof,)

equiv-release-fault:
	@mkdir -p $(EQ_RELEASE_DIR)
	@status=0; $(call equiv_release,$(EQ_RELEASE_DIR)/fault,$(EQ_RELEASE_FAULT)) > $(EQ_RELEASE_DIR)/fault.log 2>&1 || status=$$?; \
	cat $(EQ_RELEASE_DIR)/fault.log; \
	if [ $$status -ne 1 ]; then \
	    echo "FAIL equiv-release-fault: the widened enable ended with exit $$status, not as a difference"; exit 1; \
	fi; \
	if ! grep -qE "^equiv-release: (differs at $(EQ_RELEASE_FAULT_REGISTER)\b|points that differ.*: $(EQ_RELEASE_FAULT_REGISTER)_reg\b)" \
	        $(EQ_RELEASE_DIR)/fault.log; then \
	    echo "FAIL equiv-release-fault: the proof failed, but not at $(EQ_RELEASE_FAULT_REGISTER)"; exit 1; \
	fi; \
	echo "PASS equiv-release-fault: the widened enable of $(EQ_RELEASE_FAULT_REGISTER) fails the proof"
