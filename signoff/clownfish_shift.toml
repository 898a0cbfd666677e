include = ["signoff/clownfish.limits.toml", "signoff/clownfish.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# power and drop while shifting: the staggered groups and every scan chain toggling at the tester's period
[power]
mode = "shift"
workload = "test=shift +seed=2"
