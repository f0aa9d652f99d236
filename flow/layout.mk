# Layout stages of the dre level: floorplan, placement, clock tree, routing, final views and hand-off

include flow/config.mk
include tools/pnr.mk

export LAYOUT_DIR ?= build/$(DESIGN_NAME)
LAYOUT_LOGS    = $(LAYOUT_DIR)/logs
FLOORPLAN_DB   = $(LAYOUT_DIR)/floorplan/$(DESIGN_NAME).odb
PLACE_DB       = $(LAYOUT_DIR)/place/$(DESIGN_NAME).odb
PLACE_DEF      = $(LAYOUT_DIR)/place/$(DESIGN_NAME).def
LAYOUT_NETLIST = $(LAYOUT_DIR)/place/$(DESIGN_NAME).v
CTS_DB         = $(LAYOUT_DIR)/cts/$(DESIGN_NAME).odb
ROUTE_DB       = $(LAYOUT_DIR)/route/$(DESIGN_NAME).odb
ECO_DB         = $(LAYOUT_DIR)/eco/$(DESIGN_NAME).odb
FINAL_DIR      = $(LAYOUT_DIR)/final
FINAL_DB       = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_DEF      = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_NETLIST  = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_LEF      = $(FINAL_DIR)/$(DESIGN_NAME).lef
FINAL_GDS      = $(FINAL_DIR)/$(DESIGN_NAME).gds
HANDOFF_DIR    = $(LAYOUT_DIR)/handoff

FLOORPLAN_TCL = flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(PIN_LIST)
PLACE_TCL     = flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report_place.tcl
CTS_TCL       = flow/setup.tcl flow/cts.tcl flow/north_clock.tcl flow/scan_restitch.tcl flow/report_timing.tcl
ROUTE_TCL     = flow/setup.tcl flow/route.tcl flow/report_timing.tcl
ECO_TCL       = flow/setup.tcl flow/eco.tcl flow/north_clock.tcl flow/report_timing.tcl
FINAL_TCL     = flow/setup.tcl flow/final.tcl
HANDOFF_TCL   = flow/setup.tcl flow/handoff_timing.tcl flow/handoff_mode.tcl flow/report_insertion.tcl
SDC_INPUTS    = $(SDC_FILE) $(REPORT_SDC_FILE) constraints/dre_shift.sdc /opt/signoff/sdc.tcl

# Each stage is redone when the content of its inputs changes: the stage before it, its scripts,
# the constraints, the tool, and the values of its own settings.
KIT_SETTINGS       = PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIB_FILES SITE TRACKS_TCL RC_TCL \
                     DONT_USE_CELLS DESIGN_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOORPLAN_SETTINGS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO BAND_MACRO_HALO_Y \
                     OUTLINE_ROWS OUTLINE_SITES WEST_STRIP BANK_CHANNEL EAST_STRIP MACRO_ACCESS_LAYER \
                     ROW_SET_A_PATTERN ROW_SET_B_PATTERN PIN_LIST PIN_LAYER_HOR PIN_LAYER_VER PIN_CORNER_AVOID \
                     TAP_CELL TAP_DISTANCE ROW_MIN_WIDTH PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH \
                     PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH PDN_MACRO_HALO_Y \
                     PDN_SEED_M5_WIDTH PDN_SEED_M5_PITCH
PLACE_SETTINGS     = SETUP_MARGIN PIN_LIST SCAN_CHAINS SCAN_BAND_HEIGHT PLACE_DENSITY PORT_REGISTERS PORT_INPUT_BUFFER PORT_DELAY_INPUTS PORT_PLAIN_BUFFER REPAIR_DONT_USE TIMING_DRIVEN REPORT_SDC_FILE REPORT_SPAN_CELLS \
                     REPORT_WINDOW_CELLS REPORT_LEFT_CELLS REPORT_COMPARATOR_CELLS REPORT_STALL_CELLS
