SHELL := /bin/bash
.DELETE_ON_ERROR:

THREADS ?= 6
SIGNOFF_OUT := build/signoff_ci
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-slice function function-slice function-cache four-state early floorplan-check \
        ci-floorplan-check model signoff clean

# CONTINUOUS INTEGRATION
# CI places the slice alone. The top is judged early on its synthesized
# netlist, against the views of the placed slice. Four lanes run side by
# side on half of THREADS each: the function checks of each level and of
# the patched top of ECO 1, and the slice's flow with the checks that share
# its database. The function checks spend much of their time in builds and
# proofs on one core, so the lanes overlap well.
CI_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target function-slice function-cache function-eco1 ci-slice \
	  THREADS=$(CI_THREADS) SLICE_THREADS=$(CI_THREADS) CACHE_THREADS=$(CI_THREADS)

ci-slice: four-state four-state-eco1 ci-flow early ci-floorplan-check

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
include mk/pdc_cache_eco1.mk
include model/model.mk
include mk/checks.mk

# SIGN-OFF
# Every database and view is built first, one stage after the other, the
# release levels as in every release before and then the ECO. The slice is
# judged next, because both tops' runs read its power and its judged GDS
# from the slice's own run. The two tops are then judged side by side, and
# the project's checks follow the runs whose reports they read. Every
# configuration is judged even when another fails, and the target fails if
# any run or check did.
SIGNOFF_FAILED := build/signoff_failed.txt

.PHONY: signoff signoff-judge signoff-slice signoff-cache signoff-eco1 signoff-checks signoff-checks-eco1

signoff:
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory slice-final slice-views cache-final cache-views eco1-synth eco1-final eco1-views
	$(MAKE) --no-print-directory -j 4 signoff-judge
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

signoff-judge: signoff-checks signoff-checks-eco1

signoff-slice:
	signoff run signoff/pdc_slice.toml -j $(THREADS) || echo pdc_slice >> $(SIGNOFF_FAILED)

signoff-cache: signoff-slice
	signoff run signoff/pdc_cache.toml -j $(THREADS) || echo pdc_cache >> $(SIGNOFF_FAILED)

signoff-eco1: signoff-slice
	signoff run signoff/pdc_cache_eco1.toml -j $(THREADS) || echo pdc_cache_eco1 >> $(SIGNOFF_FAILED)

signoff-checks: signoff-slice signoff-cache
	$(MAKE) --no-print-directory checks checks-fail-tests floorplan-check || echo checks >> $(SIGNOFF_FAILED)

signoff-checks-eco1: signoff-slice signoff-eco1
	$(MAKE) --no-print-directory checks-eco1 four-state-eco1 four-state-eco1-netlist || echo checks-eco1 >> $(SIGNOFF_FAILED)

clean:
	rm -rf build/*
