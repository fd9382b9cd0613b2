FLOW_HOME ?= /opt/orfs/flow
SLICE_THREADS ?= 6
SLICE_BUILD := build/pdc_slice
SLICE_SYNTH := $(SLICE_BUILD)/synth
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_OPENROAD := openroad -no_init -threads $(SLICE_THREADS) -exit

# DFFHQx4 has no scan twin. The platform assigns this list after reading
# the design configuration, so it is passed on the command line as well.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ABSTRACT := $(SLICE_BUILD)/abstract
SLICE_HANDOFF := $(SLICE_BUILD)/handoff
SLICE_VIEWS := $(SLICE_ABSTRACT)/pdc_slice.lef \
               $(foreach corner,slow typical fast,$(SLICE_ABSTRACT)/pdc_slice.$(corner).lib \
                 $(SLICE_HANDOFF)/pdc_slice.$(corner).spef) \
               $(SLICE_HANDOFF)/pdc_slice.v $(SLICE_HANDOFF)/pdc_slice.sdc
SLICE_PLACED := $(SLICE_BUILD)/placed_views
SLICE_PLACED_VIEWS := $(SLICE_PLACED)/pdc_slice.lef \
                      $(foreach corner,slow typical fast,$(SLICE_PLACED)/pdc_slice.$(corner).lib)
SLICE_STAGE := flow/scripts/corners.tcl flow/scripts/summary.tcl flow/scripts/free_test_controls.tcl \
               constraints/pdc_slice.func.sdc

SLICE_RTL := rtl/pdc_pkg.sv rtl/pdc_sync2.sv rtl/pdc_clock_gate.sv \
             rtl/pdc_sram_256x128.sv rtl/pdc_ring_node.sv \
             $(sort $(wildcard rtl/pdc_slice*.sv))

# A stage's stamp holds the hash of its inputs and is rewritten only when
# the hash changes, so a stage reruns on new content and never on a date.
# The optional argument adds settings that live in this file.
define slice_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-picture slice-cts slice-route \
        slice-eco slice-final slice-views slice-placed-views slice-route-picture ci-flow FORCE

slice-synth: $(SLICE_SYNTH)/1_2_yosys.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_2_place.odb
slice-report: $(SLICE_BUILD)/reports/place_summary.txt
slice-picture: $(SLICE_BUILD)/reports/place.png
slice-cts: $(SLICE_BUILD)/4_cts.odb
slice-route: $(SLICE_BUILD)/5_2_route.odb
slice-eco: $(SLICE_BUILD)/5_4_eco.odb
slice-final: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_VIEWS)
slice-placed-views: $(SLICE_PLACED_VIEWS)
slice-route-picture: $(SLICE_BUILD)/reports/route.png

# SYNTHESIS
$(SLICE_BUILD)/synth.hash: $(SLICE_RTL) flow/pdc_slice/config.mk FORCE
	$(call slice_stamp,$(SLICE_DONT_USE))

$(SLICE_SYNTH)/1_2_yosys.v: $(SLICE_BUILD)/synth.hash
	rm -f $(SLICE_SYNTH)/1_1_yosys_canonicalize.rtlil $@
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/pdc_slice/config.mk \
	  WORK_HOME=$(CURDIR)/$(SLICE_SYNTH) \
	  RESULTS_DIR=$(CURDIR)/$(SLICE_SYNTH) \
	  LOG_DIR=$(CURDIR)/$(SLICE_SYNTH)/logs \
	  REPORTS_DIR=$(CURDIR)/$(SLICE_SYNTH)/reports \
	  OBJECTS_DIR=$(CURDIR)/$(SLICE_SYNTH)/objects \
	  NUM_CORES=$(SLICE_THREADS) \
	  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
	  $(CURDIR)/$@

