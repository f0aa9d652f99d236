# Checks of our own beyond the sign-off command

include tools/sim.mk

CHECKS_DIR ?= build/checks
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = tb/macros/fakeram7_64x256.sv tb/macros/fakeram7_2048x39.sv tb/macros/fakeregfile_128x64.sv
RTL_CELLS = ICGx1_ASAP7_75t_R

.PHONY: check-scan check-reset check-seed-reuse frame-full check-slvt check-floorplan-final check-clock-slew

# Scan shift
# Every chain of the layout netlist is traced, and then a pattern is shifted
# through all eight from an unknown start. Set SCAN_NETLIST to the final
# netlist once routing has made it.
SCAN_NETLIST ?= $(or $(LAYOUT_NETLIST),$(BUILD)/place/dre.v)
SCAN_DIR = $(CHECKS_DIR)/scan

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains 8 --work $(SCAN_DIR) \
		--models $(KIT_MODELS) --macros $(MACRO_MODELS) --bench $(TB_DIR)/dre_scan_tb.sv; \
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
RESET_FILES = $(TB_DIR)/dre_tb_pkg.sv $(MACRO_MODELS) $(RTL_FILES) $(TB_DIR)/dre_reset_x_tb.sv
RESET_SEEDS ?= 1 2 3

# The run passes only with the simulator's status 0 and the bench's last line
reset_verdict = if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1))" != "BENCH PASS" ]; then \
	grep -E 'ERROR|FAIL|error' $(1) | head -20; echo "check-reset: failed, see $(1)"; exit 1; fi; \
	grep -E '^[0-9]+ (resets|cycles with)|^taken' $(1)

check-reset: $(RESET_FILES)
	@mkdir -p $(RESET_DIR)
	@python3 scripts/cell_models.py $(RTL_CELLS) --models $(KIT_MODELS) --out $(RESET_DIR)/cells.v
	@printf '%s\n' $(RESET_DIR)/cells.v $(RESET_FILES) > $(RESET_DIR)/run.f
	@echo "check-reset: four-state start"
	@$(call simulate,$(RESET_DIR)/run.f,dre_reset_x_tb,$(RESET_DIR)/unknown.log,+unknown_start); status=$$?; \
	$(call reset_verdict,$(RESET_DIR)/unknown.log)
	@for seed in $(RESET_SEEDS); do \
		echo "check-reset: random start $$seed"; \
		$(call simulate,$(RESET_DIR)/run.f,dre_reset_x_tb,$(RESET_DIR)/random_$$seed.log,$(call SIM_RANDOM_START,$$seed)); status=$$?; \
		$(call reset_verdict,$(RESET_DIR)/random_$$seed.log); \
	done

# Seed-store read reuse
# The band-base source alone, against a reference of the seed store, on the RTL
# and then on a copy of the RTL for each planted mistake in the reuse. Each
# copy must fail with a wrong base at the queue head; a copy that fails to
# build or stops in any other way counts as a miss.
SEED_REUSE_DIR = $(CHECKS_DIR)/seed_reuse
SEED_REUSE_RTL = rtl/dre_clock_gate.sv rtl/dre_sram_seed.sv rtl/dre_base_source.sv
SEED_REUSE_FILES = $(TB_DIR)/dre_tb_pkg.sv tb/macros/fakeregfile_128x64.sv $(SEED_REUSE_RTL) tests/dre_seed_reuse_tb.sv
SEED_REUSE_SEEDS = 1 2
SEED_REUSE_MISTAKES = seed_reuse_requested_word seed_reuse_lane0

check-seed-reuse: $(SEED_REUSE_FILES) $(SEED_REUSE_MISTAKES:%=tests/faults/%.patch)
	@rm -rf $(SEED_REUSE_DIR)
	@mkdir -p $(SEED_REUSE_DIR)
	@python3 scripts/cell_models.py $(RTL_CELLS) --models $(KIT_MODELS) --out $(SEED_REUSE_DIR)/cells.v
	@printf '%s\n' $(SEED_REUSE_DIR)/cells.v $(SEED_REUSE_FILES) > $(SEED_REUSE_DIR)/run.f
	@for seed in $(SEED_REUSE_SEEDS); do \
		log=$(SEED_REUSE_DIR)/seed_$$seed.log; \
		$(call simulate,$(SEED_REUSE_DIR)/run.f,dre_seed_reuse_tb,$$log,+seed=$$seed); status=$$?; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
			grep -E 'ERROR|FAIL|error' $$log | head -20; echo "check-seed-reuse: seed $$seed failed, see $$log"; exit 1; fi; \
		grep -E '^[0-9]+ requests' $$log; \
	done
	@for mistake in $(SEED_REUSE_MISTAKES); do \
		copy=$(SEED_REUSE_DIR)/$$mistake; \
		mkdir -p $$copy && cp -r rtl $$copy/ || exit 1; \
		patch -s -p1 -d $$copy < tests/faults/$$mistake.patch || { echo "check-seed-reuse: $$mistake.patch does not apply"; exit 1; }; \
		sed "s#^rtl/#$$copy/rtl/#" $(SEED_REUSE_DIR)/run.f > $$copy/run.f; \
		$(call simulate,$$copy/run.f,dre_seed_reuse_tb,$$copy/sim.log,+seed=1); status=$$?; \
		if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $$copy/sim.log || ! grep -q '^ERROR cycle [0-9]*: queue head' $$copy/sim.log; then \
			tail -n 5 $$copy/sim.log; echo "check-seed-reuse: $$mistake not caught, see $$copy/sim.log"; exit 1; fi; \
		echo "check-seed-reuse: $$mistake caught: $$(grep -m 1 '^ERROR' $$copy/sim.log)"; \
	done

