# Release 1.2 as an ECO on release 1.1
# rtl/ and tb/ stay as release 1.1 left them. The ECO's RTL and bench changes are
# patches that are applied here to a copy, which eco/design.json describes.

ECO_SOURCE  ?= build/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv))

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/inputs.sha: FORCE
	@scripts/content_stamp.sh $@ "$(ECO_PATCHES)" $(FROZEN_SOURCES) $(ECO_PATCHES)

# A patch that does not apply cleanly, or leaves a rejected hunk, stops the build
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $@
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-source: $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@if find $(ECO_SOURCE) -name '*.rej' | grep -q .; then echo "eco-source: rejected hunks"; exit 1; fi
	@cp $< $@

# The base layout is release 1.1, rebuilt from rtl/ in a folder of its own by the same flow
ECO_BASE_DIR ?= build/base

# Longest wire between the spare cells that carry the map flag east (um)
export ECO_REPEAT_DISTANCE = 100

# Routing layers of the changed nets: the rewired nets' old wires reach M5, so M5 and below
# change in any case
export ECO_ROUTE_LAYERS = M2-M5
