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

# The testbench's runs of its extra bench in signoff/dre.toml, at gate level
# as the sign-off command runs the twelve of design.json: on the synthesized
# and on the final netlist, each from three random starts and from all ones.
# Every run must end with BENCH PASS.
BENCH_EXTRA_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_NETLIST)
BENCH_EXTRA_DIR ?= $(CHECKS_DIR)/bench_netlist_extra
BENCH_EXTRA_STARTS ?= random:1 random:2 random:3 ones
BENCH_EXTRA_PLUSARGS = python3 -c 'import tomllib; config = tomllib.load(open("signoff/dre.toml", "rb")); \
	print("\n".join(p for b in config.get("extra_bench", []) if b["top"] == "dre_tb" for p in b["plusargs"]))'

.PHONY: bench-netlist-extra

# Each netlist and start runs its plusargs in turn, BENCH_EXTRA_JOBS of them side by side, each
# simulation at BENCH_EXTRA_THREADS threads
BENCH_EXTRA_JOBS ?= 4
BENCH_EXTRA_THREADS ?= 2

bench-netlist-extra: $(BENCH_EXTRA_NETLISTS) $(BENCH_NETLIST_FILES) signoff/dre.toml
	@rm -rf $(BENCH_EXTRA_DIR)
	@mapfile -t runs < <($(BENCH_EXTRA_PLUSARGS)); \
	test $${#runs[@]} -gt 0 || { echo "bench-netlist-extra: signoff/dre.toml has no extra bench of dre_tb"; exit 1; }; \
	for netlist in $(BENCH_EXTRA_NETLISTS); do \
		work=$(BENCH_EXTRA_DIR)/$$(basename $$(dirname $$netlist)); \
		mkdir -p $$work; \
		masters=$$(grep -oE '^\s*\w+_ASAP7_75t_(R|L|SL)\s' $$netlist | sort -u); \
		test -n "$$masters" || { echo "bench-netlist-extra: no cells in $$netlist"; exit 1; }; \
		python3 scripts/cell_models.py $$masters --models $(KIT_MODELS) --out $$work/cells.v || exit 1; \
		printf '%s\n' $$work/cells.v $$netlist $(BENCH_NETLIST_FILES) > $$work/run.f; \
	done; \
	group() { \
		netlist=$$1; start=$$2; work=$(BENCH_EXTRA_DIR)/$$(basename $$(dirname $$netlist)); \
		case $$start in \
			ones) options="$(SIM_ONES_START)";; \
			random:*) options="$(call SIM_RANDOM_START,$${start#random:})";; \
			*) echo "bench-netlist-extra: unknown start $$start"; return 1;; \
		esac; \
		status=0; \
		for plusargs in "$${runs[@]}"; do \
			name=$$(echo $$plusargs | tr -d + | tr ' =' ',_'); \
			log=$$work/$${start/:/_}_$$name.log; \
			$(call simulate,$$work/run.f,dre_tb,$$log,$(SIM_GATE_OPTIONS) $$options $$plusargs,$(BENCH_EXTRA_THREADS)); result=$$?; \
			if [ $$result -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
				echo "bench-netlist-extra: $$netlist, $$start, $$plusargs: pass ($$(grep -oE '[0-9]+ cycles$$' $$log | tail -n 1))"; \
			else \
				grep -E '^(ERROR|BENCH)' $$log | head -5; \
				echo "bench-netlist-extra: $$netlist, $$start, $$plusargs: FAIL, see $$log"; status=1; \
			fi; \
		done; \
		return $$status; \
	}; \
	pids=(); \
	for netlist in $(BENCH_EXTRA_NETLISTS); do \
		for start in $(BENCH_EXTRA_STARTS); do \
			while [ $$(jobs -rp | wc -l) -ge $(BENCH_EXTRA_JOBS) ]; do wait -n; done; \
			group $$netlist $$start & pids+=($$!); \
		done; \
	done; \
	status=0; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	exit $$status
