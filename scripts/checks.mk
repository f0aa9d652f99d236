# Checks of our own beyond the sign-off command

include tools/sim.mk

CHECKS_DIR ?= build/checks
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FINAL_DIR ?= $(BUILD)/final
FINAL_NETLIST ?= $(FINAL_DIR)/dre.v
FINAL_DEF ?= $(FINAL_DIR)/dre.def

.PHONY: check-scan check-reset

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
		--models $(KIT_MODELS) --macros $(SCAN_MACROS) --bench tb/dre_scan_tb.sv; \
	traced=$$?; \
	test -f $(SCAN_DIR)/run.f || exit 1; \
	$(call simulate,$(SCAN_DIR)/run.f,dre_scan_tb,$(SCAN_DIR)/sim.log,$(SIM_GATE_OPTIONS)); \
	simulated=$$?; \
	grep -E '^(chain|ERROR)' $(SCAN_DIR)/sim.log; \
	if [ $$simulated -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/sim.log)" != "SCAN PASS" ]; then \
		echo "check-scan: shift simulation failed, see $(SCAN_DIR)/sim.log"; exit 1; fi; \
	if [ $$traced -ne 0 ]; then echo "check-scan: chain trace failed"; exit 1; fi; \
	echo "check-scan: all 8 chains shift"

# Reset from an unknown state
# A four-state run of the RTL from all unknown: no control output may be
# unknown once a minimum reset has acted, idle or in traffic. The same bench
# then runs from random two-state starts, where only the forced-low cycles of
# each reset are judged.
RESET_DIR = $(CHECKS_DIR)/reset
RESET_FILES = tb/dre_tb_pkg.sv $(SCAN_MACROS) $(RTL_FILES) tb/dre_reset_x_tb.sv
RESET_CELLS = ICGx1_ASAP7_75t_R
RESET_SEEDS ?= 1 2 3

# The run passes only with the simulator's status 0 and the bench's last line
reset_verdict = if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1))" != "BENCH PASS" ]; then \
	grep -E 'ERROR|FAIL|rror' $(1) | head -20; echo "check-reset: failed, see $(1)"; exit 1; fi; \
	grep -E '^[0-9]+ (resets|cycles with)|^taken' $(1)

check-reset: $(RESET_FILES)
	@mkdir -p $(RESET_DIR)
	@python3 scripts/cell_models.py $(RESET_CELLS) --models $(KIT_MODELS) --out $(RESET_DIR)/cells.v
	@printf '%s\n' $(RESET_DIR)/cells.v $(RESET_FILES) > $(RESET_DIR)/run.f
	@echo "check-reset: four-state start"
	@$(call simulate,$(RESET_DIR)/run.f,dre_reset_x_tb,$(RESET_DIR)/unknown.log,+unknown_start); status=$$?; \
	$(call reset_verdict,$(RESET_DIR)/unknown.log)
	@for seed in $(RESET_SEEDS); do \
		echo "check-reset: random start $$seed"; \
		$(call simulate,$(RESET_DIR)/run.f,dre_reset_x_tb,$(RESET_DIR)/random_$$seed.log,$(call SIM_RANDOM_START,$$seed)); status=$$?; \
		$(call reset_verdict,$(RESET_DIR)/random_$$seed.log); \
	done
