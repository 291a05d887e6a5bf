proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getOrient]@[join [$inst getLocation] ,]"
    }
    lsort $pins
}

# Pins of every signal net and the cell of every instance, before a repair round.
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [net_pins $net]
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    list $nets $masters
}

# Cells that the repair left alone are locked, so that only new and resized cells move when the rows are legalized.
proc legalize_changed_cells {snapshot} {
    set masters [lindex $snapshot 1]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# A net whose pins changed or moved loses its detailed wires, so that the router wires it again.
proc unroute_changed_nets {snapshot} {
    set before [lindex $snapshot 0]
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        lappend changed $net
    }
    destroy_wires $changed
    return $changed
}
