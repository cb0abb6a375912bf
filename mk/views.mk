# HAND-OFF VIEWS
# Each revision's views come from its routed block: tcr from the flow's final stage, tcr_eco
# from the functional ECO on that database. Both folders hold tcr.def, tcr.odb, tcr.v, tcr.gds,
# the nominal extraction tcr.spef and its corner-scaled copies tcr_slow.spef and tcr_fast.spef.
# The block keeps the cell name tcr in both, so the chip can take either.
REVISIONS          ?= tcr tcr_eco
REVISION           ?= tcr
VIEWS_FROM_tcr     ?= $(FINAL_DIR)
VIEWS_FROM_tcr_eco ?= $(BUILD)/eco/final
VIEWS_FROM         ?= $(VIEWS_FROM_$(REVISION))
VIEWS_ROOT         ?= $(BUILD)/views
VIEWS_OUT          ?= $(VIEWS_ROOT)/$(REVISION)
VIEWS_WORK         := $(VIEWS_OUT)/work
VIEWS_CORNERS      := slow typ fast
VIEWS_LAYOUT       := $(TOP).def $(TOP).odb $(TOP).v $(TOP).spef $(TOP)_slow.spef $(TOP)_fast.spef $(TOP).gds
VIEWS_FILES        := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
                      $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
VIEWS_LIBERTY_slow := $(SLOW_LIBS)
VIEWS_LIBERTY_typ  := $(TYP_LIBS)
VIEWS_LIBERTY_fast := $(FAST_LIBS)

.PHONY: views views-revision views-sdc-check views-fault
TARGETS += views views-revision views-fault
OWN_CHECK_FAULTS += views-fault handoff-fault

views:
	@status=0; \
	for revision in $(REVISIONS); do \
	    $(MAKE) --no-print-directory views-revision REVISION=$$revision || { echo "FAIL views: revision $$revision"; status=1; }; \
	done; \
	exit $$status

# LAYOUT
# The routed block is copied first, and every view is made from the copy, so that a rebuild of
# the source folder during the run cannot mix two layouts. A copy that differs from the sums
# taken before it fails.
$(VIEWS_WORK)/layout.sha: $(addprefix $(VIEWS_FROM)/,$(VIEWS_LAYOUT)) FORCE
	@mkdir -p $(VIEWS_WORK)
	@cd $(VIEWS_FROM) && sha256sum $(VIEWS_LAYOUT) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    cp $(addprefix $(VIEWS_FROM)/,$(VIEWS_LAYOUT)) $(VIEWS_WORK)/ \
	    && ( cd $(VIEWS_WORK) && sha256sum --check --quiet $(abspath $@).new ) && mv $@.new $@ \
	    || { rm -f $@.new; echo "FAIL views: $(VIEWS_FROM) changed while it was copied"; exit 1; }; \
	fi

# Each copy is compared with its source before it takes the view's name: release 1.3's
# revision GDS was cut short on a full disk and stood as the view.
$(VIEWS_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).v: $(VIEWS_OUT)/%: $(VIEWS_WORK)/layout.sha
	cp $(VIEWS_WORK)/$* $@.new && cmp $(VIEWS_WORK)/$* $@.new && mv $@.new $@ || { rm -f $@.new; echo "FAIL views: $@ not copied whole"; exit 1; }

# The corner-scaled copies are written with the nominal extraction.
$(VIEWS_FROM)/$(TOP)_slow.spef $(VIEWS_FROM)/$(TOP)_fast.spef: $(VIEWS_FROM)/$(TOP).spef

# PARASITICS
# The extraction rules hold one model, the nominal one. Sign-off times each corner on it with
# every capacitance scaled, and the final stage writes the slow and fast copies that way, with
# the scale in *C_UNIT. Each corner ships its own copy, the typical corner the nominal file,
# after a check of its scale against the nominal unit and with a header line that tells the
# chip not to scale it again.
VIEWS_SPEF_FROM_slow := $(TOP)_slow.spef
VIEWS_SPEF_FROM_typ  := $(TOP).spef
VIEWS_SPEF_FROM_fast := $(TOP)_fast.spef
VIEWS_CAP_SCALE_slow := 1.12
VIEWS_CAP_SCALE_typ  := 1.00
VIEWS_CAP_SCALE_fast := 0.88

