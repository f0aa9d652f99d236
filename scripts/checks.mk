# Checks of our own beyond the sign-off command

include tools/sim.mk

CHECKS_DIR ?= build/checks
FINAL_DIR ?= $(BUILD)/final
FINAL_NETLIST ?= $(FINAL_DIR)/dre.v
FINAL_DEF ?= $(FINAL_DIR)/dre.def

.PHONY: check-scan

# Scan shift
# Every chain of the layout netlist is traced, and then a pattern is shifted
# through all eight from an unknown start. Give the final netlist once routing
# has made it.
SCAN_NETLIST ?= $(or $(LAYOUT_NETLIST),$(BUILD)/place/dre.v)
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_MACROS = tb/macros/fakeram7_64x256.sv tb/macros/fakeram7_2048x39.sv tb/macros/fakeregfile_128x64.sv

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains 8 --work $(SCAN_DIR) \
		--models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --macros $(SCAN_MACROS) --bench tb/dre_scan_tb.sv; \
	traced=$$?; \
	test -f $(SCAN_DIR)/run.f || exit 1; \
	$(call simulate,$(SCAN_DIR)/run.f,dre_scan_tb,$(SCAN_DIR)/sim.log,$(SIM_GATE_OPTIONS)); \
	simulated=$$?; \
	grep -E '^(chain|ERROR)' $(SCAN_DIR)/sim.log; \
	if [ $$simulated -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/sim.log)" != "SCAN PASS" ]; then \
		echo "check-scan: shift simulation failed, see $(SCAN_DIR)/sim.log"; exit 1; fi; \
	if [ $$traced -ne 0 ]; then echo "check-scan: chain trace failed"; exit 1; fi; \
	echo "check-scan: all 8 chains shift"
