# The worst setup path to every endpoint within 400 ps at SS on one stage's layout, for scripts/path_classes.py:
# CLASS_ODB names the stage, CLASS_REPORT the report. Placement is timed with ideal clocks, later stages with the
# tree; wires come from the placement estimate, or from the extraction that CLASS_SPEF names.
source flow/setup.tcl
read_db $::env(CLASS_ODB)
if {[llength [get_cells -quiet -hierarchical clkbuf_*]] || [info exists ::env(CLASS_SPEF)]} {
    set ::clock_tree_built 1
}
read_constraints
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    foreach corner $corners { read_spef -corner $corner $::env(CLASS_SPEF) }
} else {
    estimate_parasitics -placement
}
report_checks -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 400 \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 2 > $::env(CLASS_REPORT)
puts "path classes: [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}] clocks"
