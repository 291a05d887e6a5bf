source flow/setup.tcl

set mode $::env(HANDOFF_MODE)
set source_sdc constraints/${design}_$mode.sdc
set target_sdc $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set corner $::env(VIEW_CORNER)
if {$corners ne [list $corner]} { error "the hand-off SDC of $mode at $corner loads the corners $corners" }

# FINAL LAYOUT AT ONE CORNER
# Sign-off times each corner in a session of its own and picks each clock's reference pin there, the register clock
# pin nearest the mean arrival. The timer keeps one reference pin for each port and clock edge, so one SDC for two
# corners cannot name both picks. The hand-off SDC of each mode and corner is resolved in a session of that corner
# alone and names sign-off's own pick.
read_physical_libraries
read_verilog $netlist
link_design $design
read_spef $spef

# CONSTRAINTS WITH THE HELPER
# The constraints are sourced at the top level, as sign-off does, so that the words that the helper returned can
# be read back from their variables.
set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
set_propagated_clock [all_clocks]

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
        set pin [get_full_name [lindex $given $at+1]]
        if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
            error "the helper gave $clock two reference pins"
        }
        dict set reference $clock $pin
        dict set resolved $edge_name [list $clock $pin]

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
puts $target "# Hand-off constraints of $design in $mode at the [string toupper $corner] corner, written by"
puts $target "# scripts/handoff_sdc.tcl from $source_sdc and the final layout. Port budgets count from the register clock"
puts $target "# pin nearest the mean clock arrival at this corner, the pin that sign-off picks."
dict for {clock pin} $reference {
    puts $target [format "# %s: mean arrival %.1f ps at %s, reference pin %s" $clock [mean_clock_arrival $clock] \
        $corner $pin]
}
puts $target ""
puts -nonewline $target [string trimleft $text "\n"]
close $target
puts "hand-off SDC $target_sdc: [dict size $reference] clocks resolved at $corner"
