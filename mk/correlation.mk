# TIMING CORRELATION
# The flow's worst endpoints of each mode and every output port against sign-off's slack on the
# same routed block. CORRELATION_SIGNOFF names the output folder of a sign-off run that holds the
# slack check.
CORRELATION_SIGNOFF ?= $(BUILD)/signoff/tcr
CORRELATION_LIMIT   ?= 0.030
CORRELATION_PATHS   := $(REPORTS)/final_paths.txt
CORRELATION_PORTS   := $(REPORTS)/final_ports.txt
CORRELATION_FAULTS  := $(FLOW_DIR)/fault/correlation
CORRELATE = python3 scripts/timing_correlation.py --signoff $(CORRELATION_SIGNOFF) --layout $(FINAL_DEF) --limit $(CORRELATION_LIMIT)

.PHONY: check-timing-correlation check-timing-correlation-fault
TARGETS += check-timing-correlation check-timing-correlation-fault

check-timing-correlation: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	$(CORRELATE) --flow $(CORRELATION_PATHS) --ports $(CORRELATION_PORTS) --tables $(REPORTS)/timing_correlation.rst

# The check must fail on the same endpoints timed on the nominal extraction in every scene, on a
# copy of the flow's list whose worst setup slack is 40 ps kinder than it was, and on a copy of
# the output ports whose first hold slack is 40 ps worse.
check-timing-correlation-fault: $(FINAL_DEF)
	@mkdir -p $(CORRELATION_FAULTS)
	@! $(CORRELATE) --flow $(REPORTS)/final_paths_nominal.txt > $(CORRELATION_FAULTS)/nominal.log 2>&1 \
	    || { cat $(CORRELATION_FAULTS)/nominal.log; echo "FAIL check-timing-correlation-fault: the nominal extraction passed"; exit 1; }
	@grep -m 3 "^FAIL func setup slow" $(CORRELATION_FAULTS)/nominal.log \
	    || { cat $(CORRELATION_FAULTS)/nominal.log; echo "FAIL check-timing-correlation-fault: the nominal run failed, but not on setup"; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$1 == "func" && $$3 == "setup" && !done { $$5 = sprintf("%.4f", $$5 + 0.040); done = 1 } { print }' \
	    $(CORRELATION_PATHS) > $(CORRELATION_FAULTS)/kind_setup.txt
	@! $(CORRELATE) --flow $(CORRELATION_FAULTS)/kind_setup.txt > $(CORRELATION_FAULTS)/kind_setup.log 2>&1 \
	    || { cat $(CORRELATION_FAULTS)/kind_setup.log; echo "FAIL check-timing-correlation-fault: a 40 ps kinder setup slack passed"; exit 1; }
	@grep "^FAIL func setup slow" $(CORRELATION_FAULTS)/kind_setup.log \
	    || { cat $(CORRELATION_FAULTS)/kind_setup.log; echo "FAIL check-timing-correlation-fault: the doctored list failed, but not on its setup row"; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$1 == "func" && $$3 == "hold" && !done { $$5 = sprintf("%.4f", $$5 - 0.040); done = 1 } { print }' \
	    $(CORRELATION_PORTS) > $(CORRELATION_FAULTS)/late_output.txt
	@! $(CORRELATE) --flow $(CORRELATION_PATHS) --ports $(CORRELATION_FAULTS)/late_output.txt > $(CORRELATION_FAULTS)/late_output.log 2>&1 \
	    || { cat $(CORRELATION_FAULTS)/late_output.log; echo "FAIL check-timing-correlation-fault: a 40 ps worse output hold passed"; exit 1; }
	@grep "^FAIL func hold fast output" $(CORRELATION_FAULTS)/late_output.log \
	    || { cat $(CORRELATION_FAULTS)/late_output.log; echo "FAIL check-timing-correlation-fault: the doctored ports failed, but not on their hold row"; exit 1; }
	@echo "PASS check-timing-correlation-fault: the check fails on the nominal extraction, a doctored slack and a doctored output"
