include = ["signoff/clownfish.limits.toml", "signoff/clownfish.common.toml"]

[power]
mode = "func"
workload = "test=workload"
