# Project checks beside sign-off

PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECK_TILE_DB ?= build/fpa_tile/6_final.odb
CHECK_TOP_DB ?= build/fpa_top/6_final.odb
CHECK_SIGNOFF ?= build/signoff
CHECK_TOP_SIGNOFF ?= $(CHECK_SIGNOFF)/fpa_top

.PHONY: own-checks check-scan check-flat-timing check-metrics check-reset-x check-reset-x-netlist hold-breakdown \
  check-crossings

# Four-state reset on the RTL, and on the final netlists
CHECK_TILE_NETLIST ?= build/fpa_tile/6_final.v
CHECK_TOP_NETLIST ?= build/fpa_top/6_final.v
CHECK_RTL ?=

check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --build $(CHECKS_BUILD)/reset_x

check-reset-x-netlist:
	$(PYTHON) scripts/check_reset_x.py --level tile --netlist $(CHECK_TILE_NETLIST) --build $(CHECKS_BUILD)/reset_x_tile
	$(PYTHON) scripts/check_reset_x.py --level top --netlist $(CHECK_TOP_NETLIST) \
	  --tile-netlist $(CHECK_TILE_NETLIST) $(if $(CHECK_RTL),--rtl $(CHECK_RTL)) --build $(CHECKS_BUILD)/reset_x_top

# Status and configuration handshakes in a unit bench with delayed crossing wires
CHECK_CROSSINGS_RTL ?= rtl

check-crossings:
	$(PYTHON) scripts/check_crossings.py --rtl $(CHECK_CROSSINGS_RTL) --build $(CHECKS_BUILD)/crossings

# Scan shift simulation
check-scan:
	$(PYTHON) scripts/check_scan.py --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB) --build $(CHECKS_BUILD)/scan

# Flat timing on sign-off's netlists and parasitics
check-flat-timing:
	$(PYTHON) scripts/check_flat_timing.py \
	  --top-netlist $(CHECK_TOP_SIGNOFF)/layout/final.v \
	  --tile-netlist $(CHECK_SIGNOFF)/fpa_tile/layout/final.v \
	  --top-spef '$(CHECK_TOP_SIGNOFF)/parasitics/{corner}.spef' \
	  --tile-spef '$(CHECK_SIGNOFF)/fpa_tile/parasitics/{corner}.spef' \
	  --build $(CHECKS_BUILD)/flat

# Vt mix, utilization, register-file density and channels
check-metrics:
	$(PYTHON) scripts/check_metrics.py --tile $(CHECK_TILE_DB) --top $(CHECK_TOP_DB)

# Hold-repair cells by endpoint class, on the final layouts and their extraction at FF
CHECK_TILE_VIEWS ?= build/fpa_tile/views
CHECK_TOP_SPEF ?= $(CHECK_TOP_DB:.odb=.spef)
HOLD_BREAKDOWN = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/hold_breakdown.tcl

hold-breakdown:
	@mkdir -p $(CHECKS_BUILD)/hold
	LEVEL=tile DB=$(CHECK_TILE_DB) SPEF=$(CHECK_TILE_DB:.odb=.spef) SDC=constraints/fpa_tile.func.sdc \
	  REPORT=$(CHECKS_BUILD)/hold/tile.rpt $(HOLD_BREAKDOWN) > $(CHECKS_BUILD)/hold/tile.log 2>&1 \
	  || { tail -5 $(CHECKS_BUILD)/hold/tile.log; exit 1; }
	LEVEL=top DB=$(CHECK_TOP_DB) SPEF=$(CHECK_TOP_SPEF) SDC=constraints/fpa_top.func.sdc \
	  TILE_SLOW_LIB=$(CHECK_TILE_VIEWS)/fpa_tile_ss.lib TILE_TYPICAL_LIB=$(CHECK_TILE_VIEWS)/fpa_tile_tt.lib \
	  TILE_FAST_LIB=$(CHECK_TILE_VIEWS)/fpa_tile_ff.lib REPORT=$(CHECKS_BUILD)/hold/top.rpt \
	  $(HOLD_BREAKDOWN) > $(CHECKS_BUILD)/hold/top.log 2>&1 || { tail -5 $(CHECKS_BUILD)/hold/top.log; exit 1; }
	@cat $(CHECKS_BUILD)/hold/tile.rpt $(CHECKS_BUILD)/hold/top.rpt

# Run every check even after a failure, so that one run reports them all.
own-checks:
	@failed=""; \
	for target in check-reset-x check-reset-x-netlist check-crossings check-scan check-flat-timing check-metrics \
	    hold-breakdown; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed"
