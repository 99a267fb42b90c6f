name = "sae_compact"
include = ["signoff/sae_compact.limits.toml", "signoff/revision1.toml"]

# Run folders; a sign-off of a saved layout gives -D synth=... -D layout=...
[vars]
synth = "build/compact/synth"
layout = "build/compact/flow/final"

[[mode]]
name = "func"
sdc = ["constraints/sae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_shift.sdc"]

[power]
workload = "test=workload"
