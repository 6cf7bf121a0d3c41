# Piopio-ACB build

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ACB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := build
export ACB_ROOT FLOW_HOME THREADS

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAMP := flow/common/stamp.sh

# Results of every level; each level's fragment adds its own
ALL_TARGETS :=
CI_TARGETS :=

include flow/acb_link/acb_link.mk
-include flow/acb_top/acb_top.mk
-include scripts/checks.mk

# Function checks of both configurations
# The bench, its mutants and the design description need only the sources.
SIGNOFF_THREADS ?= 8

.PHONY: ci-function ci-early
ci-function:
	@echo "ci: function checks of the partition"
	signoff run signoff/acb_link.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_link_function
	@echo "ci: function checks of the top"
	signoff run signoff/acb_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_top_function

CI_TARGETS += ci-function

.PHONY: all ci FORCE
all: $(ALL_TARGETS)
ci: $(CI_TARGETS)
FORCE:

