# Earlier releases, rebuilt from their commits in this repository's history
#
# make release-1.2 extracts release 1.2's commit into build/release-1.2/src and runs its own
# make there: release 1.1's layout as the base (build/base of that tree, with its hand-off
# views) and release 1.2's metal-only ECO on it (build/dre of that tree, with its hand-off
# views). Release 1.2's final DEF is the start of the frozen check of this layout. The
# target fails where the commit is not in the clone, as in a shallow one.

RELEASE_1_2_COMMIT := bedb0067cb955f09a07b3f3b4d17bcb8bdae7749
RELEASE_1_2_DIR    ?= build/release-1.2
RELEASE_1_2_SRC     = $(RELEASE_1_2_DIR)/src
RELEASE_1_2_DEF     = $(RELEASE_1_2_SRC)/build/dre/final/$(DESIGN_NAME).def
RELEASE_1_2_HANDOFF = $(RELEASE_1_2_SRC)/build/dre/handoff
RELEASE_1_1_HANDOFF = $(RELEASE_1_2_SRC)/build/base/handoff

.PHONY: release-1.2 release-1.2-source report-views pin-list

release-1.2-source:
	@if ! git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null; then \
		echo "release-1.2: commit $(RELEASE_1_2_COMMIT) is not in this clone's history;" \
		     "clone the repository in full (not shallow) to build release 1.2"; \
		exit 1; \
	fi
	@if [ "$$(cat $(RELEASE_1_2_SRC)/.commit 2>/dev/null)" != "$(RELEASE_1_2_COMMIT)" ]; then \
		rm -rf $(RELEASE_1_2_SRC) && mkdir -p $(RELEASE_1_2_SRC) && \
		git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_SRC) && \
		echo $(RELEASE_1_2_COMMIT) > $(RELEASE_1_2_SRC)/.commit && \
		echo "release-1.2: extracted $(RELEASE_1_2_COMMIT) into $(RELEASE_1_2_SRC)"; \
	fi

# Release 1.2's own make, in its own tree, at its own thread count, in an environment of its
# own so that no setting of this layout reaches it; the stages are redone only where their
# inputs' content changed
release-1.2: release-1.2-source
	env -i PATH="$$PATH" HOME="$$HOME" PYTHON_EXE="$$PYTHON_EXE" \
		$(MAKE) -C $(RELEASE_1_2_SRC) --no-print-directory layout handoff base

$(RELEASE_1_2_DEF): release-1.2

# What changed in the hand-off views from release 1.2: each Liberty arc against release 1.2's,
# the other files byte for byte, save the GDS, which carries its time of writing. A report for
# the integration notes, with no bar; it fails only when a view is missing or cannot be read.
VIEWS_FIRST  ?= $(RELEASE_1_2_HANDOFF)
VIEWS_SECOND ?= $(HANDOFF_DIR)
VIEWS_REPORT ?= $(LAYOUT_DIR)/compare/views.txt

report-views:
	@if [ "$(VIEWS_FIRST)" = "$(RELEASE_1_2_HANDOFF)" ]; then $(MAKE) --no-print-directory release-1.2; fi
	@mkdir -p $(dir $(VIEWS_REPORT))
	python3 scripts/compare_views.py --first $(VIEWS_FIRST) --second $(VIEWS_SECOND) \
		--liberty $(foreach c,$(VIEW_CORNERS),$(DESIGN_NAME)_$(c).lib) \
		--files $(DESIGN_NAME).lef $(DESIGN_NAME).v \
		$(foreach m,$(VIEW_MODES),$(DESIGN_NAME)_$(m).sdc) \
		$(foreach c,$(VIEW_CORNERS),$(DESIGN_NAME)_$(c).spef) \
		$(DESIGN_NAME)_scan.chains $(DESIGN_NAME)_insertion.txt --out $(VIEWS_REPORT)

# Release 1.2's pins, which this layout keeps, as a list for the floorplan: a generated file,
# committed with this target and scripts/pin_list.py
pin-list: release-1.2
	python3 scripts/pin_list.py $(RELEASE_1_2_DEF) --source "release 1.2's final DEF (make release-1.2)" \
		--out flow/pins_release_1_2.txt
