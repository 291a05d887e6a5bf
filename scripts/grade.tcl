# The speed grade's settings for make, from the grade block of flow/settings.tcl: tclsh scripts/grade.tcl, with GRADE
# and FLOW_HOME set, prints one NAME=VALUE a line.
foreach name {LAYOUT_HOOKS FLOW_OVERRIDES BUILD_DIR VIEW_CORNER} { unset -nocomplain ::env($name) }
source flow/settings.tcl
puts "GRADE_NAME=$grade_name"
puts "CLK_PERIOD_PS=$clk_period"
puts "HALF_PERIOD_PS=$half_period"
puts "GRADE_VIEWS=$grade_views"
puts "CLK_PERIOD_NS=[format %g [expr {$clk_period / 1000.0}]]"
