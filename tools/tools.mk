# Tool command lines

THREADS ?= 4

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTH_COMMAND = gatesyn $(ROOT)/tools/synth.tcl

# Layout: one stage script in a session, log kept beside the results
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
LAYOUT_COMMAND = laypnr -threads $(THREADS) -no_splash -exit
# The procs through which layout scripts reach laypnr's own commands
export LAYOUT_HOOKS := $(ROOT)/tools/layout_hooks.tcl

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

# run_layout_limited(script, log, seconds): stopped when over its time
define run_layout_limited
timeout --kill-after=60 $(3) $(LAYOUT_COMMAND) -log $(2) $(1) > /dev/null 2>&1 || \
  { status=$$?; tail -30 $(2); [ $$status -ne 124 ] || echo "stopped after $(3) s"; exit 1; }
endef

# Layout pictures, drawn by OpenROAD itself, which reads DEF and not the
# layout tool's database
IMAGE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# run_image(script, log)
define run_image
$(IMAGE_COMMAND) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Stream-out and merge of the GDS
GDS_COMMAND = klayout -b -zz

# run_stream(script, log)
define run_stream
$(GDS_COMMAND) -r $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# run_equivalence(top, folder, netlist, sources, parameters, stages)
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs in in/. Scan is held off and
# the scan outputs are taken off both sides. Both sides are compared after
# four cycles of core reset, which cover the bank's own reset register.
# An x of the reference may take any value in the netlist (golden_x:
# dont_care), because under golden_x: free the search finds no relation
# between the registers and ends without an answer. The bank's one x is the
# delivery FIFO's read past its seven entries, at a pointer value that no
# state after reset holds. An x, z or undriven finding that is not listed
# below stops the job before eqcheck runs.
EQUIV_REVIEWED_X_rlcrx_bank = 'x Index in rlcrx_bank'
EQUIV_BUDGET_S ?= 240
EQUIV_LIBS = $(filter-out %250407.lib.gz,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
define run_equivalence
@rm -rf $(2) && mkdir -p $(2)/in
@echo "$(1) eqcheck: reference, log in $(2)/ref.log"
cd $(2) && gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(5) --remove-port scan_out -o in/ref.v --findings in/ref.findings $(4) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
@cd $(2) && [ -s in/ref.findings ] || { echo "$(1) eqcheck: no findings from the reference"; exit 1; }; \
  grep -E '^(x|z|undriven|full_case|parallel_case) ' in/ref.findings > x_findings.txt; \
  grep -v -x -F -f <(printf '%s\n' $(EQUIV_REVIEWED_X_$(1))) x_findings.txt > x_unreviewed.txt; \
  echo "$(1) eqcheck: $$(wc -l < x_findings.txt) x findings, $$(wc -l < x_unreviewed.txt) not reviewed"; \
  if [ -s x_unreviewed.txt ]; then cat x_unreviewed.txt; exit 1; fi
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
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
@echo "$(1) eqcheck: running, log in $(2)/eqcheck.log"
cd $(2) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
  echo "$(1) eqcheck: exit $$status after $$(( $$(date +%s) - start )) s (0 is equivalent)"; \
  [ $$status -ne 0 ] || grep -q '"verdict":"EQUIVALENT"' report.json || { echo "$(1) eqcheck: no verdict in report.json"; status=1; }; \
  exit $$status
endef
comma := ,
