FLOW_HOME ?= /opt/orfs/flow
CACHE_THREADS := 4
CACHE_BUILD := build/pdc_cache
CACHE_SYNTH := $(CACHE_BUILD)/synth
CACHE_LOGS := $(CACHE_BUILD)/logs
CACHE_ABSTRACT := build/pdc_slice/abstract
CACHE_OPENROAD := openroad -no_init -threads $(CACHE_THREADS) -exit
CACHE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
             TOP_BUILD=$(CURDIR)/$(CACHE_BUILD) SLICE_ABSTRACT=$(CURDIR)/$(CACHE_ABSTRACT)

# DFFHQx4 has no scan twin. The platform assigns this list after reading
# the design configuration, so it is given on the command line.
CACHE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

CACHE_RTL := $(wildcard rtl/*.sv)
CACHE_VIEWS := $(CACHE_ABSTRACT)/pdc_slice.lef $(CACHE_ABSTRACT)/pdc_slice.slow.lib \
               $(CACHE_ABSTRACT)/pdc_slice.typical.lib $(CACHE_ABSTRACT)/pdc_slice.fast.lib

# The slice's latest database, by stage rather than by date.
SLICE_LATEST = $(firstword $(wildcard build/pdc_slice/final.odb) \
                 $(lastword $(sort $(wildcard build/pdc_slice/[3-6]_*.odb))))

# A stage's stamp holds the hash of its inputs and changes only when they
# change, so stages rerun on new content and never on a date.
define cache_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: cache-synth cache-floorplan cache-place cache-picture abstract FORCE

cache-synth: $(CACHE_SYNTH)/1_2_yosys.v
cache-floorplan: $(CACHE_BUILD)/2_2_pdn.odb
cache-place: $(CACHE_BUILD)/3_2_place.odb
cache-picture: $(CACHE_BUILD)/reports/place.png
abstract: $(CACHE_ABSTRACT)/pdc_slice.lef

# SLICE ABSTRACT
# Each Liberty corner is written in an openroad session of its own.
$(CACHE_ABSTRACT)/abstract.hash: slice-place flow/scripts/top_slice_abstract.tcl \
    constraints/pdc_slice.func.sdc FORCE
	$(if $(SLICE_LATEST),,$(error no slice database under build/pdc_slice))
	$(call cache_stamp,$(SLICE_LATEST) flow/scripts/top_slice_abstract.tcl constraints/pdc_slice.func.sdc)

$(CACHE_VIEWS) &: $(CACHE_ABSTRACT)/abstract.hash
	@mkdir -p $(CACHE_LOGS)
	for corner in slow typical fast; do \
	  $(CACHE_ENV) ABSTRACT_CORNER=$$corner SLICE_DB=$(CURDIR)/$(SLICE_LATEST) \
	    $(CACHE_OPENROAD) flow/scripts/top_slice_abstract.tcl > $(CACHE_LOGS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(CACHE_LOGS)/abstract_$$corner.log; exit 1; }; \
	done

# SYNTHESIS
$(CACHE_BUILD)/synth.hash: $(CACHE_RTL) flow/pdc_cache/config.mk mk/pdc_cache.mk \
    constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_SYNTH)/1_2_yosys.v: $(CACHE_BUILD)/synth.hash
	rm -f $(CACHE_SYNTH)/1_1_yosys_canonicalize.rtlil $@
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/pdc_cache/config.mk \
	  WORK_HOME=$(CURDIR)/$(CACHE_SYNTH) \
	  RESULTS_DIR=$(CURDIR)/$(CACHE_SYNTH) \
	  LOG_DIR=$(CURDIR)/$(CACHE_SYNTH)/logs \
	  REPORTS_DIR=$(CURDIR)/$(CACHE_SYNTH)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(CACHE_SYNTH)/objects \
	  NUM_CORES=$(CACHE_THREADS) \
	  DONT_USE_CELLS="$(CACHE_DONT_USE)" \
	  $(CURDIR)/$@

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(CACHE_BUILD)/floorplan.hash: $(CACHE_SYNTH)/1_2_yosys.v $(CACHE_VIEWS) flow/scripts/top_setup.tcl \
    flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_BUILD)/2_2_pdn.odb: $(CACHE_BUILD)/floorplan.hash
	@mkdir -p $(CACHE_LOGS)
	$(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_floorplan.tcl > $(CACHE_LOGS)/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/2_1_floorplan.log; exit 1; }
	$(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_pdn.tcl > $(CACHE_LOGS)/2_2_pdn.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/2_2_pdn.log; exit 1; }

# PLACEMENT AND SCAN STITCHING
$(CACHE_BUILD)/place.hash: $(CACHE_BUILD)/2_2_pdn.odb flow/scripts/top_setup.tcl \
    flow/scripts/top_place.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_BUILD)/3_2_place.odb: $(CACHE_BUILD)/place.hash
	@mkdir -p $(CACHE_LOGS)
	$(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_place.tcl > $(CACHE_LOGS)/3_place.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/3_place.log; exit 1; }
	cat $(CACHE_BUILD)/reports/place_summary.txt

# PICTURE
$(CACHE_BUILD)/reports/place.png: $(CACHE_BUILD)/3_2_place.odb flow/scripts/top_picture.py
	klayout -zz -rd layout=$(CACHE_BUILD)/3_2_place.def -rd abstract=$(CURDIR)/$(CACHE_ABSTRACT)/pdc_slice.lef \
	  -rd picture=$@ -r flow/scripts/top_picture.py
