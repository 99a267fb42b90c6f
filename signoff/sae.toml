include = "signoff/sae.limits.toml"
design = "design.json"

# Run folders; a sign-off of a saved layout gives -D synth=... -D layout=...
[vars]
synth = "build/synth"
layout = "build/flow/final"

[files]
synth = "$synth/sae.v"
def = "$layout/sae.def"
gds = "$layout/sae.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/sae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sae_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

[power]
workload = "test=workload"
