# The compact derivative: release 1.4's RTL built full-mask in an outline of 90 % of release 1.0's area.
include = ["signoff/prairie_cmb_compact.limits.toml", "signoff/prairie_cmb_common.toml"]
design = "design.json"
patience = 2

# A run can judge another build: -D flow=build/other -D synth=build/other_synth
[vars]
flow = "build/compact"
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