$(VIEWS_OUT)/$(TOP)_%.spef: $(VIEWS_WORK)/layout.sha
	@mkdir -p $(@D)
	@awk -v corner=$* -v scale=$(VIEWS_CAP_SCALE_$*) -v nominal="$$(grep -m 1 '^\*C_UNIT' $(VIEWS_WORK)/$(TOP).spef)" ' \
	    FNR == 1 { print; printf "// Scaled for the %s corner as sign-off times it: every capacitance is %s times the nominal ", \
	        corner == "typ" ? "typical" : corner, scale; print "extraction (in *C_UNIT). Must not be scaled again."; next } \
	    /^\*C_UNIT / && !seen++ { split(nominal, base, " "); \
	        if (base[1] != "*C_UNIT" || base[3] != $$3 || $$2 / base[2] < scale - 1e-6 || $$2 / base[2] > scale + 1e-6) { \
	            printf "FAIL views: %s says %s %s, nominal %s, scale %s expected\n", FILENAME, $$2, $$3, nominal, scale > "/dev/stderr"; exit 1 } } \
	    { print } END { if (!seen) { print "FAIL views: no *C_UNIT line in " FILENAME > "/dev/stderr"; exit 1 } }' \
	    $(VIEWS_WORK)/$(VIEWS_SPEF_FROM_$*) > $@.new && mv $@.new $@ || { rm -f $@.new; exit 1; }
	@echo "$(REVISION) $*: $$(grep -m 1 '^\*C_UNIT' $@), $(VIEWS_CAP_SCALE_$*) of nominal"

# TIMING VIEWS AND ABSTRACT
# One corner a session, on that corner's SPEF and from the functional constraints without their
# driving cells, which would count into every arc. The abstract is written in the slow corner's
# session. The writer's clock-to-output tables are then rebuilt on a finer load and clock
# transition index from the flat block's sweep in the same session, so that no chord between two
# index points is more than VIEWS_INDEX_TOLERANCE_PS off the flat block.
VIEWS_INDEX_TOLERANCE_PS ?= 0.3

$(VIEWS_WORK)/$(TOP)_func_views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(VIEWS_OUT)/$(TOP)_%.lib: $(VIEWS_OUT)/$(TOP)_%.spef $(VIEWS_WORK)/$(TOP)_func_views.sdc $(VIEWS_WORK)/layout.sha \
                           flow/views.tcl flow/setup.tcl flow/config.tcl scripts/views_load_index.py
	$(call pnr_session,flow/views.tcl,$(VIEWS_WORK)/views_$*.log,FLOW_LIBERTY="$(VIEWS_LIBERTY_$*)" \
	    FLOW_SDC=$(VIEWS_WORK)/$(TOP)_func_views.sdc FLOW_TREE_BUILT=1 FLOW_DB_IN=$(VIEWS_WORK)/$(TOP).odb FLOW_SPEF=$< \
	    FLOW_REPORTS=$(VIEWS_WORK) FLOW_VIEWS_DIR=$(VIEWS_OUT) FLOW_VIEW_CORNER=$* FLOW_VIEW_LIBRARY=$(REVISION)_$* \
	    FLOW_VIEW_MODEL=$(VIEWS_WORK)/$(TOP)_$*_writer.lib FLOW_VIEW_SWEEP=$(VIEWS_WORK)/$(TOP)_$*_outputs.tsv \
	    $(if $(filter slow,$*),FLOW_WRITE_LEF=1))
	@python3 scripts/views_load_index.py --model $(VIEWS_WORK)/$(TOP)_$*_writer.lib --sweep $(VIEWS_WORK)/$(TOP)_$*_outputs.tsv \
	    --tolerance-ps $(VIEWS_INDEX_TOLERANCE_PS) --out $@.new > $(VIEWS_WORK)/views_$*_index.log \
	    && mv $@.new $@ || { cat $(VIEWS_WORK)/views_$*_index.log; rm -f $@.new; exit 1; }
	@sed 's/^/$(REVISION) $*: /' $(VIEWS_WORK)/views_$*_index.log

$(VIEWS_OUT)/$(TOP).lef: $(VIEWS_OUT)/$(TOP)_slow.lib

