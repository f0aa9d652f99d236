# Synthesis and equivalence commands: gatesyn and eqcheck

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_VERSION := $(shell gatesyn --version)
EQ_VERSION := $(shell eqcheck --version)

# gatesyn runs the script, which writes the netlist, the reports, the inner
# stages that guide eqcheck, and the list of libraries it read
define run_synthesis
rm -rf $(SYNTH_DIR)/stages
gatesyn tools/synth.tcl out=$(SYNTH_DIR) stages=$(SYNTH_DIR)/stages band=$(BAND) threads=$(THREADS) \
	$(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real folder with the reference, the netlist copy and the
# stages one folder below. The scan outputs are left out of both sides, and
# scan_en is held at 0.
EQ_LIBRARIES = $(shell cat $(SYNTH_DIR)/libraries.txt)

define eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dre'
verilog_design2_top: 'dre'
liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQ_LIBRARIES)))]
mode: replace
golden_x: $(EQ_GOLDEN_X)
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQ_BUDGET_S)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
comma := ,
space := $(subst x,,x x)
EQ_GOLDEN_X ?= free
EQ_BUDGET_S ?= 1800

define run_equivalence
rm -rf $(EQ_DIR)/work
mkdir -p $(EQ_DIR)/work/in
@echo 'gatesyn ref: $(EQ_DIR)/work/in/ref.v'
@gatesyn ref --top dre $(if $(BAND),-G BAND=$(BAND)) --threads $(THREADS) $(addprefix --lib ,$(EQ_LIBRARIES)) \
	--remove-port scan_out --findings $(EQ_DIR)/work/in/ref.findings -o $(EQ_DIR)/work/in/ref.v $(RTL_FILES) \
	2> $(EQ_DIR)/work/reference.log || { cat $(EQ_DIR)/work/reference.log; exit 1; }
tclsh scripts/drop_output_port.tcl $(EQ_NETLIST) $(EQ_DIR)/work/in/net.v scan_out
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/work/in/stages
$(file > $(EQ_DIR)/job.yaml,$(eq_job))
cd $$(realpath $(EQ_DIR)/work) && eqcheck --config ../job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
endef
