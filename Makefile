SHELL := /bin/bash

# A recipe that fails leaves no half-written target behind, such as a view copied onto a full disk.
.DELETE_ON_ERROR:
BUILD ?= build

include tools/tools.mk
include tools/flow.mk
include tools/checks.mk
include tools/equiv_release.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: $(sort $(TARGETS))"
