# Full outline

include = ["signoff/mpc.limits.toml", "signoff/mpc.common.toml"]

[files]
synth = "build/mpc/synth.v"
odb = "build/mpc/final.odb"
gds = "build/mpc/final.gds"
