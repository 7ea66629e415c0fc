# Agnomen-FPA build
SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all test model-test cases bench bench-tile bench-top mutants early signoff views clean

all: test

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

# continuous integration
CI_THREADS ?= 8

ci:
	$(MAKE) model-test
	$(SIGNOFF) run signoff/fpa_tile.toml --only lock,design,bench,mutants -j $(CI_THREADS) --out $(BUILD)/signoff/ci-tile
	$(SIGNOFF) run signoff/fpa_top.toml --only lock,design,bench,mutants -j $(CI_THREADS) --out $(BUILD)/signoff/ci-top
	$(MAKE) FLOW_THREADS=$(CI_THREADS) tile-place tile-check-floorplan
	$(SIGNOFF) run signoff/fpa_tile.toml --early $(TILE_BUILD)/3_place.odb -j $(CI_THREADS)
	$(MAKE) FLOW_THREADS=$(CI_THREADS) top-synth
	$(SIGNOFF) run signoff/fpa_top.toml --early $(TOP_BUILD)/1_synth.v -j $(CI_THREADS)
	@echo "ci: every step passed"
