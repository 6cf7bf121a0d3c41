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
-include flow/acb_top/pictures.mk
-include scripts/checks.mk
-include flow/handoff/handoff.mk

# Function checks of both configurations
# The bench, coverage, mutants and the design description need only the sources.
SIGNOFF_THREADS ?= 8

.PHONY: ci-function ci-early
ci-function:
	@echo "ci: function checks of the partition"
	signoff run signoff/acb_link.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_link_function
	@echo "ci: function checks of the top"
	signoff run signoff/acb_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_top_function

CI_TARGETS += ci-function

# Early sign-off of both levels
# The top is synthesized against views of the placed partition, so CI needs no routed partition.
LINK_EARLY_DIR := $(LINK_BUILD)/views_3_4_detail_place
LINK_EARLY_VIEWS := $(LINK_EARLY_DIR)/acb_link.lef $(LINK_EARLY_DIR)/acb_link_ss.lib $(LINK_EARLY_DIR)/acb_link_ff.lib

$(LINK_EARLY_VIEWS) &: $(LINK_BUILD)/3_4_detail_place.odb flow/acb_link/views.tcl
	@echo "ci: early partition views from the placed database"
	for corner in SS FF; do \
	    LINK_VIEW_STAGE=3_4_detail_place LINK_VIEW_CORNER=$$corner $(OPENROAD) flow/acb_link/views.tcl; \
	done

ci-early: $(LINK_BUILD)/3_2_scan_stitch.odb $(LINK_EARLY_VIEWS)
	@echo "ci: early sign-off of the placed partition"
	signoff run signoff/acb_link.toml --early $(LINK_BUILD)/3_2_scan_stitch.odb -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_link_early
	@echo "ci: synthesis of the top against the early partition views"
	$(MAKE) --no-print-directory top-synth TOP_LINK_LEF=$(LINK_EARLY_DIR)/acb_link.lef \
	    TOP_LINK_LIB_SLOW=$(LINK_EARLY_DIR)/acb_link_ss.lib TOP_LINK_LIB_FAST=$(LINK_EARLY_DIR)/acb_link_ff.lib
	@echo "ci: early sign-off of the synthesized top"
	signoff run signoff/acb_top.toml --early $(BUILD)/acb_top/1_synth.v -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_top_early

CI_TARGETS += ci-early

# Full sign-off of both levels, then the project's own scripts
# The scripts run on past a failing one (make -k), so that one run shows every script's result; any failure still
# fails the target.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory link-signoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory -k link-gray link-rx-clock checks

.PHONY: all ci FORCE
all: $(ALL_TARGETS)
ci: $(CI_TARGETS)
FORCE:

