# Own checks on bad inputs

PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
BAD_BUILD ?= build/checks_bad
BAD_TIMEOUT ?= 3600

# Good inputs, read only
BAD_TILE_DB ?= build/fpa_tile/3_place.odb
BAD_TOP_DB ?= build/fpa_top/3_place.odb
BAD_TILE_TIMING_DB ?= build/fpa_tile/4_cts.odb
BAD_TOP_TIMING_DB ?= build/fpa_top/4_cts.odb
BAD_TILE_ROUTED_DB ?= build/fpa_tile/6_final.odb
BAD_TOP_ROUTED_DB ?= build/fpa_top/6_final.odb
BAD_TOP_TILE_LIB ?= build/fpa_tile/views/fpa_tile_ss.lib
BAD_TILE_SETTINGS ?= flow/tile/settings.tcl
BAD_TOP_SETTINGS ?= flow/top/settings.tcl
BAD_RTL ?= rtl

BAD_EDIT = $(OPENROAD) -no_init -no_splash -exit -python
BAD_MISSING = $(BAD_BUILD)/missing/none
BAD_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: own-checks-bad check-tile-floorplan-bad check-top-floorplan-bad check-metrics-bad \
  check-scan-bad check-scan-bad-clock-mix check-reset-x-bad check-flat-timing-bad hold-breakdown-bad \
  check-crossings-bad

# $(call bad_need,FILES) stops when a good input is missing. The good inputs are
# never prerequisites, because make would then start the flow to build them.
define bad_need
	@for file in $(1); do test -e $$file || { echo "checks-bad: good input $$file is missing"; exit 1; }; done
	@mkdir -p $(BAD_BUILD)
	@rm -rf $(BAD_BUILD)/missing
endef

