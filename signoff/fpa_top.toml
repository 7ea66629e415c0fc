include = "signoff/fpa_top.limits.toml"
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
workload = "test=workload"
