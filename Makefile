# Helmond-DRE build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

BUILD := build/dre
THREADS := 4

DESIGN_FILE ?= design.json
TB_DIR ?= tb
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files in $(DESIGN_FILE))
endif

# Band width for synthesis only; empty keeps the RTL's default
BAND ?=

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dre.v
SYNTH_INPUTS := $(RTL_FILES) constraints/dre_synth.sdc constraints/dre_func.sdc /opt/signoff/sdc.tcl tools/synth.tcl tools/synth.mk scripts/netlist_stats.py

include tools/synth.mk
include tools/equiv.mk
-include flow/layout.mk
include scripts/releases.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/bench_netlist.mk
include scripts/power.mk

.PHONY: synth clean FORCE

# Synthesis
# Each stage's stamp holds a hash of its inputs and changes only with their
# content, so a stage is redone when an input changes and not when it is
# merely touched.
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/content_stamp.sh $@ "band=$(BAND) $(SYNTH_VERSION)" $(SYNTH_INPUTS)

# A failed run leaves no netlist behind for the layout to pick up. Counts and
# the SLVT share come from the netlist itself.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -f $@
	$(run_synthesis)
	@python3 scripts/netlist_stats.py $@ --libraries $(SYNTH_DIR)/libraries.txt --max-slvt 0.35 \
		> $(SYNTH_DIR)/stats.txt; status=$$?; cat $(SYNTH_DIR)/stats.txt; exit $$status

# Equivalence
# The equivalence checker proves the placed netlist (in the landing checks)
# and the final netlist (at sign-off) equal to the RTL. Only a proof passes.
EQUIV_DIR = $(BUILD)/equiv

.PHONY: eq-place eq-final

eq-place: $(LAYOUT_NETLIST) $(SYNTH_NETLIST)
	@$(call prove_equivalence,$(LAYOUT_NETLIST),$(EQUIV_DIR)/place)

eq-final: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	@$(call prove_equivalence,$(FINAL_NETLIST),$(EQUIV_DIR)/final)

clean:
	rm -rf $(BUILD)

FORCE:

# Landing checks: the function checks of the sign-off command, the model's
# tests, the seed-store reuse bench with its planted mistakes, the flow through
# placement with its own checks, the scan shift, the placed netlist's
# equivalence with the RTL and the reset from an unknown state
.PHONY: ci ci-function ci-model ci-flow

ci: ci-function ci-model check-seed-reuse ci-flow

ci-function:
	signoff run signoff/dre.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

ci-flow:
	$(MAKE) --no-print-directory place check-floorplan check-scan early eq-place
	$(MAKE) --no-print-directory check-reset

# Sign-off: the level from this checkout to GDS and the hand-off views, the
# sign-off command, and our own checks on the final layout, the extra bench's
# runs on the gate netlists among them. Every step runs even when one before it
# fails, and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/dre
# --record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

# The own checks' make stands in a variable, since a recipe that names $(MAKE)
# runs even under make -n, and this one would start the sign-off command
CHECK_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff

signoff: layout handoff release-2.5
	@status=0; \
	signoff run signoff/dre.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(CHECK_MAKE) eq-final || status=1; \
	$(CHECK_MAKE) check-model || status=1; \
	$(CHECK_MAKE) check-scan SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(CHECK_MAKE) check-reset || status=1; \
	$(CHECK_MAKE) check-seed-reuse || status=1; \
	$(CHECK_MAKE) bench-netlist-extra || status=1; \
	$(CHECK_MAKE) check-slvt || status=1; \
	$(CHECK_MAKE) check-floorplan-final || status=1; \
	$(CHECK_MAKE) check-clock-slew || status=1; \
	$(CHECK_MAKE) report-hold || status=1; \
	$(CHECK_MAKE) report-sram-clocks || status=1; \
	$(CHECK_MAKE) frame-full || status=1; \
	$(CHECK_MAKE) report-views || status=1; \
	$(CHECK_MAKE) power-table || status=1; \
	exit $$status
