# Sign-off of revision 1 of the 800 MHz grade: the frame statistics registers, added by a functional ECO on the
# grade's routed layout.
include = ["signoff/ransac_eco1.limits.toml", "signoff/common.toml"]
design = "design_eco1.json"

[vars]
build = "build/ransac_eco1"       # another build folder for a trial layout: -D build=FOLDER

[files]
synth = "$build/synth/ransac.v"
def = "$build/final/ransac.def"
gds = "$build/final/ransac.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ransac_func.sdc"]
vars = { CLK_PERIOD_PS = "1250", HALF_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/ransac_shift.sdc"]