# CONSTRAINTS
# Written by the timer from both modes at the slow and fast corners, with the tree built, as
# the final stage reads them.
VIEWS_SDC := $(VIEWS_OUT)/$(TOP)_func.sdc $(VIEWS_OUT)/$(TOP)_shift.sdc

$(VIEWS_SDC) &: $(VIEWS_WORK)/layout.sha $(FUNC_SDC) $(SHIFT_SDC) flow/views_sdc.tcl flow/setup.tcl flow/config.tcl
	$(call pnr_session,flow/views_sdc.tcl,$(VIEWS_WORK)/views_sdc.log,$(PNR_SCENES) FLOW_TREE_BUILT=1 \
	    FLOW_DB_IN=$(VIEWS_WORK)/$(TOP).odb FLOW_REPORTS=$(VIEWS_WORK) FLOW_VIEWS_DIR=$(VIEWS_OUT))
	@$(MAKE) --no-print-directory views-sdc-check VIEWS_SDC_CHECK="$(VIEWS_SDC)" || { rm -f $(VIEWS_SDC); exit 1; }

# The chip reads the constraints on another machine, so a shipped file may source no script
# and name no absolute path.
VIEWS_SDC_CHECK ?= $(VIEWS_SDC)

views-sdc-check:
	@for file in $(VIEWS_SDC_CHECK); do \
	    test -s $$file || { echo "FAIL views-sdc-check: missing $$file"; exit 1; }; \
	    grep -n -E '^[[:space:]]*source[[:space:]]|(^|[[:space:]{"])/[[:alnum:]_.]' $$file; found=$$?; \
	    [ $$found = 1 ] || { echo "FAIL views-sdc-check: $$file sources a script or names a path of this machine"; exit 1; }; \
	done
	@echo "PASS views-sdc-check: $(words $(VIEWS_SDC_CHECK)) files read without this machine"

# Must fail on the functional constraints as written, which source the sign-off helper, and
# stop a view's session that has the fast corner's libraries loaded beside the slow ones
# before it writes the view.
VIEWS_FAULT_DIR := $(VIEWS_ROOT)/fault

views-fault: $(VIEWS_WORK)/layout.sha $(VIEWS_WORK)/$(TOP)_func_views.sdc flow/views.tcl
	@mkdir -p $(VIEWS_FAULT_DIR)
	@! $(MAKE) --no-print-directory views-sdc-check VIEWS_SDC_CHECK=$(FUNC_SDC) > $(VIEWS_FAULT_DIR)/sdc.log 2>&1 \
	    || { cat $(VIEWS_FAULT_DIR)/sdc.log; echo "FAIL views-fault: the check passed $(FUNC_SDC)"; exit 1; }
	@grep -h "^FAIL" $(VIEWS_FAULT_DIR)/sdc.log
	@rm -f $(VIEWS_FAULT_DIR)/two_corners.lib
	@! $(PNR_ENV) FLOW_LIBERTY="$(VIEWS_LIBERTY_slow) $(VIEWS_LIBERTY_fast)" FLOW_SDC=$(VIEWS_WORK)/$(TOP)_func_views.sdc \
	    FLOW_TREE_BUILT=1 FLOW_DB_IN=$(VIEWS_WORK)/$(TOP).odb FLOW_SPEF=$(VIEWS_WORK)/$(TOP)_slow.spef FLOW_REPORTS=$(VIEWS_FAULT_DIR) \
	    FLOW_VIEWS_DIR=$(VIEWS_FAULT_DIR) FLOW_VIEW_CORNER=slow FLOW_VIEW_LIBRARY=two_corners FLOW_VIEW_MODEL=$(VIEWS_FAULT_DIR)/two_corners.lib \
	    $(PNR) -threads $(PNR_THREADS) -log $(VIEWS_FAULT_DIR)/two_corners.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -5 $(VIEWS_FAULT_DIR)/two_corners.log; echo "FAIL views-fault: a view was written with two corners loaded"; exit 1; }
	@grep -o "the slow view's session holds [0-9]* cells in more than one library.*" $(VIEWS_FAULT_DIR)/two_corners.log \
	    && test ! -e $(VIEWS_FAULT_DIR)/two_corners.lib \
	    || { tail -5 $(VIEWS_FAULT_DIR)/two_corners.log; echo "FAIL views-fault: the two-corner session failed, but not on its libraries"; exit 1; }
	@echo "PASS views-fault: the check refuses constraints that source a script of this machine, and a view's session stops with two corners loaded"

# SUMMARY
# Antenna figures are counted on the abstract's signal pins: a gate area on inputs, a
# diffusion area on outputs.
views-revision: $(addprefix $(VIEWS_OUT)/,$(VIEWS_FILES))
	@awk '/^  PIN / { pin = $$2; supply = 0; gate = 0; diffusion = 0 } \
	    /USE (POWER|GROUND)/ { supply = 1 } /ANTENNAGATEAREA/ { gate = 1 } /ANTENNADIFFAREA/ { diffusion = 1 } \
	    /^  END / && pin != "" { if (!supply) { pins++; if (gate) inputs++; else if (diffusion) outputs++; else bare = bare " " pin } pin = "" } \
	    END { printf "$(REVISION) abstract: %d signal pins, %d with a gate area, %d with a diffusion area, without either:%s\n", \
	          pins, inputs, outputs, bare == "" ? " none" : bare }' $(VIEWS_OUT)/$(TOP).lef
	@cd $(VIEWS_OUT) && ls -l $(VIEWS_FILES)

# VIEWS CHECK
# Each corner's timing view stands in for the block in a top of one instance and is timed
# against the flat routed block on that corner's SPEF, under the constraints that the view was
# written from: setup and hold at every input, clock-to-output at every output and the clock
# insertion, at the constraints' loads and at loads up to the largest that the tables index, and
# at clock and data transitions other than ideal. The ports are timed once more with the
# functional constraints' input driver on the clock port, as the chip will drive it: the view
# lumps the clock pin's capacitance where the flat block's driver sees the clock wire's
# resistance, and these driven conditions are held to the same bounds. One corner a session,
# each model in a session of its own. The reset is bounded by set_max_delay
# -ignore_clock_latency only, which a Liberty check cannot hold, so both models time its
# recovery against the clock port instead.
#
# The pessimistic side of every quantity is held to 10 ps, a fifth of the 50 ps hold uncertainty.
# The optimistic side is held to the error of the views' tables. Clock-to-output is tabulated
# against the clock transition and the load, and the timer reads linearly between index points
# while the flat block's delay bends. Swept in 1 fF and 25 ps steps at the slow corner of release
# 1.3, the writer's own index (loads up to 156 fF apart) read 7.2 ps early to 0.6 ps late between
# its points, and its late group 0.6 to 7.2 ps late at them. The rebuilt index keeps every chord
# within 0.3 ps of the flat block along each axis, so a table reads within 0.6 ps, or 0.63 ps
# with the 5% derates. The input checks and the clock tree paths keep the writer's index and read
# within 0.3 ps at the compared transitions. 1 ps bounds both with the Liberty's 0.01 ps rounding,
# and stays below the 2.85 ps that an early arc 3 ps late shows through the early derate. The
# chip's timing comparison holds its ports to the same bounds.
VIEWS_PESSIMISTIC_PS := 10
VIEWS_OPTIMISTIC_PS  := 1

VIEWS_CHECK_ROOT      := $(VIEWS_ROOT)/check
VIEWS_CHECK_DIR       ?= $(VIEWS_CHECK_ROOT)/$(REVISION)
VIEWS_CHECK_CORNER    ?= slow
VIEWS_CHECK_VIEW      ?= $(VIEWS_CHECK_CORNER)
VIEWS_CHECK_LIB       ?= $(VIEWS_OUT)/$(TOP)_$(VIEWS_CHECK_VIEW).lib
VIEWS_CHECK_TIMEOUT_S ?= 600
VIEWS_BOUNDED_INPUTS  := rst_n
VIEWS_CHECK_NAME       = $(VIEWS_CHECK_CORNER)$(if $(filter-out $(VIEWS_CHECK_CORNER),$(VIEWS_CHECK_VIEW)),_$(VIEWS_CHECK_VIEW)_view)
VIEWS_CHECK_ENV        = CHECK_LABEL="$(REVISION) $(VIEWS_CHECK_CORNER)$(if $(filter-out $(VIEWS_CHECK_CORNER),$(VIEWS_CHECK_VIEW)), with the $(VIEWS_CHECK_VIEW) view)" \
                         CHECK_SDC=$(VIEWS_WORK)/$(TOP)_func_views.sdc CHECK_BOUNDED_INPUTS="$(VIEWS_BOUNDED_INPUTS)" \
                         CHECK_VIEW_LIB=$(VIEWS_CHECK_LIB) CHECK_PESSIMISTIC_PS=$(VIEWS_PESSIMISTIC_PS) \
                         CHECK_OPTIMISTIC_PS=$(VIEWS_OPTIMISTIC_PS) CHECK_DRIVER_SDC=$(FUNC_SDC)
