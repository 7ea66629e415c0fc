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
# Each tile's power on its supply pins (second review, case 3): an estimate from the
# tile's clock-tree database at TT with an input activity of 0.2, until the tile's own
# sign-off run measures it with the workload.
macro_mw.fpa_tile = 69.4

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
