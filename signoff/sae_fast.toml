name = "sae_fast"
include = ["signoff/sae_fast.limits.toml", "signoff/revision1.toml"]

# Run folders; a sign-off of a saved layout gives -D synth=... -D layout=...
[vars]
synth = "build/fast/synth"
layout = "build/fast/flow/final"

# The constraints take the speed grade's period from CLK_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/sae_func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/sae_shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# The design file's bench runs at 851 ps, and the period given here comes ahead of the one that
# the run adds last, so the workload runs at the constraints' 800 ps.
[power]
workload = "test=workload +period_ns=0.800"
