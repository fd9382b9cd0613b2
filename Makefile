SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 6
SIGNOFF_OUT := build/signoff_ci
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci function four-state early floorplan-check model signoff clean

# CONTINUOUS INTEGRATION
# CI stops at placement, so the top is built on views of the placed slice.
ci:
	$(MAKE) --no-print-directory function four-state ci-flow early floorplan-check SLICE_VIEW_STAGE=placed

function:
	signoff run signoff/pdc_slice.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_slice
	signoff run signoff/pdc_cache.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_cache

four-state:
	tests/four_state/run.sh

early: slice-place cache-place
	signoff run signoff/pdc_slice.toml --early build/pdc_slice/3_2_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_slice.early
	signoff run signoff/pdc_cache.toml --early build/pdc_cache/3_2_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_cache.early

floorplan-check: slice-place cache-place
	openroad -exit -no_init scripts/check_floorplan.tcl
	tests/floorplan_check_fails.sh

# LEVELS
include mk/pdc_slice.mk
include mk/pdc_cache.mk
include model/model.mk
include mk/checks.mk

# SIGN-OFF
# Every level is judged even when an earlier one fails, and the target fails
# if any of them did.
signoff: slice-final slice-views cache-final cache-views
	status=0; \
	signoff run signoff/pdc_slice.toml -j $(THREADS) || status=1; \
	signoff run signoff/pdc_cache.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory checks checks-fail-tests || status=1; \
	exit $$status

clean:
	rm -rf build/*
