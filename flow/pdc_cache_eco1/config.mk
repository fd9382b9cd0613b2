# Resynthesis of the top from the patched copy of the RTL. It differs from
# the released top's settings in its sources alone.
include $(dir $(lastword $(MAKEFILE_LIST)))../pdc_cache/config.mk

ECO_SOURCE = $(PROJECT_ROOT)/build/eco1/source
export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SOURCE)/rtl/%,$(VERILOG_FILES))
