# fpa_top flow

TOP_BUILD ?= build/fpa_top
TOP_VERILOG ?= rtl/fpa_pkg.sv rtl/fpa_clock_gate.sv rtl/fpa_sync.sv rtl/fpa_sram.sv \
  $(sort $(wildcard rtl/tile_*.sv)) rtl/fpa_tile.sv $(sort $(wildcard rtl/top_*.sv)) rtl/fpa_top.sv
TOP_SDC ?= constraints/fpa_top.func.sdc
TOP_SETTINGS := flow/top/settings.tcl flow/top/queries.tcl
TOP_ORFS_WORK = $(abspath $(TOP_BUILD))/orfs
TOP_ORFS_RESULTS = $(TOP_ORFS_WORK)/results/asap7/fpa_top/base

# Tile views, written by the tile flow: the routed tile's, or with
# TOP_TILE_VIEWS=build/fpa_tile/placed_views the placed tile's abstract
TOP_TILE_VIEWS ?= build/fpa_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/fpa_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/fpa_tile_ss.lib
TOP_TILE_VIEW_FILES = $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB)

TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
  TOP_VERILOG='$(abspath $(TOP_VERILOG))' TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The picture is drawn by the GUI without a display.
top_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) DESIGN_BUILD=$(TOP_BUILD) \
  DESIGN_SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
  TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
top_BUILD = $(TOP_BUILD)

.PHONY: top-synth top-floorplan top-place top-check-floorplan top-clean

$(TOP_BUILD)/stamps/1_synth: $(TOP_VERILOG) $(TOP_SDC) flow/top/config.mk flow-force
	$(call flow_stamp,$@,$(TOP_VERILOG) $(TOP_SDC) flow/top/config.mk,$(FLOW_DONT_USE))

# Rerun synthesis from a clean ORFS folder, since ORFS itself goes by file dates.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth
	@echo "flow: top synthesis"
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -rf $(TOP_ORFS_WORK)
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -40 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_WORK)/reports/asap7/fpa_top/base/synth_stat.txt $(TOP_BUILD)/reports/1_synth_stat.txt
	@grep -i "chip area" $(TOP_BUILD)/reports/1_synth_stat.txt | tail -1

$(eval $(call flow_stage,top,2_1_floorplan,$(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_VIEW_FILES)))
$(eval $(call flow_stage,top,2_2_pdn,$(TOP_BUILD)/2_1_floorplan.odb flow/top/settings.tcl))
$(eval $(call flow_stage,top,3_1_global_place,$(TOP_BUILD)/2_2_pdn.odb $(TOP_SDC) $(TOP_SETTINGS)))
$(eval $(call flow_stage,top,3_2_resize,$(TOP_BUILD)/3_1_global_place.odb $(TOP_SDC) $(TOP_SETTINGS)))
$(eval $(call flow_stage,top,3_place,$(TOP_BUILD)/3_2_resize.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/reports.tcl))

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb

top-check-floorplan: $(TOP_BUILD)/3_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_top_floorplan.py $(TOP_BUILD)/3_place.odb flow/top/settings.tcl

top-clean:
	rm -rf $(TOP_BUILD)
