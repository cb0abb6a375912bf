SHELL := /bin/bash
BUILD ?= build

include tools/tools.mk
include tools/flow.mk
include tools/checks.mk
include tools/equiv_release.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(TARGETS))"
