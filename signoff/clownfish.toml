include = ["signoff/clownfish.limits.toml", "signoff/clownfish.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[power]
mode = "func"
workload = "test=workload"
