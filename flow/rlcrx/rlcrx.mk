# Top level stages

include $(ROOT)/tools/rlcrx.mk

TOP := rlcrx
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FLOW := $(ROOT)/flow/$(TOP)
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
TOP_SDC := $(ROOT)/flow/constraints/$(TOP)_func.sdc
BANK_ABSTRACT ?= $(BANK_BUILD)/abstract
TOP_BANK_VIEWS := $(BANK_ABSTRACT)/$(BANK).lef $(BANK_ABSTRACT)/$(BANK)_slow.lib $(BANK_ABSTRACT)/$(BANK)_fast.lib

# The bank's RTL is read only for its ports, as a black box.
TOP_RTL ?= $(ROOT)/rtl/common/rlcrx_pkg.sv \
  $(filter-out %/rlcrx_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ROOT)/rtl/spine/*.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/bank/*.sv)) \
  $(ROOT)/rtl/$(TOP).sv
TOP_SETUP := $(ROOT)/flow/scripts/setup.tcl $(ROOT)/flow/scripts/libraries.tcl $(TOP_SETTINGS) $(TOP_SDC)
TOP_ESTIMATES := $(TOP_FLOW)/estimates.tcl
TOP_ENV = FLOW_DIR=$(ROOT)/flow LEVEL_DIR=$(TOP_FLOW) SETTINGS=$(TOP_SETTINGS) BANK_ABSTRACT=$(BANK_ABSTRACT) \
  BUILD_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_BUILD)/reports SDC_FILE=$(TOP_SDC) THREADS=$(THREADS)
T := $(TOP_BUILD)/stamps

# top_step(stage, script, input): one layout session, timed
# A session that runs past TOP_STAGE_LIMIT seconds is not converging and is
# stopped.
TOP_STAGE_LIMIT ?= 1800
define top_step
@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
@echo "$(TOP) $(1): running, log in $(TOP_BUILD)/logs/$(1).log"
@start=$$(date +%s); \
  $(TOP_ENV) INPUT=$(3) $(call run_layout_limited,$(2),$(TOP_BUILD)/logs/$(1).log,$(TOP_STAGE_LIMIT)); \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/runtime.txt
endef

.PHONY: $(TOP)-synth $(TOP)-counts $(TOP)-floorplan $(TOP)-scan $(TOP)-pdn $(TOP)-bumps $(TOP)-fences \
  $(TOP)-gpl $(TOP)-dpl $(TOP)-place $(TOP)-route-check $(TOP)-clean
$(TOP)-synth: $(TOP_BUILD)/1_synth.v
$(TOP)-counts: $(TOP_BUILD)/reports/unit_counts.rpt
$(TOP)-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
$(TOP)-scan: $(TOP_BUILD)/2_2_scan.odb
$(TOP)-pdn: $(TOP_BUILD)/2_3_pdn.odb
$(TOP)-bumps: $(TOP_BUILD)/bump_sources.toml
$(TOP)-fences: $(TOP_BUILD)/2_4_fences.odb
$(TOP)-gpl: $(TOP_BUILD)/3_1_gpl.odb
$(TOP)-dpl: $(TOP_BUILD)/3_3_dpl.odb
$(TOP)-place: $(TOP_BUILD)/3_4_place.odb
$(TOP)-route-check: $(TOP_BUILD)/reports/3_5_grt.layers.rpt

# Synthesis with each bank as a black box of its slow view
# The bank's abstract rule writes its LEF and both Liberty views.
$(T)/synth: $(BANK_ABSTRACT)/$(BANK).lef FORCE
	$(call content_stamp,$(TOP_RTL) $(ROOT)/tools/synth_top.tcl $(ROOT)/flow/scripts/libraries.tcl $(TOP_SETTINGS) $(TOP_SDC) $(BANK_ABSTRACT)/$(BANK)_slow.lib,$(SYNTH_VERSION) $(TOP_RTL))
$(TOP_BUILD)/1_synth.v: $(T)/synth
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/synth_stages
	@echo "$(TOP) synth: running, log in $(TOP_BUILD)/logs/1_synth.log"
	@start=$$(date +%s); \
	  $(TOP_ENV) CORNER=slow RTL_FILES="$(TOP_RTL)" STAGES_DIR=$(TOP_BUILD)/synth_stages RESULT=$@ \
	  $(call run_top_synthesis,$(TOP_BUILD)/logs/1_synth.log); \
	  echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/logs/runtime.txt

# Cells and flops of each spine unit
$(TOP_BUILD)/reports/unit_counts.rpt: $(TOP_BUILD)/1_synth.v $(TOP_FLOW)/unit_counts.tcl
	$(call top_step,unit_counts,$(TOP_FLOW)/unit_counts.tcl,$<)

# Floorplan: die, banks, register files, taps and pins
$(T)/floorplan: $(TOP_BUILD)/1_synth.v FORCE
	$(call content_stamp,$< $(TOP_SETUP) $(TOP_BANK_VIEWS) $(ROOT)/flow/scripts/floorplan.tcl $(ROOT)/flow/scripts/floorplan_helpers.tcl $(TOP_FLOW)/floorplan.tcl,$(LAYOUT_VERSION))
$(TOP_BUILD)/2_1_floorplan.odb: $(T)/floorplan
	$(call top_step,2_1_floorplan,$(ROOT)/flow/scripts/floorplan.tcl,$(TOP_BUILD)/1_synth.v)

# Scan flops in place of plain ones
$(T)/scan: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call content_stamp,$< $(TOP_SETUP) $(ROOT)/flow/scripts/scan_swap.tcl,$(LAYOUT_VERSION))
$(TOP_BUILD)/2_2_scan.odb: $(T)/scan
	$(call top_step,2_2_scan,$(ROOT)/flow/scripts/scan_swap.tcl,$(TOP_BUILD)/2_1_floorplan.odb)

# Power grid, and the bump feed points for the IR check
$(T)/pdn: $(TOP_BUILD)/2_2_scan.odb FORCE
	$(call content_stamp,$< $(TOP_SETUP) $(ROOT)/flow/scripts/pdn.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bump_lattice.tcl,$(LAYOUT_VERSION))
$(TOP_BUILD)/2_3_pdn.odb: $(T)/pdn
	$(call top_step,2_3_pdn,$(ROOT)/flow/scripts/pdn.tcl,$(TOP_BUILD)/2_2_scan.odb)
$(TOP_BUILD)/bump_sources.toml: $(TOP_BUILD)/2_3_pdn.odb $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/bump_lattice.tcl
	$(call top_step,bumps,$(TOP_FLOW)/bumps.tcl,$<)

# Spine fences, after the scan swap has made the flops anew
$(T)/fences: $(TOP_BUILD)/2_3_pdn.odb FORCE
	$(call content_stamp,$< $(TOP_SETUP) $(TOP_FLOW)/fences.tcl,$(LAYOUT_VERSION))
$(TOP_BUILD)/2_4_fences.odb: $(T)/fences
	$(call top_step,2_4_fences,$(TOP_FLOW)/fences.tcl,$(TOP_BUILD)/2_3_pdn.odb)

# Global placement
$(T)/gpl: $(TOP_BUILD)/2_4_fences.odb FORCE
	$(call content_stamp,$< $(TOP_SETUP) $(TOP_ESTIMATES) $(TOP_FLOW)/global_place.tcl,$(LAYOUT_VERSION))
$(TOP_BUILD)/3_1_gpl.odb: $(T)/gpl
	$(call top_step,3_1_gpl,$(TOP_FLOW)/global_place.tcl,$(TOP_BUILD)/2_4_fences.odb)

# Repair of slew and load, and detailed placement
$(T)/dpl: $(TOP_BUILD)/3_1_gpl.odb FORCE
	$(call content_stamp,$< $(TOP_SETUP) $(TOP_ESTIMATES) $(TOP_FLOW)/detail_place.tcl,$(LAYOUT_VERSION))
$(TOP_BUILD)/3_3_dpl.odb: $(T)/dpl
	$(call top_step,3_3_dpl,$(TOP_FLOW)/detail_place.tcl,$(TOP_BUILD)/3_1_gpl.odb)

# Setup repair, legalized again
$(T)/place: $(TOP_BUILD)/3_3_dpl.odb FORCE
	$(call content_stamp,$< $(TOP_SETUP) $(TOP_ESTIMATES) $(TOP_FLOW)/repair_timing.tcl $(LAYOUT_HOOKS),$(LAYOUT_VERSION))
$(TOP_BUILD)/3_4_place.odb: $(T)/place
	$(call top_step,3_4_place,$(TOP_FLOW)/repair_timing.tcl,$(TOP_BUILD)/3_3_dpl.odb)

# Global route check: timing on global routes and the layers of the worst paths
$(TOP_BUILD)/reports/3_5_grt.layers.rpt: $(TOP_BUILD)/3_4_place.odb $(TOP_FLOW)/route_check.tcl $(TOP_SETTINGS)
	$(call top_step,3_5_grt,$(TOP_FLOW)/route_check.tcl,$<)

$(TOP)-clean:
	rm -rf $(TOP_BUILD)

# Clock tree, routing, GDS and views of the top
-include $(ROOT)/flow/rlcrx/backend.mk
