# fpa_top: the force pipeline array, twelve fpa_tile macros with the controller and list buffers.
# Limits of the specification (partition hand-off sheet: Size, Targets, Physical).
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the estimate of 14,000 cells of the top's own logic

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # compute clock, 850 MHz
uncertainty_ns = [0.008, 0.035]    # hold, setup

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                    # register clock, 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["west_*"]                  # input link; the neighbour abuts
modes = ["func", "shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["east_*"]                  # result link; the neighbour abuts
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["reg_*"]                   # register port, four-phase request and acknowledge
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_*"]                  # scan ports while shifting
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]                       # clocks, resets, and scan ports in functional mode
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% per rail; the tile has 0.5%

[routing]
top_layer = "M7"                   # the top routes to M7
top_supply_layer = "M9"            # M8 and M9 for power

[power]
macro_mw.fakeram_256x128 = 1.5     # each SRAM macro, an estimate

[[goal]]
figure = "bench_interactions_per_cycle"   # printed by the sustained workload as 'FIGURE interactions_per_cycle'
min = 12.0
