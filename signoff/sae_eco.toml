name = "sae_eco"
include = ["signoff/sae.limits.toml", "signoff/revision1.toml"]

# Run folders; a sign-off of a saved layout gives -D synth=... -D layout=...
[vars]
synth = "build/eco/synth"
layout = "build/eco/flow/final"

[[mode]]
name = "func"
sdc = ["constraints/sae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_shift.sdc"]

[power]
workload = "test=workload"

# Release 1.0 layout as the start
# The seven PARK_PEAK flops are new sinks of the core clock tree. The fillers and decaps that
# make room for the new cells are not listed, because the placement item leaves fill out and
# an entry that matches no change fails.
[frozen]
start = "build/flow/final/sae.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.parked_peak*"]
reason = "the PARK_PEAK register of revision 1 adds seven flops on a leaf of the release 1.0 core clock tree"

# Size of the change against the 1.0 layout
# Bounds from the estimate in the run record of the revision 1 ECO (section Estimate). These
# figures leave fillers and decaps out, so the patch's 45 cells are all that may be added, and
# no cell of 1.0 may go or move. The rerouted nets are the 45 new ones and the 30 nets of 1.0
# whose pins change.
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 75
