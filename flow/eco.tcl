source flow/setup.tcl
source flow/reroute.tcl

read_db $layout_dir/5_1_hold.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
foreach corner $corners {
    read_spef -corner $corner $layout_dir/5_1_hold.spef
}
set block [ord::get_db_block]
set snapshot [layout_snapshot]

# PORT LEAVES
# The chip balances its tree to the insertion at the port registers, which the tree builder gives the tree's mean
# arrival, but routing moves them a few ps off it (3 ps early at 900 MHz). On the extraction, each leaf buffer that
# clocks port registers of clk takes the size that brings their mean late arrival nearest the mean of all registers
# of clk, within a clock slew of 40 ps at its registers.
set port_leaf_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_leaf_slew 40

proc clk_pin {pin} {
    return [expr {"clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]}]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set register_pins [lmap pin [all_registers -edge_triggered -clock_pins] { expr {[clk_pin $pin] ? $pin : [continue]} }]
set tree_mean [mean_arrival $register_pins]
set port_leaves {}
foreach name [port_register_clock_pins] {
    set pin [get_pins $name]
    if {![clk_pin $pin]} continue
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[string match BUF* [get_property [get_lib_cells -of_objects $leaf] name]]} {
        dict lappend port_leaves [get_full_name $leaf] $pin
    }
}
set port_pins [concat {*}[dict values $port_leaves]]
set port_mean_before [mean_arrival $port_pins]
set port_leaf_changes {}
dict for {leaf pins} $port_leaves {
    set cell [get_cells $leaf]
    set size [get_property [get_lib_cells -of_objects $cell] name]
    set sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        -filter "direction == input"]
    set best [list $size [expr {abs([mean_arrival $pins] - $tree_mean)}]]
    foreach candidate $port_leaf_cells {
        replace_cell $cell $candidate
        set slew [tcl::mathfunc::max {*}[lmap sink $sinks { get_property $sink slew_max }]]
        set gap [expr {abs([mean_arrival $pins] - $tree_mean)}]
        if {$slew <= $port_leaf_slew && $gap < [lindex $best 1] - 0.1} { set best [list $candidate $gap] }
    }
    replace_cell $cell [lindex $best 0]
    if {[lindex $best 0] ne $size} { lappend port_leaf_changes $leaf }
}
puts [format "ECO port leaves: %d of %d resized, port registers %.1f ps (was %.1f) against the mean %.1f ps" \
    [llength $port_leaf_changes] [dict size $port_leaves] [mean_arrival $port_pins] $port_mean_before $tree_mean]

# Port delays count from the register nearest the mean arrival, which the sizing moves, so the constraints are read
# again before anything is measured.
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $layout_dir/5_1_hold.spef
}

# WHAT NEEDS REPAIR
# Hold is measured with the ports' margin, as the hold stage repaired it.
set setup_slack [worst_slack -max]
tighten_port_hold
set hold_slack [worst_slack -min]
read_constraints
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $layout_dir/5_1_hold.spef
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]

# A slew this close to its limit is counted too, because sign-off extracts the wires afresh.
set slew_ratio [sta::max_slew_check_slack_limit]
if {$slew_ratio < $slew_margin / 100.0} { incr electrical }
set edits [expr {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""}]
set far_ports [far_input_ports]
puts [format "ECO setup %.1f ps, hold %.1f ps, %d electrical violations, slew slack %.1f%% of the limit, edits %s, %s" \
    $setup_slack $hold_slack $electrical [expr {100 * $slew_ratio}] [expr {$edits ? $::env(ECO_EDITS) : "none"}] \
    [expr {[llength $far_ports] ? "ports far from their cells: $far_ports" : "every input port beside its cells"}]]

# A layout that meets timing goes on unchanged, because every repair pass pads hold margins and reroutes.
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && !$edits && ![llength $far_ports]
        && ![llength $port_leaf_changes]} {
    puts "ECO nothing to repair, the routed layout is kept"
    write_stage 6_eco
    file copy -force $layout_dir/5_1_hold.spef $layout_dir/6_eco.spef
    exit
}

# REPAIR ROUND
remove_fillers
global_route -start_incremental
if {$edits} {
    source $::env(ECO_EDITS)
}
# Hold repair sized some cells to delay cells. A design repair on the placement's estimates sized one back for slew
# (scan_in[3] at 800 MHz, 36 ps of hold lost), so the delay cells are held as they are.
proc repair_design_keeping_delay_cells {} {
    global hold_cells slew_margin cap_margin
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $hold_cells [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# The port buffers go in on the routed layout, so that the placement and the clock tree stay as they were built.
if {[llength $far_ports]} {
    buffer_far_ports $far_ports
    estimate_parasitics -placement
    repair_design_keeping_delay_cells
}
# Each repair runs only for what fails, because hold repair also pads endpoints that pass.
if {$electrical} {
    repair_design_keeping_delay_cells
}
if {$setup_slack < 0} {
    repair_timing -setup
}
if {$hold_slack < 0} {
    repair_hold
}

legalize_changed_cells $snapshot
puts "ECO [llength [unroute_changed_nets $snapshot]] nets changed"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 0
place_fillers
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
write_stage 6_eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_eco.spef
foreach corner $corners {
    read_spef -corner $corner $layout_dir/6_eco.spef
}
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 3 -format full
report_checks -path_delay min -corner ff -group_path_count 3 -format full
