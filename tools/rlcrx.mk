# Top level tool command lines

TOP_SYNTH_COMMAND = gatesyn $(ROOT)/tools/synth_top.tcl

# run_top_synthesis(log)
define run_top_synthesis
$(TOP_SYNTH_COMMAND) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef
