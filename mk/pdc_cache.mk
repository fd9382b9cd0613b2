FLOW_HOME ?= /opt/orfs/flow
CACHE_THREADS ?= 10
CACHE_BUILD := build/pdc_cache
CACHE_SYNTH := $(CACHE_BUILD)/synth
CACHE_LOGS := $(CACHE_BUILD)/logs
# The top is built on the final slice's views, or on those of the placed
# slice with SLICE_VIEW_STAGE = placed.
SLICE_VIEW_STAGE ?= final
CACHE_ABSTRACT := build/pdc_slice/$(if $(filter placed,$(SLICE_VIEW_STAGE)),placed_views,abstract)
CACHE_OPENROAD := openroad -no_init -threads $(CACHE_THREADS) -exit
CACHE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
             TOP_BUILD=$(CURDIR)/$(CACHE_BUILD) SLICE_ABSTRACT=$(CURDIR)/$(CACHE_ABSTRACT)

# DFFHQx4 has no scan twin. The platform assigns this list after reading
# the design configuration, so it is given on the command line.
CACHE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

CACHE_RTL := $(wildcard rtl/*.sv)
CACHE_VIEWS := $(CACHE_ABSTRACT)/pdc_slice.lef $(CACHE_ABSTRACT)/pdc_slice.slow.lib \
               $(CACHE_ABSTRACT)/pdc_slice.typical.lib $(CACHE_ABSTRACT)/pdc_slice.fast.lib

# A stage's stamp holds the hash of its inputs and changes only when they
# change, so stages rerun on new content and never on a date.
define cache_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: cache-synth cache-floorplan cache-place cache-picture cache-cts cache-route cache-eco cache-final \
        cache-route-picture cache-power-sources abstract FORCE

cache-synth: $(CACHE_SYNTH)/1_2_yosys.v
cache-floorplan: $(CACHE_BUILD)/2_2_pdn.odb
cache-place: $(CACHE_BUILD)/3_2_place.odb
cache-picture: $(CACHE_BUILD)/reports/place.png
cache-cts: $(CACHE_BUILD)/4_cts.odb
cache-route: $(CACHE_BUILD)/5_2_route.odb
cache-eco: $(CACHE_BUILD)/5_4_eco.odb
cache-final: $(CACHE_BUILD)/final.gds
cache-route-picture: $(CACHE_BUILD)/reports/route.png
abstract: slice-views

# Sign-off reads the bump feed points from a committed copy, which its
# rebuilt check holds equal to the one that the grid stage writes.
cache-power-sources: $(CACHE_BUILD)/2_2_pdn.odb
	cp $(CACHE_BUILD)/reports/power_sources.toml signoff/pdc_cache.power.toml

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

# CLOCK TREE, TIMING AND HOLD REPAIR
$(CACHE_BUILD)/cts.hash: $(CACHE_BUILD)/3_2_place.odb $(CACHE_VIEWS) flow/scripts/top_setup.tcl \
    flow/scripts/top_cts.tcl flow/scripts/top_report.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_BUILD)/4_cts.odb: $(CACHE_BUILD)/cts.hash
	@mkdir -p $(CACHE_LOGS)
	$(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_cts.tcl > $(CACHE_LOGS)/4_cts.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/4_cts.log; exit 1; }
	cat $(CACHE_BUILD)/reports/cts_summary.txt

# GLOBAL AND DETAILED ROUTE
$(CACHE_BUILD)/route.hash: $(CACHE_BUILD)/4_cts.odb flow/scripts/top_setup.tcl \
    flow/scripts/top_route.tcl flow/scripts/top_report.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_BUILD)/5_2_route.odb: $(CACHE_BUILD)/route.hash
	@mkdir -p $(CACHE_LOGS)
	$(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_route.tcl > $(CACHE_LOGS)/5_route.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/5_route.log; exit 1; }

# TIMING ECO
# Two rounds repair what extraction shows missing on the routed database,
# as for the slice. A round passes the database on unchanged when nothing
# misses.
CACHE_ECO_SCRIPTS := flow/scripts/top_setup.tcl flow/scripts/top_eco.tcl flow/scripts/top_report.tcl flow/scripts/slew_drivers.tcl \
                     constraints/pdc_cache.func.sdc

$(CACHE_BUILD)/eco.hash: $(CACHE_BUILD)/5_2_route.odb $(CACHE_VIEWS) $(CACHE_ECO_SCRIPTS) FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_BUILD)/5_3_eco.odb: $(CACHE_BUILD)/eco.hash
	@mkdir -p $(CACHE_LOGS)
	ECO_ROUND=1 ECO_INPUT=$(CURDIR)/$(CACHE_BUILD)/5_2_route.odb ECO_OUTPUT=$(CURDIR)/$@ \
	  $(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_eco.tcl > $(CACHE_LOGS)/5_3_eco.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/5_3_eco.log; exit 1; }

$(CACHE_BUILD)/eco_2.hash: $(CACHE_BUILD)/5_3_eco.odb $(CACHE_VIEWS) $(CACHE_ECO_SCRIPTS) FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_BUILD)/5_4_eco.odb: $(CACHE_BUILD)/eco_2.hash
	@mkdir -p $(CACHE_LOGS)
	ECO_ROUND=2 ECO_INPUT=$(CURDIR)/$(CACHE_BUILD)/5_3_eco.odb ECO_OUTPUT=$(CURDIR)/$@ \
	  $(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_eco.tcl > $(CACHE_LOGS)/5_4_eco.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/5_4_eco.log; exit 1; }

# FILL, FINAL DATABASE AND REPORTS
$(CACHE_BUILD)/finish.hash: $(CACHE_BUILD)/5_4_eco.odb flow/scripts/top_setup.tcl flow/scripts/top_finish.tcl \
    flow/scripts/top_report.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_BUILD)/final.odb $(CACHE_BUILD)/final.def &: $(CACHE_BUILD)/finish.hash
	@mkdir -p $(CACHE_LOGS)
	$(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/top_finish.tcl > $(CACHE_LOGS)/6_finish.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/6_finish.log; exit 1; }
	cat $(CACHE_BUILD)/reports/final_summary.txt

# GDS
# KLayout finds the LEFs of the technology file relative to the DEF, so the
# file is generated beside final.def. The slices come in as their own GDS.
# The platform SRAMs have no layout and stay empty cells.
CACHE_PLATFORM := $(FLOW_HOME)/platforms/asap7
CACHE_LEFS := $(CACHE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(CACHE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(CACHE_PLATFORM)/lef/fakeram7_2048x39.lef $(CACHE_PLATFORM)/lef/fakeregfile_64x64.lef \
              $(CACHE_PLATFORM)/lef/fakeram_256x128.lef $(CURDIR)/$(CACHE_ABSTRACT)/pdc_slice.lef
CACHE_GDS := $(foreach vt,L R SL,$(CACHE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
             build/pdc_slice/final.gds

$(CACHE_BUILD)/klayout.lyt: mk/pdc_cache.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(CACHE_PLATFORM)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(CACHE_LEFS) --reference-dir $(CACHE_BUILD)

$(CACHE_BUILD)/final.gds: $(CACHE_BUILD)/final.def $(CACHE_BUILD)/klayout.lyt build/pdc_slice/final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pdc_cache \
	  -rd in_def=$(CACHE_BUILD)/final.def -rd in_files="$(CACHE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(CACHE_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CACHE_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(CACHE_LOGS)/6_gds.log; rm -f $@; exit 1; }

# ROUTED PICTURE
$(CACHE_BUILD)/reports/route.png: $(CACHE_BUILD)/final.def flow/scripts/top_route_picture.py
	klayout -zz -rd layout=$(CACHE_BUILD)/final.def -rd abstract=$(CURDIR)/$(CACHE_ABSTRACT)/pdc_slice.lef \
	  -rd picture=$@ -r flow/scripts/top_route_picture.py

# HAND-OFF VIEWS
# One corner a session, as for the slice.
CACHE_HANDOFF := $(CACHE_BUILD)/handoff
CACHE_HANDOFF_VIEWS := $(CACHE_HANDOFF)/pdc_cache.lef $(CACHE_HANDOFF)/pdc_cache.v $(CACHE_HANDOFF)/pdc_cache.sdc \
                       $(foreach corner,slow typical fast,$(CACHE_HANDOFF)/pdc_cache.$(corner).lib \
                         $(CACHE_HANDOFF)/pdc_cache.$(corner).spef)

.PHONY: cache-views
cache-views: $(CACHE_HANDOFF_VIEWS) $(CACHE_BUILD)/final.gds

$(CACHE_BUILD)/views.hash: $(CACHE_BUILD)/final.odb $(CACHE_VIEWS) flow/scripts/cache_views.tcl \
    flow/scripts/view_constraints.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(CACHE_HANDOFF_VIEWS) &: $(CACHE_BUILD)/views.hash
	@mkdir -p $(CACHE_LOGS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(CACHE_ENV) $(CACHE_OPENROAD) flow/scripts/cache_views.tcl \
	    > $(CACHE_LOGS)/7_views_$$corner.log 2>&1 \
	    || { tail -20 $(CACHE_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
