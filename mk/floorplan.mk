# FLOORPLAN CHECK ON THE FINAL DATABASES
# The floorplan and scan check that CI runs on the placed DEF, here on the routed base and on the
# revision, so that a release run judges the layouts that it hands over. On the revision the
# spares that the ECO's reports list as taken are held to that list, and all others to the
# spare state.

ECO_TAKEN_REPORTS = $(ECO_REPORTS)/eco_route.txt $(ECO_REPORTS)/eco_timing.txt
FLOORPLAN_FINAL_DIR = $(FLOW_DIR)/check_floorplan
ECO_FLOORPLAN_DIR   = $(ECO_CHECKS)/floorplan

.PHONY: check-floorplan-final check-floorplan-final-fault eco-check-floorplan eco-check-floorplan-fault
TARGETS += check-floorplan-final check-floorplan-final-fault eco-check-floorplan eco-check-floorplan-fault

OWN_CHECKS       += check-floorplan-final
OWN_CHECK_FAULTS += check-floorplan-final-fault
ECO_OWN_CHECKS   += eco-check-floorplan
ECO_FAULTS       += eco-check-floorplan-fault

# A shell fragment that runs the check and keeps its log: $(1) DEF, $(2) settings, $(3) log,
# $(4) more of the environment. status is 0 only where the check printed its pass line.
define floorplan_run
mkdir -p $(dir $(3)); status=0; \
$(CHECK_ENV) CHECK_CONFIG=$(2) CHECK_DEF=$(1) $(4) $(CHECK_PNR) scripts/check_floorplan.tcl > $(3) 2>&1 || status=1; \
grep -q "^FLOORPLAN CHECK PASSED" $(3) || status=1
endef

# A fault run: $(1) bad DEF, $(2) settings, $(3) log, $(4) more of the environment, $(5) the
# verdict that must fail, $(6) what the bad input is.
define floorplan_fault
	@$(call floorplan_run,$(1),$(2),$(3),$(4)); \
	if [ $$status = 0 ]; then cat $(3); echo "FAIL $@: the check passed $(6)"; exit 1; fi; \
	grep "^FAIL $(5)" $(3) || { grep -E "^(FAIL|CHECK)" $(3); echo "FAIL $@: the check failed on $(6), but not on $(5)"; exit 1; }
endef

# The three bad layouts of CI's fault run, made from a final DEF: $(1) DEF, $(2) folder,
# $(3) settings, $(4) more of the environment. The first SRAM is turned by 90 degrees, the spare
# group g05 is taken out, and the spare flop of g03 is clocked behind the first clock gate. Only
# the group's cells are taken out of COMPONENTS, since on a routed DEF nets named after them run
# on over several lines; their pins leave every net.
define floorplan_layout_faults
	@mkdir -p $(2)
	awk '/^COMPONENTS/ { on = 1 } on && / RM_IHPSG13_/ && !done { sub(/\) [NSEWF]+ ;/, ") W ;"); done = 1 } { print }' \
	    $(1) > $(2)/rotated_macro.def
	$(call floorplan_fault,$(2)/rotated_macro.def,$(3),$(2)/rotated_macro.log,$(4),orientation,a rotated macro)
	awk '/^COMPONENTS/ { parts = 1 } /^END COMPONENTS/ { parts = 0 } parts && /^ *- spare_(tie_)?g05_/ { next } \
	    /^NETS/ { nets = 1 } nets { gsub(/ \( spare_(tie_)?g05_[^ ]+ [^ ]+ \)/, "") } { print }' \
	    $(1) > $(2)/missing_spares.def
	$(call floorplan_fault,$(2)/missing_spares.def,$(3),$(2)/missing_spares.log,$(4),spare_grid,a missing spare group)
	awk -v flop="( spare_g03_flop_0 CLK )" 'FNR == NR { if (/ sg13g2_slgcp_1 / && gate == "") gate = "( " $$2 " GCLK )"; next } \
	    /^NETS/ { nets = 1 } nets && (at = index($$0, " " flop)) { $$0 = substr($$0, 1, at - 1) substr($$0, at + length(flop) + 1) } \
	    nets && (at = index($$0, gate)) { $$0 = substr($$0, 1, at + length(gate) - 1) " " flop substr($$0, at + length(gate)) } { print }' \
	    $(1) $(1) > $(2)/gated_spare.def
	$(call floorplan_fault,$(2)/gated_spare.def,$(3),$(2)/gated_spare.log,$(4),spare_flop_clock,a gated spare flop)
