# fpa_tile: the interaction tile, hardened once and placed twelve times.
# Limits of the specification (partition hand-off sheet: Size, Targets, Physical).
kind = "block"
kit = "asap7"
cells = 54000                      # ceiling: twice the estimate of 27,000 cells at 8 targets per tile

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # compute clock, 850 MHz
uncertainty_ns = [0.008, 0.035]    # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 2% per rail; the top has 1.5%

[routing]
top_layer = "M6"                   # tile routing on M1 to M6
top_supply_layer = "M6"

[[goal]]
figure = "tile_aspect"             # west and east edges twice as long as north and south
value = "die_height_um / die_width_um"
min = 1.9995
max = 2.0005

[[goal]]
figure = "die_area_um2"            # outline at 58% utilization (56% to 60%) of the frozen netlist's placed cells:
min = 7980.0                       # 4,560 um2 with no hold repair to 4,870 um2 with the repair of release 1.0,
max = 9150.0                       # over a core of 0.952 of the die
