include = ["signoff/clownfish.limits.toml", "signoff/clownfish.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# power and drop while shifting: random data through every chain at the tester's 20 ns period
[power]
mode = "shift"
workload = "+test=scan_power +period_ns=20"