CTS_SETTINGS       = PORT_REGISTERS SCAN_ARRIVAL_STEP FAST_LIB_FILES CLOCK_PORT CTS_WIRE_LAYER CTS_MAX_SLEW CTS_MAX_SKEW CTS_BUFFERS \
                     CTS_ROOT_BUFFER CTS_MACRO_BUFFER CTS_MACRO_GATE_PATTERN CTS_MACRO_GATE CTS_MACRO_CLOCK_PINS CTS_MACRO_LEAD CTS_MACRO_FEED CTS_MACRO_REPEATER CTS_MACRO_FEED_DELAY CTS_MACRO_FEED_WIRE CTS_MACRO_FEED_REACH CTS_MACRO_FEEDS_PER_NET CTS_MACRO_FEED_PASSES CTS_MACRO_FEED_TOLERANCE CTS_MACRO_WIDTH CTS_MACRO_SPACING PORT_CLOCK_AIMS PORT_CLOCK_FEED PORT_CLOCK_FEEDS PORT_CLOCK_FEED_DELAY NORTH_BRANCH_BUFFER NORTH_BRANCH_STAGES NORTH_BRANCH_ESTIMATE_LEAD \
                     SETUP_MARGIN REPAIR_DONT_USE REPORT_SDC_FILE RCX_RULES
ROUTE_SETTINGS     = $(CTS_SETTINGS) GRT_ADJUSTMENT FILL_CELLS
ECO_SETTINGS       = $(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_FLOOR ECO_SETUP_FLOOR ECO_MEND_BUFFER ECO_MEND_SETUP ECO_TUNE_CELLS NORTH_BRANCH_MOVE_MARGIN PORT_REGISTERS
FINAL_SETTINGS     = KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY
HANDOFF_SETTINGS   = FAST_LIB_FILES RCX_RULES M8_RESISTANCE M9_RESISTANCE PORT_CLOCK_AIMS NORTH_BRANCH_TOLERANCE
settings = $(PNR_VERSION) $(foreach name,$(KIT_SETTINGS) $(1),$(name)=$($(name)))
PNR_INPUTS = tools/pnr.mk tools/pnr_hooks.tcl

.PHONY: floorplan place cts route eco final handoff layout place-image route-image check-floorplan early

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_GDS)
handoff: $(HANDOFF_DIR)/done
layout: final
$(PLACE_DEF) $(LAYOUT_NETLIST): $(PLACE_DB)
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_LEF): $(FINAL_DIR)/views

# Run a stage's script and keep its log; a failure shows the end of the log
define run_stage
@mkdir -p $(LAYOUT_LOGS)
$(PNR_BATCH) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }
endef

# Floorplan
$(LAYOUT_DIR)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(FLOORPLAN_SETTINGS))" \
		$(SYNTH_NETLIST) $(SDC_INPUTS) $(FLOORPLAN_TCL) $(PNR_INPUTS)

$(FLOORPLAN_DB): $(LAYOUT_DIR)/floorplan/inputs.sha
	$(call run_stage,floorplan)

# Placement
$(LAYOUT_DIR)/place/inputs.sha: $(FLOORPLAN_DB) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(PLACE_SETTINGS))" \
		$(FLOORPLAN_DB) $(SDC_INPUTS) $(PLACE_TCL) $(PNR_INPUTS)

$(PLACE_DB): $(LAYOUT_DIR)/place/inputs.sha
	$(call run_stage,place)

# Clock tree and timing repair at both corners
$(LAYOUT_DIR)/cts/inputs.sha: $(PLACE_DB) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(CTS_SETTINGS))" \
		$(PLACE_DB) $(SDC_INPUTS) $(CTS_TCL) $(PNR_INPUTS)

$(CTS_DB): $(LAYOUT_DIR)/cts/inputs.sha
	$(call run_stage,cts)

# Global and detailed routing, fill
$(LAYOUT_DIR)/route/inputs.sha: $(CTS_DB) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(ROUTE_SETTINGS))" \
		$(CTS_DB) $(SDC_INPUTS) $(ROUTE_TCL) $(PNR_INPUTS)

$(ROUTE_DB): $(LAYOUT_DIR)/route/inputs.sha
	$(call run_stage,route)

# With an ECO base, the ECO's own stage makes the database that the final stage reads
ifeq ($(ECO_BASE_DIR),)
# Post-route ECO: repair on extracted wires at both corners, with only new and resized cells
# placed and their nets routed again. Later metal-only and functional changes start from here.
$(LAYOUT_DIR)/eco/inputs.sha: $(ROUTE_DB) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(ECO_SETTINGS))" \
		$(ROUTE_DB) $(SDC_INPUTS) $(ECO_TCL) $(PNR_INPUTS)

$(ECO_DB): $(LAYOUT_DIR)/eco/inputs.sha
	$(call run_stage,eco)
