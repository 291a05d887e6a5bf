source flow/settings.tcl
set_thread_count $thread_count
file mkdir $layout_dir $final_dir

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_*.lib*] 0]
        }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

proc read_physical_libraries {} {
    global lef_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $lef_dir/fakeram7_128x64.lef
    read_lef $lef_dir/fakeram_256x64.lef
}

# CONSTRAINTS
# Queries that match nothing stop the run while the SDC is read, because the timer would only warn and drop the
# command.
proc read_constraints {} {
    global sdc_file platform_dir max_fanout
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_QUERY {*}$args]
            if {[llength $found] == 0} { error "SDC query matches nothing: QUERY $args" }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    if {$failed} { error $message }

    # The layout leaves the scan enable free, so that shift paths are timed and repaired for hold together with the
    # functional ones.
    unset_case_analysis [get_ports scan_en]

    # Shift times both clocks together from one tester edge, and the resets as plain inputs, so the layout repairs
    # hold across the crossings and from the reset pins as that mode needs it.
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
    set_max_fanout $max_fanout [current_design]
    source $platform_dir/setRC.tcl
}

# HOLD REPAIR
# Internal paths are repaired to the plain hold check, while the ports keep the margin that the chip's own timing
# needs. For the repair alone, every port's hold bound is tightened by that margin, and the constraints are then read
# again.
proc tighten_port_hold {} {
    global port_hold_margin
    set clk_edge [at_mean_arrival clk]
    set ring_edge [at_mean_arrival ring_clk]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {clk ring_clk}} continue
        set edge [expr {[string match ring_* $name] ? $ring_edge : $clk_edge}]
        set_input_delay {*}$edge -min [expr {-$port_hold_margin}] $port
    }
    foreach port [all_outputs] {
        set edge [expr {[string match ring_* [get_full_name $port]] ? $ring_edge : $clk_edge}]
        set_output_delay {*}$edge -min [expr {-$port_hold_margin}] $port
    }
}

proc repair_hold {} {
    global hold_margin
    tighten_port_hold
    repair_timing -hold -hold_margin $hold_margin
    read_constraints
    set_propagated_clock [all_clocks]
}

# Setup endpoints by slack at SS, for the power recovery's margin.
proc report_setup_profile {} {
    set line "setup endpoints by slack:"
    foreach bound {0 10 20 40 80 160} {
        with_output_to_variable report {
            report_checks -path_delay max -corner ss -format end -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $bound
        }
        append line " under $bound ps [regexp -all -line {\((MET|VIOLATED)\)\s*$} $report]"
    }
    puts $line
}

proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints leave endpoints or clocks untimed"
    }
}

# Rows take the implant of the cells around them, so both flavours need their own fillers.
proc place_fillers {} {
    global vt_flavors
    set fillers {}
    foreach vt $vt_flavors {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
}

proc write_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
}

# PORT REGISTERS
# Port registers take an input port through at most a load enable, or drive an output port. The walk crosses buffers
# and simple gates and stops at the first register, and the scan, reset and clock ports are left out. Returns their
# clock pins.
proc port_register_clock_pins {} {
    set ::port_walk_pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name in {clk ring_clk rst_n ring_rst_n} || [string match scan_* $name]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            port_walk [$bterm getNet] 0 forward
        } else {
            port_walk [$bterm getNet] 0 backward
        }
    }
    return [dict values $::port_walk_pins]
}

proc port_walk {net depth direction} {
    if {$net eq "NULL" || $depth > 8} return
    foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [register_clock_pin_of $inst]
        if {$clock_pin ne {}} {
            dict set ::port_walk_pins [$inst getName] $clock_pin
            continue
        }
        foreach next [$inst getITerms] {
            if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
                port_walk [$next getNet] [expr {$depth + 1}] $direction
            }
        }
    }
}

proc register_clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
        if {$pin ne {} && [get_property $pin is_register_clock]} { return $pin }
    }
    return {}
}

# PORT NETS
# Every input port drives cells beside its pin only, so that the pin's net is a few microns long and the timing
# models' lumped pin capacitance holds. Timing-driven placement can rebuffer a port's net before the port buffers go
# in, and buffer_ports then leaves it: at 900 MHz pose_ready's pin drove a buffer 115 um inside, and the models'
# pose_ready arcs came out 2.2 to 3.5 ps off the layout's. Returns the input ports that drive a cell farther than
# port_net_reach from their pin.
proc far_input_ports {} {
    global port_net_reach
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set far {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $name in {clk ring_clk}} continue
        set pin [$bterm getBBox]
        foreach iterm [[$bterm getNet] getITerms] {
            set box [[$iterm getInst] getBBox]
            set reach [expr {double(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / $dbu}]
            if {$reach > $port_net_reach} { lappend far $name; break }
        }
    }
    return $far
}

# Each such port gets a buffer at its pin, of the cell that buffer_ports gave the other inputs.
proc buffer_far_ports {ports} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell {}
    foreach inst [$block getInsts] {
        if {[string match input* [$inst getName]]} { set cell [[$inst getMaster] getName]; break }
    }
    if {$cell eq ""} { error "ports $ports need a buffer at their pins, and buffer_ports placed none to copy" }
    foreach name $ports {
        set pin [[$block findBTerm $name] getBBox]
        set new [insert_buffer -buffer_cell $cell -net [get_nets $name] -buffer_name input_pin \
            -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yCenter]) / $dbu}]]]
        puts "port buffer: [get_full_name $new] ($cell) at the pin of $name"
    }
}