# Full frame
# One 1920x1200 frame with the prior at full rate and both outputs always
# ready, checked beat for beat against the model. It prints the cycles from the
# header's transfer to the last east beat's and fails past the 1.65 M budget.
# It takes over a minute, so it stays out of the landing checks.
FRAME_DIR = $(CHECKS_DIR)/frame
FRAME_FILES = $(TB_DIR)/dre_tb_pkg.sv $(MACRO_MODELS) $(RTL_FILES) $(TB_DIR)/dre_frame_tb.sv

frame-full: $(FRAME_FILES) scripts/frame_case.py
	@mkdir -p $(FRAME_DIR)
	@python3 scripts/frame_case.py $(FRAME_DIR)/frame_full.case
	@python3 model/dre_model.py $(FRAME_DIR)/frame_full.case --out $(FRAME_DIR)/frame_full
	@python3 scripts/cell_models.py $(RTL_CELLS) --models $(KIT_MODELS) --out $(FRAME_DIR)/cells.v
	@printf '%s\n' $(FRAME_DIR)/cells.v $(FRAME_FILES) > $(FRAME_DIR)/run.f
	@$(call simulate,$(FRAME_DIR)/run.f,dre_frame_tb,$(FRAME_DIR)/sim.log,+case=$(FRAME_DIR)/frame_full); status=$$?; \
	grep -E '^(frame|checked|FIGURE|ERROR|BENCH)' $(FRAME_DIR)/sim.log | head -30; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(FRAME_DIR)/sim.log)" != "BENCH PASS" ]; then \
		echo "frame-full: failed, see $(FRAME_DIR)/sim.log"; exit 1; fi

# Final layout
# The SLVT share of the routed netlist, and the outline, utilization, pin
# sides, keep-outs and chains of the routed DEF, as the layout flow names them.
SLVT_MAX ?= 0.35
SLVT_NETLIST ?= $(FINAL_NETLIST)
FLOORPLAN_FINAL_DEF ?= $(FINAL_DEF)

check-slvt: $(SLVT_NETLIST)
	python3 scripts/netlist_stats.py $(SLVT_NETLIST) --libraries $(SYNTH_DIR)/libraries.txt --max-slvt $(SLVT_MAX)

check-floorplan-final: $(FLOORPLAN_FINAL_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_FINAL_DEF) --config flow/config.mk \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# Clock slew at the slow and fast corners
# Every pin of the clock network of the final layout, in both modes, against the
# clock-path limit of the constraints. Sign-off judges clock pins at the typical
# corner only.
CLOCK_SLEW_DB ?= $(FINAL_DB)
CLOCK_SLEW_DIR = $(CHECKS_DIR)/clock_slew
CLOCK_SLEW_LIMIT = 60

check-clock-slew: $(CLOCK_SLEW_DB) flow/check_clock_slew.tcl constraints/dre_func.sdc constraints/dre_shift.sdc
	@mkdir -p $(CLOCK_SLEW_DIR)
	@status=0; \
	for corner in slow fast; do for mode in func shift; do \
		log=$(CLOCK_SLEW_DIR)/$${corner}_$${mode}.log; \
		CLOCK_SLEW_DB=$(CLOCK_SLEW_DB) CLOCK_SLEW_DIR=$(CLOCK_SLEW_DIR) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
		CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode \
		$(PNR_BATCH) flow/check_clock_slew.tcl > $$log 2>&1 || status=1; \
		grep -E '^(clock slew|  over|  worst|\[ERROR)|^Error' $$log || { echo "check-clock-slew: no result in $$log"; status=1; }; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "check-clock-slew: failed, see $(CLOCK_SLEW_DIR)"; exit 1; fi; \
	echo "check-clock-slew: every clock network pin within $(CLOCK_SLEW_LIMIT) ps at both corners in both modes"

# Hold buffers of the final netlist by the kind of path they pad
.PHONY: report-hold
report-hold: $(FINAL_NETLIST)
	python3 scripts/hold_classes.py $(FINAL_NETLIST)

# Hold at the fast corner, end by end, as the ECO stage's timer reads it against a sign-off run's
# report. The largest difference gives the ECO stage's hold margin (flow/config.mk). A report with
# no bar; it fails only when it cannot run.
HOLD_ENDS_REPORT ?= $(SIGNOFF_OUT)/timing/func/FF/sta.tsv
HOLD_ENDS_DIR = $(LAYOUT_DIR)/compare/hold_ends

.PHONY: report-hold-ends
report-hold-ends: $(FINAL_DB)
	@mkdir -p $(HOLD_ENDS_DIR)
	python3 scripts/hold_ends.py list $(HOLD_ENDS_REPORT) --below 20 --out $(HOLD_ENDS_DIR)/ends.tsv
	HOLD_ENDS_DB=$(FINAL_DB) HOLD_ENDS_DIR=$(HOLD_ENDS_DIR) $(PNR_BATCH) flow/report_hold_ends.tcl \
		> $(HOLD_ENDS_DIR)/stage.log 2>&1 || { tail -5 $(HOLD_ENDS_DIR)/stage.log; exit 1; }
	python3 scripts/hold_ends.py compare $(HOLD_ENDS_DIR)/stage.tsv
