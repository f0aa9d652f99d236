# The ECO's layout stage, and the base that it starts from

BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BASE_DIR) LAYOUT_DIR=$(ECO_BASE_DIR) \
	CHECKS_DIR=$(ECO_BASE_DIR)/checks DESIGN_FILE=design.json TB_DIR=tb ECO_SOURCE_STAMP= ECO_BASE_DIR=

.PHONY: base report-masks report-views eco-image

# Release 1.1's layout with its hand-off views
base:
	$(BASE_MAKE) layout handoff

ifneq ($(ECO_BASE_DIR),)
ECO_BASE_DB      = $(ECO_BASE_DIR)/final/$(DESIGN_NAME).odb
ECO_PATCH_TCL    = flow/setup.tcl eco/prior_flag.tcl
ECO_PATCH_SETTINGS = $(CTS_SETTINGS) ECO_REPEAT_DISTANCE ECO_ROUTE_LAYERS

# The base is remade only where its own inputs changed
$(ECO_BASE_DIR)/final/views: FORCE
	@$(BASE_MAKE) final

# The spare cells are wired on the base's final database. The resynthesized netlist is made
# here too, since sign-off proves the patched layout equal to it.
$(LAYOUT_DIR)/eco/inputs.sha: $(ECO_BASE_DIR)/final/views $(SYNTH_NETLIST) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(ECO_PATCH_SETTINGS))" \
		$(ECO_BASE_DB) $(SDC_INPUTS) $(ECO_PATCH_TCL) $(PNR_INPUTS)

$(ECO_DB): $(LAYOUT_DIR)/eco/inputs.sha
	@mkdir -p $(LAYOUT_LOGS)
	ECO_BASE_DB=$(ECO_BASE_DB) $(PNR_BATCH) eco/prior_flag.tcl > $(LAYOUT_LOGS)/eco.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/eco.log; exit 1; }
	@sed -n '1,/^== spare/p' $(LAYOUT_DIR)/eco/changes.rpt
endif

# Layers on which the patched GDS differs from the base's: the masks that the ECO costs.
# It fails where M8 or M9, which carry only the supply, differ.
MASKS_REPORT = $(LAYOUT_DIR)/eco/masks.txt

report-masks: $(FINAL_GDS)
	klayout -b -r scripts/compare_masks.py -rd base_gds=$(ECO_BASE_DIR)/final/$(DESIGN_NAME).gds \
		-rd patched_gds=$(FINAL_GDS) -rd tech=$(KLAYOUT_TECH) -rd keep="M8 M9" -rd out=$(MASKS_REPORT)

# Picture of the wires that the ECO added (in colour, by layer) and took away (grey), over the
# die and the macros
ECO_IMAGE ?= runs/eco_masks.png

eco-image: $(FINAL_GDS)
	klayout -b -r scripts/draw_mask_diff.py -rd base_gds=$(ECO_BASE_DIR)/final/$(DESIGN_NAME).gds \
		-rd patched_gds=$(FINAL_GDS) -rd tech=$(KLAYOUT_TECH) -rd design_def=$(FINAL_DEF) \
		-rd lefs="$(MACRO_LEFS)" -rd width=$(IMAGE_WIDTH) -rd out=$(LAYOUT_DIR)/eco/masks.png
	cp $(LAYOUT_DIR)/eco/masks.png $(ECO_IMAGE)

# What the ECO changed in the hand-off views: each Liberty arc against the base's, the other
# files byte for byte, save the GDS, which carries its time of writing; report-masks compares
# its shapes. A report for the integration notes, with no bar; it fails only when a
# view is missing or cannot be read. The base's views are built first, unless VIEWS_FIRST
# names another folder; the ECO's views must have been built.
VIEWS_FIRST  ?= $(ECO_BASE_DIR)/handoff
VIEWS_SECOND ?= $(HANDOFF_DIR)
VIEWS_REPORT ?= $(LAYOUT_DIR)/eco/views.txt

report-views:
	@if [ "$(VIEWS_FIRST)" = "$(ECO_BASE_DIR)/handoff" ]; then $(BASE_MAKE) handoff; fi
	@mkdir -p $(dir $(VIEWS_REPORT))
	python3 scripts/compare_views.py --first $(VIEWS_FIRST) --second $(VIEWS_SECOND) \
		--liberty $(foreach c,$(VIEW_CORNERS),$(DESIGN_NAME)_$(c).lib) \
		--files $(DESIGN_NAME).lef $(DESIGN_NAME).v \
		$(foreach m,$(VIEW_MODES),$(DESIGN_NAME)_$(m).sdc) \
		$(foreach c,$(VIEW_CORNERS),$(DESIGN_NAME)_$(c).spef) \
		$(DESIGN_NAME)_scan.chains $(DESIGN_NAME)_insertion.txt --out $(VIEWS_REPORT)
