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

.PHONY: all ci FORCE
all: $(ALL_TARGETS)
ci: $(CI_TARGETS)
FORCE:
