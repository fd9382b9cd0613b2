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
