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
BANK_MODE_SDCS := $(BANK_SDC) $(subst _func,_mbist,$(BANK_SDC)) $(subst _func,_shift,$(BANK_SDC))
BANK_ENV = FLOW_DIR=$(ROOT)/flow LEVEL_DIR=$(BANK_FLOW) SETTINGS=$(BANK_SETTINGS) \
  BUILD_DIR=$(BANK_BUILD) REPORT_DIR=$(BANK_BUILD)/reports SDC_FILE=$(BANK_SDC) THREADS=$(THREADS)
BANK_STAMPS := $(BANK_BUILD)/stamps

# bank_step(stage, script, input, settings): one layout session, timed
# A session that runs past BANK_STAGE_LIMIT seconds is not converging and
# is stopped.
BANK_STAGE_LIMIT ?= 2700
define bank_step
@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
@echo "$(BANK) $(1): running, log in $(BANK_BUILD)/logs/$(1).log"
@start=$$(date +%s); \
  $(BANK_ENV) INPUT=$(3) $(4) $(call run_layout_limited,$(2),$(BANK_BUILD)/logs/$(1).log,$(BANK_STAGE_LIMIT)); \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BANK_BUILD)/logs/runtime.txt
endef

.PHONY: $(BANK)-spef $(BANK)-synth $(BANK)-floorplan $(BANK)-scan $(BANK)-pdn $(BANK)-gpl $(BANK)-stitch \
  $(BANK)-place $(BANK)-cts $(BANK)-grt $(BANK)-route $(BANK)-final $(BANK)-gds $(BANK)-maps \
  $(BANK)-images $(BANK)-views $(BANK)-abstract $(BANK)-signoff-timing $(BANK)-signoff \
  $(BANK)-ci $(BANK)-equiv $(BANK)-check-layout $(BANK)-check-final $(BANK)-clean
bank: $(BANK)-views
$(BANK)-synth: $(BANK_BUILD)/1_synth.v
$(BANK)-floorplan: $(BANK_BUILD)/2_1_floorplan.odb
$(BANK)-scan: $(BANK_BUILD)/2_2_scan.odb
$(BANK)-pdn: $(BANK_BUILD)/2_3_pdn.odb
$(BANK)-gpl: $(BANK_BUILD)/3_1_gpl.odb
$(BANK)-stitch: $(BANK_BUILD)/3_2_stitch.odb
$(BANK)-place: $(BANK_BUILD)/3_3_place.odb
$(BANK)-cts: $(BANK_BUILD)/4_1_cts.odb
$(BANK)-grt: $(BANK_BUILD)/5_1_grt.odb
$(BANK)-route: $(BANK_BUILD)/5_2_route.odb
$(BANK)-final: $(BANK_BUILD)/final.odb
$(BANK)-gds: $(BANK_BUILD)/final.gds
$(BANK)-maps: $(BANK_BUILD)/scan_chains.map $(BANK_BUILD)/mbist_map.txt
$(BANK)-images: $(ROOT)/doc/images/$(BANK)_layout.png $(ROOT)/doc/images/$(BANK)_placed.png
$(BANK)-abstract: $(BANK_BUILD)/abstract/$(BANK).lef
$(BANK)-views: $(BANK)-abstract $(BANK)-gds $(BANK)-maps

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

# Clock tree, then setup and hold repair at both corners
BANK_CORNERS := CORNERS="slow fast"
$(BANK_STAMPS)/cts: $(BANK_BUILD)/3_3_place.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/cts.tcl $(ROOT)/flow/scripts/floorplan_helpers.tcl $(ROOT)/flow/scripts/repair.tcl $(BANK_MODE_SDCS),$(LAYOUT_VERSION))
$(BANK_BUILD)/4_1_cts.odb: $(BANK_STAMPS)/cts
	$(call bank_step,4_1_cts,$(ROOT)/flow/scripts/cts.tcl,$(BANK_BUILD)/3_3_place.odb,$(BANK_CORNERS))

# Global route, judged and repaired on its wires
$(BANK_STAMPS)/grt: $(BANK_BUILD)/4_1_cts.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/global_route.tcl $(ROOT)/flow/scripts/repair.tcl $(BANK_MODE_SDCS),$(LAYOUT_VERSION))
$(BANK_BUILD)/5_1_grt.odb: $(BANK_STAMPS)/grt
	$(call bank_step,5_1_grt,$(ROOT)/flow/scripts/global_route.tcl,$(BANK_BUILD)/4_1_cts.odb,$(BANK_CORNERS))

# Detailed route
$(BANK_STAMPS)/route: $(BANK_BUILD)/5_1_grt.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/detail_route.tcl $(ROOT)/flow/scripts/repair.tcl $(BANK_MODE_SDCS),$(LAYOUT_VERSION))
$(BANK_BUILD)/5_2_route.odb: $(BANK_STAMPS)/route
	$(call bank_step,5_2_route,$(ROOT)/flow/scripts/detail_route.tcl,$(BANK_BUILD)/5_1_grt.odb,$(BANK_CORNERS))

