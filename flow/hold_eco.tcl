source flow/setup.tcl
source flow/reroute.tcl

read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set block [ord::get_db_block]

# EXTRACTION
# Each round is judged on the routed layout as sign-off extracts it, in a session of its own from a DEF.
proc extract_routed {name} {
    global layout_dir thread_count corners
    write_def $layout_dir/$name.def
    set ::env(EXTRACT_DEF) $layout_dir/$name.def
    set ::env(EXTRACT_SPEF) $layout_dir/$name.spef
    if {[catch {exec openroad -exit -no_init -threads $thread_count scripts/extract.tcl \
            > $layout_dir/${name}_extract.log 2>@1} message]} {
        error "extraction of $name failed, see $layout_dir/${name}_extract.log: $message"
    }
    foreach corner $corners {
        read_spef -corner $corner $layout_dir/$name.spef
    }
}

# Hold is measured with the ports' margin, as it is repaired.
proc measure {round} {
    set setup [worst_slack -max]
    tighten_port_hold
    set hold [worst_slack -min]
    with_output_to_variable failing {
        report_checks -path_delay min -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0
    }
    read_constraints
    set_propagated_clock [all_clocks]
    set count [regexp -all -line {\(VIOLATED\)$} $failing]
    puts [format "HOLD ECO round %d: setup %.1f ps, hold %.1f ps, %d hold endpoints failing, %d hold buffers" \
        $round $setup $hold $count [hold_buffer_count]]
    return $hold
}

proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

# The router can stop on a pin without an access point (DRT-1231) on nets that the round did not touch. Their
# wires are then taken off as well and the route is run again.
proc route_round {round} {
    global layout_dir min_routing_layer max_routing_layer
    set report $layout_dir/hold_eco_drc_$round.rpt
    set options [list -output_drc $report -droute_end_iter 64 -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 0]
    if {[catch {detailed_route {*}$options} message]} {
        if {![string match *DRT-1231* $message]} { error $message }
        set block [ord::get_db_block]
        set nets {}
        foreach name [regexp -all -inline {[^\s:,]+/[^\s:,]+} $message] {
            set inst [$block findInst [file dirname $name]]
            if {$inst eq "NULL"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        if {[llength $nets] == 0} {
            foreach net [$block getNets] {
                if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
            }
        }
        puts "HOLD ECO round $round: pin access failed, [llength $nets] nets lose their wires and are routed again"
        global_route -start_incremental
        destroy_wires $nets
        global_route -end_incremental
        detailed_route {*}$options
    }
    if {[file size $report] > 0} { error "routing of round $round left violations, see $report" }
}

# REPAIR ROUNDS
# A round repairs on the extraction, routes the changed nets and extracts again. Setup is left to the ECO stage.
set rounds 4
set start [clock seconds]
for {set round 0} {1} {incr round} {
    extract_routed 5_1_hold
    set hold [measure $round]
    if {$hold >= 0} break
    if {$round == $rounds} { error "hold still fails by [format %.1f $hold] ps after $rounds rounds" }

    remove_fillers
    set snapshot [layout_snapshot]
    global_route -start_incremental
    tighten_port_hold
    repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_options
    read_constraints
    set_propagated_clock [all_clocks]

    legalize_changed_cells $snapshot
    check_placement -verbose
    puts "HOLD ECO round $round: [llength [unroute_changed_nets $snapshot]] nets changed"
    if {[layout_snapshot] eq $snapshot} {
        error "hold repair changed nothing while hold fails by [format %.1f $hold] ps"
    }
    global_route -end_incremental
    route_round $round
    place_fillers
    global_connect
    check_placement -verbose
}
puts "HOLD ECO done in [expr {[clock seconds] - $start}] s"

write_stage 5_1_hold

# REPORTS
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner ff -group_path_count 3 -format full
