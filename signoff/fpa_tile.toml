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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

[power]
workload = "test=workload"
