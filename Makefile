# Agnomen-FPA build
SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all test model-test cases bench bench-tile bench-top signoff views

all: ci

test: ci

# model
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --targets-per-tile 6

# sign-off checks on the sources
bench-tile:
	$(SIGNOFF) run signoff/fpa_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench-tile

bench-top:
	$(SIGNOFF) run signoff/fpa_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench-top

bench: bench-tile bench-top

include flow/flow.mk
include flow/tile/backend.mk
include flow/top/top.mk
include flow/checks.mk
include flow/checks_bad.mk

# The checks find the kit's cell models through FLOW_HOME.
export FLOW_HOME

# hand-off views
VIEWS ?= $(BUILD)/views

# Each level hands off its layout, abstract, three Liberty corners, netlist, parasitics
# and the constraints of both modes. The folders are emptied first, and a file beyond
# this list fails the target, so that nothing of an older hand-off is delivered.
view_files = $(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v $(1).spef $(1).func.sdc $(1).shift.sdc

views: tile-final tile-views top-final top-views
	rm -rf $(VIEWS)/fpa_tile $(VIEWS)/fpa_top
	mkdir -p $(VIEWS)/fpa_tile $(VIEWS)/fpa_top
	cp $(TILE_BUILD)/views/* $(VIEWS)/fpa_tile/
	cp $(TILE_BUILD)/6_final.gds $(VIEWS)/fpa_tile/fpa_tile.gds
	cp $(TOP_BUILD)/views/* $(VIEWS)/fpa_top/
	cp $(TOP_BUILD)/6_final.gds $(VIEWS)/fpa_top/fpa_top.gds
	@ls $(VIEWS)/fpa_tile $(VIEWS)/fpa_top
	@missing=""; extra=""; \
	for level in fpa_tile fpa_top; do \
	  expected="$(call view_files,$${level})"; \
	  for file in $$expected; do \
	    test -f $(VIEWS)/$$level/$$file || missing="$$missing $$level/$$file"; \
	  done; \
	  for file in $$(ls $(VIEWS)/$$level); do \
	    [[ " $$expected " == *" $$file "* ]] || extra="$$extra $$level/$$file"; \
	  done; \
	done; \
	if [ -n "$$missing$$extra" ]; then echo "views: missing:$${missing:- none}, unexpected:$${extra:- none}"; exit 1; fi; \
	echo "views: every expected file is in $(VIEWS), and nothing else"

# full rebuild and sign-off of both levels, tile first
# A release passes SIGNOFF_FLAGS=--release.
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=

signoff: views
	$(SIGNOFF) run signoff/fpa_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/fpa_tile
	$(SIGNOFF) run signoff/fpa_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/fpa_top
	$(MAKE) own-checks

# continuous integration
.PHONY: ci ci-tile-function ci-top-function ci-tile-flow ci-top-early

# The function checks and the tile flow run side by side, each with a log of its own.
CI_SERIAL = model-test check-reset-x check-reset-x-bad
CI_PARALLEL = ci-tile-function ci-top-function ci-tile-flow

ci:
	@mkdir -p $(BUILD)/ci
	@passed=""; failed=""; \
	for step in $(CI_SERIAL); do \
	  if $(MAKE) --no-print-directory $$step; then passed="$$passed $$step"; else failed="$$failed $$step"; fi; \
	done; \
	for step in $(CI_PARALLEL); do \
	  { $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; echo $$? > $(BUILD)/ci/$$step.status; } & \
	done; \
	wait; \
	for step in $(CI_PARALLEL); do \
	  cat $(BUILD)/ci/$$step.log; \
	  if [ "$$(cat $(BUILD)/ci/$$step.status 2>/dev/null)" = 0 ]; then passed="$$passed $$step"; else failed="$$failed $$step"; fi; \
	done; \
	if $(MAKE) --no-print-directory ci-top-early; then passed="$$passed ci-top-early"; else failed="$$failed ci-top-early"; fi; \
	echo "ci: passed:$${passed:- none}"; \
	echo "ci: failed:$${failed:- none}"; \
	test -z "$$failed"

ci-tile-function:
	$(SIGNOFF) run signoff/fpa_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci-tile

ci-top-function:
	$(SIGNOFF) run signoff/fpa_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci-top

ci-tile-flow:
	$(MAKE) FLOW_THREADS=6 tile-place tile-check-floorplan
	$(SIGNOFF) run signoff/fpa_tile.toml --early $(TILE_BUILD)/3_place.odb -j 6
	$(MAKE) check-tile-floorplan-bad

ci-top-early:
	$(MAKE) FLOW_THREADS=6 top-synth
	$(SIGNOFF) run signoff/fpa_top.toml --early $(TOP_BUILD)/1_synth.v -j 6
