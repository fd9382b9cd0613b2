SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 6
SIGNOFF_OUT := build/signoff_ci
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-slice function function-slice function-cache four-state early floorplan-check \
        ci-floorplan-check model signoff clean

# CONTINUOUS INTEGRATION
# CI places the slice alone. The top is judged early on its synthesized
# netlist, against the views of the placed slice. Three lanes run side by
# side on half of THREADS each: the function checks of each level, and the
# slice's flow with the checks that share its database. The function checks
# spend much of their time in builds and proofs on one core, so the lanes
# overlap well.
CI_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target function-slice function-cache ci-slice \
	  THREADS=$(CI_THREADS) SLICE_THREADS=$(CI_THREADS) CACHE_THREADS=$(CI_THREADS)

ci-slice: four-state ci-flow early ci-floorplan-check

function: function-slice function-cache

function-slice:
	signoff run signoff/pdc_slice.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_slice

function-cache:
	signoff run signoff/pdc_cache.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_cache

four-state:
	tests/four_state/run.sh

early: slice-place slice-placed-views cache-synth
	signoff run signoff/pdc_slice.toml --early build/pdc_slice/3_2_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_slice.early
	signoff run signoff/pdc_cache.toml --early build/pdc_cache/synth/1_2_yosys.v -D slice_views=build/pdc_slice/placed_views \
	  -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_cache.early

floorplan-check: slice-place cache-place
	openroad -exit -no_init scripts/check_floorplan.tcl
	tests/floorplan_check_fails.sh

ci-floorplan-check: slice-place
	CACHE_DB= openroad -exit -no_init scripts/check_floorplan.tcl
	CACHE_DB= tests/floorplan_check_fails.sh

# LEVELS
include mk/pdc_slice.mk
include mk/pdc_cache.mk
include mk/eco1.mk
include model/model.mk
include mk/checks.mk

# SIGN-OFF
# Every level is judged even when an earlier one fails, and the target fails
# if any of them did.
signoff: slice-final slice-views cache-final cache-views
	status=0; \
	signoff run signoff/pdc_slice.toml -j $(THREADS) || status=1; \
	signoff run signoff/pdc_cache.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory checks checks-fail-tests floorplan-check || status=1; \
	exit $$status

clean:
	rm -rf build/*
