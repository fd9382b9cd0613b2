# ECO 1 LAYOUT
# The gates go into the release top's final database, which stays as it is.
ECO1_THREADS ?= 8
ECO1_LAYOUT := build/pdc_cache_eco1
ECO1_LOGS := $(ECO1_LAYOUT)/logs
ECO1_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
            TOP_BUILD=$(CURDIR)/$(ECO1_LAYOUT) SLICE_ABSTRACT=$(CURDIR)/$(CACHE_ABSTRACT) \
            ECO1_START=$(CURDIR)/$(CACHE_BUILD)/final.odb

.PHONY: eco1-layout eco1-final

eco1-layout: $(ECO1_LAYOUT)/final.odb
eco1-final: $(ECO1_LAYOUT)/final.gds

$(ECO1_LAYOUT)/layout.hash: $(CACHE_BUILD)/final.odb $(CACHE_VIEWS) flow/scripts/top_setup.tcl \
    flow/scripts/top_eco1.tcl flow/scripts/top_eco1_route.py flow/scripts/top_eco1_check.tcl \
    flow/scripts/wire_list.tcl \
    flow/scripts/top_report.tcl constraints/pdc_cache.func.sdc FORCE
	$(call cache_stamp,$(filter-out FORCE,$^))

$(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def &: $(ECO1_LAYOUT)/layout.hash
	@mkdir -p $(ECO1_LOGS)
	$(ECO1_ENV) openroad -no_init -threads $(ECO1_THREADS) -exit flow/scripts/top_eco1.tcl \
	  > $(ECO1_LOGS)/eco1_layout.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/eco1_layout.log; exit 1; }
	cat $(ECO1_LAYOUT)/reports/eco1_after_summary.txt

# GDS
# Streamed as the release top is, with its own technology file beside the
# DEF.
$(ECO1_LAYOUT)/klayout.lyt: mk/pdc_cache_eco1.mk mk/pdc_cache.mk
	@mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(CACHE_PLATFORM)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(CACHE_LEFS) --reference-dir $(ECO1_LAYOUT)

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/klayout.lyt build/pdc_slice/final.gds
	@mkdir -p $(ECO1_LOGS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=pdc_cache \
	  -rd in_def=$(ECO1_LAYOUT)/final.def -rd in_files="$(CACHE_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(ECO1_LAYOUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_LOGS)/eco1_gds.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/eco1_gds.log; rm -f $@; exit 1; }
