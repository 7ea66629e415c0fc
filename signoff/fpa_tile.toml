include = "signoff/fpa_tile.limits.toml"
design = "designs/fpa_tile.json"

[files]
synth = "build/fpa_tile/1_synth.v"
odb = "build/fpa_tile/6_final.odb"
gds = "build/fpa_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fpa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fpa_tile.shift.sdc"]

# Tile port budgets: a chain hop gives each tile 300 ps of the period and the
# channel the rest, north inputs come from registers of the top, and chain
# inputs keep a hold budget of the neighbour's clock-to-output less pin skew
# and unshared derate (Agnomen-FPA design review, R8).
[[timing.port]]
name = ["*"]
input_ns = [0.009, 0.588]
output_ns = [0.0, 0.876]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

[power]
workload = "test=workload,seed=7"

[[coverage.exclude]]
module = "tile_bf16_add"
text = ["s1_inf_sign <= a_inf ? a[15] : b[15];", "(exponent >= 10'sd255) ? {s1_big_sign, 8'hFF, 7'h00} :", "(exponent <= 10'sd0) ? {s1_big_sign, 15'h0000} :"]
reason = "every add's first operand is finite (a square, a sum of squares or 1.5), sums of non-negative finite values round at most to the largest finite value, and 1.5 - t is a multiple of 2^-7 when not zero"