# Fill, final database, DEF and netlist, then timing on extracted wires
$(BANK_STAMPS)/final: $(BANK_BUILD)/5_2_route.odb $(BANK_BUILD)/scan_chains.map FORCE
	$(call content_stamp,$(filter-out FORCE,$^) $(BANK_SETUP) $(ROOT)/flow/scripts/final.tcl $(ROOT)/flow/scripts/repair.tcl $(BANK_MODE_SDCS),$(LAYOUT_VERSION))
$(BANK_BUILD)/final.odb: $(BANK_STAMPS)/final
	$(call bank_step,6_final,$(ROOT)/flow/scripts/final.tcl,$(BANK_BUILD)/5_2_route.odb,$(BANK_CORNERS))
$(BANK_BUILD)/final.def $(BANK_BUILD)/final.v: $(BANK_BUILD)/final.odb

# GDS: the final DEF streamed with the cells' layouts, cells kept as instances
$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.def $(ROOT)/flow/scripts/stream_gds.py
	@echo "$(BANK) gds: running, log in $(BANK_BUILD)/logs/6_gds.log"
	@start=$$(date +%s); \
	  DEF_FILE=$(BANK_BUILD)/final.def GDS_FILE=$@ DESIGN_TOP=$(BANK) $(call run_stream,$(ROOT)/flow/scripts/stream_gds.py,$(BANK_BUILD)/logs/6_gds.log); \
	  echo "6_gds $$(( $$(date +%s) - start )) s" | tee -a $(BANK_BUILD)/logs/runtime.txt

# Hand-off maps
# The scan stitch writes the chain map.
$(BANK_BUILD)/scan_chains.map: $(BANK_BUILD)/3_2_stitch.odb
$(BANK_STAMPS)/mbist_map: $(BANK_BUILD)/final.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/mbist_map.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/mbist_map.txt: $(BANK_STAMPS)/mbist_map
	$(call bank_step,mbist_map,$(ROOT)/flow/scripts/mbist_map.tcl,$(BANK_BUILD)/final.odb)

# Layout pictures for the documents
# The pictures are generated files: flow/scripts/layout_image.tcl draws them
# and names itself in each picture's comment field.
$(ROOT)/doc/images/$(BANK)_layout.png: $(BANK_BUILD)/final.def $(ROOT)/flow/scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	@echo "$(BANK) image of final.def: running, log in $(BANK_BUILD)/logs/image_layout.log"
	@$(BANK_ENV) DEF_FILE=$< IMAGE_FILE=$@ $(call run_image,$(ROOT)/flow/scripts/layout_image.tcl,$(BANK_BUILD)/logs/image_layout.log)
$(ROOT)/doc/images/$(BANK)_placed.png: $(BANK_BUILD)/3_3_place.def $(ROOT)/flow/scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	@echo "$(BANK) image of 3_3_place.def: running, log in $(BANK_BUILD)/logs/image_placed.log"
	@$(BANK_ENV) DEF_FILE=$< IMAGE_FILE=$@ $(call run_image,$(ROOT)/flow/scripts/layout_image.tcl,$(BANK_BUILD)/logs/image_placed.log)
$(BANK_BUILD)/3_3_place.def: $(BANK_BUILD)/3_3_place.odb

# Abstract and timing views of the routed bank for the top, one corner a session
$(BANK_STAMPS)/abstract: $(BANK_BUILD)/final.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/abstract.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/abstract/$(BANK).lef: $(BANK_STAMPS)/abstract
	@mkdir -p $(BANK_BUILD)/abstract
	$(call bank_step,7_abstract_slow,$(ROOT)/flow/scripts/abstract.tcl,$(BANK_BUILD)/final.odb,CORNER=slow)
	$(call bank_step,7_abstract_fast,$(ROOT)/flow/scripts/abstract.tcl,$(BANK_BUILD)/final.odb,CORNER=fast)
	$(call bank_step,7_abstract_typical,$(ROOT)/flow/scripts/abstract.tcl,$(BANK_BUILD)/final.odb,CORNER=typical)
$(BANK_BUILD)/abstract/$(BANK)_slow.lib $(BANK_BUILD)/abstract/$(BANK)_fast.lib $(BANK_BUILD)/abstract/$(BANK)_typical.lib $(BANK_BUILD)/abstract/$(BANK)_fast.clock: $(BANK_BUILD)/abstract/$(BANK).lef