endef

# BASE
check-floorplan-final: $(FINAL_DEF)
	@$(call floorplan_run,$(FINAL_DEF),flow/config.tcl,$(FLOORPLAN_FINAL_DIR)/check.log); \
	grep -E "^(PASS|FAIL|NOTE)|CHECK" $(FLOORPLAN_FINAL_DIR)/check.log; exit $$status

check-floorplan-final-fault: $(FINAL_DEF)
	$(call floorplan_layout_faults,$(FINAL_DEF),$(FLOORPLAN_FINAL_DIR)/fault,flow/config.tcl,)
	@echo "PASS $@: the check fails on the final DEF with a rotated macro, a missing spare group and a gated spare flop"

# REVISION
eco-check-floorplan: $(ECO_FINAL_DEF)
	@$(call floorplan_run,$(ECO_FINAL_DEF),$(ECO_CONFIG),$(ECO_FLOORPLAN_DIR)/check.log,CHECK_TAKEN="$(ECO_TAKEN_REPORTS)"); \
	grep -E "^(PASS|FAIL|NOTE)|CHECK" $(ECO_FLOORPLAN_DIR)/check.log; exit $$status

# Besides the bad layouts, three bad lists of taken cells must fail: the ECO's reports with their
# first taken spare left out (and their count one lower), which must fail the spare state of the
# untaken spares; with a free spare gate of the group g00 added, which must fail the list; and
# with a dead gate of the patch that no repair took added as taken again, which must fail too.
ECO_FLOORPLAN_FAULTS = $(ECO_FLOORPLAN_DIR)/fault

