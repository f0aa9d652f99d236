# Hand-off checks: scan chain description, timing model against the flat block, clock insertion

# Views are read from the layout and hand-off folders and the results written beside them.
# Another build's views can be checked by naming its files and a folder of one's own.
VIEWS_OUT  ?= $(HANDOFF_DIR)
VIEWS_WORK ?= $(LAYOUT_DIR)/views
VIEWS_LOGS  = $(VIEWS_WORK)/logs
VIEWS_CORNERS = slow fast

.PHONY: scan-chains check-chains check-model report-insertion report-sram-clocks

# Scan chains
# The chains are traced from the routed netlist and shifted in simulation, and the trace must
# give every chain's length and output inversion as the shift found them. A second simulation
# then loads a pattern as the description says, checks every flop, and checks every bit of the
# unload, before the description goes into the hand-off folder.
SCAN_CHAINS_FILE = $(VIEWS_OUT)/$(DESIGN_NAME)_scan.chains
CHAINS_DIR = $(VIEWS_WORK)/chains

scan-chains:
	@mkdir -p $(VIEWS_OUT) $(CHAINS_DIR)
	@rm -f $(SCAN_CHAINS_FILE) $(CHAINS_DIR)/$(DESIGN_NAME)_scan.chains
	@$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_NETLIST) CHECKS_DIR=$(VIEWS_WORK)/checks
	python3 scripts/scan_chains.py $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --design $(DESIGN_NAME) \
		--shift-log $(VIEWS_WORK)/checks/scan/sim.log --out $(CHAINS_DIR)/$(DESIGN_NAME)_scan.chains
	@$(MAKE) --no-print-directory check-chains CHAINS_FILE=$(CHAINS_DIR)/$(DESIGN_NAME)_scan.chains
	cp $(CHAINS_DIR)/$(DESIGN_NAME)_scan.chains $(SCAN_CHAINS_FILE)

# Load and unload by a chain file, the hand-off one unless another is named. The cell models
# are those that the scan shift of the final netlist wrote.
CHAINS_FILE ?= $(SCAN_CHAINS_FILE)

check-chains:
	@mkdir -p $(CHAINS_DIR)
	@PYTHONPATH=scripts python3 -c 'import sys, scan_chains; scan_chains.write_bench(*sys.argv[1:])' \
		$(CHAINS_DIR)/chains_tb.sv $(DESIGN_NAME) $(CHAINS_FILE)
	@printf '%s\n' $(VIEWS_WORK)/checks/scan/cells.v $(MACRO_MODELS) $(FINAL_NETLIST) $(CHAINS_DIR)/chains_tb.sv \
		> $(CHAINS_DIR)/run.f
	@$(call simulate,$(CHAINS_DIR)/run.f,$(DESIGN_NAME)_chains_tb,$(CHAINS_DIR)/sim.log,$(SIM_GATE_OPTIONS)); status=$$?; \
	grep -E '^(ERROR|[0-9]+ flops)' $(CHAINS_DIR)/sim.log | head -12; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(CHAINS_DIR)/sim.log)" != "CHAINS PASS" ]; then \
		echo "check-chains: load and unload by $(CHAINS_FILE) failed, see $(CHAINS_DIR)/sim.log"; exit 1; fi

# Timing model
# Each corner takes two sessions, the flat block and then the model in a wrapper, which
# compares the two port by port. The tolerance covers the model's table interpolation and its
# lumped port loads. Outputs are compared without the flat timing's credit for the clock path
# that their register shares with the reference register, which no model can carry.
MODEL_TOLERANCE_PS ?= 3.0

define model_session
VIEW_CORNER=$(1) MODEL_SIDE=$(2) VIEW_WORK=$(VIEWS_WORK) VIEW_NETLIST=$(FINAL_NETLIST) VIEW_DB=$(FINAL_DB) \
VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).spef VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib \
VIEW_SDC=$(REPORT_SDC_FILE) MODEL_TOLERANCE_PS=$(MODEL_TOLERANCE_PS) \
$(PNR_BATCH) flow/check_model.tcl > $(VIEWS_LOGS)/model_$(2)_$(1).log 2>&1
endef