endif

# Final database, DEF, netlist and abstract, then the GDS merged from the DEF by KLayout.
# The macros have no layout of their own, so their cells stay empty in the GDS.
$(FINAL_DIR)/inputs.sha: $(ECO_DB) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(FINAL_SETTINGS))" \
		$(ECO_DB) $(FINAL_TCL) flow/merge_gds.py $(PNR_INPUTS)

$(FINAL_DIR)/views: $(FINAL_DIR)/inputs.sha
	$(call run_stage,final)
	cp $(FINAL_DIR)/inputs.sha $@

$(FINAL_GDS): $(FINAL_DIR)/views
	klayout -zz -r flow/merge_gds.py -rd design_def=$(FINAL_DEF) -rd tech=$(KLAYOUT_TECH) \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out=$@ > $(LAYOUT_LOGS)/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(LAYOUT_LOGS)/gds.log; exit 1; }

# Hand-off views: GDS, LEF and netlist as built, Liberty and SPEF for each corner, each written
# in a session of its own, the SDC of each mode, the scan chains in shift order and the clock
# insertion delay. The timing models come from the functional constraints without
# set_driving_cell, which would add the slow port driver to every arc.
#
# The models are written with a false path from scan_en in place of its case analysis.
# With scan_en held at 0, the model writer put cmap_ready's hold 5.1 ps beyond the flat
# block's (run S4), following the case value on the scan enable of the coarse-map reset
# register, which is on no path from cmap_ready. check-model still compares the models
# with the flat block under the functional constraints.
VIEW_CORNERS = slow fast
VIEW_MODES   = func shift
HANDOFF_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)

$(HANDOFF_DIR)/inputs.sha: $(FINAL_GDS) FORCE
	@scripts/content_stamp.sh $@ "$(call settings,$(HANDOFF_SETTINGS))" \
		$(FINAL_GDS) $(FINAL_DB) $(SDC_INPUTS) $(HANDOFF_TCL) $(PNR_INPUTS)

$(HANDOFF_DIR)/views.sdc: $(HANDOFF_DIR)/inputs.sha
	grep -v '^set_driving_cell' $(REPORT_SDC_FILE) > $@

SCAN_EN_CASE = set_case_analysis 0 [get_ports scan_en]

$(HANDOFF_DIR)/model.sdc: $(HANDOFF_DIR)/views.sdc
	@grep -q -x -F '$(SCAN_EN_CASE)' $< || { echo "model.sdc: $< has no line '$(SCAN_EN_CASE)'"; exit 1; }
	{ grep -v -x -F '$(SCAN_EN_CASE)' $<; echo 'set_false_path -from [get_ports scan_en]'; } > $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/model.sdc
	VIEW_CORNER=$* VIEW_SDC=$< $(PNR_BATCH) flow/handoff_timing.tcl > $(LAYOUT_LOGS)/handoff_$*.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DIR)/inputs.sha
	VIEW_MODE=$* $(PNR_BATCH) flow/handoff_mode.tcl > $(LAYOUT_LOGS)/handoff_$*.log 2>&1 \
		|| { tail -20 $(LAYOUT_LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/done: $(HANDOFF_VIEWS)
	cp $(FINAL_GDS) $(FINAL_LEF) $(FINAL_NETLIST) $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory scan-chains report-insertion
	cp $(HANDOFF_DIR)/inputs.sha $@
	ls -l $(HANDOFF_DIR)

# Pictures come from OpenROAD itself, which can draw without a display. Cells show only at a
# fine resolution, so each is drawn large and then reduced for the repository.
PLACE_IMAGE      ?= runs/place.png
ROUTE_IMAGE      ?= runs/route.png
IMAGE_RESOLUTION ?= 0.12
IMAGE_WIDTH      ?= 900

define draw_image
IMAGE_DEF=$(1) IMAGE_FILE=$(basename $(1))_full.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_LOGS)/image.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/image.log; exit 1; }
convert $(basename $(1))_full.png -resize $(IMAGE_WIDTH)x -colors 48 $(2)
endef

place-image: $(PLACE_DB)
	$(call draw_image,$(PLACE_DEF),$(PLACE_IMAGE))

route-image: $(FINAL_DIR)/views
	$(call draw_image,$(FINAL_DEF),$(ROUTE_IMAGE))

check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --config flow/config.mk \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

early: $(PLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACE_DEF)
