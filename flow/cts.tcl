source flow/setup.tcl

read_db $layout_dir/3_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CLOCK TREE
# The platform prices clock wires at about 51 ohm/um, while the trunks go on M5 at 19 ohm/um. The ring clock's
# trunk is built below, so the tree builder leaves the ring_clk net itself out and builds only the leaves behind its
# clock gates.
set_wire_rc -clock -layer M5
set_cts_config -skip_nets ring_clk
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L] \
    {*}$cts_options

# RING CLOCK TREE
# ring_clk reaches the ring node's clock gates and a few free-running registers, all beside the south pins. The tree
# builder put a buffer level above the gates on some netlists and not on others, 20 ps of insertion that the chip's
# clock plan does not allow, so the trunk is built here. A root buffer at the pin drives the gates and a two-buffer
# branch to the free-running registers, which matches the gate and leaf that every gated register sits behind.

proc clock_loads {net} {
    return [get_pins -of_objects $net -filter "direction == input"]
}

proc output_net {inst} {
    return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

proc centroid {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set ring_root [insert_buffer -net [get_nets ring_clk] -buffer_cell $clock_buffer -buffer_name clkbuf_0_ring_clk \
    -net_name clknet_0_ring_clk]
set ring_gates {}
set ring_free {}
foreach pin [clock_loads [output_net $ring_root]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend ring_gates $cell
    } else {
        lappend ring_free $pin
    }
}

set free_leaf [insert_buffer -load_pins $ring_free -buffer_cell BUFx8_ASAP7_75t_L -location [centroid $ring_free] \
    -buffer_name clkbuf_ring_free_leaf -net_name clknet_ring_free_leaf]
set free_input [get_pins -of_objects $free_leaf -filter "direction == input"]
insert_buffer -load_pins $free_input -buffer_cell BUFx4_ASAP7_75t_L -location [centroid $free_input] \
    -buffer_name clkbuf_ring_free -net_name clknet_ring_free

puts "ring clock: root [get_full_name $ring_root], [llength $ring_gates] gates, [llength $ring_free] free-running\
    registers behind two buffers"
set_propagated_clock [all_clocks]

# CLOCK ENTRY
# The root buffer of clk takes the grade's cell, and where the grade gives an entry buffer, that goes between the pin
# and the root buffer, so that the tree's insertion stays that of the chip's clock plan (flow/settings.tcl).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set roots [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
if {[llength $roots] != 1} { error "clk drives [llength $roots] cells from its pin, not one root buffer" }
if {$clock_root_buffer ne ""} {
    replace_cell $roots $clock_root_buffer
    puts "clock entry: root [get_full_name $roots] is $clock_root_buffer"
}
if {$clock_entry_buffer ne ""} {
    set entry [insert_buffer -buffer_cell $clock_entry_buffer -net [get_nets clk] -buffer_name clk_entry \
        -net_name clk_entry]
    puts "clock entry: [get_full_name $entry] ($clock_entry_buffer) ahead of [get_full_name $roots]"
}

# Each tree's first buffer is moved to its clock pin, so that the pin's net is a few microns long, and a root buffer
# behind an entry buffer goes beside it. Over a long pin net the chip's driver sees the wire's resistance, which the
# timing model's lumped pin capacitance cannot carry, and every port figure of the model was then 2 ps off the
# layout's.
proc place_beside_pin {inst pin} {
    global core dbu
    set master [$inst getMaster]
    set x [expr {min(max([$pin xCenter] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    place_inst -name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "clock entry: [$inst getName] placed at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [get_property $clock sources]]]
    set roots [lmap iterm [[$port getNet] getITerms] { $iterm getInst }]
    if {[llength $roots] != 1} {
        error "clock [get_full_name $clock] drives [llength $roots] cells from its pin, not one root buffer"
    }
    set root [lindex $roots 0]
    place_beside_pin $root [$port getBBox]
    if {[string match clk_entry* [$root getName]]} {
        set behind [lmap iterm [[[$root findITerm Y] getNet] getITerms] { $iterm getInst }]
        set behind [lsearch -all -inline -not -exact $behind $root]
        place_beside_pin [lindex $behind 0] [$root getBBox]
    }
}
detailed_placement

# Port budgets count from the mean arrival of the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
source flow/scan_order.tcl

# REPAIR
# Hold is repaired after detailed routing, on the extraction (flow/hold_eco.tcl).
# Setup repair gives the slack beyond the margin to smaller and slower cells. The margin is kept for the wires and
# hold buffers to come.
report_setup_profile
eval $recovery_config
repair_timing -setup -setup_margin $recovery_margin
report_setup_profile
detailed_placement
check_placement -verbose
check_constraints

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -corner ss -group_path_count 3 -format full
report_checks -path_delay min -corner ff -group_path_count 3 -format full

write_stage 4_cts
