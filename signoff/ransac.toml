# Sign-off of the 800 MHz grade, release 1.1's macro.
include = ["signoff/ransac.limits.toml", "signoff/common.toml"]
design = "design.json"

[vars]
build = "build/ransac"            # another build folder for a trial layout: -D build=FOLDER

[files]
synth = "$build/synth/ransac.v"
def = "$build/final/ransac.def"
gds = "$build/final/ransac.gds"

# MODES
# The constraints take the period and the half-period budget of the grade, in ps, from these variables.
[[mode]]
name = "func"
sdc = ["constraints/ransac_func.sdc"]
vars = { CLK_PERIOD_PS = "1250", HALF_PERIOD_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/ransac_shift.sdc"]

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/ransac.lef"
built = "$build/final/ransac.lef"

[[rebuilt]]
committed = "views/ransac_*.lib"
built = "$build/final/ransac_*.lib"

[[rebuilt]]
committed = "views/ransac_*.sdc"
built = "$build/final/ransac_*.sdc"

[[rebuilt]]
committed = "views/ransac.scan_chains.def"
built = "$build/final/ransac.scan_chains.def"
