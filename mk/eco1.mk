# ECO 1
# The released RTL, testbench and scripts stay as they are. The change and
# its tests are patches in eco/, applied to a copy under build/.
ECO1_BUILD := build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_COPIED := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard models/*.sv) \
               $(wildcard tests/four_state/*)

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1_SOURCE)/applied
eco1-synth: $(ECO1_SYNTH)/1_2_yosys.v

$(ECO1_BUILD)/source.hash: $(ECO1_COPIED) $(ECO1_PATCHES) mk/eco1.mk FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(ECO1_SOURCE)/applied: $(ECO1_BUILD)/source.hash
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb models $(ECO1_SOURCE)/
	cp -r tests/four_state $(ECO1_SOURCE)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	cd $(ECO1_SOURCE) && find . -type f ! -name applied | sort | xargs sha256sum > applied

# SYNTHESIS
# files.synth of the ECO's sign-off, so equiv compares the ECO'd top with the
# patched RTL.
$(ECO1_BUILD)/synth.hash: $(ECO1_SOURCE)/applied flow/pdc_cache/config.mk flow/pdc_cache_eco1/config.mk \
    constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(ECO1_SYNTH)/1_2_yosys.v: $(ECO1_BUILD)/synth.hash
	rm -f $(ECO1_SYNTH)/1_1_yosys_canonicalize.rtlil $@
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/pdc_cache_eco1/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO1_SYNTH) \
	  RESULTS_DIR=$(CURDIR)/$(ECO1_SYNTH) \
	  LOG_DIR=$(CURDIR)/$(ECO1_SYNTH)/logs \
	  REPORTS_DIR=$(CURDIR)/$(ECO1_SYNTH)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(ECO1_SYNTH)/objects \
	  NUM_CORES=$(CACHE_THREADS) \
	  DONT_USE_CELLS="$(CACHE_DONT_USE)" \
	  $(CURDIR)/$@

# FUNCTION
# The ECO's function checks and four-state simulation run on the patched
# copy, and the four-state case is seen to fail on the released RTL.
.PHONY: function-eco1 four-state-eco1 four-state-eco1-netlist

function-eco1: eco1-source
	signoff run signoff/pdc_cache_eco1.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/pdc_cache_eco1

four-state-eco1: eco1-source
	FOUR_STATE_OUT=$(CURDIR)/$(ECO1_BUILD)/four_state $(ECO1_SOURCE)/tests/four_state/run.sh
	tests/four_state_eco1_fails.sh

# The same testbench on the routed netlists of the ECO'd top and the slice,
# with the kit's cell models.
four-state-eco1-netlist: eco1-source
	FOUR_STATE_NETLIST_WORK=$(ECO1_BUILD)/four_state_netlist \
	  scripts/four_state_netlist.sh $(ECO1_TOP)/handoff/pdc_cache.v build/pdc_slice/handoff/pdc_slice.v

# HAND-OFF VIEWS
# The ECO'd top is the hand-off. Its views are written as the release top's,
# one corner a session.
ECO1_TOP := build/pdc_cache_eco1
ECO1_HANDOFF_VIEWS := $(subst $(CACHE_BUILD)/,$(ECO1_TOP)/,$(CACHE_HANDOFF_VIEWS))

.PHONY: eco1-views checks-eco1

eco1-views: $(ECO1_HANDOFF_VIEWS) $(ECO1_TOP)/final.gds

$(ECO1_TOP)/views.hash: $(ECO1_TOP)/final.odb $(CACHE_VIEWS) flow/scripts/cache_views.tcl \
    flow/scripts/view_constraints.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(ECO1_HANDOFF_VIEWS) &: $(ECO1_TOP)/views.hash
	@mkdir -p $(ECO1_TOP)/logs
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(CACHE_ENV) TOP_BUILD=$(CURDIR)/$(ECO1_TOP) $(CACHE_OPENROAD) flow/scripts/cache_views.tcl \
	    > $(ECO1_TOP)/logs/7_views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_TOP)/logs/7_views_$$corner.log; exit 1; }; \
	done

# PROJECT CHECKS ON THE ECO'D TOP
checks-eco1:
	status=0; \
	THREADS=$(CHECKS_THREADS) CACHE_DB=$(ECO1_TOP)/final.odb SCAN_SHIFT_WORK=build/scratch/checks_eco1/scan_shift \
	  scripts/scan_shift.sh || status=1; \
	THREADS=$(CHECKS_THREADS) CACHE_HANDOFF=$(ECO1_TOP)/handoff FLAT_WORK=build/scratch/checks_eco1/flat \
	  scripts/flat_timing.sh || status=1; \
	THREADS=$(CHECKS_THREADS) CACHE_HANDOFF=$(ECO1_TOP)/handoff TARGETS_WORK=build/scratch/checks_eco1/targets \
	  PDC_CACHE_REPORT=build/signoff/pdc_cache_eco1/report.json PDC_CACHE_NAME=pdc_cache_eco1 \
	  scripts/targets.sh || status=1; \
	$(PYTHON_EXE) scripts/well_taps.py $(ECO1_TOP)/final.gds pdc_cache --inside pdc_slice || status=1; \
	exit $$status
