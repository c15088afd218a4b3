# A metal-only build on the routed base, at the grade of prairie_cmb.limits.toml. Its base layers, pins
# and outline must be the base's, and its netlist must equal the resynthesized RTL of the change.
# Each change is judged in its own folder: -D metal=build/metal/CHANGE
include = ["signoff/prairie_cmb.limits.toml", "signoff/prairie_cmb_common.toml"]
design = "design.json"
patience = 2

[vars]
base = "build/flow"
metal = "build/metal/revision"

[files]
synth = "$metal/synth/prairie_cmb.v"
def = "$metal/6_final.def"
gds = "$metal/6_final.gds"

[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CMB_GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CMB_GRADE = "1500" }
