source flow/setup.tcl
source flow/eco_paths.tcl

set corner [lindex $corners 0]
set prefix $::env(ECO_PREFIX)
set new_registers $::env(ECO_REGISTERS)
set figures [open $::env(TIMING_OUT) w]

read_physical_libraries
read_verilog $::env(TIMING_NETLIST)
link_design $design
read_spef $::env(TIMING_SPEF)

# The flow's constraints take the port budgets from the propagated clock arrivals only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc figure {args} {
    puts $::figures [join $args "\t"]
}

figure slack setup [format %.1f [worst_slack -max]]
figure slack hold [format %.1f [worst_slack -min]]

# ECO CELLS
set count [llength [get_cells -quiet ${prefix}*]]
set registers [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] $new_registers]
figure eco_cells [expr {$count + [llength $registers]}] [llength $registers]

set searches [eco_path_searches $prefix $new_registers]
foreach side {max min} {
    set worst [eco_worst_path $searches $side]
    if {![llength $worst]} {
        figure eco_path $side none
        continue
    }
    lassign $worst slack start end
    figure eco_path $side [format %.1f $slack] $start $end
}

# CLOCK ARRIVALS
# Register clock pins only: the SRAMs declare theirs as register clocks too. The port registers are those that
# flow/setup.tcl walks to from the signal ports.
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_names [$inst getName] }
}
set register_pins {}
set new_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set owner [get_full_name [get_cells -of_objects $pin]]
    if {$owner in $sram_names} continue
    lappend register_pins $pin
    if {[string match $new_registers $owner]} { lappend new_pins $pin }
}
set port_pins [port_register_clock_pins]

proc arrivals {pins clock} {
    set values {}
    foreach pin $pins {
        if {$clock ni [lmap item [get_property $pin clocks] { get_full_name $item }]} continue
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value]} { lappend values $value }
    }
    return $values
}

proc spread {label clock values} {
    if {![llength $values]} {
        figure clock $clock $label 0
        return
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    figure clock $clock $label [llength $values] [format %.1f [lindex $sorted 0]] [format %.1f [lindex $sorted end]] \
        [format %.1f $mean]
    return $mean
}

foreach clock [lmap item [all_clocks] { get_full_name $item }] {
    set mean [spread registers $clock [arrivals $register_pins $clock]]
    spread new_registers $clock [arrivals $new_pins $clock]
    set ports [arrivals $port_pins $clock]
    spread port_registers $clock $ports
    set worst 0.0
    foreach value $ports { set worst [expr {max($worst, abs($value - $mean))}] }
    figure port_skew $clock [format %.1f $worst]
}

figure corner $corner
figure sdc $::env(TIMING_SDC) $::env(CLK_PERIOD_PS)
close $figures
