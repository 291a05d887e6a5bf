source flow/setup.tcl

set mode $::env(HANDOFF_MODE)
set source_sdc constraints/${design}_$mode.sdc
set target_sdc $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set sink_tables $::env(HANDOFF_SINKS)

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

# REFERENCE PINS
# Sign-off picks the reference pin at each corner in a session of its own, and two pins equally near the mean can
# differ by a picosecond in their early and late arrival. One SDC can name one pin, so each clock takes the register
# pin whose early and late arrivals lie nearest those of sign-off's pin at every corner.
set arrivals {}
set chosen {}
foreach path $sink_tables {
    set table [open $path]
    foreach line [split [string trim [read $table]] "\n"] {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            chosen { dict set chosen [lindex $fields 1] $path [lindex $fields 2] }
            sink { dict set arrivals [lindex $fields 1] [lindex $fields 2] $path [lrange $fields 3 4] }
            default { error "$path: unread line: $line" }
        }
    }
    close $table
}

proc reference_pin {clock} {
    global arrivals chosen sink_tables
    if {![dict exists $arrivals $clock]} { error "no register pins of $clock in $sink_tables" }
    set targets {}
    foreach path $sink_tables {
        if {![dict exists $chosen $clock $path]} { error "$path gives no reference pin of $clock" }
        set pin [dict get $chosen $clock $path]
        if {![dict exists $arrivals $clock $pin $path]} { error "$path has no arrival at $pin" }
        dict set targets $path [dict get $arrivals $clock $pin $path]
    }
    set best {}
    foreach pin [lsort [dict keys [dict get $arrivals $clock]]] {
        set gap 0.0
        foreach path $sink_tables {
            if {![dict exists $arrivals $clock $pin $path]} { set gap Inf; break }
            foreach time [dict get $arrivals $clock $pin $path] target [dict get $targets $path] {
                set gap [expr {max($gap, abs($time - $target))}]
            }
        }
        if {![llength $best] || $gap < [lindex $best 1]} { set best [list $pin $gap] }
    }
    return $best
}

# RESOLVED TEXT
# Each "set NAME [at_mean_arrival CLOCK]" line is dropped, and every {*}$NAME takes the clock and its reference pin.
set source [open $source_sdc]
set lines [split [read $source] "\n"]
close $source

set resolved {}
set reference {}
set mapping {}
set body {}
set grade_values {}
set in_grade 0
foreach line $lines {
    # The speed grade's section sets variables from the environment. The hand-off leaves it out and gives the chip
    # the values.
    if {[regexp {^#\s*SPEED GRADE\s*$} $line]} { set in_grade 1; continue }
    if {$in_grade} {
        if {[string trim $line] eq ""} { set in_grade 0; continue }
        if {[regexp {^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$} $line -> name variable]} {
            dict set grade_values $name $::env($variable)
        } elseif {![regexp {^\s*#} $line]} {
            error "$source_sdc: unread line in the speed grade's section: $line"
        }
        continue
    }
    if {[regexp {^\s*source\s} $line]} {
        if {![string match */sdc.tcl* $line]} { error "$source_sdc sources a file that the hand-off lacks: $line" }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> edge_name clock]} {
        set given [set ::$edge_name]
        set at [lsearch -exact $given -reference_pin]
        if {$at < 0} { error "the helper gave no reference pin for $clock, so the session holds no clock tree" }
        if {![dict exists $reference $clock]} { dict set reference $clock [reference_pin $clock] }
        dict set resolved $edge_name [list $clock [lindex [dict get $reference $clock] 0]]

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
dict for {name value} $grade_values {
    set text [regsub -all "\\\$$name\\M" $text $value]
}
if {[regexp {\$::env|\$\{?(clk_period|half_period)} $text]} { error "the hand-off SDC still reads the speed grade" }
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff clock_tree_built} {
    if {[string first $word $text] >= 0} { error "the hand-off SDC still holds $word" }
}
dict for {name value} $resolved {
    if {[regexp "\\\$$name\\M" $text]} { error "\$$name is used other than as {*}\$$name" }
}

# HAND-OFF SDC
set target [open $target_sdc w]
puts $target "# Hand-off constraints of $design in $mode, written by scripts/handoff_sdc.tcl from $source_sdc and the"
puts $target "# final layout. Port budgets count from a register clock pin at the mean clock arrival, within the gap"
puts $target "# given of the pin that sign-off picks at each corner."
dict for {clock value} $reference {
    lassign $value pin gap
    set means [lmap corner $corners { format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner }]
    puts $target "# $clock: mean arrival [join $means {, }], reference pin $pin, gap [format %.2f $gap] ps"
}
puts $target ""
puts -nonewline $target [string trimleft $text "\n"]
close $target
puts "hand-off SDC $target_sdc: [dict size $resolved] clocks resolved"
