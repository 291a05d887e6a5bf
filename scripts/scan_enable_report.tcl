source flow/setup.tcl

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/ransac_shift.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(REPORT_SPEF)
}
set block [ord::get_db_block]

# BUFFER TREE
# Levels of buffers from the port, and the loads at each level.
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set flop_pins {}
set gate_pins {}
set others {}
while {[llength $nets]} {
    set next {}
    set buffers {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend buffers $master
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                lappend flop_pins "[$inst getName]/SE"
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                lappend gate_pins "[$inst getName]/SE"
            } else {
                lappend others "[$inst getName]/[[$iterm getMTerm] getName] ($master)"
            }
        }
    }
    if {[llength $buffers]} {
        incr level
        set counts {}
        foreach master $buffers { dict incr counts $master }
        puts "scan_en level $level: [llength $buffers] buffers and inverters ([join [lmap {m n} $counts {string cat "$n $m"}] {, }])"
    }
    set nets $next
}
puts "scan_en loads: [llength $flop_pins] scan flop SE pins, [llength $gate_pins] clock gate test enables, [llength $others] other pins"
foreach pin $others { puts "  other load $pin" }

# ARRIVALS AT SS
proc worst_arrival {pins} {
    set worst 0.0
    set where ""
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set fall [get_property [get_pins $name] arrival_max_fall]
        if {$fall > $arrival} { set arrival $fall }
        if {$arrival > $worst} { set worst $arrival; set where $name }
    }
    list $worst $where
}
lassign [worst_arrival $flop_pins] flop_arrival flop_pin
lassign [worst_arrival $gate_pins] gate_arrival gate_pin
puts [format "scan_en worst arrival at a scan flop SE pin: %.1f ps (%s)" $flop_arrival $flop_pin]
puts [format "scan_en worst arrival at a clock gate test enable: %.1f ps (%s)" $gate_arrival $gate_pin]
report_checks -from [get_ports scan_en] -path_delay max -corner ss -format full -digits 1
report_checks -from [get_ports scan_en] -path_delay min -corner ff -format full -digits 1
