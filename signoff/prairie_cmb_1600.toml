# The 1.6 GHz grade of the same layout: only the core clock and the budgets that follow it change
# (constraints/grade.sdc), and the bench runs at the grade's period (design_1600.json).
include = ["signoff/prairie_cmb_1600.limits.toml", "signoff/prairie_cmb_common.toml"]
design = "design_1600.json"
patience = 2

# A run can judge another build: -D flow=build/other -D synth=build/other_synth
[vars]
flow = "build/flow"
synth = "build/synth"
base = "build/base13/build/flow"

[files]
synth = "$synth/prairie_cmb.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Release 1.4 is a metal-only change of the release 1.3 base, built from that release's own tree.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "metal-only release on the release 1.3 base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CMB_GRADE = "1600" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CMB_GRADE = "1600" }
