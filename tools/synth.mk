# Synthesis commands: gatesyn

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_VERSION := $(shell gatesyn --version)

# gatesyn runs the script, which writes the netlist, the reports, the list of
# libraries it read and the inner stages that guide eqcheck
define run_synthesis
rm -rf $(SYNTH_DIR)/stages
gatesyn tools/synth.tcl out=$(SYNTH_DIR) stages=$(SYNTH_DIR)/stages band=$(BAND) threads=$(THREADS) \
	$(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
endef