CHECK_VIEWS_LEVELS    := $(addprefix check-views-,$(REVISIONS))

.PHONY: check-views $(CHECK_VIEWS_LEVELS) check-views-revision check-views-corner check-views-fault
TARGETS += check-views $(CHECK_VIEWS_LEVELS) check-views-fault
OWN_CHECKS       += check-views-tcr
OWN_CHECK_FAULTS += check-views-fault
ECO_LEVEL_CHECKS += check-views-tcr_eco

check-views:
	@status=0; \
	for revision in $(REVISIONS); do $(MAKE) --no-print-directory check-views-$$revision || status=1; done; \
	exit $$status

$(CHECK_VIEWS_LEVELS): check-views-%:
	@$(MAKE) --no-print-directory check-views-revision REVISION=$*

check-views-revision:
	@status=0; \
	for corner in $(VIEWS_CORNERS); do $(MAKE) --no-print-directory check-views-corner VIEWS_CHECK_CORNER=$$corner || status=1; done; \
	[ $$status = 0 ] && echo "PASS check-views $(REVISION): every corner's view agrees with the flat block" \
	    || echo "FAIL check-views $(REVISION): see the tables in $(VIEWS_CHECK_DIR)"; \
	exit $$status

# The flat block's report is removed first, so that a session that fails cannot leave an old one.
check-views-corner: $(VIEWS_WORK)/layout.sha $(VIEWS_OUT)/$(TOP).v $(VIEWS_WORK)/$(TOP)_func_views.sdc $(FUNC_SDC) \
                    $(VIEWS_OUT)/$(TOP)_$(VIEWS_CHECK_CORNER).spef $(VIEWS_CHECK_LIB) scripts/check_views.tcl
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_flat.tsv $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_view.tsv
	@$(VIEWS_CHECK_ENV) CHECK_ROLE=flat CHECK_LIBS="$(VIEWS_LIBERTY_$(VIEWS_CHECK_CORNER))" CHECK_DB=$(VIEWS_WORK)/$(TOP).odb \
	    CHECK_SPEF=$(VIEWS_OUT)/$(TOP)_$(VIEWS_CHECK_CORNER).spef CHECK_REPORT=$(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_flat.tsv \
	    timeout $(VIEWS_CHECK_TIMEOUT_S) $(CHECK_PNR) scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_flat.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_flat.log; echo "FAIL views $(REVISION) $(VIEWS_CHECK_CORNER): the flat block was not timed"; exit 1; }
	@$(VIEWS_CHECK_ENV) CHECK_ROLE=view CHECK_LIBS="$(VIEWS_LIBERTY_$(VIEWS_CHECK_CORNER)) $(VIEWS_CHECK_LIB)" CHECK_NETLIST=$(VIEWS_OUT)/$(TOP).v \
	    CHECK_CELL=$(TOP) CHECK_WORK=$(VIEWS_CHECK_DIR) CHECK_REPORT=$(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_view.tsv \
	    CHECK_AGAINST=$(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_flat.tsv CHECK_TABLE=$(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME)_table.tsv \
	    timeout $(VIEWS_CHECK_TIMEOUT_S) $(CHECK_PNR) scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME).log 2>&1; status=$$?; \
	    grep -E "^(CLOCK|WORST|PASS|FAIL)" $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME).log; \
	    if [ $$status != 0 ] || ! grep -q "^PASS views" $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME).log; then \
	        grep -q "^FAIL views" $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME).log || tail -5 $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME).log; \
	        echo "FAIL views $(REVISION) $(VIEWS_CHECK_CORNER): table in $(VIEWS_CHECK_DIR)/$(VIEWS_CHECK_NAME).log"; exit 1; \
	    fi

