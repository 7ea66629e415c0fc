include = ["signoff/fpa_top.limits.toml", "signoff/fpa_top.bumps.toml"]
design = "designs/fpa_top.json"
patience = 4

[files]
synth = "build/fpa_top/1_synth.v"
odb = "build/fpa_top/6_final.odb"
gds = "build/fpa_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpa_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "fpa_tile"
lef = "build/fpa_tile/views/fpa_tile.lef"
gds = "build/fpa_tile/6_final.gds"
lib = { slow = "build/fpa_tile/views/fpa_tile_ss.lib", typical = "build/fpa_tile/views/fpa_tile_tt.lib", fast = "build/fpa_tile/views/fpa_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flip-flops are swapped in and stitched after placement"

[power]
workload = "test=workload,seed=9"

# The top's own compute-clock registers spread no more at any corner than they did at
# SS in release 1.2
[[goal]]
figure = "clock_skew_ns"
max = 0.030

[[coverage.exclude]]
module = "tile_bf16_add"
text = ["s1_inf_sign <= a_inf ? a[15] : b[15];", "(exponent >= 10'sd255) ? {s1_big_sign, 8'hFF, 7'h00} :", "(exponent <= 10'sd0) ? {s1_big_sign, 15'h0000} :"]
reason = "every add's first operand is finite (a square, a sum of squares or 1.5), sums of non-negative finite values round at most to the largest finite value, and 1.5 - t is a multiple of 2^-7 when not zero"

[[coverage.exclude]]
module = "top_east"
text = ["end else if (results_start) begin"]
reason = "a group's results phase starts at least SETTLE cycles after the previous group's last entry, long after the previous group's last result has left"

[[coverage.exclude]]
module = "top_group_controller"
text = ["default: begin"]
reason = "the state register holds only the five encoded states"

# Crossings between clk and reg_clk, and the asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the compute reset pin is asynchronous and enters only its two-stage synchronizer, also in shift mode, where scan_en is timed and the synchronizer's data input is live"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func", "shift"]
reason = "the register reset pin is asynchronous and enters only its two-stage synchronizer, also in shift mode, where scan_en is timed and the synchronizer's data input is live"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_acknowledge", "u_config.config_needed", "u_registers.config_request", "u_registers.status_request", "u_status.status_acknowledge"]
reason = "four-phase request and acknowledge levels of the configuration and status crossings, and the configuration-needed level"

[[crossing]]
scheme = "qualified"
from = ["u_registers.transfer_eps2", "u_registers.transfer_needed"]
reason = "held still from the request until the synchronized acknowledge returns; the compute side copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_events", "u_status.snapshot_groups", "u_status.snapshot_interactions"]
reason = "written only on a new synchronized status request and held until its acknowledge; the register side copies them on the synchronized acknowledge"

# Register port bits that the register map does not use
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map ignores address bits 1:0 and holds at most 16 bits in any register"
