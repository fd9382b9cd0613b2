# PROJECT CHECKS
# Each check reads the newest databases of both levels and fails when an
# input is missing. The tests break a copy of an input and expect a failure.
CHECKS_THREADS := 2

.PHONY: checks scan-shift flat-timing targets checks-fail-tests bus-layers

checks: scan-shift flat-timing targets

scan-shift:
	THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh

flat-timing:
	THREADS=$(CHECKS_THREADS) scripts/flat_timing.sh

targets:
	THREADS=$(CHECKS_THREADS) scripts/targets.sh

checks-fail-tests:
	tests/scan_shift_fails.sh
	tests/flat_timing_fails.sh
	tests/targets_fails.sh

# BUS LAYERS
# The table is committed in doc/ and rebuilt by hand from the newest routed
# databases of both levels.
bus-layers:
	openroad -no_init -threads 1 -exit scripts/bus_layers.tcl
