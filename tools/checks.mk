# Project checks: reset X check, scan shift, flat timing

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
SHELL := /bin/bash

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

# Simulation models
# The kit has RVT models only. Each netlist is read through a copy in which
# the LVT and SLVT cell names point at their RVT twins, whose logic is the same.
KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
  INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS := $(sort $(wildcard $(ROOT)/model/macros/*.sv))
RTL_CELL_MODELS := $(sort $(wildcard $(ROOT)/model/cells/*.sv))
VT_TO_RVT := sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g'

SIM_OPTIONS := --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1
SIM_RUN = timeout $(CHECK_TIMEOUT) poppy sim $(SIM_OPTIONS)

# Final netlists of both levels
TOP_FINAL_NETLIST ?= $(BUILD)/rlcrx/final.v
BANK_FINAL_NETLIST ?= $(BUILD)/rlcrx_bank/final.v

# require_files(files): stop with a message for each missing file
define require_files
@missing=0; for file in $(1); do if [ ! -s "$$file" ]; then echo "checks: missing $$file"; missing=1; fi; done; [ $$missing -eq 0 ]
endef

# vt_copies(netlists, folder): netlists with RVT cell names, one file each
define vt_copies
@mkdir -p $(2)
@index=0; for file in $(1); do $(VT_TO_RVT) $$(realpath $$file) > $(2)/netlist_$$index.v && echo "checks: $$file read as $(2)/netlist_$$index.v" || exit 1; index=$$((index + 1)); done
endef

# passed(log, marker): the run's verdict line
define passed
@grep -q '^$(2)' $(1) || { echo "checks: no '$(2)' in $(1)"; exit 1; }
endef

.PHONY: xcheck-rtl xcheck-netlist scan-shift flat-timing

# Four-state reset check on the RTL
XCHECK_BENCH := $(ROOT)/tests/xcheck/rlcrx_xcheck_tb.sv
XCHECK_RTL ?= $(ROOT)/rtl/common/rlcrx_pkg.sv \
  $(filter-out %/rlcrx_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ROOT)/rtl/spine/*.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/bank/*.sv)) \
  $(ROOT)/rtl/rlcrx.sv

xcheck-rtl:
	$(call require_files,$(XCHECK_RTL) $(MACRO_MODELS) $(RTL_CELL_MODELS) $(XCHECK_BENCH))
	@mkdir -p $(CHECKS_BUILD)/xcheck-rtl
	@echo "xcheck-rtl: log in $(CHECKS_BUILD)/xcheck-rtl/sim.log"
	set -o pipefail; cd $(CHECKS_BUILD)/xcheck-rtl && \
	  $(SIM_RUN) --top rlcrx_xcheck_tb $(abspath $(XCHECK_RTL)) $(MACRO_MODELS) $(RTL_CELL_MODELS) $(XCHECK_BENCH) 2>&1 | tee sim.log
	$(call passed,$(CHECKS_BUILD)/xcheck-rtl/sim.log,XCHECK PASS)

# Four-state reset check on netlists
# Give the synthesized netlists as XCHECK_NETLISTS to check those instead.
XCHECK_NETLISTS ?= $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST)
XCHECK_NETLIST_BUILD := $(CHECKS_BUILD)/xcheck-netlist

xcheck-netlist:
	$(call require_files,$(XCHECK_NETLISTS) $(KIT_CELL_MODELS) $(MACRO_MODELS) $(XCHECK_BENCH))
	@rm -rf $(XCHECK_NETLIST_BUILD)
	$(call vt_copies,$(XCHECK_NETLISTS),$(XCHECK_NETLIST_BUILD))
	@echo "xcheck-netlist: log in $(XCHECK_NETLIST_BUILD)/sim.log"
	set -o pipefail; cd $(XCHECK_NETLIST_BUILD) && \
	  $(SIM_RUN) -nospecify --top rlcrx_xcheck_tb netlist_*.v $(KIT_CELL_MODELS) $(MACRO_MODELS) $(XCHECK_BENCH) 2>&1 | tee sim.log
	$(call passed,$(XCHECK_NETLIST_BUILD)/sim.log,XCHECK PASS)

# Scan shift through every chain of the stitched netlists
# The chain maps are written by the scan stitch of each level.
SCAN_NETLISTS ?= $(TOP_FINAL_NETLIST) $(BANK_FINAL_NETLIST)
SCAN_MAPS ?= $(BUILD)/rlcrx/scan_chains.map $(BUILD)/rlcrx_bank/scan_chains.map
SCAN_TOP ?= rlcrx
SCAN_CLOCKS ?= clk axi_clk
SCAN_HOLD ?= test_mode=1 scan_en=1 mbist_mode=0 rst_n=1 axi_rst_n=1
SCAN_BUILD := $(CHECKS_BUILD)/scan-shift
SCAN_BENCH := $(ROOT)/tests/scan/scan_shift_tb.sv

scan-shift:
	$(call require_files,$(SCAN_NETLISTS) $(SCAN_MAPS) $(KIT_CELL_MODELS) $(MACRO_MODELS) $(SCAN_BENCH))
	@rm -rf $(SCAN_BUILD)
	$(PYTHON) $(ROOT)/tests/scan/scan_shift.py --top $(SCAN_TOP) --out $(SCAN_BUILD) \
	  $(addprefix --netlist ,$(SCAN_NETLISTS)) $(addprefix --map ,$(SCAN_MAPS)) \
	  $(addprefix --clock ,$(SCAN_CLOCKS)) $(addprefix --set ,$(SCAN_HOLD))
	$(call vt_copies,$(SCAN_NETLISTS),$(SCAN_BUILD))
	@echo "scan-shift: log in $(SCAN_BUILD)/sim.log"
	set -o pipefail; cd $(SCAN_BUILD) && \
	  $(SIM_RUN) -nospecify +incdir+$(SCAN_BUILD) --top scan_shift_tb netlist_*.v $(KIT_CELL_MODELS) $(MACRO_MODELS) $(SCAN_BENCH) 2>&1 | tee sim.log
	$(call passed,$(SCAN_BUILD)/sim.log,SCAN SHIFT PASS)

# Flat timing of the final netlists with extracted parasitics
# {corner} and {mode} in the paths are filled in for each session. Every
# driver without parasitics must be one with no wire to annotate, and every
# memory needs FLAT_MACRO_SLACK ps of setup slack into and out of it in func
# at the slow corner.
# Keep laypnr as the timer. sta also runs the script, but it leaves the flops
# behind a clock gate untimed once test_mode holds the gate's test enable at 1,
# which hides shift-mode hold paths.
FLAT_TIMER ?= laypnr -threads $(CHECK_THREADS) -no_splash -exit
FLAT_TOP ?= rlcrx
FLAT_TOP_SPEF ?= $(BUILD)/rlcrx/final.spef
FLAT_BANK_SPEF ?= $(BUILD)/rlcrx_bank/final.spef
FLAT_SDC ?= $(ROOT)/flow/constraints/rlcrx_{mode}.sdc
FLAT_BANK_SDC ?= $(ROOT)/flow/constraints/rlcrx_bank_{mode}.sdc
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= slow fast
FLAT_MACRO_SLACK ?= 60
FLAT_MACRO_COUNT ?= 34
FLAT_OPTIONS ?=

flat-timing:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(ROOT)/flow/checks/flat_timing.py --timer "$(FLAT_TIMER)" \
	  --top $(FLAT_TOP) --top-netlist $(TOP_FINAL_NETLIST) --bank-netlist $(BANK_FINAL_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --bank-spef '$(FLAT_BANK_SPEF)' --sdc '$(FLAT_SDC)' --bank-sdc '$(FLAT_BANK_SDC)' \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --timeout $(CHECK_TIMEOUT) \
	  --macro-slack $(FLAT_MACRO_SLACK) --macro-count $(FLAT_MACRO_COUNT) \
	  --out $(CHECKS_BUILD)/flat-timing $(FLAT_OPTIONS)
