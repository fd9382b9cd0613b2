FLOW_HOME ?= /opt/orfs/flow
SLICE_THREADS := 6
SLICE_BUILD := build/pdc_slice
SLICE_SYNTH := $(SLICE_BUILD)/synth
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_OPENROAD := openroad -no_init -threads $(SLICE_THREADS) -exit

# DFFHQx4 has no scan twin. The platform assigns this list after reading
# the design configuration, so it is passed on the command line as well.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_RTL := rtl/pdc_pkg.sv rtl/pdc_sync2.sv rtl/pdc_clock_gate.sv \
             rtl/pdc_sram_256x128.sv rtl/pdc_ring_node.sv \
             $(sort $(wildcard rtl/pdc_slice*.sv))

# A stage's stamp holds the hash of its inputs and is rewritten only when
# the hash changes, so a stage reruns on new content and never on a date.
define slice_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-picture ci-flow FORCE

slice-synth: $(SLICE_SYNTH)/1_2_yosys.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-place: $(SLICE_BUILD)/3_2_place.odb
slice-report: $(SLICE_BUILD)/reports/place_summary.txt
slice-picture: $(SLICE_BUILD)/reports/place.png

# SYNTHESIS
$(SLICE_BUILD)/synth.hash: $(SLICE_RTL) flow/pdc_slice/config.mk mk/pdc_slice.mk FORCE
	$(slice_stamp)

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
    flow/scripts/scan.tcl flow/scripts/place.tcl constraints/pdc_slice.func.sdc FORCE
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

# CI FLOW CHECK
ci-flow:
	scripts/ci_flow_check.sh
