# fpa_tile synthesis settings for OpenROAD-flow-scripts
# TILE_VERILOG and TILE_SDC come from flow/flow.mk as absolute paths.

export DESIGN_NAME = fpa_tile
export DESIGN_NICKNAME = fpa_tile
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(TILE_VERILOG)
export SDC_FILE = $(TILE_SDC)
export SYNTH_HDL_FRONTEND = slang

# Library
# LVT is named first, so flip-flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow multipliers at this clock, so the
# adders are left to ABC, and Yosys's own ABC pass is skipped for the flow's.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Hierarchy
# Modules are kept so that every cell carries its instance path (u_regfile and the
# pipeline stages), which the floorplan uses to build the register-file region.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
