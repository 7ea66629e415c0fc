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
	$(PYTHON) model/gen_cases.py --targets-per-tile 8

# sign-off checks on the sources
bench-tile:
	$(SIGNOFF) run signoff/fpa_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench-tile

bench-top:
	$(SIGNOFF) run signoff/fpa_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench-top

bench: bench-tile bench-top

-include flow/flow.mk