# FLOORPLAN, SCAN SWAP AND POWER GRID
$(SLICE_BUILD)/floorplan.hash: $(SLICE_SYNTH)/1_2_yosys.v flow/scripts/load.tcl \
    flow/scripts/scan.tcl flow/scripts/floorplan.tcl flow/scripts/pdn.tcl FORCE
	$(slice_stamp)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.hash
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_OPENROAD) flow/scripts/floorplan.tcl > $(SLICE_LOGS)/2_floorplan.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/2_floorplan.log; exit 1)

# PLACEMENT AND SCAN STITCHING
$(SLICE_BUILD)/place.hash: $(SLICE_BUILD)/2_floorplan.odb flow/scripts/load.tcl \
    flow/scripts/scan.tcl flow/scripts/place.tcl flow/scripts/free_test_controls.tcl \
    constraints/pdc_slice.func.sdc FORCE
	$(slice_stamp)

$(SLICE_BUILD)/3_2_place.odb: $(SLICE_BUILD)/place.hash
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_OPENROAD) flow/scripts/place.tcl > $(SLICE_LOGS)/3_place.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/3_place.log; exit 1)

# REPORTS
$(SLICE_BUILD)/report.hash: $(SLICE_BUILD)/3_2_place.odb flow/scripts/load.tcl \
    flow/scripts/report.tcl constraints/pdc_slice.func.sdc FORCE
	$(slice_stamp)

$(SLICE_BUILD)/reports/place_summary.txt: $(SLICE_BUILD)/report.hash
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_OPENROAD) flow/scripts/report.tcl > $(SLICE_LOGS)/4_report.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/4_report.log; exit 1)
	cat $@

$(SLICE_BUILD)/reports/place.png: $(SLICE_BUILD)/reports/place_summary.txt flow/scripts/layout_picture.py
	klayout -zz -rd layout=$(SLICE_BUILD)/3_2_place.def -rd picture=$@ \
	  -r flow/scripts/layout_picture.py

# CLOCK TREE, TIMING AND HOLD REPAIR
$(SLICE_BUILD)/cts.hash: $(SLICE_BUILD)/3_2_place.odb flow/scripts/cts.tcl $(SLICE_STAGE) FORCE
	$(slice_stamp)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/cts.hash
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_OPENROAD) flow/scripts/cts.tcl > $(SLICE_LOGS)/4_cts.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/4_cts.log; exit 1)

# GLOBAL ROUTE, FILL AND DETAILED ROUTE
$(SLICE_BUILD)/route.hash: $(SLICE_BUILD)/4_cts.odb flow/scripts/route.tcl $(SLICE_STAGE) FORCE
	$(slice_stamp)

$(SLICE_BUILD)/5_2_route.odb: $(SLICE_BUILD)/route.hash
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_OPENROAD) flow/scripts/route.tcl > $(SLICE_LOGS)/5_route.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/5_route.log; exit 1)

# TIMING ECO
# Two rounds repair what extraction shows missing on the routed database.
# A round passes the database on unchanged when nothing misses.
$(SLICE_BUILD)/eco.hash: $(SLICE_BUILD)/5_2_route.odb flow/scripts/eco.tcl flow/scripts/slew_drivers.tcl $(SLICE_STAGE) FORCE
	$(slice_stamp)

$(SLICE_BUILD)/5_3_eco.odb: $(SLICE_BUILD)/eco.hash
	@mkdir -p $(SLICE_LOGS)
	ECO_ROUND=1 ECO_INPUT=$(SLICE_BUILD)/5_2_route.odb ECO_OUTPUT=$@ \
	  $(SLICE_OPENROAD) flow/scripts/eco.tcl > $(SLICE_LOGS)/5_3_eco.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/5_3_eco.log; exit 1)

$(SLICE_BUILD)/eco_2.hash: $(SLICE_BUILD)/5_3_eco.odb flow/scripts/eco.tcl flow/scripts/slew_drivers.tcl $(SLICE_STAGE) FORCE
	$(slice_stamp)

