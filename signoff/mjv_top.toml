include = "signoff/mjv_top.limits.toml"
design = "designs/mjv_top.json"

[[mode]]
name = "func"
sdc = ["constraints/mjv_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mjv_top_shift.sdc"]

[files]
synth = "build/synth/mjv_top/1_synth.v"
odb = "build/mjv_top/final.odb"
gds = "build/mjv_top/final.gds"

# The tile's views, written by the tile flow from its last stage
[[macro]]
name = "mjv_tile"
lef = "build/mjv_tile/views/mjv_tile.lef"
gds = "build/mjv_tile/views/mjv_tile.gds"
lib = { slow = "build/mjv_tile/views/mjv_tile_slow.lib", typical = "build/mjv_tile/views/mjv_tile_typical.lib", fast = "build/mjv_tile/views/mjv_tile_fast.lib" }

# Scan ports in shift mode: the tester's budget, 40% of the 10 ns shift cycle each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis; scan_en is low in functional operation"
