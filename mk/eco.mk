# FUNCTIONAL ECO SOURCES
# The revised design is the frozen base with the patches of eco/ applied to a copy of its RTL,
# testbench and tests. The copy is made again only when the content of a source or patch changes.

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb tests

TARGETS += eco-sources

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: $(shell find $(ECO_TREES) -type f 2>/dev/null | sort) $(ECO_PATCHES) mk/eco.mk FORCE
	$(call stamp,$(ECO_TREES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $@
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@set -e; for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward -s < $$patch; \
	    echo "applied $$patch"; \
	done
	@cp $< $@