check-model:
	@mkdir -p $(VIEWS_LOGS)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		rm -f $(VIEWS_WORK)/flat_$$corner.txt $(VIEWS_WORK)/check_model_$$corner.txt; \
		$(call model_session,$$corner,flat) || { tail -5 $(VIEWS_LOGS)/model_flat_$$corner.log; status=1; continue; }; \
		$(call model_session,$$corner,model); result=$$?; \
		grep -E '^(FAIL|setup:|hold:|ports compared)' $(VIEWS_LOGS)/model_model_$$corner.log | head -40; \
		test -f $(VIEWS_WORK)/check_model_$$corner.txt || { echo "check-model: no report at $$corner"; status=1; }; \
		[ $$result -eq 0 ] || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "check-model: the model agrees with the flat block at every port and corner" \
		|| { echo "check-model: failed, see $(VIEWS_WORK)"; exit 1; }

# Clock insertion delay
# One session a corner reads the arrivals at every clock sink of the routed block and the model's
# clock tree path, and the corners' reports are joined into one hand-off file.
INSERTION_FILE = $(VIEWS_OUT)/$(DESIGN_NAME)_insertion.txt
INSERTION_TOLERANCE_PS ?= 1.0

report-insertion:
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_OUT)
	@rm -f $(INSERTION_FILE)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		rm -f $(VIEWS_WORK)/insertion_$$corner.txt; \
		VIEW_CORNER=$$corner VIEW_WORK=$(VIEWS_WORK) VIEW_DB=$(FINAL_DB) VIEW_SDC=$(HANDOFF_DIR)/views.sdc \
		VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
		INSERTION_TOLERANCE_PS=$(INSERTION_TOLERANCE_PS) \
		$(PNR_BATCH) flow/report_insertion.tcl > $(VIEWS_LOGS)/insertion_$$corner.log 2>&1 || status=1; \
		test -f $(VIEWS_WORK)/insertion_$$corner.txt || { tail -5 $(VIEWS_LOGS)/insertion_$$corner.log; status=1; continue; }; \
		grep -E 'FAIL' $(VIEWS_WORK)/insertion_$$corner.txt; \
	done; \
	[ $$status -eq 0 ] || { echo "report-insertion: failed, see $(VIEWS_LOGS)"; exit 1; }; \
	cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/insertion_$(corner).txt) > $(INSERTION_FILE); \
	cat $(INSERTION_FILE)

# SRAM clock arrivals
# Each SRAM clock pin's arrival against the mean register arrival and against the registers that
# write and read the SRAM, with the worst slack of the SRAM's pins, one session a corner. A report
# with no bar; it fails only when it cannot run.
SRAM_CLOCKS_FILE = $(LAYOUT_DIR)/compare/sram_clocks.txt

report-sram-clocks: $(HANDOFF_DIR)/done
	@mkdir -p $(VIEWS_LOGS) $(dir $(SRAM_CLOCKS_FILE))
	@rm -f $(SRAM_CLOCKS_FILE)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_DB=$(FINAL_DB) VIEW_SDC=$(REPORT_SDC_FILE) \
		VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef SRAM_CLOCK_PINS=$(CTS_MACRO_CLOCK_PINS) \
		$(PNR_BATCH) flow/report_sram_clocks.tcl > $(VIEWS_LOGS)/sram_clocks_$$corner.log 2>&1 \
			|| { tail -5 $(VIEWS_LOGS)/sram_clocks_$$corner.log; status=1; continue; }; \
		sed -n '/mean register arrival/,/(ps)$$/p' $(VIEWS_LOGS)/sram_clocks_$$corner.log >> $(SRAM_CLOCKS_FILE); \
	done; \
	[ $$status -eq 0 ] || { echo "report-sram-clocks: failed, see $(VIEWS_LOGS)"; exit 1; }; \
	cat $(SRAM_CLOCKS_FILE)
