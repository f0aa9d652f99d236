# Earlier releases, rebuilt from their commits in this repository's history
#
# make release-2.5 extracts release 2.5's commit into build/release-2.5/src and runs its own
# make there for the layout and the hand-off views. Release 2.5's final DEF is the start of the
# frozen check of this layout, and report-views compares this layout's views with release 2.5's.
# make release-2.4, make release-2.3, make release-2.2, make release-2.1 and make release-2.0 do
# the same for releases 2.4, 2.3, 2.2, 2.1 and 2.0 in build/release-2.4/src and so on.
#
# make release-1.2 does the same for release 1.2 in build/release-1.2/src: release 1.1's layout
# as the base (build/base of that tree, with its hand-off views) and release 1.2's metal-only
# ECO on it (build/dre of that tree, with its hand-off views). Its final DEF gives the pin list.
#
# Each target fails where its commit is not in the clone, as in a shallow one.

RELEASE_2_5_COMMIT := 9c3c2129394665bbc204c94365ede8a2c06dbaf8
RELEASE_2_5_DIR    ?= build/release-2.5
RELEASE_2_5_SRC     = $(RELEASE_2_5_DIR)/src
RELEASE_2_5_DEF     = $(RELEASE_2_5_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_2_5_HANDOFF = $(RELEASE_2_5_SRC)/build/dre/handoff

RELEASE_2_4_COMMIT := b3f2bef14e91819f1e52eeb42bf141c971b5dd27
RELEASE_2_4_DIR    ?= build/release-2.4
RELEASE_2_4_SRC     = $(RELEASE_2_4_DIR)/src
RELEASE_2_4_DEF     = $(RELEASE_2_4_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_2_4_HANDOFF = $(RELEASE_2_4_SRC)/build/dre/handoff

RELEASE_2_3_COMMIT := 637a865bfe630184a93d292f9e0b1b7eaf5e67cc
RELEASE_2_3_DIR    ?= build/release-2.3
RELEASE_2_3_SRC     = $(RELEASE_2_3_DIR)/src
RELEASE_2_3_DEF     = $(RELEASE_2_3_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_2_3_HANDOFF = $(RELEASE_2_3_SRC)/build/dre/handoff

RELEASE_2_2_COMMIT := 599c9157bdc5b1d9351ef550ed65c7f51b4226f9
RELEASE_2_2_DIR    ?= build/release-2.2
RELEASE_2_2_SRC     = $(RELEASE_2_2_DIR)/src
RELEASE_2_2_DEF     = $(RELEASE_2_2_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_2_2_HANDOFF = $(RELEASE_2_2_SRC)/build/dre/handoff

RELEASE_2_1_COMMIT := 40c2aa116a768adea1055e21fc80853cffdaf30b
RELEASE_2_1_DIR    ?= build/release-2.1
RELEASE_2_1_SRC     = $(RELEASE_2_1_DIR)/src
RELEASE_2_1_DEF     = $(RELEASE_2_1_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_2_1_HANDOFF = $(RELEASE_2_1_SRC)/build/dre/handoff

RELEASE_2_0_COMMIT := 36eb30ba3f6433d32c0821132381834cdbbf6bc9
RELEASE_2_0_DIR    ?= build/release-2.0
RELEASE_2_0_SRC     = $(RELEASE_2_0_DIR)/src
RELEASE_2_0_DEF     = $(RELEASE_2_0_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_2_0_HANDOFF = $(RELEASE_2_0_SRC)/build/dre/handoff

RELEASE_1_2_COMMIT := bedb0067cb955f09a07b3f3b4d17bcb8bdae7749
RELEASE_1_2_DIR    ?= build/release-1.2
RELEASE_1_2_SRC     = $(RELEASE_1_2_DIR)/src
RELEASE_1_2_DEF     = $(RELEASE_1_2_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_1_2_HANDOFF = $(RELEASE_1_2_SRC)/build/dre/handoff
RELEASE_1_1_HANDOFF = $(RELEASE_1_2_SRC)/build/base/handoff

.PHONY: release-2.5 release-2.5-source release-2.4 release-2.4-source release-2.3 release-2.3-source release-2.2 release-2.2-source release-2.1 release-2.1-source release-2.0 release-2.0-source release-1.2 release-1.2-source report-views pin-list

# Release source: $(call extract_release,RELEASE,COMMIT,FOLDER)
define extract_release
@if ! git cat-file -e $(2)^{commit} 2>/dev/null; then \
	echo "release-$(1): commit $(2) is not in this clone's history;" \
	     "clone the repository in full (not shallow) to build release $(1)"; \
	exit 1; \
fi
@if [ "$$(cat $(3)/.commit 2>/dev/null)" != "$(2)" ]; then \
	rm -rf $(3) && mkdir -p $(3) && \
	git archive $(2) | tar -x -C $(3) && \
	echo $(2) > $(3)/.commit && \
	echo "release-$(1): extracted $(2) into $(3)"; \
fi
endef

# A release's own make runs in its own tree, at its own thread count, in an environment of its
# own so that no setting of this layout reaches it; the stages are redone only where their
# inputs' content changed. The command stands in a variable because env -i drops the -n of a
# dry run: written out in the recipe, make -n would build the release for real.
RELEASE_MAKE = env -i PATH="$$PATH" HOME="$$HOME" PYTHON_EXE="$$PYTHON_EXE" $(MAKE) --no-print-directory

release-2.5-source:
	$(call extract_release,2.5,$(RELEASE_2_5_COMMIT),$(RELEASE_2_5_SRC))

release-2.5: release-2.5-source
	$(RELEASE_MAKE) -C $(RELEASE_2_5_SRC) layout handoff

$(RELEASE_2_5_DEF): release-2.5

release-2.4-source:
	$(call extract_release,2.4,$(RELEASE_2_4_COMMIT),$(RELEASE_2_4_SRC))

release-2.4: release-2.4-source
	$(RELEASE_MAKE) -C $(RELEASE_2_4_SRC) layout handoff

$(RELEASE_2_4_DEF): release-2.4

release-2.3-source:
	$(call extract_release,2.3,$(RELEASE_2_3_COMMIT),$(RELEASE_2_3_SRC))

release-2.3: release-2.3-source
	$(RELEASE_MAKE) -C $(RELEASE_2_3_SRC) layout handoff

$(RELEASE_2_3_DEF): release-2.3

release-2.2-source:
	$(call extract_release,2.2,$(RELEASE_2_2_COMMIT),$(RELEASE_2_2_SRC))

release-2.2: release-2.2-source
	$(RELEASE_MAKE) -C $(RELEASE_2_2_SRC) layout handoff

$(RELEASE_2_2_DEF): release-2.2

release-2.1-source:
	$(call extract_release,2.1,$(RELEASE_2_1_COMMIT),$(RELEASE_2_1_SRC))

release-2.1: release-2.1-source
	$(RELEASE_MAKE) -C $(RELEASE_2_1_SRC) layout handoff

$(RELEASE_2_1_DEF): release-2.1

release-2.0-source:
	$(call extract_release,2.0,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_SRC))

release-2.0: release-2.0-source
	$(RELEASE_MAKE) -C $(RELEASE_2_0_SRC) layout handoff

$(RELEASE_2_0_DEF): release-2.0

release-1.2-source:
	$(call extract_release,1.2,$(RELEASE_1_2_COMMIT),$(RELEASE_1_2_SRC))

release-1.2: release-1.2-source
	$(RELEASE_MAKE) -C $(RELEASE_1_2_SRC) layout handoff base

$(RELEASE_1_2_DEF): release-1.2

# What changed in the hand-off views from release 2.5: each Liberty arc against release 2.5's,
# the other files byte for byte, save the GDS, which carries its time of writing. A report for
# the integration notes, with no bar; it fails only when a view is missing or cannot be read.
VIEWS_FIRST  ?= $(RELEASE_2_5_HANDOFF)
VIEWS_SECOND ?= $(HANDOFF_DIR)
VIEWS_REPORT ?= $(LAYOUT_DIR)/compare/views.txt

report-views:
	@if [ "$(VIEWS_FIRST)" = "$(RELEASE_2_5_HANDOFF)" ]; then $(MAKE) --no-print-directory release-2.5; fi
	@mkdir -p $(dir $(VIEWS_REPORT))
	python3 scripts/compare_views.py --first $(VIEWS_FIRST) --second $(VIEWS_SECOND) \
		--liberty $(foreach c,$(VIEW_CORNERS),$(DESIGN_NAME)_$(c).lib) \
		--files $(DESIGN_NAME).lef $(DESIGN_NAME).v \
		$(foreach m,$(VIEW_MODES),$(DESIGN_NAME)_$(m).sdc) \
		$(foreach c,$(VIEW_CORNERS),$(DESIGN_NAME)_$(c).spef) \
		$(DESIGN_NAME)_scan.chains $(DESIGN_NAME)_insertion.txt --out $(VIEWS_REPORT)

# Release 1.2's pins, which release 2.0 kept, as a list for the floorplan: a generated file,
# committed with this target and scripts/pin_list.py
pin-list: release-1.2
	python3 scripts/pin_list.py $(RELEASE_1_2_DEF) --source "release 1.2's final DEF (make release-1.2)" \
		--out flow/pins_release_1_2.txt
