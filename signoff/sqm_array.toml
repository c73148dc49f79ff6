include = ["signoff/sqm_array.limits.toml", "signoff/sqm_array.common.toml"]
name = "sqm_array-base"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"