# Must fail on the base's fast view in place of the slow one and on a slow view written from the
# nominal parasitics, as release 1.2 shipped it, each on the compared ports of every kind rather
# than on a session that did not run. A copy of the slow view whose early clock-to-output reads
# 3 ps late must fail on every early row, on the optimistic side, and on no other row that the
# slow view itself passes, which is compared first: a layout whose clock pin fails the driven
# conditions fails them with both views. The timer takes the earlier of an output's two groups
# as its early arrival, so both are raised, and the late rows then read 3 ps pessimistic, inside
# the 10 ps. A copy of the slow view whose clock pin is 40 fF heavier, about one more inv_16
# input, must fail every row of the driven conditions and no ideal-edge row that the slow view
# passes, since an ideal edge does not see the pin's load.
VIEWS_CHECK_FAULT_DIR := $(VIEWS_ROOT)/fault/check
VIEWS_FAULT_SHIFT_PS  := 3
VIEWS_FAULT_CLOCK_FF  := 40

define check_views_fault
	@! $(MAKE) --no-print-directory check-views-corner VIEWS_CHECK_CORNER=slow VIEWS_CHECK_VIEW=$(1) $(2) \
	    VIEWS_CHECK_DIR=$(VIEWS_CHECK_FAULT_DIR) > $(VIEWS_CHECK_FAULT_DIR)/$(1).log 2>&1 \
	    || { cat $(VIEWS_CHECK_FAULT_DIR)/$(1).log; echo "FAIL check-views-fault: the $(1) view passed against the slow flat block"; exit 1; }
	@grep "^FAIL views $(REVISION) slow with the $(1) view: [0-9]* failures" $(VIEWS_CHECK_FAULT_DIR)/$(1).log \
	    || { tail -20 $(VIEWS_CHECK_FAULT_DIR)/$(1).log; echo "FAIL check-views-fault: the $(1) view failed, but not on its comparison"; exit 1; }
endef

define check_views_fault_kinds
	@for kind in $(2); do \
	    grep -m 1 "^FAIL views $(REVISION) slow with the $(1) view: $$kind " $(VIEWS_CHECK_FAULT_DIR)/$(1).log \
	        || { echo "FAIL check-views-fault: no $$kind row of the $(1) view failed"; exit 1; }; \
	done
endef

