# Tool command lines

THREADS ?= 4

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_COMMAND = gatesyn $(ROOT)/tools/synth.tcl

# Layout: one stage script in a session, log kept beside the results
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_COMMAND = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIV_COMMAND = eqcheck
EQUIV_REFERENCE = gatesyn ref

# Simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)
SIM_COMMAND = poppy

# run_synthesis(log)
define run_synthesis
$(SYNTH_COMMAND) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# run_layout(script, log)
define run_layout
$(LAYOUT_COMMAND) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# run_equivalence(top, folder, netlist, sources, parameters, stages)
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs in in/. Scan is held off and
# the scan outputs are taken off both sides. Both sides are compared after
# four cycles of core reset, which cover the bank's own reset register.
EQUIV_LIBS = $(filter-out %250407.lib.gz,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
define run_equivalence
@rm -rf $(2) && mkdir -p $(2)/in
@echo "$(1) eqcheck: reference, log in $(2)/ref.log"
cd $(2) && gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(5) --remove-port scan_out -o in/ref.v --findings in/ref.findings $(4) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
$(PYTHON) $(ROOT)/tools/strip_ports.py $(3) --ports scan_out --cells 'TAPCELL*' > $(2)/in/net.v
cp -r $(6) $(2)/in/stages
@{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS))]"; \
  echo "mode: reset"; \
  echo "reset: {rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 1800"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
@echo "$(1) eqcheck: running, log in $(2)/eqcheck.log"
cd $(2) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
  echo "$(1) eqcheck: exit $$status (0 is equivalent)"; exit $$status
endef
comma := ,
