# Testbench runs on a gate netlist

# The netlist runs with the kit's cell models, from unknown and without
# timing, against the expected streams in tests/cases. Each run is a test
# name of the testbench and takes its default seed.
BENCH_NETLIST ?= $(FINAL_NETLIST)
BENCH_NETLIST_DIR ?= $(CHECKS_DIR)/bench_netlist
BENCH_NETLIST_RUNS ?= smoke edges b2b latency
BENCH_NETLIST_FILES = $(MACRO_MODELS) $(TB_DIR)/dre_tb_pkg.sv $(TB_DIR)/dre_tb.sv

.PHONY: bench-netlist

bench-netlist: $(BENCH_NETLIST) $(BENCH_NETLIST_FILES)
	@mkdir -p $(BENCH_NETLIST_DIR)
	@masters=$$(grep -oE '^\s*\w+_ASAP7_75t_(R|L|SL)\s' $(BENCH_NETLIST) | sort -u); \
	test -n "$$masters" || { echo "bench-netlist: no cells in $(BENCH_NETLIST)"; exit 1; }; \
	python3 scripts/cell_models.py $$masters --models $(KIT_MODELS) --out $(BENCH_NETLIST_DIR)/cells.v
	@printf '%s\n' $(BENCH_NETLIST_DIR)/cells.v $(BENCH_NETLIST) $(BENCH_NETLIST_FILES) > $(BENCH_NETLIST_DIR)/run.f
	@status=0; \
	for run in $(BENCH_NETLIST_RUNS); do \
		log=$(BENCH_NETLIST_DIR)/$$run.log; \
		echo "bench-netlist: $$run"; \
		$(call simulate,$(BENCH_NETLIST_DIR)/run.f,dre_tb,$$log,$(SIM_GATE_OPTIONS) +test=$$run); result=$$?; \
		grep -E '^(test |checked|frame-start|ERROR|BENCH)' $$log | head -30; \
		if [ $$result -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
			echo "bench-netlist: $$run failed, see $$log"; status=1; fi; \
	done; \
	exit $$status
