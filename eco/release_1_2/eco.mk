# Release 1.2 ECO on release 1.1's routed top

ECO_BUILD ?= build/fpa_top_eco
ECO_PATCH ?= eco/release_1_2.patch
ECO_SOURCE = $(ECO_BUILD)/source
ECO_SOURCE_FILES = $(sort $(shell find rtl tb model tests/cases -type f))
ECO_VERILOG = $(addprefix $(ECO_SOURCE)/,$(TOP_VERILOG))
ECO_ORFS_WORK = $(abspath $(ECO_BUILD))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/asap7/fpa_top/base

.PHONY: eco-source eco-synth eco-route eco-final eco-views-build eco-clean

# Copy the frozen sources and apply the patch
# The copy is made again only when the patch or a frozen source changes. A hunk that does
# not apply exactly fails the target, so a stale patch is never applied with fuzz.
$(ECO_BUILD)/stamps/source: $(ECO_PATCH) $(ECO_SOURCE_FILES) flow-force
	$(call flow_stamp,$@,$(ECO_PATCH) $(ECO_SOURCE_FILES),)

$(ECO_SOURCE)/applied: $(ECO_BUILD)/stamps/source
	@echo "eco: applying $(ECO_PATCH)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SOURCE)/applied

# Synthesize the patched RTL with the top's own settings
$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/applied $(TOP_SDC) flow/top/config.mk
	@echo "flow: patched top synthesis"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	rm -rf $(ECO_ORFS_WORK)
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	  TOP_VERILOG='$(abspath $(ECO_VERILOG))' TOP_SDC=$(abspath $(TOP_SDC)) \
	  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' $(ECO_ORFS_RESULTS)/1_2_yosys.v \
	  > $(ECO_BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(ECO_BUILD)/logs/1_synth.log; exit 1; }
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO_ORFS_WORK)/reports/asap7/fpa_top/base/synth_stat.txt $(ECO_BUILD)/reports/1_synth_stat.txt
	@grep -i "chip area" $(ECO_BUILD)/reports/1_synth_stat.txt | tail -1

eco-synth: $(ECO_BUILD)/1_synth.v

eco-clean:
	rm -rf $(ECO_BUILD)

# ECO stage on release 1.1's final top
# The stage reads the routed database that the top flow rebuilds, adds the new logic, routes
# it and writes the final database, DEF, netlist and SPEF in that order.
ECO_START ?= $(TOP_BUILD)/6_final.odb
ECO_STAGE_INPUTS = $(ECO_START) eco/release_1_2.tcl eco/release_1_2_pictures.tcl $(call flow_sources,eco/release_1_2.tcl) $(TOP_SDC) $(TOP_SETTINGS) \
  $(TOP_BUILD)/stamps/tile_views
eco_ENV = $(top_ENV) DESIGN_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START)

$(ECO_BUILD)/stamps/6_final: $(ECO_STAGE_INPUTS) flow-force
	$(call flow_stamp,$@,$(ECO_STAGE_INPUTS),$(FLOW_STAMP_SETTINGS))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/6_final
	@echo "flow: release 1.2 ECO"
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	rm -f $(ECO_BUILD)/reports/eco_paths.rpt
	$(eco_ENV) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(ECO_BUILD)/logs/6_final.log -exit eco/release_1_2.tcl
	@test -f $@
	@grep "^eco:" $(ECO_BUILD)/logs/6_final.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(TOP_BUILD)/stamps/tile_gds
	@echo "flow: ECO top GDS"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/6_final.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='fakeram_256x128' $(KLAYOUT) -zz -rd design_name=fpa_top -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_GDS) $(abspath $(TOP_TILE_GDS))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(ECO_BUILD)/6_final.lyt -rd out_file=$(ECO_BUILD)/6_final.part.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/6_gds.log; exit 1; }
	@if grep -v "Matches GDS_ALLOW_EMPTY" $(ECO_BUILD)/logs/6_gds.log | grep -i "warning.*lef\|not found\|ERROR"; then \
	  echo "flow: streaming left shapes out"; exit 1; fi
	mv $(ECO_BUILD)/6_final.part.gds $@

# Views of the ECO'd top, one corner per session as for the top
ECO_VIEWS = $(ECO_BUILD)/views

$(ECO_VIEWS)/fpa_top.lef: $(ECO_BUILD)/6_final.odb flow/top/6_views.tcl flow/common/views.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
	@echo "flow: ECO top views"
	@mkdir -p $(ECO_VIEWS)
	for corner in SS TT FF; do \
	  $(eco_ENV) VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	    -log $(ECO_BUILD)/logs/6_views_$$corner.log -exit flow/top/6_views.tcl || exit 1; \
	done
	rm -f $(ECO_VIEWS)/fpa_top.sdc
	cp $(TOP_SDC) $(ECO_VIEWS)/fpa_top.func.sdc
	cp $(TOP_SHIFT_SDC) $(ECO_VIEWS)/fpa_top.shift.sdc
	@test -f $@

eco-route: $(ECO_BUILD)/6_final.odb
eco-final: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/1_synth.v
eco-views-build: $(ECO_VIEWS)/fpa_top.lef