$(SLICE_BUILD)/5_4_eco.odb: $(SLICE_BUILD)/eco_2.hash
	@mkdir -p $(SLICE_LOGS)
	ECO_ROUND=2 ECO_INPUT=$(SLICE_BUILD)/5_3_eco.odb ECO_OUTPUT=$@ \
	  $(SLICE_OPENROAD) flow/scripts/eco.tcl > $(SLICE_LOGS)/5_4_eco.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/5_4_eco.log; exit 1)

# FINAL DATABASE AND REPORTS
$(SLICE_BUILD)/finish.hash: $(SLICE_BUILD)/5_4_eco.odb flow/scripts/finish.tcl $(SLICE_STAGE) FORCE
	$(slice_stamp)

$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def &: $(SLICE_BUILD)/finish.hash
	@mkdir -p $(SLICE_LOGS)
	$(SLICE_OPENROAD) flow/scripts/finish.tcl > $(SLICE_LOGS)/6_finish.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/6_finish.log; exit 1)
	cat $(SLICE_BUILD)/reports/final_summary.txt

# GDS
# KLayout finds the LEFs named in the technology file relative to the DEF,
# so the file is generated beside final.def. Streamed from elsewhere, the
# GDS loses its vias with only a warning. The fakeram has no layout and
# stays an empty cell.
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(SLICE_PLATFORM)/lef/fakeram_256x128.lef
SLICE_CELL_GDS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: mk/pdc_slice.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(SLICE_PLATFORM)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz -rd design_name=pdc_slice \
	  -rd in_def=$(SLICE_BUILD)/final.def -rd in_files="$(SLICE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_LOGS)/6_gds.log 2>&1 \
	  || (tail -20 $(SLICE_LOGS)/6_gds.log; rm -f $@; exit 1)

# HAND-OFF VIEWS
$(SLICE_BUILD)/views.hash: $(SLICE_BUILD)/final.odb flow/scripts/views.tcl \
    flow/scripts/view_constraints.tcl $(SLICE_STAGE) FORCE
	$(slice_stamp)

$(SLICE_VIEWS) &: $(SLICE_BUILD)/views.hash
	@mkdir -p $(SLICE_LOGS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(SLICE_OPENROAD) flow/scripts/views.tcl > $(SLICE_LOGS)/7_views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/7_views_$$corner.log; exit 1; }; \
	done

# VIEWS OF THE PLACED SLICE
# CI judges the top early against these, and the top can be built on them
# before the slice is routed (SLICE_VIEW_STAGE = placed). They have their
# own folder, so that switching never rebuilds the final views or the top.
$(SLICE_BUILD)/placed_views.hash: $(SLICE_BUILD)/3_2_place.odb flow/scripts/slice_placed_views.tcl \
    flow/scripts/view_constraints.tcl constraints/pdc_slice.func.sdc FORCE
	$(slice_stamp)

$(SLICE_PLACED_VIEWS) &: $(SLICE_BUILD)/placed_views.hash
	@mkdir -p $(SLICE_LOGS) $(SLICE_PLACED)
	for corner in slow typical fast; do \
	  PLATFORM_DIR=$(SLICE_PLATFORM) PROJECT_ROOT=$(CURDIR) SLICE_PLACED_VIEWS=$(CURDIR)/$(SLICE_PLACED) \
	  VIEW_CORNER=$$corner SLICE_DB=$(CURDIR)/$(SLICE_BUILD)/3_2_place.odb \
	    $(SLICE_OPENROAD) flow/scripts/slice_placed_views.tcl > $(SLICE_LOGS)/7_placed_views_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_LOGS)/7_placed_views_$$corner.log; exit 1; }; \
	done

# ROUTED PICTURE
$(SLICE_BUILD)/reports/route.png: $(SLICE_BUILD)/final.def flow/scripts/route_picture.py
	klayout -zz -rd layout=$(SLICE_BUILD)/final.def -rd picture=$@ \
	  -r flow/scripts/route_picture.py

# CI FLOW CHECK
ci-flow: $(SLICE_BUILD)/3_2_place.odb
	SLICE_THREADS=$(SLICE_THREADS) scripts/ci_flow_check.sh
