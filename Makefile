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
	$(call check_views,fpa_tile fpa_top,fpa_tile fpa_top)

# $(call check_views,FOLDERS,LEVELS) fails on a missing or unexpected file
define check_views
	@missing=""; extra=""; \
	set -- $(2); \
	for folder in $(1); do \
	  level=$$1; shift; \
	  expected="$(call view_files,$${level})"; \
	  for file in $$expected; do \
	    test -f $(VIEWS)/$$folder/$$file || missing="$$missing $$folder/$$file"; \
	  done; \
	  for file in $$(ls $(VIEWS)/$$folder); do \
	    [[ " $$expected " == *" $$file "* ]] || extra="$$extra $$folder/$$file"; \
	  done; \
	done; \
	if [ -n "$$missing$$extra" ]; then echo "views: missing:$${missing:- none}, unexpected:$${extra:- none}"; exit 1; fi; \
	echo "views: every expected file is in $(VIEWS), and nothing else"
endef

# full rebuild and sign-off of every level
# A release passes SIGNOFF_FLAGS=--release. The tile is signed off while the top is built,
# each with its own threads and log. A failure stops only what depends on it, and make
# reports it at the end.
SIGNOFF_THREADS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 3

.PHONY: signoff signoff-tile signoff-top own-checks-top

# The top's flow never starts the tile's, so the tile is built first.
signoff:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) -k -j $(SIGNOFF_JOBS) --no-print-directory own-checks-top views

define signoff_run
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: $(1) started"
	@$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(1) \
	  > $(BUILD)/signoff/$(1).log 2>&1; status=$$?; tail -30 $(BUILD)/signoff/$(1).log; exit $$status
endef

signoff-tile: tile-final tile-views
	$(call signoff_run,fpa_tile)

signoff-top: signoff-tile top-final top-views
	$(call signoff_run,fpa_top)

own-checks-top: signoff-top
	$(MAKE) --no-print-directory own-checks


# continuous integration
.PHONY: ci ci-tile-function ci-top-function ci-tile-flow ci-top-early

# The function checks and the tile flow run side by side, each with a log of its own.
CI_SERIAL = model-test check-reset-x check-reset-x-bad check-crossings check-crossings-bad
CI_PARALLEL = ci-tile-function ci-top-function ci-tile-flow
CI_LATE = ci-top-early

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
	for step in $(CI_LATE); do \
	  { $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; echo $$? > $(BUILD)/ci/$$step.status; } & \
	done; \
	wait; \
	for step in $(CI_LATE); do \
	  cat $(BUILD)/ci/$$step.log; \
	  if [ "$$(cat $(BUILD)/ci/$$step.status 2>/dev/null)" = 0 ]; then passed="$$passed $$step"; else failed="$$failed $$step"; fi; \
	done; \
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