# $(call bad_check,NAME,PATTERN,COMMAND) runs a check on a bad input, with its
# output in BAD_BUILD/NAME.log. It passes only when the check exits non-zero
# within BAD_TIMEOUT and prints a line that matches PATTERN (grep -E). An empty
# PATTERN asks for the exit code alone. Arguments must not contain commas.
define bad_check
	@echo "checks-bad: $(1): running"
	@status=0; timeout $(BAD_TIMEOUT) env FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp $(3) > $(BAD_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "checks-bad: $(1): FAILED, the check passed a bad input"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "checks-bad: $(1): FAILED, no result in $(BAD_TIMEOUT) s"; exit 1; fi; \
	if [ -n '$(2)' ] && ! grep -E -m 1 -e '$(2)' $(BAD_BUILD)/$(1).log; then \
	  tail -5 $(BAD_BUILD)/$(1).log; echo "checks-bad: $(1): FAILED, exit $$status without the expected line"; exit 1; fi; \
	echo "checks-bad: $(1): exit $$status as expected"
endef

# Tile floorplan
check-tile-floorplan-bad:
	$(call bad_need,$(BAD_TILE_DB) $(BAD_TILE_SETTINGS))
	@mkdir -p $(BAD_BUILD)/tile_floorplan

	$(PYTHON) tests/bad_inputs/set_setting.py $(BAD_TILE_SETTINGS) $(BAD_BUILD)/tile_floorplan/aspect.tcl tile_aspect 1.5
	$(call bad_check,tile-floorplan-aspect,^check_tile_floorplan: aspect: .* FAILED$$,\
	  $(BAD_EDIT) scripts/check_tile_floorplan.py $(BAD_TILE_DB) $(BAD_BUILD)/tile_floorplan/aspect.tcl)

	$(BAD_EDIT) tests/bad_inputs/tile_regfile_cram.py $(BAD_TILE_DB) $(BAD_BUILD)/tile_floorplan/regfile.odb 0.90
	$(call bad_check,tile-floorplan-regfile,^check_tile_floorplan: register file region: .* FAILED$$,\
	  $(BAD_EDIT) scripts/check_tile_floorplan.py $(BAD_BUILD)/tile_floorplan/regfile.odb $(BAD_TILE_SETTINGS))

	$(BAD_EDIT) tests/bad_inputs/scan_break.py $(BAD_TILE_DB) $(BAD_BUILD)/tile_floorplan/scan.odb 1 400 SI
	$(call bad_check,tile-floorplan-scan,^    chain 1 breaks after 399 flip-flops,\
	  $(BAD_EDIT) scripts/check_tile_floorplan.py $(BAD_BUILD)/tile_floorplan/scan.odb $(BAD_TILE_SETTINGS))

	$(call bad_check,tile-floorplan-missing,^check_tile_floorplan: FAILED .missing ,\
	  $(BAD_EDIT) scripts/check_tile_floorplan.py $(BAD_MISSING).odb $(BAD_TILE_SETTINGS))

# Top floorplan
check-top-floorplan-bad:
	$(call bad_need,$(BAD_TOP_DB) $(BAD_TOP_SETTINGS))
	@mkdir -p $(BAD_BUILD)/top_floorplan

	$(BAD_EDIT) tests/bad_inputs/top_move_tile.py $(BAD_TOP_DB) $(BAD_BUILD)/top_floorplan/channel.odb u_tile_11 4
	$(call bad_check,top-floorplan-channel,^FAIL: channel u_tile_10 to u_tile_11 is,\
	  $(BAD_EDIT) scripts/check_top_floorplan.py $(BAD_BUILD)/top_floorplan/channel.odb $(BAD_TOP_SETTINGS))

	$(BAD_EDIT) tests/bad_inputs/scan_break.py $(BAD_TOP_DB) $(BAD_BUILD)/top_floorplan/scan.odb 25 50 SI
	$(call bad_check,top-floorplan-scan,^FAIL: chain 25 runs from scan_in\[25\],\
	  $(BAD_EDIT) scripts/check_top_floorplan.py $(BAD_BUILD)/top_floorplan/scan.odb $(BAD_TOP_SETTINGS))

	$(call bad_check,top-floorplan-missing,^FAIL: missing ,\
	  $(BAD_EDIT) scripts/check_top_floorplan.py $(BAD_MISSING).odb $(BAD_TOP_SETTINGS))

# Vt mix, register-file density and channels
check-metrics-bad:
	$(call bad_need,$(BAD_TILE_DB) $(BAD_TOP_DB))
	@mkdir -p $(BAD_BUILD)/metrics

	$(BAD_EDIT) tests/bad_inputs/tile_slvt.py $(BAD_TILE_DB) $(BAD_BUILD)/metrics/slvt.odb 0.30
	$(call bad_check,metrics-slvt,^check_metrics: tile SLVT share: .* FAILED$$,\
	  $(PYTHON) scripts/check_metrics.py --tile $(BAD_BUILD)/metrics/slvt.odb --top $(BAD_TOP_DB))

	$(BAD_EDIT) tests/bad_inputs/tile_regfile_cram.py $(BAD_TILE_DB) $(BAD_BUILD)/metrics/regfile.odb 0.90
	$(call bad_check,metrics-regfile,^check_metrics: tile register-file density: .* FAILED$$,\
	  $(PYTHON) scripts/check_metrics.py --tile $(BAD_BUILD)/metrics/regfile.odb --top $(BAD_TOP_DB))

	$(BAD_EDIT) tests/bad_inputs/top_move_tile.py $(BAD_TOP_DB) $(BAD_BUILD)/metrics/channel.odb u_tile_11 4
	$(call bad_check,metrics-channel,^check_metrics: top channel width: .* FAILED$$,\
	  $(PYTHON) scripts/check_metrics.py --tile $(BAD_TILE_DB) --top $(BAD_BUILD)/metrics/channel.odb)

	$(call bad_check,metrics-missing,^check_metrics: tile: missing .* FAILED$$,\
	  $(PYTHON) scripts/check_metrics.py --tile $(BAD_MISSING).odb --top $(BAD_TOP_DB))

# Scan shift
# Each tile run simulates the tile alone. The top run traces the tile, then
# simulates the top with the tile netlist as a block.
check-scan-bad:
	$(call bad_need,$(BAD_TILE_DB) $(BAD_TOP_DB))
	@mkdir -p $(BAD_BUILD)/scan

	$(BAD_EDIT) tests/bad_inputs/scan_break.py $(BAD_TILE_DB) $(BAD_BUILD)/scan/tile_si.odb 1 400 SI
	$(call bad_check,scan-tile-chain,^check_scan: tile chain 1: reaches no scan input or output .* FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level tile --tile $(BAD_BUILD)/scan/tile_si.odb --build $(BAD_BUILD)/scan/tile_si)

	$(BAD_EDIT) tests/bad_inputs/scan_break.py $(BAD_TILE_DB) $(BAD_BUILD)/scan/tile_se.odb 2 400 SE
	$(call bad_check,scan-tile-shift,^check_scan: tile shift 2: .* FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level tile --tile $(BAD_BUILD)/scan/tile_se.odb --build $(BAD_BUILD)/scan/tile_se)

	$(BAD_EDIT) tests/bad_inputs/scan_break.py $(BAD_TOP_DB) $(BAD_BUILD)/scan/top_si.odb 25 50 SI
	$(call bad_check,scan-top-chain,^check_scan: top chain 25: reaches no scan input or output .* FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level top --tile $(BAD_TILE_DB) --top $(BAD_BUILD)/scan/top_si.odb \
	  --build $(BAD_BUILD)/scan/top_si)

	$(call bad_check,scan-missing,^check_scan: run: missing .* FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level tile --tile $(BAD_MISSING).odb --build $(BAD_BUILD)/scan/missing)

	$(BAD_EDIT) scripts/check_scan.py --export $(BAD_TILE_DB) $(BAD_BUILD)/scan/tile.v $(BAD_BUILD)/scan/tile.json
	$(PYTHON) tests/bad_inputs/netlist_stray_text.py $(BAD_BUILD)/scan/tile.v $(BAD_BUILD)/scan/tile_stray.v
	$(call bad_check,scan-unparsed,^check_scan: run: unparsed text in netlist: .* FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level tile --tile $(BAD_BUILD)/scan/tile_stray.v --build $(BAD_BUILD)/scan/stray)

	$(call bad_check,scan-timeout,^check_scan: run: [a-z]+ did not finish in 1 s .* FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level tile --tile $(BAD_TILE_DB) --timeout 1 --build $(BAD_BUILD)/scan/timeout)

# Scan chain clocks on the routed top
# Chain 25 is the register-clock chain. One of its flip-flops is moved onto the
# nearest compute-clock leaf, and another loses its clock pin.
check-scan-bad-clock-mix:
	$(call bad_need,$(BAD_TILE_ROUTED_DB) $(BAD_TOP_ROUTED_DB))
	@mkdir -p $(BAD_BUILD)/scan

	$(BAD_EDIT) tests/bad_inputs/scan_clock_mix.py $(BAD_TOP_ROUTED_DB) $(BAD_BUILD)/scan/top_clock_mix.odb 25 71 clk
	$(call bad_check,scan-top-clock-mix,^check_scan: top chain 25 clock: mixes 2 clocks .*first clk flip-flop .* FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level top --tile $(BAD_TILE_ROUTED_DB) --top $(BAD_BUILD)/scan/top_clock_mix.odb \
	  --build $(BAD_BUILD)/scan/top_clock_mix)

	$(BAD_EDIT) tests/bad_inputs/scan_break.py $(BAD_TOP_ROUTED_DB) $(BAD_BUILD)/scan/top_clock_open.odb 25 50 CLK
	$(call bad_check,scan-top-clock-open,^check_scan: top chain 25 clock: .*/CLK is open .*FAILED$$,\
	  $(PYTHON) scripts/check_scan.py --level top --tile $(BAD_TILE_ROUTED_DB) --top $(BAD_BUILD)/scan/top_clock_open.odb \
	  --build $(BAD_BUILD)/scan/top_clock_open)

# Reset X on RTL
check-reset-x-bad:
	$(call bad_need,$(BAD_RTL))
	@mkdir -p $(BAD_BUILD)/reset_x

	$(PYTHON) tests/bad_inputs/rtl_drop_reset.py $(BAD_RTL) $(BAD_BUILD)/reset_x/tile_rtl tile_list_chain.sv dwell_valid
	$(call bad_check,reset-x-tile,^check_reset_x: tile: list_out_valid X or Z .* FAILED$$,\
	  $(PYTHON) scripts/check_reset_x.py --level tile --rtl $(BAD_BUILD)/reset_x/tile_rtl --build $(BAD_BUILD)/reset_x/tile)

	$(PYTHON) tests/bad_inputs/rtl_drop_reset.py $(BAD_RTL) $(BAD_BUILD)/reset_x/top_rtl top_east.sv east_valid
	$(call bad_check,reset-x-top,^check_reset_x: top: east_valid X or Z .* FAILED$$,\
	  $(PYTHON) scripts/check_reset_x.py --level top --rtl $(BAD_BUILD)/reset_x/top_rtl --build $(BAD_BUILD)/reset_x/top)

	$(call bad_check,reset-x-missing,^check_reset_x: error: missing file,\
	  $(PYTHON) scripts/check_reset_x.py --netlist $(BAD_MISSING).v --build $(BAD_BUILD)/reset_x/missing)

	$(PYTHON) tests/bad_inputs/rtl_add_display.py $(BAD_RTL) $(BAD_BUILD)/reset_x/stray_rtl fpa_tile.sv 'reset_x: tile stray line'
	$(call bad_check,reset-x-unparsed,^check_reset_x: tile: error: unparsed line: reset_x: tile stray line$$,\
	  $(PYTHON) scripts/check_reset_x.py --level tile --rtl $(BAD_BUILD)/reset_x/stray_rtl --build $(BAD_BUILD)/reset_x/stray)

	$(call bad_check,reset-x-timeout,^check_reset_x: tile: error: iverilog did not finish in 0 s$$,\
	  $(PYTHON) scripts/check_reset_x.py --level tile --rtl $(BAD_RTL) --timeout 0 --build $(BAD_BUILD)/reset_x/timeout)

# Crossings, with one mended fault put back in a copy of the RTL each
check-crossings-bad:
	$(call bad_need,$(BAD_RTL))
	@mkdir -p $(BAD_BUILD)/crossings

	$(PYTHON) tests/bad_inputs/rtl_reopen_crossing.py $(BAD_RTL) $(BAD_BUILD)/crossings/take_rtl status-take
	$(call bad_check,crossings-take,^  top_crossing: FAIL. [0-9]+ violations in 1474 placements$$,\
	  $(PYTHON) scripts/check_crossings.py --rtl $(BAD_BUILD)/crossings/take_rtl --build $(BAD_BUILD)/crossings/take)

	$(PYTHON) tests/bad_inputs/rtl_reopen_crossing.py $(BAD_RTL) $(BAD_BUILD)/crossings/settle_rtl status-settle
	$(call bad_check,crossings-settle,^  top_crossing: violations: .* copy early [1-9][0-9]*.*$$,\
	  $(PYTHON) scripts/check_crossings.py --rtl $(BAD_BUILD)/crossings/settle_rtl --build $(BAD_BUILD)/crossings/settle)

	$(call bad_check,crossings-missing,^check_crossings: error: missing file,\
	  $(PYTHON) scripts/check_crossings.py --rtl $(BAD_MISSING) --build $(BAD_BUILD)/crossings/missing)

	$(call bad_check,crossings-timeout,^check_crossings: error: vvp did not finish in 1 s$$,\
	  $(PYTHON) scripts/check_crossings.py --rtl $(BAD_RTL) --timeout 1 --build $(BAD_BUILD)/crossings/timeout)

# Flat timing
# The good netlists and parasitics are written from the clock-tree databases
# with parasitics estimated from placement, in the slow corner only. One
# tile-to-tile net then gets a hundred times its resistance and capacitance.
check-flat-timing-bad:
	$(call bad_need,$(BAD_TILE_TIMING_DB) $(BAD_TOP_TIMING_DB) $(BAD_TOP_TILE_LIB) $(BAD_SRAM_LIB))
	@mkdir -p $(BAD_BUILD)/flat

	$(BAD_EDIT) tests/bad_inputs/flat_inputs.py $(BAD_TILE_TIMING_DB) $(BAD_BUILD)/flat/tile.v $(BAD_BUILD)/flat/tile_SS.spef SS
	$(BAD_EDIT) tests/bad_inputs/flat_inputs.py $(BAD_TOP_TIMING_DB) $(BAD_BUILD)/flat/top.v $(BAD_BUILD)/flat/top_SS.spef SS \
	  $(BAD_TOP_TILE_LIB) $(BAD_SRAM_LIB)
	$(PYTHON) tests/bad_inputs/spef_slow_net.py $(BAD_BUILD)/flat/top_SS.spef $(BAD_BUILD)/flat/top_slow_SS.spef \
	  u_tile_0:list_out_valid 100
	$(call bad_check,flat-timing-hop,^check_flat_timing: func SS hop u_tile_0->u_tile_1 list: setup slack -.* FAILED$$,\
	  $(PYTHON) scripts/check_flat_timing.py --modes func --corners SS --jobs 1 \
	  --top-netlist $(BAD_BUILD)/flat/top.v --tile-netlist $(BAD_BUILD)/flat/tile.v \
	  --top-spef '$(BAD_BUILD)/flat/top_slow_{corner}.spef' --tile-spef '$(BAD_BUILD)/flat/tile_{corner}.spef' \
	  --build $(BAD_BUILD)/flat/slow)

	$(call bad_check,flat-timing-missing,^check_flat_timing: run: missing .* FAILED$$,\
	  $(PYTHON) scripts/check_flat_timing.py --modes func --corners SS \
	  --top-netlist $(BAD_MISSING).v --tile-netlist $(BAD_BUILD)/flat/tile.v \
	  --top-spef '$(BAD_BUILD)/flat/top_{corner}.spef' --tile-spef '$(BAD_BUILD)/flat/tile_{corner}.spef' \
	  --build $(BAD_BUILD)/flat/missing)

	$(call bad_check,flat-timing-timeout,^check_flat_timing: func SS run: sta did not finish in 5 s .* FAILED$$,\
	  $(PYTHON) scripts/check_flat_timing.py --modes func --corners SS --timeout 5 \
	  --top-netlist $(BAD_BUILD)/flat/top.v --tile-netlist $(BAD_BUILD)/flat/tile.v \
	  --top-spef '$(BAD_BUILD)/flat/top_{corner}.spef' --tile-spef '$(BAD_BUILD)/flat/tile_{corner}.spef' \
	  --build $(BAD_BUILD)/flat/timeout)

# Hold breakdown
# A layout before the tree holds no hold-repair cell, and a level that is neither
# stops the script.
hold-breakdown-bad:
	$(call bad_need,$(BAD_TILE_DB))
	@mkdir -p $(BAD_BUILD)/hold
	$(call bad_check,hold-none,no hold-repair cell,\
	  env LEVEL=tile DB=$(BAD_TILE_DB) SPEF=$(BAD_MISSING).spef SDC=constraints/fpa_tile.func.sdc \
	  REPORT=$(BAD_BUILD)/hold/none.rpt $(OPENROAD) -no_init -no_splash -exit scripts/hold_breakdown.tcl)
	$(call bad_check,hold-level,LEVEL is tile or top,\
	  env LEVEL=chip DB=$(BAD_TILE_DB) SPEF=$(BAD_MISSING).spef SDC=constraints/fpa_tile.func.sdc \
	  REPORT=$(BAD_BUILD)/hold/level.rpt $(OPENROAD) -no_init -no_splash -exit scripts/hold_breakdown.tcl)

# Run every target even after a failure, so that one run reports them all.
own-checks-bad:
	@failed=""; start=$$(date +%s); \
	for target in check-tile-floorplan-bad check-top-floorplan-bad check-metrics-bad check-reset-x-bad \
	    check-scan-bad check-scan-bad-clock-mix check-flat-timing-bad hold-breakdown-bad check-crossings-bad; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "own-checks-bad: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: failed:$$failed"; exit 1; fi; \
	echo "own-checks-bad: every check failed on its bad inputs as expected"
