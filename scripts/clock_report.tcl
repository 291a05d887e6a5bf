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

set port_pins [port_register_clock_pins]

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
