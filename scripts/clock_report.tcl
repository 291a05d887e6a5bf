source flow/setup.tcl

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set corner [lindex $corners 0]

# SINK GROUPS
set sram_pins {}
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [get_pins [$inst getName]/clk]
        lappend sram_names [$inst getName]
    }
}

# The SRAM views declare their clock pin as a register clock, so they are taken out of the register group.
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $sram_names} { lappend register_pins $pin }
}

# Port registers take an input port through at most a load enable, or drive an output port. The walk crosses
# buffers and simple gates and stops at the first register, and the scan, reset and clock ports are left out.
set skipped {clk ring_clk rst_n ring_rst_n}
set walk_depth 8

proc register_clock {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
        if {$pin ne {} && [get_property $pin is_register_clock]} { return $pin }
    }
    return {}
}

proc walk_forward {net depth} {
    global walk_depth port_pins
    if {$net eq "NULL" || $depth > $walk_depth} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [register_clock $inst]
        if {$clock_pin ne {}} {
            dict set port_pins [$inst getName] $clock_pin
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { walk_forward [$output getNet] [expr {$depth + 1}] }
        }
    }
}

proc walk_backward {net depth} {
    global walk_depth port_pins
    if {$net eq "NULL" || $depth > $walk_depth} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock_pin [register_clock $inst]
        if {$clock_pin ne {}} {
            dict set port_pins [$inst getName] $clock_pin
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { walk_backward [$input getNet] [expr {$depth + 1}] }
        }
    }
}

set port_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $skipped || [string match scan_* $name]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        walk_forward [$bterm getNet] 0
    } else {
        walk_backward [$bterm getNet] 0
    }
}
set port_pins [dict values $port_pins]

# ARRIVALS
proc arrivals {pins clock} {
    set values {}
    foreach pin $pins {
        set clocks [lmap item [get_property $pin clocks] { get_full_name $item }]
        if {$clock ni $clocks} continue
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value]} { lappend values $value }
    }
    return $values
}

proc summary {label values} {
    if {[llength $values] == 0} {
        puts [format "  %-16s %6d" $label 0]
        return
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    puts [format "  %-16s %6d %8.1f %8.1f %8.1f" $label [llength $values] [lindex $sorted 0] [lindex $sorted end] \
        [expr {$total / [llength $values]}]]
}

proc spread {values} {
    set sorted [lsort -real $values]
    expr {[lindex $sorted end] - [lindex $sorted 0]}
}

foreach clock [lmap item [all_clocks] { get_full_name $item }] {
    set registers [arrivals $register_pins $clock]
    set srams [arrivals $sram_pins $clock]
    set ports [arrivals $port_pins $clock]
    puts "clock $clock at $corner, insertion delay in ps"
    puts [format "  %-16s %6s %8s %8s %8s" sinks count min max mean]
    summary registers $registers
    summary "SRAM clock pins" $srams
    summary "port registers" $ports

    set total 0.0
    foreach value $registers { set total [expr {$total + $value}] }
    set mean [expr {$total / [llength $registers]}]
    set worst 0.0
    foreach value $ports { set worst [expr {max($worst, abs($value - $mean))}] }
    set all [concat $registers $srams]
    puts [format "  skew %.1f ps over registers and SRAM pins, %.1f over registers" [spread $all] [spread $registers]]
    if {[llength $ports]} {
        puts [format "  port registers %.1f ps apart, at most %.1f ps from the register mean" [spread $ports] $worst]
    }
}
