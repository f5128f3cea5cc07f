include = ["signoff/mjv_top.limits.toml", "signoff/mjv_top.common.toml"]
design = "designs/mjv_top.json"

[files]
synth = "build/synth/mjv_top/1_synth.v"
odb = "build/mjv_top/final.odb"
gds = "build/mjv_top/final.gds"
