# Quilcene-RLCRX build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
export PLATFORM_DIR

include $(ROOT)/tools/tools.mk

.PHONY: all bank FORCE
all: bank

# Content stamps
# A stage redoes only when the content of its inputs or its command changes:
# the stamp is rewritten when their checksum differs from the one it holds.
define content_stamp
@mkdir -p $(dir $@)
@{ md5sum $(1); echo '$(2)'; } | md5sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

FORCE:

# Reassembly bank
BANK := rlcrx_bank
BANK_BUILD := $(BUILD)/$(BANK)
BANK_FLOW := $(ROOT)/flow/$(BANK)
BANK_SETTINGS := $(BANK_FLOW)/settings.tcl
BANK_SDC := $(ROOT)/flow/constraints/$(BANK)_func.sdc
BANK_RTL ?= $(ROOT)/rtl/common/rlcrx_pkg.sv \
  $(filter-out %/rlcrx_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ROOT)/rtl/bank/*.sv))
BANK_SETUP := $(ROOT)/flow/scripts/setup.tcl $(ROOT)/flow/scripts/libraries.tcl $(BANK_SETTINGS) $(BANK_SDC)
BANK_ENV = FLOW_DIR=$(ROOT)/flow LEVEL_DIR=$(BANK_FLOW) SETTINGS=$(BANK_SETTINGS) \
  BUILD_DIR=$(BANK_BUILD) REPORT_DIR=$(BANK_BUILD)/reports SDC_FILE=$(BANK_SDC) THREADS=$(THREADS)
BANK_STAMPS := $(BANK_BUILD)/stamps

# bank_step(stage, script, input, settings): one layout session, timed
define bank_step
@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
@echo "$(BANK) $(1): running, log in $(BANK_BUILD)/logs/$(1).log"
@start=$$(date +%s); \
  $(BANK_ENV) INPUT=$(3) $(4) $(call run_layout,$(2),$(BANK_BUILD)/logs/$(1).log); \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BANK_BUILD)/logs/runtime.txt
endef

.PHONY: $(BANK)-synth $(BANK)-floorplan $(BANK)-scan $(BANK)-pdn $(BANK)-gpl $(BANK)-stitch \
  $(BANK)-place $(BANK)-abstract $(BANK)-ci $(BANK)-equiv $(BANK)-check-layout $(BANK)-clean
bank: $(BANK)-abstract
$(BANK)-synth: $(BANK_BUILD)/1_synth.v
$(BANK)-floorplan: $(BANK_BUILD)/2_1_floorplan.odb
$(BANK)-scan: $(BANK_BUILD)/2_2_scan.odb
$(BANK)-pdn: $(BANK_BUILD)/2_3_pdn.odb
$(BANK)-gpl: $(BANK_BUILD)/3_1_gpl.odb
$(BANK)-stitch: $(BANK_BUILD)/3_2_stitch.odb
$(BANK)-place: $(BANK_BUILD)/3_3_place.odb
$(BANK)-abstract: $(BANK_BUILD)/abstract/$(BANK).lef

# Synthesis
$(BANK_STAMPS)/synth: FORCE
	$(call content_stamp,$(BANK_RTL) $(ROOT)/tools/synth.tcl $(ROOT)/flow/scripts/libraries.tcl $(BANK_SETTINGS) $(BANK_SDC),$(SYNTH_VERSION) $(BANK_RTL))
$(BANK_BUILD)/1_synth.v: $(BANK_STAMPS)/synth
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports $(BANK_BUILD)/synth_stages
	@echo "$(BANK) synth: running, log in $(BANK_BUILD)/logs/1_synth.log"
	@start=$$(date +%s); \
	  $(BANK_ENV) RTL_FILES="$(BANK_RTL)" STAGES_DIR=$(BANK_BUILD)/synth_stages RESULT=$@ \
	  $(call run_synthesis,$(BANK_BUILD)/logs/1_synth.log); \
	  echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BANK_BUILD)/logs/runtime.txt

# Floorplan: die, macros, taps and pins
$(BANK_STAMPS)/floorplan: $(BANK_BUILD)/1_synth.v FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/floorplan.tcl $(ROOT)/flow/scripts/floorplan_helpers.tcl $(BANK_FLOW)/floorplan.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/2_1_floorplan.odb: $(BANK_STAMPS)/floorplan
	$(call bank_step,2_1_floorplan,$(ROOT)/flow/scripts/floorplan.tcl,$(BANK_BUILD)/1_synth.v)

# Scan flops in place of plain ones
$(BANK_STAMPS)/scan: $(BANK_BUILD)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/scan_swap.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/2_2_scan.odb: $(BANK_STAMPS)/scan
	$(call bank_step,2_2_scan,$(ROOT)/flow/scripts/scan_swap.tcl,$(BANK_BUILD)/2_1_floorplan.odb)

# Power grid
$(BANK_STAMPS)/pdn: $(BANK_BUILD)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/pdn.tcl $(BANK_FLOW)/pdn.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/2_3_pdn.odb: $(BANK_STAMPS)/pdn
	$(call bank_step,2_3_pdn,$(ROOT)/flow/scripts/pdn.tcl,$(BANK_BUILD)/2_2_scan.odb)

# Global placement
$(BANK_STAMPS)/gpl: $(BANK_BUILD)/2_3_pdn.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/global_place.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/3_1_gpl.odb: $(BANK_STAMPS)/gpl
	$(call bank_step,3_1_gpl,$(ROOT)/flow/scripts/global_place.tcl,$(BANK_BUILD)/2_3_pdn.odb)

# Scan chains stitched by location
$(BANK_STAMPS)/stitch: $(BANK_BUILD)/3_1_gpl.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/scan_stitch.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/3_2_stitch.odb: $(BANK_STAMPS)/stitch
	$(call bank_step,3_2_stitch,$(ROOT)/flow/scripts/scan_stitch.tcl,$(BANK_BUILD)/3_1_gpl.odb)

# Detailed placement and timing repair
$(BANK_STAMPS)/place: $(BANK_BUILD)/3_2_stitch.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/place.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/3_3_place.odb: $(BANK_STAMPS)/place
	$(call bank_step,3_3_place,$(ROOT)/flow/scripts/place.tcl,$(BANK_BUILD)/3_2_stitch.odb)

# Abstract and timing views for the top, one corner a session
$(BANK_STAMPS)/abstract: $(BANK_BUILD)/3_3_place.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/abstract.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/abstract/$(BANK).lef: $(BANK_STAMPS)/abstract
	@mkdir -p $(BANK_BUILD)/abstract
	$(call bank_step,4_abstract_slow,$(ROOT)/flow/scripts/abstract.tcl,$(BANK_BUILD)/3_3_place.odb,CORNER=slow)
	$(call bank_step,4_abstract_fast,$(ROOT)/flow/scripts/abstract.tcl,$(BANK_BUILD)/3_3_place.odb,CORNER=fast)

# Checks for continuous integration
# The flow runs through global placement and the scan stitch; the layout
# checks and the constraint checks must both pass.
$(BANK)-ci: $(BANK_BUILD)/3_2_stitch.odb
	$(call bank_step,ci_checks_func,$(ROOT)/flow/scripts/ci_checks.tcl,$<,SDC_FILE=$(ROOT)/flow/constraints/$(BANK)_func.sdc)
	$(call bank_step,ci_checks_mbist,$(ROOT)/flow/scripts/ci_checks.tcl,$<,SDC_FILE=$(ROOT)/flow/constraints/$(BANK)_mbist.sdc)
	$(call bank_step,ci_checks_shift,$(ROOT)/flow/scripts/ci_checks.tcl,$<,SDC_FILE=$(ROOT)/flow/constraints/$(BANK)_shift.sdc)
	$(PYTHON) $(ROOT)/flow/checks/check_layout.py --settings $(BANK_SETTINGS) \
	  --def $(BANK_BUILD)/3_2_stitch.def --lef-dir $(PLATFORM_DIR)/lef --stitched

$(BANK)-check-layout: $(BANK_BUILD)/3_3_place.odb
	$(PYTHON) $(ROOT)/flow/checks/check_layout.py --settings $(BANK_SETTINGS) \
	  --def $(BANK_BUILD)/3_3_place.def --lef-dir $(PLATFORM_DIR)/lef --stitched

# Equivalence of the stitched netlist with the RTL
BANK_PARAMETERS = $(shell printf 'source %s\nforeach {n v} $$synth_parameters {puts -nonewline "-G $$n=$$v "}\n' $(BANK_SETTINGS) | tclsh)
$(BANK)-equiv: $(BANK_BUILD)/3_2_stitch.odb
	$(call run_equivalence,$(BANK),$(realpath $(BANK_BUILD))/eqcheck,$(BANK_BUILD)/3_2_stitch.v,$(BANK_RTL),$(BANK_PARAMETERS),$(BANK_BUILD)/synth_stages)

$(BANK)-clean:
	rm -rf $(BANK_BUILD)

# Top level, when its flow is present
-include $(ROOT)/flow/rlcrx/rlcrx.mk