# Extracted parasitics of the routed bank for flat timing
$(BANK)-spef: $(BANK_BUILD)/final.spef
$(BANK_STAMPS)/spef: $(BANK_BUILD)/final.odb FORCE
	$(call content_stamp,$< $(BANK_SETUP) $(ROOT)/flow/scripts/write_spef.tcl,$(LAYOUT_VERSION))
$(BANK_BUILD)/final.spef: $(BANK_STAMPS)/spef
	$(call bank_step,7_spef,$(ROOT)/flow/scripts/write_spef.tcl,$(BANK_BUILD)/final.odb)

# Sign-off of the bank
# The timing groups alone run between layouts; the whole run takes minutes.
BANK_SIGNOFF_TIMING := slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics
$(BANK)-signoff-timing: $(BANK_BUILD)/final.def
	cd $(ROOT) && signoff run signoff/$(BANK).toml --only $(BANK_SIGNOFF_TIMING) --out $(BUILD)/signoff-bank-timing
$(BANK)-signoff: $(BANK_BUILD)/final.def $(BANK_BUILD)/final.gds
	cd $(ROOT) && signoff run signoff/$(BANK).toml --out $(BUILD)/signoff-bank -j 4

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

# The finished bank against the utilization target and the floorplan
BANK_FINAL_DEF ?= $(BANK_BUILD)/final.def
$(BANK)-check-final: $(BANK_FINAL_DEF)
	$(PYTHON) $(ROOT)/flow/checks/check_layout.py --settings $(BANK_SETTINGS) \
	  --def $(BANK_FINAL_DEF) --lef-dir $(PLATFORM_DIR)/lef --stitched --stage routed

# Equivalence of the stitched netlist with the RTL
BANK_PARAMETERS = $(shell printf 'source %s\nforeach {n v} $$synth_parameters {puts -nonewline "-G $$n=$$v "}\n' $(BANK_SETTINGS) | tclsh)
$(BANK)-equiv: $(BANK_BUILD)/3_2_stitch.odb
	$(call run_equivalence,$(BANK),$(realpath $(BANK_BUILD))/equiv,$(BANK_BUILD)/3_2_stitch.v,$(BANK_RTL),$(BANK_PARAMETERS),$(BANK_BUILD)/synth_stages)

$(BANK)-clean:
	rm -rf $(BANK_BUILD)

# Top level, when its flow is present
-include $(ROOT)/flow/rlcrx/rlcrx.mk

# Protocol models, outside CI
include $(ROOT)/model/murphi/model.mk

# Own checks: reset check, scan shift, flat timing
include $(ROOT)/tools/checks.mk

# Final-layout checks of the targets that sign-off does not judge
-include $(ROOT)/flow/checks/final_checks.mk

# Hand-off views for chip integration
-include $(ROOT)/flow/handoff/handoff.mk

# Continuous integration
# The README's test command. Sign-off runs each get their own folder, since a
# run empties its folder first. The top's configuration reads the bump feed
# points of its floorplan, so those are built before any top sign-off run.
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
.PHONY: ci ci-bank ci-top-inputs ci-function ci-model-tests ci-early
ci: ci-bank ci-top-inputs ci-function ci-model-tests ci-early
	@echo "ci: all stages passed"

ci-bank:
	$(MAKE) $(BANK)-ci
	$(MAKE) $(BANK)-equiv

ci-top-inputs: ci-bank
	$(MAKE) $(BANK)-abstract rlcrx-synth rlcrx-bumps

ci-function: ci-top-inputs
	$(SIGNOFF) run signoff/rlcrx.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rlcrx-function -j 8

ci-model-tests:
	$(PYTHON) -m pytest -q tests/test_model.py

ci-early: ci-top-inputs
	$(SIGNOFF) run signoff/rlcrx_bank.toml --early $(BANK_BUILD)/3_2_stitch.def --out $(CI_OUT)/rlcrx_bank-early
	$(SIGNOFF) run signoff/rlcrx.toml --early $(BUILD)/rlcrx/1_synth.v --out $(CI_OUT)/rlcrx-early

# Sign-off of every level from a clean build, outside CI
# flow/scripts/signoff_all.sh schedules it: the bank, then the bank's
# sign-off beside the top's build and the project's checks on the final
# netlists, then the top's sign-off. It pins every job and thread count and
# writes the time of each step to build/closure/steps.tsv. RELEASE=1 adds the
# release bars to both sign-off runs, and RECORD=1, in a run of its own,
# renews runs/signoff.csv.
PROJECT_CHECKS := $(BANK)-check-final final-checks xcheck-rtl xcheck-netlist scan-shift flat-timing
RELEASE ?= 0
RECORD ?= 0
.PHONY: signoff
signoff:
	PROJECT_CHECKS="$(PROJECT_CHECKS)" RELEASE=$(RELEASE) RECORD=$(RECORD) MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" \
	  bash $(ROOT)/flow/scripts/signoff_all.sh