eco-check-floorplan-fault: $(ECO_FINAL_DEF)
	$(call floorplan_layout_faults,$(ECO_FINAL_DEF),$(ECO_FLOORPLAN_FAULTS),$(ECO_CONFIG),CHECK_TAKEN="$(ECO_TAKEN_REPORTS)")
	@for report in $(ECO_TAKEN_REPORTS); do test -f $$report || { echo "FAIL $@: no ECO report $$report"; exit 1; }; done
	@left=$$(sed -n 's/^taken_spare \([^ ]*\) .*/\1/p' $(ECO_REPORTS)/eco_route.txt | head -1); \
	[ -n "$$left" ] || { echo "FAIL $@: $(ECO_REPORTS)/eco_route.txt lists no taken spare"; exit 1; }; \
	echo "left out of the list: $$left"; \
	awk '/^taken_spare / && !done { done = 1; next } /^spares_taken / { $$2 = $$2 - 1 } { print }' \
	    $(ECO_REPORTS)/eco_route.txt > $(ECO_FLOORPLAN_FAULTS)/left_out_route.txt; \
	$(call floorplan_run,$(ECO_FINAL_DEF),$(ECO_CONFIG),$(ECO_FLOORPLAN_FAULTS)/left_out.log,CHECK_TAKEN="$(ECO_FLOORPLAN_FAULTS)/left_out_route.txt $(ECO_REPORTS)/eco_timing.txt"); \
	if [ $$status = 0 ]; then cat $(ECO_FLOORPLAN_FAULTS)/left_out.log; echo "FAIL $@: the check passed a list without $$left"; exit 1; fi; \
	grep "^FAIL spare_ties: .*$$left" $(ECO_FLOORPLAN_FAULTS)/left_out.log \
	    || { grep -E "^(FAIL|CHECK)" $(ECO_FLOORPLAN_FAULTS)/left_out.log; echo "FAIL $@: the check failed, but not on $$left"; exit 1; }
	@free=$$(awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	    on && $$1 == "-" && $$2 ~ /^spare_g00_/ && $$2 !~ /_flop_/ { print $$2, $$3 }' $(ECO_FINAL_DEF) \
	    | grep -v -w -F -f <(sed -n 's/^taken_spare \([^ ]*\) .*/\1/p' $(ECO_TAKEN_REPORTS)) | head -1); \
	[ -n "$$free" ] || { echo "FAIL $@: the group g00 has no spare gate outside the list"; exit 1; }; \
	echo "added to the list: $${free% *}"; \
	awk -v free="$$free" '/^spares_taken / { $$2 = $$2 + 1; print; split(free, part, " "); print "taken_spare " part[1] " " part[2] " for a fault run"; next } { print }' \
	    $(ECO_REPORTS)/eco_timing.txt > $(ECO_FLOORPLAN_FAULTS)/free_listed_timing.txt; \
	$(call floorplan_run,$(ECO_FINAL_DEF),$(ECO_CONFIG),$(ECO_FLOORPLAN_FAULTS)/free_listed.log,CHECK_TAKEN="$(ECO_REPORTS)/eco_route.txt $(ECO_FLOORPLAN_FAULTS)/free_listed_timing.txt"); \
	if [ $$status = 0 ]; then cat $(ECO_FLOORPLAN_FAULTS)/free_listed.log; echo "FAIL $@: the check passed a list with the free spare $${free% *}"; exit 1; fi; \
	grep "^FAIL spare_taken: .*$${free% *} listed as taken, still a free spare" $(ECO_FLOORPLAN_FAULTS)/free_listed.log \
	    || { grep -E "^(FAIL|CHECK)" $(ECO_FLOORPLAN_FAULTS)/free_listed.log; echo "FAIL $@: the check failed, but not on $${free% *}"; exit 1; }
	@dead=$$(sed -n '/^set eco_dead {/,/^}/p' $(ECO_PATCH) | tr -d '{}' | awk 'NF == 1 { print $$1 }' | grep -E '^[A-Za-z0-9_]+$$' \
	    | grep -v -x -F -f <(sed -n 's/^taken_dead \([^ ]*\) .*/\1/p' $(ECO_TAKEN_REPORTS)) | head -1); \
	[ -n "$$dead" ] || { echo "FAIL $@: $(ECO_PATCH) leaves no dead gate outside the list"; exit 1; }; \
	kind=$$(awk -v name="$$dead" '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" && $$2 == name { print $$3; exit }' $(ECO_FINAL_DEF)); \
	[ -n "$$kind" ] || { echo "FAIL $@: the dead gate $$dead is not in $(ECO_FINAL_DEF)"; exit 1; }; \
	echo "dead gate added to the list: $$dead"; \
	awk -v name="$$dead" -v kind="$$kind" '/^dead_taken / { $$2 = $$2 + 1; print; print "taken_dead " name " " kind " for a fault run"; next } { print }' \
	    $(ECO_REPORTS)/eco_timing.txt > $(ECO_FLOORPLAN_FAULTS)/dead_listed_timing.txt; \
	$(call floorplan_run,$(ECO_FINAL_DEF),$(ECO_CONFIG),$(ECO_FLOORPLAN_FAULTS)/dead_listed.log,CHECK_TAKEN="$(ECO_REPORTS)/eco_route.txt $(ECO_FLOORPLAN_FAULTS)/dead_listed_timing.txt"); \
	if [ $$status = 0 ]; then cat $(ECO_FLOORPLAN_FAULTS)/dead_listed.log; echo "FAIL $@: the check passed a list with the tied-off dead gate $$dead"; exit 1; fi; \
	grep "^FAIL dead_taken: .*$$dead listed as taken, still tied off" $(ECO_FLOORPLAN_FAULTS)/dead_listed.log \
	    || { grep -E "^(FAIL|CHECK)" $(ECO_FLOORPLAN_FAULTS)/dead_listed.log; echo "FAIL $@: the check failed, but not on $$dead"; exit 1; }
	@echo "PASS $@: the check fails on the revision with a rotated macro, a missing spare group, a gated spare flop, a taken spare left out of the list, a free spare listed and a tied-off dead gate listed"
