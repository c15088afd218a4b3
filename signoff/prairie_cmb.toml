# The prairie_cmb view: the current RTL built full-mask in release 1.0's outline, with its pins at release 1.0's places.
include = ["signoff/prairie_cmb.limits.toml", "signoff/prairie_cmb_common.toml"]
design = "design.json"
patience = 2

# A run can judge another build: -D flow=build/other -D synth=build/other_synth
[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/prairie_cmb.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CMB_GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CMB_GRADE = "1500" }
