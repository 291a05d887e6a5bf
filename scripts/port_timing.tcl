source flow/setup.tcl

set handoff_sdc $::env(TIMING_SDC)
set model [expr {[info exists ::env(TIMING_MODEL)] ? $::env(TIMING_MODEL) : ""}]
set figures [open $::env(TIMING_OUT) w]

proc ps {seconds} { sta::time_sta_ui $seconds }

# FLAT BLOCK
if {$model eq ""} {
    read_physical_libraries
    read_verilog $::env(TIMING_NETLIST)
    link_design $design
    read_spef $::env(TIMING_SPEF)
    read_sdc $handoff_sdc
    set_propagated_clock [all_clocks]
    puts $figures [join [list slack setup [format %.3f [worst_slack -max]]] "\t"]
    puts $figures [join [list slack hold [format %.3f [worst_slack -min]]] "\t"]
}

# MODEL IN A TOP
# The top holds the block through its model and abstract, with a top port on every block pin and no wire between.
if {$model ne ""} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $::env(TIMING_LEF)
    read_liberty -corner [lindex $corners 0] $model
    set master [[ord::get_db] findMaster $design]
    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set bit {}
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict lappend widths $name {*}$bit
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set top_file [file rootname $::env(TIMING_OUT)]_top.v
    set top [open $top_file w]
    puts $top "module ${design}_top ([join [dict keys $widths] {, }]);"
    dict for {name bits} $widths {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $top "    [dict get $directions $name] $range$name;"
    }
    puts $top "    $design block ([join [lmap name [dict keys $widths] { string cat . $name ( $name ) }] {, }]);"
    puts $top "endmodule"
    close $top
    read_verilog $top_file
    link_design ${design}_top

    # A port delay that counts from a register inside the block counts from the block's clock pin here, shifted by
    # the model's insertion delay: early for -min, late for -max. Such delays wait until the SDC is read, since the
    # insertion delay can only be reported then.
    set deferred {}
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::block_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            if {[lsearch -exact $args block] < 0} { return [::block_COMMAND {*}$args] }
            lappend ::deferred COMMAND $args
        }]
    }

    set source [open $handoff_sdc]
    set text [read $source]
    close $source
    set text [regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $text {-reference_pin block}]
    set top_sdc [file rootname $::env(TIMING_OUT)]_top.sdc
    set target [open $top_sdc w]
    puts -nonewline $target $text
    close $target
    read_sdc $top_sdc
    set_propagated_clock [all_clocks]

    proc block_clock_pin {clock} {
        get_pins block/[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    }

    # INSERTION DELAY
    # The model's clock tree paths, early and late, at the slew that the clock pin sees.
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $name]
        set rising [string range $text [string first "rise -> rise" $text] [string first "fall -> fall" $text]]
        if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) internal clock latency} $rising -> early late]} {
            error "the model gives $name no insertion delay"
        }
        set insertion($name) [dict create -min $early -max $late]
        set pin [block_clock_pin $name]
        set early [expr {[get_property $pin arrival_min_rise] + $early}]
        set late [expr {[get_property $pin arrival_max_rise] + $late}]
        puts $figures [join [list insertion $name [format %.3f $early] [format %.3f $late]] "\t"]
    }

    # PORT DELAYS FROM THE BLOCK'S CLOCK PIN
    foreach {command arguments} $deferred {
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        set at [lsearch -exact $arguments -reference_pin]
        set options [lreplace [lrange $arguments 0 end-2] $at $at+1 -reference_pin [block_clock_pin $clock]]
        set sides [lmap side {-min -max} { expr {$side in $options ? $side : [continue]} }]
        if {![llength $sides]} { set sides {-min -max} }
        set options [lmap word $options { expr {$word in {-min -max} ? [continue] : $word} }]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        foreach side $sides {
            set delay [expr {[lindex $arguments end-1] + $sign * [dict get $insertion($clock) $side]}]
            ::block_$command {*}$options $side $delay [lindex $arguments end]
        }
    }
}

# Macros and clock gates are no registers of the tree.
proc register_clock_pin {name} {
    set cell [get_cells -of_objects [get_pins $name]]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} { return "" }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return [get_full_name $pin] }
    }
    return ""
}

# PORTS
# Each port's figure counts from the clock's edge at its source, so that it does not depend on the port delays:
# setup and hold as the latest and earliest arrival at the port that the check allows, clock-to-output as the
# arrival at the port. Every clock and edge of the port gets its worst path.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set searches [list [list -${edge}_from $port]]
        } else {
            set searches [lmap clock [all_clocks] { list -from $clock -${edge}_to $port }]
        }

        # A search frees the paths of the one before, so each is read out before the next.
        foreach side {max min} {
            set worst {}
            foreach search $searches {
                foreach end [find_timing_paths {*}$search -path_delay $side -group_path_count 1] {
                    if {[$end is_unconstrained]} continue
                    set arrival [ps [$end data_arrival_time]]
                    if {$direction eq "input"} {
                        if {[$end is_output_delay]} continue
                        set clock [get_full_name [$end target_clk]]
                        set inside [expr {$arrival - [get_property [lindex [get_property $end points] 0] arrival]}]
                        set latency [ps [$end target_clk_delay]]
                        set check [ps [$end margin]]
                        set value [expr {$side eq "max" ? $inside + $check - $latency : $latency + $check - $inside}]
                        set kind [expr {$side eq "max" ? "setup" : "hold"}]
                        set register [get_full_name [[$end target_clk_path] pin]]
                    } else {
                        set start [get_property $end startpoint]
                        if {[get_property $start is_port]} continue
                        set clock [get_full_name [get_property $end startpoint_clock]]
                        set value $arrival
                        set kind [expr {$side eq "max" ? "output_max" : "output_min"}]
                        set register [get_full_name $start]
                    }
                    set key [list $kind $clock]
                    set worse [expr {$kind eq "output_min" ? "min" : "max"}]
                    if {[dict exists $worst $key]
                            && [tcl::mathfunc::$worse $value [lindex [dict get $worst $key] 0]] != $value} continue
                    dict set worst $key [list $value [ps [$end slack]] $register]
                }
            }
            dict for {key found} $worst {
                lassign $key kind clock
                lassign $found value slack register
                puts $figures [join [list port $name $kind $clock $edge [format %.3f $value] [format %.3f $slack] \
                    $register] "\t"]
                if {$model eq ""} {
                    set pin [register_clock_pin $register]
                    if {$pin ne ""} { dict set registers $pin $clock }
                }
            }
        }
    }
}

# PORT REGISTERS
# The clock arrival at each register on a port's worst path, early and late, for the mean that the model's
# insertion delay must meet.
dict for {register clock} $registers {
    set pin [get_pins $register]
    puts $figures [join [list register $clock $register [format %.3f [get_property $pin arrival_min_rise]] \
        [format %.3f [get_property $pin arrival_max_rise]]] "\t"]
}
close $figures
