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
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/fpa_tile_ff.lib
TOP_TILE_TYPICAL_LIB ?= $(TOP_TILE_VIEWS)/fpa_tile_tt.lib
TOP_TILE_GDS ?= build/fpa_tile/6_final.gds
TOP_TILE_VIEW_FILES = $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_TYPICAL_LIB)

TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
  TOP_VERILOG='$(abspath $(TOP_VERILOG))' TOP_SDC=$(abspath $(TOP_SDC)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# The picture is drawn by the GUI without a display.
top_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) DESIGN_BUILD=$(TOP_BUILD) \
  DESIGN_SDC=$(TOP_SDC) TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
  TILE_TYPICAL_LIB=$(TOP_TILE_TYPICAL_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
top_BUILD = $(TOP_BUILD)

.PHONY: top-synth top-floorplan top-place top-cts top-cts-corners top-clock-picture top-route top-eco top-final top-views top-ir top-check-floorplan top-clean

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

# Hash the tile views without a rule to build them
# The tile flow owns these files, and a top run must never start it.
$(TOP_BUILD)/stamps/tile_views: flow-force
	@for file in $(TOP_TILE_VIEW_FILES); do test -f $$file || { echo "flow: tile view $$file is missing"; exit 1; }; done
	$(call flow_stamp,$@,$(TOP_TILE_VIEW_FILES),$(TOP_TILE_VIEWS))

$(eval $(call flow_stage,top,2_1_floorplan,$(TOP_BUILD)/1_synth.v $(TOP_SDC) $(TOP_SETTINGS) $(TOP_BUILD)/stamps/tile_views))
$(eval $(call flow_stage,top,2_2_scan_insert,$(TOP_BUILD)/2_1_floorplan.odb))
$(eval $(call flow_stage,top,2_3_pdn,$(TOP_BUILD)/2_2_scan_insert.odb flow/top/settings.tcl))
$(eval $(call flow_stage,top,3_1_global_place,$(TOP_BUILD)/2_3_pdn.odb $(TOP_SDC) $(TOP_SETTINGS)))
$(eval $(call flow_stage,top,3_2_scan_stitch,$(TOP_BUILD)/3_1_global_place.odb $(TOP_SETTINGS)))
$(eval $(call flow_stage,top,3_3_resize,$(TOP_BUILD)/3_2_scan_stitch.odb $(TOP_SDC) $(TOP_SETTINGS)))
$(eval $(call flow_stage,top,3_place,$(TOP_BUILD)/3_3_resize.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/reports.tcl flow/top/clock_tree.tcl))
$(eval $(call flow_stage,top,4_cts,$(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/reports.tcl flow/top/clock_tree.tcl))
$(eval $(call flow_stage,top,5_1_grt,$(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/reports.tcl))
$(eval $(call flow_stage,top,5_2_drt,$(TOP_BUILD)/5_1_grt.odb $(TOP_SETTINGS)))
$(eval $(call flow_stage,top,5_3_eco,$(TOP_BUILD)/5_2_drt.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/reports.tcl))
$(eval $(call flow_stage,top,5_4_leaves,$(TOP_BUILD)/5_3_eco.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/reports.tcl))
$(eval $(call flow_stage,top,6_final,$(TOP_BUILD)/5_4_leaves.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/reports.tcl))

# Stream the layout with the tile's GDS merged
# The SRAM has no GDS in the platform and stays an empty cell. KLayout finds the LEF files of
# the .lyt relative to the DEF's folder, and a wrong path only warns and drops every via, so
# the technology file is written beside the DEF and the log is searched for warnings.
TOP_GDS_LEFS = $(ASAP7_LEFS) $(abspath $(TOP_TILE_LEF)) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

$(TOP_BUILD)/stamps/tile_gds: flow-force
	@test -f $(TOP_TILE_GDS) || { echo "flow: tile GDS $(TOP_TILE_GDS) is missing"; exit 1; }
	$(call flow_stamp,$@,$(TOP_TILE_GDS),$(TOP_TILE_GDS))

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/stamps/tile_gds
	@echo "flow: top GDS"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/6_final.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram_256x128' $(KLAYOUT) -zz -rd design_name=fpa_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_GDS) $(abspath $(TOP_TILE_GDS))" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TOP_BUILD)/6_final.lyt -rd out_file=$(TOP_BUILD)/6_final.part.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1; }
	@if grep -v "Matches GDS_ALLOW_EMPTY" $(TOP_BUILD)/logs/6_gds.log | grep -i "warning.*lef\|not found\|ERROR"; then \
	  echo "flow: streaming left shapes out"; exit 1; fi
	mv $(TOP_BUILD)/6_final.part.gds $@

# Views
# Each Liberty view is written in a session with only its own corner loaded. The
# constraints of both modes go with the views, although the flow reads only the func
# mode's. The shift mode's are read at sign-off.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_SHIFT_SDC ?= constraints/fpa_top.shift.sdc
TOP_VIEW_INPUTS = $(TOP_BUILD)/6_final.odb flow/top/6_views.tcl flow/common/asap7.tcl flow/common/views.tcl \
  $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SETTINGS)

$(TOP_BUILD)/stamps/6_views: $(TOP_VIEW_INPUTS) flow-force
	$(call flow_stamp,$@,$(TOP_VIEW_INPUTS),$(FLOW_STAMP_SETTINGS))

$(TOP_VIEWS)/fpa_top.lef: $(TOP_BUILD)/stamps/6_views
	@echo "flow: top views"
	@mkdir -p $(TOP_VIEWS)
	for corner in SS TT FF; do \
	  $(top_ENV) VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	    -log $(TOP_BUILD)/logs/6_views_$$corner.log -exit flow/top/6_views.tcl || exit 1; \
	done
	rm -f $(TOP_VIEWS)/fpa_top.sdc
	cp $(TOP_SDC) $(TOP_VIEWS)/fpa_top.func.sdc
	cp $(TOP_SHIFT_SDC) $(TOP_VIEWS)/fpa_top.shift.sdc
	@test -f $@

# Static IR drop with the tiles' current
$(TOP_BUILD)/reports/6_ir.rpt: $(TOP_BUILD)/6_final.odb flow/top/6_ir.tcl $(TOP_SETTINGS)
	@echo "flow: top IR drop"
	$(top_ENV) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(TOP_BUILD)/logs/6_ir.log -exit flow/top/6_ir.tcl
	@test -f $@

# The built tree read at each corner in a session of its own
$(TOP_BUILD)/reports/4_cts_tree_FF.rpt: $(TOP_BUILD)/4_cts.odb flow/top/4_cts_corners.tcl $(TOP_SETTINGS)
	@echo "flow: top clock tree at SS, TT and FF"
	for corner in SS TT FF; do \
	  $(top_ENV) TREE_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	    -log $(TOP_BUILD)/logs/4_cts_tree_$$corner.log -exit flow/top/4_cts_corners.tcl || exit 1; \
	done
	grep -h "^clk .* registers " $(TOP_BUILD)/reports/4_cts_tree_SS.rpt $(TOP_BUILD)/reports/4_cts_tree_TT.rpt $@

# The compute clock's nets over the final layout, delay cells' nets in a colour of their own
$(TOP_BUILD)/reports/6_final_clock.png: $(TOP_BUILD)/6_final.odb flow/top/clock_picture.tcl
	$(top_ENV) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(TOP_BUILD)/logs/6_clock_picture.log -exit flow/top/clock_picture.tcl

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-cts-corners: $(TOP_BUILD)/reports/4_cts_tree_FF.rpt
top-clock-picture: $(TOP_BUILD)/reports/6_final_clock.png
top-route: $(TOP_BUILD)/5_2_drt.odb
top-eco: $(TOP_BUILD)/5_4_leaves.odb
top-final: $(TOP_BUILD)/6_final.gds signoff/fpa_top.bumps.toml
top-views: $(TOP_VIEWS)/fpa_top.lef
top-ir: $(TOP_BUILD)/reports/6_ir.rpt

top-check-floorplan: $(TOP_BUILD)/3_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_top_floorplan.py $(TOP_BUILD)/3_place.odb flow/top/settings.tcl

top-clean:
	rm -rf $(TOP_BUILD)

# Bump feed points for sign-off, from the final layout's M9 straps
signoff/fpa_top.bumps.toml: $(TOP_BUILD)/6_final.odb
	{ echo "# Bump feed points of fpa_top: each rail on a 100 um pitch, the rails 50 um apart, as points on the M9 straps."; \
	  echo "# Generated by flow/top/6_final.tcl (write_bump_sources); make top-final copies it here."; \
	  tail -n +2 $(TOP_BUILD)/reports/bump_sources.toml; } > $@
