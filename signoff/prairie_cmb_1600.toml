# The 1.6 GHz grade of the same layout: only the core clock and the budgets that follow it change
# (constraints/grade.sdc), and the bench runs at the grade's period (design_1600.json).
include = ["signoff/prairie_cmb_1600.limits.toml", "signoff/prairie_cmb_common.toml"]
design = "design_1600.json"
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
vars = { CMB_GRADE = "1600" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CMB_GRADE = "1600" }
