# Sign-off of the 900 MHz grade, a drop-in for the 800 MHz grade's macro.
include = ["signoff/ransac_900.limits.toml", "signoff/common.toml"]
design = "design_900.json"

[vars]
build = "build/ransac_900"        # another build folder for a trial layout: -D build=FOLDER

[files]
synth = "$build/synth/ransac.v"
def = "$build/final/ransac.def"
gds = "$build/final/ransac.gds"

# MODES
# The constraints take the period and the half-period budget of the grade, in ps, from these variables.
[[mode]]
name = "func"
sdc = ["constraints/ransac_func.sdc"]
vars = { CLK_PERIOD_PS = "1111", HALF_PERIOD_PS = "556" }

[[mode]]
name = "shift"
sdc = ["constraints/ransac_shift.sdc"]

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/ransac_900/ransac.lef"
built = "$build/final/ransac.lef"

[[rebuilt]]
committed = "views/ransac_900/ransac_*.lib"
built = "$build/final/ransac_*.lib"

[[rebuilt]]
committed = "views/ransac_900/ransac_*.sdc"
built = "$build/final/ransac_*.sdc"

[[rebuilt]]
committed = "views/ransac_900/ransac.scan_chains.def"
built = "$build/final/ransac.scan_chains.def"

# THE GRADE'S BUDGETS
# 5% more energy a cycle and 5% more cell area than release 1.1 at 800 MHz: (11.062 + 2.297) mW x 1.125 x 1.05
# + 15.0 mW of SRAMs at TT on the workload, and 8,467 um2 x 1.05.
[[goal]]
figure = "power_mw"
max = 30.8

[[goal]]
figure = "cell_area_um2"
max = 8890
