# ==============================================================================
# Makefile                      Mintaka-PTE build, checks and sign-off
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include model/murphi/model.mk
include checks/checks.mk

CI_OUT := build/ci

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

.PHONY: help ci ci-function ci-flow ci-early ci-floorplan model-tests place signoff

help:
	@echo "make ci           checks run on every landing (function, flow to global placement, early sign-off)"
	@echo "make model        Murphi models of the protocol and the grant pipeline (outside CI)"
	@echo "make place        both levels through placement"
	@echo "make model-tests  pytest of the reference model"
	@echo "make signoff      both levels to GDS, sign-off of each level, own checks"

ci: model-tests ci-function ci-flow ci-early ci-floorplan

model-tests:
	python3 -m pytest -q tests/test_model.py

# ------------------------------------------------------------------------------
# Sign-off groups run in CI
# ------------------------------------------------------------------------------

ci-function:
	signoff run signoff/pte_port.toml --only lock,design,bench,coverage --out $(CI_OUT)/pte_port
	signoff run signoff/pte_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pte_top

# ------------------------------------------------------------------------------
# Flow in CI
# ------------------------------------------------------------------------------

# The partition stops after global placement in CI, and the top is placed
# against views of that database, so both levels' floorplans are checked.
CI_PARTITION_DB := $(PORT_BUILD)/4_2_stitched.odb

ci-flow:
	$(MAKE) pte_port-ci
	$(MAKE) top-place TOP_PARTITION_DB=$(CI_PARTITION_DB)

ci-early:
	signoff run signoff/pte_port.toml --early $(CI_PARTITION_DB) --out $(CI_OUT)/pte_port.early
	signoff run signoff/pte_top.toml --early $(TOP_BUILD)/placed.odb -D partition_views=$(TOP_BUILD)/abstract \
	  --out $(CI_OUT)/pte_top.early

ci-floorplan:
	$(MAKE) check-floorplan test-check-floorplan TOP_PARTITION_DB=$(CI_PARTITION_DB)

place: pte_port-place top-place

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

# The partition's whole run comes first, because the top's levels check
# reads it. The own checks follow on the final netlists and parasitics.
signoff:
	$(MAKE) pte_port-back
	signoff run signoff/pte_port.toml --out $(PORT_SIGNOFF_OUT)
	$(MAKE) top-finish TOP_PARTITION_VIEWS=$(BACK_VIEWS)
	signoff run signoff/pte_top.toml --out $(TOP_SIGNOFF_OUT)
	$(MAKE) own-checks
