source flow/setup.tcl

read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
read_spef $layout_dir/5_route.spef

# REPAIR ROUND
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Cells that the repair left alone are locked, so that only new and resized cells move when the rows are legalized.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 0
place_fillers
global_connect
check_placement -verbose

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_eco.spef
read_spef $layout_dir/6_eco.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_stage 6_eco