check-views-fault: $(VIEWS_WORK)/layout.sha $(VIEWS_OUT)/$(TOP)_typ.spef $(VIEWS_OUT)/$(TOP)_slow.lib $(VIEWS_WORK)/$(TOP)_func_views.sdc \
                   flow/views.tcl scripts/views_shift_outputs.py scripts/views_clock_load.py
	@rm -rf $(VIEWS_CHECK_FAULT_DIR)
	@mkdir -p $(VIEWS_CHECK_FAULT_DIR)
	$(call check_views_fault,fast)
	$(call check_views_fault_kinds,fast,setup hold insertion recovery "late optimistic" "early pessimistic")
	$(call pnr_session,flow/views.tcl,$(VIEWS_CHECK_FAULT_DIR)/nominal_view.log,FLOW_LIBERTY="$(VIEWS_LIBERTY_slow)" \
	    FLOW_SDC=$(VIEWS_WORK)/$(TOP)_func_views.sdc FLOW_TREE_BUILT=1 FLOW_DB_IN=$(VIEWS_WORK)/$(TOP).odb \
	    FLOW_SPEF=$(VIEWS_OUT)/$(TOP)_typ.spef FLOW_REPORTS=$(VIEWS_CHECK_FAULT_DIR) FLOW_VIEWS_DIR=$(VIEWS_CHECK_FAULT_DIR) \
	    FLOW_VIEW_CORNER=nominal FLOW_VIEW_LIBRARY=tcr_nominal)
	$(call check_views_fault,nominal,VIEWS_CHECK_LIB=$(VIEWS_CHECK_FAULT_DIR)/$(TOP)_nominal.lib)
	$(call check_views_fault_kinds,nominal,setup hold late early insertion)
	@$(MAKE) --no-print-directory check-views-corner VIEWS_CHECK_CORNER=slow VIEWS_CHECK_DIR=$(VIEWS_CHECK_FAULT_DIR) \
	    > $(VIEWS_CHECK_FAULT_DIR)/reference.log 2>&1; \
	grep -E "^(PASS views $(REVISION) slow:|FAIL views $(REVISION) slow: [0-9]+ failures)" $(VIEWS_CHECK_FAULT_DIR)/reference.log \
	    || { tail -20 $(VIEWS_CHECK_FAULT_DIR)/reference.log; echo "FAIL check-views-fault: the slow view itself was not compared"; exit 1; }
	python3 scripts/views_shift_outputs.py --shift-ps $(VIEWS_FAULT_SHIFT_PS) $(VIEWS_OUT)/$(TOP)_slow.lib $(VIEWS_CHECK_FAULT_DIR)/$(TOP)_early_late.lib
	$(call check_views_fault,early_late,VIEWS_CHECK_LIB=$(VIEWS_CHECK_FAULT_DIR)/$(TOP)_early_late.lib)
	@log=$(VIEWS_CHECK_FAULT_DIR)/early_late.log; table=$(VIEWS_CHECK_FAULT_DIR)/slow_early_late_view_table.tsv; \
	    reference=$(VIEWS_CHECK_FAULT_DIR)/reference_failures.txt; \
	    grep "^FAIL views $(REVISION) slow: " $(VIEWS_CHECK_FAULT_DIR)/reference.log | sed 's/^[^:]*: //' > $$reference; \
	    rows=$$(awk -F'\t' '$$2 == "early"' $$table | wc -l); \
	    failed=$$(grep -c "^FAIL views $(REVISION) slow with the early_late view: early optimistic " $$log); \
	    others=$$(grep "^FAIL views $(REVISION) slow with the early_late view: " $$log | sed 's/^[^:]*: //' \
	        | grep -v -E "^(early optimistic |[0-9]+ failures)"); \
	    shared=$$(printf '%s' "$$others" | grep -c -x -F -f $$reference); \
	    other=$$(printf '%s' "$$others" | grep -c -v -x -F -f $$reference); \
	    echo "early_late view: $$failed of $$rows early rows failed on the optimistic side, $$other other rows failed that the slow view passes, $$shared that it fails too"; \
	    [ $$rows -gt 0 ] && [ $$failed = $$rows ] && [ $$other = 0 ] \
	    || { echo "FAIL check-views-fault: the early shift of $(VIEWS_FAULT_SHIFT_PS) ps did not fail exactly the early rows"; exit 1; }
	python3 scripts/views_clock_load.py --extra-ff $(VIEWS_FAULT_CLOCK_FF) $(VIEWS_OUT)/$(TOP)_slow.lib $(VIEWS_CHECK_FAULT_DIR)/$(TOP)_clock_load.lib
	$(call check_views_fault,clock_load,VIEWS_CHECK_LIB=$(VIEWS_CHECK_FAULT_DIR)/$(TOP)_clock_load.lib)
	@log=$(VIEWS_CHECK_FAULT_DIR)/clock_load.log; table=$(VIEWS_CHECK_FAULT_DIR)/slow_clock_load_view_table.tsv; \
	    reference=$(VIEWS_CHECK_FAULT_DIR)/reference_failures.txt; \
	    grep -m 1 "^CLOCK " $$log; \
	    rows=$$(awk -F'\t' 'NR > 1 && $$1 !~ /^clock [0-9.]+ / && $$7 != "-"' $$table | wc -l); \
	    failures=$$(grep "^FAIL views $(REVISION) slow with the clock_load view: " $$log | sed 's/^[^:]*: //' | grep -v -E "^[0-9]+ failures"); \
	    failed=$$(printf '%s' "$$failures" | grep -c -E "^[a-z]+ (optimistic|pessimistic) .* at clock [^0-9]"); \
	    other=$$(printf '%s' "$$failures" | grep -v -E " at clock [^0-9]" | grep -c -v -x -F -f $$reference); \
	    echo "clock_load view: $$failed of $$rows driven rows failed, $$other ideal-edge rows failed that the slow view passes"; \
	    [ $$rows -gt 0 ] && [ $$failed = $$rows ] && [ $$other = 0 ] \
	    || { echo "FAIL check-views-fault: a clock pin $(VIEWS_FAULT_CLOCK_FF) fF heavier did not fail exactly the driven rows"; exit 1; }
	@echo "PASS check-views-fault: the check refuses the fast view, a view of the nominal parasitics, early arcs $(VIEWS_FAULT_SHIFT_PS) ps late and a clock pin $(VIEWS_FAULT_CLOCK_FF) fF heavier at the slow corner"

