source flow/setup.tcl

set mode $::env(HANDOFF_MODE)
set source_sdc constraints/${design}_$mode.sdc
set target_sdc $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)

# FINAL LAYOUT AT BOTH CORNERS
read_physical_libraries
read_verilog $netlist
link_design $design
foreach corner $corners {
    read_spef -corner $corner $spef
}

# CONSTRAINTS WITH THE HELPER
# The constraints are sourced at the top level, as sign-off does, so that the words that the helper returned can
# be read back from their variables.
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
set_propagated_clock [all_clocks]

# RESOLVED TEXT
# Each "set NAME [at_mean_arrival CLOCK]" line is dropped, and every {*}$NAME takes the words that it gave. With
# both corners loaded, the helper picks the register pin nearest the mean at each of them.
set source [open $source_sdc]
set lines [split [read $source] "\n"]
close $source

set resolved {}
set mapping {}
set body {}
foreach line $lines {
    if {[regexp {^\s*source\s} $line]} {
        if {![string match */sdc.tcl* $line]} { error "$source_sdc sources a file that the hand-off lacks: $line" }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> edge_name clock]} {
        set given [set ::$edge_name]
        set at [lsearch -exact $given -reference_pin]
        if {$at < 0} { error "the helper gave no reference pin for $clock, so the session holds no clock tree" }
        dict set resolved $edge_name [list $clock [get_full_name [lindex $given $at+1]]]

        # Longer names go first, so that no name is replaced inside another.
        set mapping {}
        set names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} \
            [dict keys $resolved]]
        foreach name $names {
            lassign [dict get $resolved $name] clock pin
            lappend mapping "{*}\$$name" "-clock $clock -reference_pin \[get_pins {$pin}\]"
        }
        continue
    }
    lappend body [string map $mapping $line]
}

set text [regsub -all {\n{3,}} [join $body "\n"] "\n\n"]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built} {
    if {[string first $word $text] >= 0} { error "the hand-off SDC still holds $word" }
}
dict for {name value} $resolved {
    if {[regexp "\\\$$name\\M" $text]} { error "\$$name is used other than as {*}\$$name" }
}

# HAND-OFF SDC
set target [open $target_sdc w]
puts $target "# Hand-off constraints of $design in $mode, written by scripts/handoff_sdc.tcl from $source_sdc and the"
puts $target "# final layout. Port budgets count from the register clock pin that sits nearest the mean clock arrival."
dict for {name value} $resolved {
    lassign $value clock pin
    set means [lmap corner $corners { format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner }]
    puts $target "# $clock: mean arrival [join $means {, }], reference pin $pin"
}
puts $target ""
puts -nonewline $target [string trimleft $text "\n"]
close $target
puts "hand-off SDC $target_sdc: [dict size $resolved] clocks resolved"
