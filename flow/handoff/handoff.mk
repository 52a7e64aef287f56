# Hand-off folder for chip integration

# The folder is made from the signed-off build as it stands. No rule here
# names a layout stage as a prerequisite, because make would then restamp or
# remake that stage in the build that others read. A missing source stops
# the recipe instead.
HANDOFF := $(BUILD)/handoff
HANDOFF_SCRIPTS := $(ROOT)/flow/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TOP := rlcrx
HANDOFF_TOP_BUILD := $(BUILD)/$(HANDOFF_TOP)
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func mbist shift
HANDOFF_FLAT := $(BUILD)/checks/flat-timing
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_STAGE_LIMIT ?= 1800
HANDOFF_GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_START := $(shell date +%s)

# Files taken as they are, each as folder file=source
HANDOFF_COPIES := \
  $(foreach level,$(BANK) $(HANDOFF_TOP), \
    $(level)/$(level).v=$(BUILD)/$(level)/final.v \
    $(level)/$(level).spef=$(BUILD)/$(level)/final.spef \
    $(level)/$(level)_scan_chains.map=$(BUILD)/$(level)/scan_chains.map \
    $(level)/$(level)_mbist_map.txt=$(BUILD)/$(level)/mbist_map.txt \
    $(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc=$(ROOT)/flow/constraints/$(level)_$(mode).sdc)) \
  $(BANK)/$(BANK).gds=$(BANK_BUILD)/final.gds \
  $(BANK)/$(BANK).lef=$(BANK_BUILD)/abstract/$(BANK).lef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(BANK)/$(BANK)_$(corner).lib=$(BANK_BUILD)/abstract/$(BANK)_$(corner).lib \
    $(BANK)/$(BANK)_$(corner).clock=$(BANK_BUILD)/abstract/$(BANK)_$(corner).clock \
    logs/views_$(BANK)_$(corner).sdc=$(BANK_BUILD)/abstract/views_$(corner).sdc)

# Files read but not copied, recorded in the manifest
HANDOFF_READ := $(HANDOFF_TOP_BUILD)/final.odb \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(HANDOFF_FLAT)/$(mode)_$(corner).rpt))

# The top's views read the hand-off copies of the bank's views.
HANDOFF_TOP_ENV = FLOW_DIR=$(ROOT)/flow LEVEL_DIR=$(ROOT)/flow/$(HANDOFF_TOP) \
  SETTINGS=$(ROOT)/flow/$(HANDOFF_TOP)/settings.tcl BANK_ABSTRACT=$(HANDOFF)/$(BANK) \
  BUILD_DIR=$(HANDOFF)/$(HANDOFF_TOP) REPORT_DIR=$(HANDOFF_LOGS) VIEW_DIR=$(HANDOFF)/$(HANDOFF_TOP) \
  SDC_FILE=$(ROOT)/flow/constraints/$(HANDOFF_TOP)_func.sdc THREADS=$(THREADS) \
  INPUT=$(HANDOFF_TOP_BUILD)/final.odb SPEF_FILE=$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).spef

# handoff_view(corner): one session for one corner's views of the top
# A session reads one corner only: with several corners loaded, the fast
# view took the slow corner's clock-to-output delays and hid hold misses.
define handoff_view
@echo "handoff: $(HANDOFF_TOP) views at the $(1) corner, log in $(HANDOFF_LOGS)/views_$(HANDOFF_TOP)_$(1).log"
@start=$$(date +%s); \
  $(HANDOFF_TOP_ENV) CORNER=$(1) $(call run_layout_limited,$(HANDOFF_SCRIPTS)/top_views.tcl,$(HANDOFF_LOGS)/views_$(HANDOFF_TOP)_$(1).log,$(HANDOFF_STAGE_LIMIT)); \
  echo "handoff: $(HANDOFF_TOP) views at the $(1) corner took $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff handoff-folder handoff-copy handoff-gds handoff-views handoff-budgets handoff-manifest handoff-check

# The steps run in this order, also under make -j.
handoff: handoff-manifest
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py --folder $(HANDOFF) --levels $(BANK) $(HANDOFF_TOP) --bank $(BANK)
	@echo "handoff: $(HANDOFF) written and checked in $$(( $$(date +%s) - $(HANDOFF_START) )) s"

# Start from an empty folder, so that the manifest lists this run's files only
handoff-folder:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(BANK) $(HANDOFF)/$(HANDOFF_TOP) $(HANDOFF_LOGS)

# Copy the signed-off files
handoff-copy: handoff-folder
	@for pair in $(HANDOFF_COPIES); do \
	  file=$${pair%%=*}; source=$${pair#*=}; \
	  if [ ! -s "$$source" ]; then echo "handoff: missing or empty $$source"; exit 1; fi; \
	  cp "$$source" "$(HANDOFF)/$$file" || exit 1; \
	done
	@echo "handoff: copied $(words $(HANDOFF_COPIES)) files from the build and the constraints"

# The top's stream with the banks' layout in it
handoff-gds: handoff-copy
	@echo "handoff: $(HANDOFF_TOP) stream, log in $(HANDOFF_LOGS)/gds.log"
	@start=$$(date +%s); \
	  $(HANDOFF_GDS_PYTHON) $(HANDOFF_SCRIPTS)/merge_gds.py --top-gds $(HANDOFF_TOP_BUILD)/final.gds \
	    --bank-gds $(HANDOFF)/$(BANK)/$(BANK).gds --top $(HANDOFF_TOP) --bank $(BANK) \
	    --out $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds > $(HANDOFF_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(HANDOFF_LOGS)/gds.log; exit 1; }; \
	  tail -1 $(HANDOFF_LOGS)/gds.log; \
	  echo "handoff: $(HANDOFF_TOP) stream took $$(( $$(date +%s) - start )) s"

# Abstract and timing views of the top, one corner a session
handoff-views: handoff-gds
	$(call handoff_view,slow)
	$(call handoff_view,fast)
	$(call handoff_view,typical)

# The bank's port budgets and their margins in the eight placements
handoff-budgets: handoff-views
	$(PYTHON) $(HANDOFF_SCRIPTS)/budgets.py --bank $(BANK) --netlist $(HANDOFF)/$(BANK)/$(BANK).v \
	  --sdc '$(ROOT)/flow/constraints/$(BANK)_{mode}.sdc' --modes $(HANDOFF_MODES) \
	  --flat '$(HANDOFF_FLAT)/{mode}_{corner}.rpt' --flat-corners slow fast \
	  --clock-file '$(HANDOFF)/$(BANK)/$(BANK)_{corner}.clock' --view-corners $(HANDOFF_CORNERS) \
	  --newer-than $(foreach level,$(BANK) $(HANDOFF_TOP),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef) \
	  --csv $(HANDOFF)/$(BANK)/$(BANK)_budgets.csv --out-sdc '$(HANDOFF)/$(BANK)/$(BANK)_budgets_{mode}.sdc'

# Manifest: files, sizes, checksums, commit and sign-off runs
handoff-manifest: handoff-budgets
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --root $(ROOT) --folder $(HANDOFF) \
	  --signoff $(foreach level,$(BANK) $(HANDOFF_TOP),$(level)=$(HANDOFF_SIGNOFF)/$(level)/report.json) \
	  --source $(HANDOFF_COPIES) --read $(HANDOFF_READ) --out $(HANDOFF)/manifest.json

# The check alone, on a folder that is already written
handoff-check:
	$(PYTHON) $(HANDOFF_SCRIPTS)/check.py --folder $(HANDOFF) --levels $(BANK) $(HANDOFF_TOP) --bank $(BANK)