# HAND-OFF
# Both revisions' routed databases and views, the ECO script and its patches, with a list of
# sizes and sums. Every input is named, so that a missing one fails the gathering.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_ECO     ?= flow/eco.tcl
HANDOFF_PATCHES ?= $(or $(wildcard eco/*.patch),eco/*.patch)
HANDOFF_FILES   = $(foreach revision,$(REVISIONS), \
                      $(foreach file,$(TOP).odb $(TOP).def,$(revision)/$(file)=$(VIEWS_ROOT)/$(revision)/work/$(file)) \
                      $(foreach file,$(VIEWS_FILES),$(revision)/$(file)=$(VIEWS_ROOT)/$(revision)/$(file))) \
                  eco/$(notdir $(HANDOFF_ECO))=$(HANDOFF_ECO) $(foreach patch,$(HANDOFF_PATCHES),eco/$(notdir $(patch))=$(patch))

.PHONY: handoff handoff-gather handoff-fault
TARGETS += handoff handoff-fault

handoff: views
	@$(MAKE) --no-print-directory handoff-gather

handoff-gather:
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && find . -type f -printf '%10s  %P\n' | sort -k2

# Must fail on a list in which one input is missing, and on one with a SPEF whose header states
# no capacitance scale, and leave the folder it would replace.
HANDOFF_FAULT_DIR := $(VIEWS_ROOT)/fault/handoff

handoff-fault:
	@rm -rf $(HANDOFF_FAULT_DIR) $(HANDOFF_FAULT_DIR).new
	@mkdir -p $(HANDOFF_FAULT_DIR)/out
	@echo kept > $(HANDOFF_FAULT_DIR)/out/old
	@! python3 scripts/handoff_manifest.py --out $(HANDOFF_FAULT_DIR)/out eco/present.patch=$(firstword $(HANDOFF_PATCHES)) \
	    eco/absent.tcl=$(HANDOFF_FAULT_DIR)/absent.tcl > $(HANDOFF_FAULT_DIR)/run.log 2>&1 \
	    || { cat $(HANDOFF_FAULT_DIR)/run.log; echo "FAIL handoff-fault: the gathering passed with a missing input"; exit 1; }
	@grep -q "missing or empty $(HANDOFF_FAULT_DIR)/absent.tcl" $(HANDOFF_FAULT_DIR)/run.log \
	    || { cat $(HANDOFF_FAULT_DIR)/run.log; echo "FAIL handoff-fault: the gathering failed, but not on the missing input"; exit 1; }
	@printf '*SPEF "ieee 1481-1999"\n*DESIGN "tcr"\n*C_UNIT 1.12 PF\n' > $(HANDOFF_FAULT_DIR)/unmarked.spef
	@! python3 scripts/handoff_manifest.py --out $(HANDOFF_FAULT_DIR)/out eco/present.patch=$(firstword $(HANDOFF_PATCHES)) \
	    tcr/tcr_slow.spef=$(HANDOFF_FAULT_DIR)/unmarked.spef > $(HANDOFF_FAULT_DIR)/spef.log 2>&1 \
	    || { cat $(HANDOFF_FAULT_DIR)/spef.log; echo "FAIL handoff-fault: the gathering passed a SPEF without its scale"; exit 1; }
	@grep -q "unmarked.spef (for tcr/tcr_slow.spef) states no capacitance scale" $(HANDOFF_FAULT_DIR)/spef.log \
	    || { cat $(HANDOFF_FAULT_DIR)/spef.log; echo "FAIL handoff-fault: the gathering failed, but not on the SPEF"; exit 1; }
	@test -f $(HANDOFF_FAULT_DIR)/out/old && test ! -e $(HANDOFF_FAULT_DIR)/out/manifest.tsv \
	    || { echo "FAIL handoff-fault: the failed gathering changed its folder"; exit 1; }
	@grep -h "^FAIL" $(HANDOFF_FAULT_DIR)/run.log $(HANDOFF_FAULT_DIR)/spef.log
	@echo "PASS handoff-fault: the gathering fails on a missing input and on an unmarked SPEF, and leaves the old folder"
