include = ["signoff/clownfish.limits.toml", "signoff/clownfish.common.toml"]

# power and drop while shifting: the staggered groups and every scan chain toggling at the tester's period
[power]
mode = "shift"
workload = "test=shift +seed=2"
