# fpa_top synthesis settings for OpenROAD-flow-scripts
# TOP_VERILOG, TOP_SDC and the tile's views come from flow/top/top.mk as absolute paths.

export DESIGN_NAME = fpa_top
export DESIGN_NICKNAME = fpa_top
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# Macros
# The tile's RTL gives its ports, and the tile stays a black box, so the top
# synthesizes before any tile view exists. The SRAMs come from their views.
export SYNTH_BLACKBOXES = fpa_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Library
# LVT is named first, so flip-flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping
# Adders are left to ABC rather than the stock FAx1 and HAxp5 map.
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1176
