# fpa_tile back end: clock tree, routing, final layout and views

KLAYOUT ?= klayout
PYTHON ?= python3
TILE_VIEWS = $(TILE_BUILD)/views
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_GDS = $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: tile-cts tile-route tile-eco tile-final tile-views

$(eval $(call flow_stage,tile,4_cts,$(TILE_BUILD)/3_place.odb $(TILE_BUILD)/1_synth.sdc))
$(eval $(call flow_stage,tile,5_1_grt,$(TILE_BUILD)/4_cts.odb))
$(eval $(call flow_stage,tile,5_2_drt,$(TILE_BUILD)/5_1_grt.odb))
$(eval $(call flow_stage,tile,5_3_eco,$(TILE_BUILD)/5_2_drt.odb $(TILE_BUILD)/1_synth.sdc))
$(eval $(call flow_stage,tile,6_final,$(TILE_BUILD)/5_3_eco.odb))

tile-cts: $(TILE_BUILD)/4_cts.odb
tile-route: $(TILE_BUILD)/5_2_drt.odb
tile-eco: $(TILE_BUILD)/5_3_eco.odb
tile-final: $(TILE_BUILD)/6_final.gds
tile-views: $(TILE_VIEWS)/fpa_tile.lef

# Stream the layout
# KLayout finds the LEF files of the .lyt relative to the DEF's folder, and a
# wrong path only warns and drops every via. The technology file is therefore
# written beside the DEF, and the log is searched for that warning. The .lyt's
# own layer map is used (no map file), so pin shapes go to datatype 251 beside
# the drawn metal on 0, where the LVS trace counts them as metal.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.odb
	@echo "flow: tile GDS"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/6_final.lyt --lef-files $(ASAP7_LEFS) --reference-dir $(TILE_BUILD)
	$(KLAYOUT) -zz -rd design_name=fpa_tile -rd in_def=$(TILE_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(TILE_BUILD)/6_final.lyt -rd out_file=$(TILE_BUILD)/6_final.part.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/6_gds.log; exit 1; }
	@if grep -i "warning.*lef\|not found\|ERROR" $(TILE_BUILD)/logs/6_gds.log; then echo "flow: streaming left shapes out"; exit 1; fi
	mv $(TILE_BUILD)/6_final.part.gds $@

# Views
# Each Liberty view is written in a session with only its own corner loaded. The
# constraints of both modes go with the views, although the flow reads only the func
# mode's. The shift mode's are read at sign-off.
TILE_SHIFT_SDC ?= constraints/fpa_tile.shift.sdc
TILE_VIEW_INPUTS = $(TILE_BUILD)/6_final.odb flow/tile/6_views.tcl flow/common/asap7.tcl flow/common/views.tcl \
  $(TILE_SDC) $(TILE_SHIFT_SDC)

$(TILE_BUILD)/stamps/6_views: $(TILE_VIEW_INPUTS) flow-force
	$(call flow_stamp,$@,$(TILE_VIEW_INPUTS),$(FLOW_STAMP_SETTINGS))

$(TILE_VIEWS)/fpa_tile.lef: $(TILE_BUILD)/stamps/6_views
	@echo "flow: tile views"
	@mkdir -p $(TILE_VIEWS)
	for corner in SS TT FF; do \
	  $(tile_ENV) VIEW_CORNER=$$corner $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) \
	    -log $(TILE_BUILD)/logs/6_views_$$corner.log -exit flow/tile/6_views.tcl || exit 1; \
	done
	rm -f $(TILE_VIEWS)/fpa_tile.sdc
	cp $(TILE_SDC) $(TILE_VIEWS)/fpa_tile.func.sdc
	cp $(TILE_SHIFT_SDC) $(TILE_VIEWS)/fpa_tile.shift.sdc
	@test -f $@
