# Layout stages of the dre level: floorplan, placement, picture and checks

include flow/config.mk
include tools/pnr.mk

export LAYOUT_DIR ?= build/$(DESIGN_NAME)
LAYOUT_LOGS   = $(LAYOUT_DIR)/logs
FLOORPLAN_DB  = $(LAYOUT_DIR)/floorplan/$(DESIGN_NAME).odb
PLACE_DB      = $(LAYOUT_DIR)/place/$(DESIGN_NAME).odb
PLACE_DEF     = $(LAYOUT_DIR)/place/$(DESIGN_NAME).def
LAYOUT_NETLIST = $(LAYOUT_DIR)/place/$(DESIGN_NAME).v
FLOORPLAN_TCL = flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_TCL     = flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl

.PHONY: floorplan place place-image check-floorplan early

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
$(PLACE_DEF) $(LAYOUT_NETLIST): $(PLACE_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(SDC_FILE) flow/config.mk $(FLOORPLAN_TCL)
	mkdir -p $(LAYOUT_LOGS)
	$(PNR_BATCH) flow/floorplan.tcl > $(LAYOUT_LOGS)/floorplan.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/floorplan.log; exit 1; }

$(PLACE_DB): $(FLOORPLAN_DB) $(PLACE_TCL)
	mkdir -p $(LAYOUT_LOGS)
	$(PNR_BATCH) flow/place.tcl > $(LAYOUT_LOGS)/place.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/place.log; exit 1; }

# The picture comes from OpenROAD itself, which can draw without a display. Cells show only
# at a fine resolution, so it is drawn large and then reduced for the repository.
PLACE_IMAGE      ?= runs/place.png
IMAGE_RESOLUTION ?= 0.12
IMAGE_WIDTH      ?= 900

place-image: $(PLACE_DB)
	IMAGE_DEF=$(PLACE_DEF) IMAGE_FILE=$(LAYOUT_DIR)/place/place_full.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_LOGS)/image.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/image.log; exit 1; }
	convert $(LAYOUT_DIR)/place/place_full.png -resize $(IMAGE_WIDTH)x -colors 48 $(PLACE_IMAGE)

check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --config flow/config.mk \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

early: $(PLACE_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACE_DEF)
