# Final-layout checks

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build
PYTHON ?= python3
SHELL := /bin/bash

# Inputs, each of which can be given on the command line
FINAL_TOP_DEF ?= $(BUILD)/rlcrx/final.def
FINAL_TOP_NETLIST ?= $(BUILD)/rlcrx/final.v
FINAL_BANK_NETLIST ?= $(BUILD)/rlcrx_bank/final.v
FINAL_TOP_CHAINS ?= $(BUILD)/rlcrx/scan_chains.map
FINAL_BANK_CHAINS ?= $(BUILD)/rlcrx_bank/scan_chains.map
FINAL_BANK_LEF ?= $(BUILD)/rlcrx_bank/abstract/rlcrx_bank.lef
FINAL_TOP_SETTINGS ?= $(ROOT)/flow/rlcrx/settings.tcl

FINAL_CHECK := $(PYTHON) $(ROOT)/flow/checks/check_final.py
FINAL_CHECK_TARGETS := check-vt-mix check-top-floorplan check-chains

# The inputs are not prerequisites: a missing one must fail the check, not
# start the layout flow that writes it.
.PHONY: final-checks $(FINAL_CHECK_TARGETS)

# SLVT share of the bank, the top alone and the whole block
check-vt-mix:
	$(FINAL_CHECK) vt-mix --top-netlist $(FINAL_TOP_NETLIST) --bank-netlist $(FINAL_BANK_NETLIST)

# Bank placement, channels and port edges of the top
check-top-floorplan:
	$(FINAL_CHECK) top-floorplan --def $(FINAL_TOP_DEF) --settings $(FINAL_TOP_SETTINGS) \
	  --bank-lef $(FINAL_BANK_LEF) --netlist $(FINAL_TOP_NETLIST)

# Chain count and lengths, bank segments included
check-chains:
	$(FINAL_CHECK) chains --top-map $(FINAL_TOP_CHAINS) --bank-map $(FINAL_BANK_CHAINS) \
	  --top-netlist $(FINAL_TOP_NETLIST) --bank-netlist $(FINAL_BANK_NETLIST)

# Run every check, then list each verdict
final-checks:
	@failed=0; summary=""; \
	for check in $(FINAL_CHECK_TARGETS); do \
	  echo "final-checks: running $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  summary="$$summary$$(printf '\n  %-20s %-4s %3d s' $$check $$verdict $$(( $$(date +%s) - start )))"; \
	done; \
	echo "final-checks: summary$$summary"; \
	if [ $$failed -ne 0 ]; then echo "final-checks: $$failed of $(words $(FINAL_CHECK_TARGETS)) checks failed"; exit 1; fi; \
	echo "final-checks: all $(words $(FINAL_CHECK_TARGETS)) checks passed"
