# PROJECT CHECKS
# Each check reads the newest databases of both levels and fails when an
# input is missing. The tests break a copy of an input and expect a failure.
CHECKS_THREADS := 2
PYTHON_EXE ?= python3

.PHONY: checks scan-shift flat-timing targets well-taps checks-fail-tests bus-layers

checks: scan-shift flat-timing targets well-taps

scan-shift:
	THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh

flat-timing:
	THREADS=$(CHECKS_THREADS) scripts/flat_timing.sh

targets:
	THREADS=$(CHECKS_THREADS) scripts/targets.sh

# The top's sign-off traces pdc_slice only to its pins, so this trace of the
# merged GDS counts the slices' own taps.
well-taps:
	$(PYTHON_EXE) scripts/well_taps.py build/pdc_cache/final.gds pdc_cache --inside pdc_slice

checks-fail-tests:
	tests/scan_shift_fails.sh
	tests/flat_timing_fails.sh
	tests/targets_fails.sh
	tests/well_taps_fails.sh

# BUS LAYERS
# The table is committed in doc/ and rebuilt by hand from the newest routed
# databases of both levels.
bus-layers:
	openroad -no_init -threads 1 -exit scripts/bus_layers.tcl

# LAYOUT PICTURE
# The README's picture of the top with the slices' GDS merged, drawn from
# the final GDS and committed in runs/.
.PHONY: layout-picture
layout-picture: build/pdc_cache/final.gds flow/scripts/gds_picture.py
	klayout -zz -rd layout=build/pdc_cache/final.gds -rd picture=runs/top_layout.png \
	  -rd width=1000 -rd height=440 -r flow/scripts/gds_picture.py

# The same picture of the ECO'd top, runs/top_layout_eco1.png.
.PHONY: eco1-picture
eco1-picture: build/pdc_cache_eco1/final.gds flow/scripts/gds_picture.py
	klayout -zz -rd layout=build/pdc_cache_eco1/final.gds -rd picture=runs/top_layout_eco1.png \
	  -rd width=1000 -rd height=440 -r flow/scripts/gds_picture.py
