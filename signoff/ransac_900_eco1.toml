# Sign-off of revision 1 of the 900 MHz grade: the frame statistics registers, added by a functional ECO on the
# grade's routed layout.
include = ["signoff/ransac_900_eco1.limits.toml", "signoff/common.toml"]
design = "design_900_eco1.json"

[vars]
build = "build/ransac_900_eco1"       # another build folder for a trial layout: -D build=FOLDER

[files]
synth = "$build/synth/ransac_reference.v"     # the resynthesis, its inferred clock gates renamed apart
def = "$build/final/ransac.def"
gds = "$build/final/ransac.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ransac_func.sdc"]
vars = { CLK_PERIOD_PS = "1111", HALF_PERIOD_PS = "556" }

[[mode]]
name = "shift"
sdc = ["constraints/ransac_shift.sdc"]

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/ransac_900_eco1/ransac.lef"
built = "$build/final/ransac.lef"

[[rebuilt]]
committed = "views/ransac_900_eco1/ransac_*.lib"
built = "$build/final/ransac_*.lib"

[[rebuilt]]
committed = "views/ransac_900_eco1/ransac_*.sdc"
built = "$build/final/ransac_*.sdc"

[[rebuilt]]
committed = "views/ransac_900_eco1/ransac.scan_chains.def"
built = "$build/final/ransac.scan_chains.def"

# FROZEN LAYOUT
# The ECO starts from the 900 MHz grade's routed layout, which make rebuilds from the frozen design. The clock tree
# gains the new registers, their tap and their leaf buffers, so it is not held.
[frozen]
start = "build/ransac_900/final/ransac.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the clock tree gains the new registers, their clock gates and a tap buffer two levels above the configuration registers' branch with the leaf buffers behind it, and the drop-in check holds its insertion at the ports to the record; fill gives way to the ECO's cells and is placed again in the sites left free, and the placement item does not count fill"

# THE ECO'S OWN TARGETS
# No cell of the grade's layout moves or goes, fill aside. The ceiling on added cells was set in run 23 from the
# patch's synthesized cells, the ECO's scan enable, clock and scan run buffers and the repair round's hold buffers,
# with room for about 35 more; sign-off counted 1,014 on run 28's layout. Sign-off counted 1,351 nets rerouted on
# this grade's layout of run 23, 1,249 on run 26's and 1,222 on run 28's, the nets that the ECO wired and neighbours
# that the router moved; the bound leaves about 10% beyond the largest count.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1060

[[goal]]
figure = "nets_rerouted"
max = 1490

# THE GRADE'S BUDGETS
[[goal]]
figure = "power_mw"                  # the 900 MHz grade's budget of total power at TT on the workload
max = 30.8

[[goal]]
figure = "cell_area_um2"                  # the 900 MHz grade's budget of standard-cell area
max = 8890
